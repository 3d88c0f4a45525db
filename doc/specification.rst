Ossipee-ZC specification
========================

Ossipee-ZC is the depth cache of the render backend. The rasterizer sends up
to eight 2x2 quads per clock, each with four FP32 depths, a coverage mask and
a tag. Eight slices, each owning an interleave of the screen's 8x8-pixel
tiles, test the depths against cached depth tiles, write back the passing
depths and return a pass mask with the tag. Misses move 256-byte tiles to and
from the L2 over two 256-bit ports. The top level holds the quad distributor,
the L2 crossbar, the root of the register ring, the memory BIST controller and
the root clock gates.

The rate is set by the 36 Gpixel/s depth target: 1.125 GHz times eight slices
times four pixels is 36 Gpixel/s, so every slice must test one quad per clock
on hits. What is seen at the ports is specified in the interface
specification, which this page does not repeat.


Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Item
     - Name
     - Value
   * - Top level
     - ``zc_top``
     - Flat logic, 43,743 cells in synthesis at commit 40f469d against a
       limit of 30,000 (not met), plus eight slice instances ``u_slice_0`` to
       ``u_slice_7``
   * - Hardened partition
     - ``zc_slice``
     - One layout, placed eight times, 26,017 cells in synthesis (see
       Size and group count)
   * - Core clock
     - ``clk``
     - 0.888 ns in ``func``
   * - Ring clock
     - ``ring_clk``
     - 5.0 ns in ``func``, asynchronous to ``clk``
   * - Scan shift
     - ``shift``
     - Both clocks at 10.0 ns, ``scan_en`` = 1
   * - Corners
     - 
     - SS 0.63 V 100 C for setup, FF for hold, TT for power and IR, 5% OCV
   * - Uncertainty
     - 
     - 27 ps setup, 8 ps hold, on every clock in every mode
   * - Tile groups
     - ``NUM_GROUPS``
     - 12 (12 to 24 accepted, about 550 to 700 cells each)

Sizes, link widths, the configuration struct, the ring packet and the register
addresses are fixed in the package ``zc_pkg``.


Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Quad distributor
     - ``zc_distributor``
     - Two beat slots loaded straight from the quad pins, and for each slice
       a selector and a two-entry queue at the north edge. Each clock every
       slice takes the oldest quad that it owns in the head slot, and the
       head passes to the other slot once its beat has moved. The slices of
       row 0 take their quads from the queue head beside them, and every
       other slice from a two-entry row register in its own row. A quad
       leaves for slice ``s`` only at an edge that the slice's clock gate
       passes and after the slice's reset has ended.
   * - L2 crossbar
     - ``zc_l2_xbar``, ``zc_xbar_row``, ``zc_xbar_slots``
     - For each L2 port, a request bus and a response bus along the spine
       with one stage in every floorplan row, a slot generator at the far
       end of the request bus, a three-entry request queue and a two-entry
       response register at the pins. Fill credits are held in each slice's
       row.
   * - Ring root
     - ``zc_ring_root``
     - Ring node 8 (global enable, BIST control and status, version) and
       the ring's return to ``ring_out``.
   * - Memory BIST
     - ``zc_mbist``
     - One March C- sequencer on ``clk`` for all 88 SRAMs.
   * - Result path
     - ``zc_results``
     - For each lane, a two-entry stage in the slice's row and another at
       the pins, both with registered readies that count a transfer in
       whenever they are high, so that neither the slice's valid nor the
       far stage's reaches them. The row stage loads its two entries
       straight from the slice and picks its output from them, and the pin
       stage keeps a head register that drives the pins.
   * - Clock control
     - ``zc_clock_ctrl``
     - Nine root clock gates, one for the top's logic and one for each slice.
       Every register bank of the top has its own clock gate below the
       root.
   * - Reset synchronizers
     - ``zc_reset_sync``
     - One per domain, bypassed by ``test_mode``.

The distributor passes on one beat at a time, at one quad per slice per
clock. With each beat holding at most one quad per slice, the beat moves in
one cycle and the block takes eight quads per clock. A beat with k quads for
one slice needs k cycles, so beats with three quads for one slice run at 8/3,
about 2.7 quads per clock, and tile-ordered beats, whose eight quads all lie
in one tile, at one quad per clock.

``quad_ready`` is a register worked out from the slots alone, so no quad pin
reaches it. In the first design it also checked the beat arriving from the
pins for two quads of one slice, which at placement missed the clock by
263 ps on the 445 ps input budget. Ready for the next cycle now counts the
slots that may hold a beat after the edge, and takes a beat to arrive at
every edge at which ``quad_ready`` is high: ready stays high while the head
slot empties at that edge and the other slot is empty. The second slot holds
the beat that such a ready lets in while the head beat still has quads to
send. A stream with at most one quad per slice in each beat keeps one slot in
use and ready high while every slice's queue has room, and beats that need k
cycles are taken one every k cycles, as before, with at most one more beat
waiting in the second slot. The valid pins load a slot whole whenever
``quad_ready`` is high, so a cycle without a beat leaves the slot empty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Beats
     - Expected
     - Measured (quads per 1,000 clocks)
   * - At most one quad per slice
     - 8
     - 8,000 (``balanced`` run)
   * - Three quads for one slice
     - 8/3
     - 2,670 (``uneven`` run)
   * - Tile-ordered
     - 1
     - 1,000 (``uneven`` run)

The plan kept a two-beat window, which gives 5.3 quads per clock for the
second kind of beat, but the top's first synthesis came to 63,000 cells
against the limit of 30,000. The one-beat register with an 8-to-1 selector and
a two-entry queue per slice brought it to about 29,600 in that synthesis. The
rate loss falls only on traffic that the rasterizer's interleave avoids, and
it is stated in the interface specification. The second beat slot is not a
window: the slices still take quads from the head slot alone.

L2 crossbar
~~~~~~~~~~~

Each L2 port has a request bus and a response bus along the spine, with one
register stage in every floorplan row, so that its wide paths cross one row
pitch a cycle. Port 0 sits at the north edge beside row 0 and port 1 at the
south edge beside row 3. A request goes to the port given by bit 0 of its tile
address.

Request slots enter a port's bus at the row farthest from the port, one each
cycle that the bus moves, and each carries a grant from the port's slot
generator there. The generator grants round-robin among the slices whose rows
report a head waiting for the port. These reports reach it through a register
every two rows. A slice's row sets the slice's ``mem_req_ready`` a cycle ahead
from the grant of the slot about to arrive, and the beat goes from the
slice's edge register into that slot as the slot passes into the row's
stage. The slots end in a three-entry queue at the pins. ``l2_req_ready``
reaches only this queue, which holds the whole bus when it might fill,
decided two cycles ahead from a register beside the pins.

The generator keeps these rules:

- A read gets one plain grant, and its slice gets no other grant until that
  slot has passed the slice's row.
- A writeback gets eight reserved slots in a row, the first one marked. The
  slice offers a burst's first beat only with all eight beats inside it and
  sends them on consecutive cycles (see Tags, misses and fills), so every
  reserved slot carries a beat, which an assertion in the row checks. The
  slice's clock runs while grants for it are on the bus.
- After a burst the slice is granted again only when its row's report of the
  eighth beat has reached the generator.

A slice's requests therefore reach a port in order and a burst reaches the L2
whole, which an assertion at the pins checks, and no beat enters two slots.

Responses enter a port's response bus from the two-entry response register at
the pins, travel away from the port one row a cycle, and leave at the row of
their slice, named by ``l2_rsp_id``. The row holds the slice's fill credits,
``FILL_CREDITS`` (4) after a core reset, one per entry of the slice's fill
buffer, and gets one back for each ``mem_rsp_credit`` pulse. A beat leaves
only with a credit, at an edge where the slice's clock runs, and after the
slice's reset has ended. Each slice has response wires of its own. When both
ports have a beat for one slice, its row takes one of them and alternates
between the ports from one such clash to the next. A beat that cannot leave
holds its port's whole response bus through a registered wait. The response
register at the pins then fills and drops ``l2_rsp_ready``, the only
backpressure toward the L2.

The pins load the two entries of the response register straight, and the
bus reads the older one. ``l2_rsp_ready`` counts a response in at every edge
at which it is high, so it never depends on ``l2_rsp_valid`` of the same
cycle: it stays high while the block is busy and at most one entry may be in
use after the edge. A port whose beats move on as they arrive keeps one entry
in use and takes a beat every cycle. While one response waits at the head,
``l2_rsp_ready`` is high every other cycle.

A fill credit makes a round trip of four cycles at best. The row sets its
delivery register at edge E, the slice takes the beat at E + 1, its fill
buffer offers the beat at E + 2 and writes it during that cycle, and its
``mem_rsp_credit`` register pulses from E + 3. Counted in the cycle it
arrives, the credit lets another beat go at E + 4, so the four credits carry
exactly one beat per clock to one slice. A register on the credit pulse in the
row would make the trip five cycles, so four credits would carry only 0.8
beats per clock. A trial build with that register, which was not kept, ran
``test=peak`` at 6,355 quads per 1,000 clocks and 1.591 response beats per
clock, against 7,100 and 1.782 without it, because a port whose beat waits
for a credit holds its whole response bus.
The pulse therefore enters the row's decision last: the row works out each
delivery both with a credit back and without one, and the pulse picks
between the two in the gate before the delivery registers. The count is a
thermometer, one bit per credit, so "one left" and "two or more" come
straight from flops.

Each response stage also holds, from the moment a beat enters it, which slice
of this row and which slice of the next row on the beat is for. A row's
delivery decision thus starts from its own flops and from those of the stage
one row upstream, and no slice number is compared across a row pitch. Odd
rows hold their response stages inverted. Each stage loads from the stage
one row upstream, and the kit's flops have only an inverting output, so
alternating the polarity from row to row saves an inverter on every bit of
both buses (2,086 inverters in the top's synthesis before the change).


Slice
-----

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Storage
   * - Input and address
     - ``zs_ingress``
     - Flops (stages IN and ADDR)
   * - Grouping unit
     - ``zs_group``
     - ``NUM_GROUPS`` entries in flops: tile key, tile address, pending
       bitmap of 64 bits, quad count, tile slot, state
   * - Reorder buffer
     - ``zs_rob``
     - 64 entries. Payload (depths, coverage, tag) in three
       ``fakeregfile_64x64``, control in flops (valid, group, quad index,
       owner mask, late-list link)
   * - Tag store
     - ``zs_tags``
     - 8 sets of 4 ways in flops: tile address, valid, dirty, lock, fill
       pending, pseudo-LRU
   * - Depth store
     - ``zs_depth_store``
     - Eight ``fakeregfile_128x64`` banks, 32 tile slots (slot = set * 4 +
       way)
   * - Depth test
     - ``zs_depth_test``
     - None (four FP32 compares, pass mask, write mask)
   * - Miss unit
     - ``zs_miss``
     - Four miss buffers, seven writeback staging entries, the request
       register, fill buffer of four beats
   * - Ring node
     - ``zs_ring_node``
     - Ring-domain registers, holding register and copy handshake
   * - BIST collar
     - ``zs_bist_collar``
     - One per SRAM: input mux, comparator, sticky fail flag

SRAMs, clock gates and synchronizers sit behind the wrappers
``zc_sram_128x64``, ``zc_sram_64x64``, ``zc_clock_gate`` and ``zc_sync``. The
SRAM wrappers give read data in the cycle after ``read_enable`` and hold it
until the next read. A read of a word written in the same cycle returns the
old word.

Size and group count
~~~~~~~~~~~~~~~~~~~~

The number of tile groups moves the slice's size most. We synthesized the
slice of commit dd541c5 with the flow's synthesis script (slow corner, clock
gates inferred) at each group count, changing nothing else:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30

   * - ``NUM_GROUPS``
     - Cells
     - Cells per added group
   * - 12
     - 26,017
     - 
   * - 16
     - 28,222
     - 551
   * - 20
     - 30,849
     - 657
   * - 24
     - 33,612
     - 691

A group costs about 550 to 700 cells, about twice the 290 that the plan
assumed. Most of it is the group's own 64-bit pending bitmap with its set and
clear logic and the hazard test over it, and the rest is the wider group
numbers in the reorder buffer, the issue select and the late lists. Twelve
groups come nearest the requirement's estimate of 26,000 cells, so
``NUM_GROUPS`` is 12. With 12 groups the balanced run still completes 8,000
hit quads per 1,000 clocks. In the peak run the step from 16 to 12 groups cost
about 2% (5,873 against 5,733 quads per 1,000 clocks on average over seeds 1
to 8, commit e629938).

At 12 groups the cells divide as follows. The rest is the slice's own logic
(edge registers, admission, busy), the result queue and the ring node.

.. list-table::
   :header-rows: 1
   :widths: 30 20

   * - Unit
     - Cells
   * - ``u_miss``
     - 5,868
   * - ``u_group``
     - 5,320
   * - ``u_rob``
     - 4,490
   * - ``u_depth_store``
     - 3,833
   * - ``u_tags``
     - 2,749
   * - ``u_ingress``
     - 709
   * - ``u_issue``
     - 610
   * - Rest
     - 2,438
   * - Total
     - 26,017

These counts come before scan flops, hold repair and placement buffers. By
the synthesis tool's own estimate of the layout the 0.888 ns clock is met
with 1 ps to spare, on a path from the configuration into the address
stage's tile address (an estimate).

Hit pipeline
~~~~~~~~~~~~

Cycle 0 is the cycle in which the slice takes the quad on its quad link.
Every stage works in its cycle on the registers loaded at the end of the
cycle before.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Cycle
     - Stage
     - Work
   * - 0
     - IN
     - Quad taken at the slice edge and captured in the edge register.
   * - 1
     - ADDR
     - Tile key, quad index, tile address under the swizzle mode. The row
       term of the address (tile row times pitch) is the longest path and is
       summed as partial products beside base and column.
   * - 2
     - GROUP
     - Match against the open groups, hazard test against the group's
       pending bitmap, allocation of a free group, bitmap update, all in one
       cycle so that the quad in the next cycle sees this one. The payload
       is written into the reorder buffer entry chosen a cycle ahead.
   * - 3
     - ROB
     - The quad's control entry is written, and older entries of its group
       at the same position give up the pixels it covers. A new group
       probes the tag store.
   * - 4
     - SELECT
     - Tag result. The issue select picks one quad.
   * - 5
     - READ
     - Payload and the quad's two depth banks read.
   * - 6
     - DATA
     - SRAM data registered.
   * - 7
     - TEST
     - Compare, pass mask, write mask.
   * - 8
     - WRITE
     - Masked write of the passing depths. Tag and pass mask enter the
       result queue.

The result of a hit without a hazard is at the slice's result port in cycle 9,
nine cycles after the cycle in which the slice took the quad, which meets the
requirement of nine. One quad enters and one issues per clock. At the top, the
quad port register, the distributor's queue and the row register before the
slice and the result row and pin stages after it add up to five cycles (four
for row 0, whose queue head is its row register), so a hit leaves the result
pins at most 14 cycles after its beat is taken while the top's clock runs and
no slice holds its ``quad_ready`` low (14 measured, commit 79ae2f0). A beat
taken in the cycle in which the top's clock gate closes waits one cycle more,
and quads wait in the top for every cycle in which a slice holds its
``quad_ready`` low. The address stage alone met 740 ps in a trial synthesis of
the unit, about 150 ps of margin (estimate).

Nothing after the slice edge stalls. The slice raises ``quad_ready`` only
when a group and a reorder buffer entry are sure to be free, and the result
queue (eight entries) takes every quad that reaches WRITE. When more than one
result waits in the queue, the slice holds ``quad_ready`` low, so a stalled
result lane stops the slice's input rather than its pipeline.

``quad_ready`` is a register, set three cycles before the quad it admits
reaches GROUP, and the count of open groups that it reads lags two cycles
behind the allocations. Up to four quads that the count has not seen can
therefore open groups ahead of the admitted quad, and the slice admits a quad
only while at most ``NUM_GROUPS`` - 5 groups are open, 7 of the 12. The
margin is exact, because the four unseen quads and the admitted one may each
need a group. The reorder buffer admits a quad while at most 60 of its 64
entries are in use.

The READ and DATA path through the SRAM takes about 450 ps of the 888 ps
period on the typical-only SRAM timing view (estimate).

Issue priority
~~~~~~~~~~~~~~

A quad is on time when it reaches SELECT in its own cycle 4 with its group's
tile resident, the result path has room, and it is either no hazard or its
group has no late quad. SELECT always takes an on-time quad. Every other quad
joins its group's late list, which issues strictly in arrival order.

A cycle without an on-time quad is a bubble. It goes to a late quad (round
robin over the groups whose list head can issue, chosen a cycle ahead), unless
a fill or eviction beat that needs a free half of the depth banks has waited
too long. A late quad, an eviction beat, a fill beat or a probe retry that has
waited eight cycles asks for a bubble, which the slice makes by holding its
``quad_ready`` low for one cycle. A memory beat that has asked keeps late
quads out of the bubbles until it has gone. An all-hit stream therefore never
stalls, and every on-time quad keeps the nine-cycle bound whatever backlog a
miss left behind.

The pick for the next bubble is made a cycle ahead, and it must see the issue
of its own cycle. When the current candidate issues, the next one comes from
the other groups with a late quad, or is the next entry of the same list when
no other group waits. A pick made from the cycle's registers alone would name
again a list that has just emptied (Protocol models, section Findings).

Ordering rules
~~~~~~~~~~~~~~

Each group keeps a pending bitmap of 64 bits, one per pixel of its tile (bit
4i + p for pixel p of the quad at position i). A quad in GROUP whose covered
pixels meet the bitmap of the group it joins is a hazard quad, and in the
same cycle its covered pixels are set, so the quad in the next cycle sees it.

Each reorder buffer entry keeps an owner mask, the pixels of its quad that no
younger quad of its group has covered since. When a quad's entry is written
in ROB, every older entry of the same group and position gives up the pixels
that the new quad covers. When a quad passes WRITE it clears only the pixels
it still owns, so a bit stays set while the newest quad that covers the pixel
is waiting or in flight. For example, quad A covers pixels 0 and 1 at position
5 (bits 20 and 21), and quad B follows with pixel 1 at the same position. B is
a hazard quad, and when its entry is written A keeps only pixel 0. When A
completes it clears bit 20, and bit 21 stays set until B completes.

Two updates can meet on one edge. A set wins over a clear of the same bit,
so a quad in GROUP keeps its pixels flagged when an older quad completes in
that cycle. A completion in the cycle of a takeover clears none of the pixels
taken over, because the new owner is written at the same edge.

A hazard quad issues only after every older quad of its group has issued,
and the hazard quads of a group issue in arrival order, through the group's
late list in the reorder buffer's control. All other quads issue in any order.
A read issued up to three cycles behind a write to the same quad position sees
the merged pixels of that write through forwarding, so ordered quads can issue
back to back. Depth writes use the SRAM's bit mask per pixel, so quads that
share a 64-bit word but no pixel never disturb each other.

A group closes at the end of a cycle in which it is empty and no quad joined
it. Its bitmap is then empty, which an assertion checks at every close, so a
new group needs no clear. A tile has at most one open group in its slice, and
when a new group opens for a tile every quad of the previous one has passed
WRITE.

Tags, misses and fills
~~~~~~~~~~~~~~~~~~~~~~

The tag store holds the tile address of each way. The set index is
{ty[1], tx[3:2]}, the low bits of the slice-local tile coordinates
(tx >> 2, ty >> 1). The eight tiles that a slice owns in an aligned region of
16 x 4 tiles (128 x 32 pixels) therefore fall in eight different sets.

An open group locks its way. A group probes once, in its first quad's ROB
cycle or later as a retry. A probe that misses takes an invalid way, or else
the least recently used unlocked way by a three-bit pseudo-LRU tree (bit 0
names the older pair, bits 1 and 2 the older way in each pair), and a free
miss buffer. With all four ways locked, or no miss buffer free, it retries.
The probe's result is written back one cycle late, so a probe treats the way
that the previous probe took in the same set as locked, and as a miss if the
previous probe replaced it. The choice between a new group's probe and a
retry starts from one register, the new-group bit of the GROUP result.

A miss buffer holds a fill and an optional dirty victim. One eviction engine
reads a victim's eight beats in any order, in each half of the depth banks
that the quad in READ leaves free (both halves when READ is empty). Beat 0
goes into the request register at the slice edge and beats 1 to 7 into seven
staging entries. The burst is released only when all eight beats are in the
slice, and the request register then presents them on consecutive cycles,
keeping ``mem_req_valid`` high until the eighth beat is taken. A fill request
takes the request register directly whenever no burst holds it. The slice
has no request queue.

A miss buffer's fill request waits for its own writeback. Every probe miss
also compares its tile address with the victim address of every miss buffer
whose writeback has not been released, and on a match its fill request waits
until that burst has been released. A tile always uses the same L2 port, the
crossbar keeps each slice's order on a port, and the port answers in order, so
the fill then returns the written data. Quads of a missing group wait in the
reorder buffer while other groups keep issuing.

A fill beat whose id matches no outstanding fill (possible only if the L2
breaks the reset rule) is dropped, its credit is returned and the ring node's
``response_dropped`` bit is set. The ring node reports the drop through a
handshake that needs ``clk``, so the slice then keeps ``busy`` high for 128
cycles, longer than the two handshakes that a run of drops takes (about 90
cycles), and its root clock gate stays open.

Depth store banking
~~~~~~~~~~~~~~~~~~~

A quad's two pixel rows are two 64-bit words in two banks. The quad at
position (qx, qy) of a tile uses banks qx and qx + 4 at row slot * 4 + qy. A
memory beat is a 4x2-pixel block and uses four banks, {0, 1, 4, 5} for an
even beat and {2, 3, 6, 7} for an odd one. An eviction beat uses the read
ports, so it goes in a half that the quad in READ leaves free, up to one beat
in each half per cycle.

A fill beat uses the write ports. The fill buffer offers the oldest waiting
beat of each half, and a beat is written in a half that the quad in WRITE
leaves free, whether or not that quad writes a pixel, so the choice starts
from registers and not from the compare. With both halves free the older of
the two offered beats goes first. Work that has waited too long gets a free
cycle from a bubble (see Issue priority). Each written beat returns one
credit, at most one a clock, and fill beats arrive at up to one per clock
against the four credits, so no beat ever finds the fill buffer full. A fill
completes when its eighth beat has been written. The completion reaches the
group and the tag store from a register, so the group becomes resident one
cycle after the eighth beat is written.


Configuration and resets
------------------------

The configuration registers of each slice live in its ring domain. A copy
into the core domain goes through a holding register and a four-phase
request/acknowledge handshake into ``clk``. The ring side loads the holding
register and raises the request only while request and acknowledge are both
low. A write that arrives while the handshake is busy sets a pending flag, and
the ring side starts another copy when the handshake is idle again. The core
side reads the holding register only while it sees the synchronized request
and has not yet acknowledged it, and the ring side loads it again only after
the acknowledge has fallen. The holding register has no reset, and a ring
reset (at least 16 ring cycles) lasts far longer than the request's
synchronizer, so the data cannot change while the core side may read it. A
flush command travels through the same handshake, and flushes and copies are
carried out in the order their writes arrived.

The core side then raises ``cfg_hold``, which stops the slice taking quads,
waits until the slice is drained, and applies the copy, or refuses it when the
base, pitch or swizzle changes while a tile is valid. A refused copy ends the
stall in the cycle in which it is refused. After a core reset the core side
asks for a fresh copy before it lets quads in.

Each domain can be reset alone.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - Core alone
     - Tiles, groups and quads are discarded, the credit counters return to
       four, and BIST stops. The L2 link belongs to the core reset domain, so
       the L2 side abandons a partial writeback burst and all responses owed
       to the block. ``l2_req_valid`` stays low until the synchronized reset
       ends. Each slice then takes a fresh copy of its ring registers before
       its first quad. The core side asks for it only once its reset has
       ended, and takes no quad until it has applied a copy that the ring
       side started after seeing that request, so every write made during
       the reset is in it.
   * - Ring alone
     - The ring registers return to their defaults and no copy is made. The
       core keeps its applied configuration and keeps running, and the
       ``differs`` status bit is set until the next applied copy. If the
       reset drops the request while the core side waits for the drain, the
       core side either applies the copy it has taken or drops it, and
       releases ``cfg_hold`` either way.

A ring reset alone must not copy. The default surface would differ from the
applied one while tiles are valid, so the copy would be refused, and a slice
that waited for an applied copy would stall for good, holding the
distributor's beat and with it all eight lanes.

The clock-domain crossings of each slice are the request and acknowledge
synchronizers, the qualified holding register, and the status bits, each
through its own synchronizer. The outcome of each reset at the ports is given
in the interface specification, section Resets.


Flush and BIST
--------------

A flush command makes the slice stop taking quads, drain, read out and write
back every dirty tile and invalidate every tile. The slice keeps ``busy`` high
from the command until the last writeback beat has left its request port, so
the top's clock gate stays open while writebacks cross the crossbar.
Software flushes before BIST and before a surface change.

``zc_mbist`` runs March C- (write 0 up; read 0 write 1 up; read 1 write 0 up;
read 0 write 1 down; read 1 write 0 down; read 0) over all 88 SRAMs in
parallel through each slice's ``bist_*`` port. The 128-word depth banks set
the length, and the 64-word reorder buffer SRAMs take part only at addresses
below 64. The slices share one ``bist_data`` bit for the write data and the
expected value, so a read-and-write element spends two cycles on each
address, the read and then the write. A run is 10 x 128 = 1,280 cycles of
accesses plus an eight-cycle drain. Each slice compares its own read data and
keeps a sticky fail flag per SRAM. A start is accepted only while the global
enable is off, the block is not busy and no run is in progress. During BIST
``quad_ready`` and ``l2_req_valid`` stay low, and at its end every tag is
invalidated without a writeback. A writeback that has not been read out of
the banks when a run begins is dropped, and a flush that meets a run waits
for it and then finds nothing to write back.


Clocking and power
------------------

The core clock pin is on the west edge at the middle horizontal channel, so
the trunk reaches the midpoint of the spine by the shortest path. The nine
root gates stand at that midpoint, and the eight slice clock pins, each in the
middle of its slice's spine edge, are reached by pairs of equal branches.
Every sink of ``clk`` at both levels is within 100 ps of every other, and the
port registers at the north and south edges are balanced to the mean clock
arrival within 5% of the period.

Each root gate's enable is one flop on the ungated clock next to the gate. The
gate sits at almost no insertion delay, so a long path into it would spend the
whole tree's delay, and the idle decision is therefore made by ordinary flops
one cycle earlier. The enable path keeps about 120 ps of slack (estimate). A
slice's gate is enabled by its reset, a quad for it in the distributor, its
``busy``, a grant or a response for it in the crossbar, its synchronized
``ring_wake``, BIST, and for three cycles after any transfer on its links,
because its ``busy`` reaches the gate two cycles late (registered in the slice
and again in its row). The top's gate is enabled by any slice's ``busy`` or
synchronized ``ring_wake``, by anything held in the top, by the ring root's
synchronized wake (a flush or a BIST start), and by one wake flop for each
``quad_valid`` pin, whose OR is taken after the flops. While the top's gate is
closed, ``quad_ready`` is low.

Every term of an enable starts at a flop with little logic after it. The
units register the transfers on each slice's links beside the links, and the
three cycles after them run from those flops. The three cycles after BIST
ends are one flop. A slice's reset reaches the top's logic as a copy in each
unit: the retiming register that drives the slice's ``rst`` port drives
nothing else, and each unit keeps its own register of the same value and of
the cycle after it, so that no far reset wire enters a link's logic. The
top's gate therefore also runs in the cycle after ``rst`` falls, so that
these copies end with the window they copy.

The top's tree is built below the root gates and then balanced against the
slices: each slice's registers stand about 270 ps behind its ``clk`` pin at SS
(263 to 275 ps for its port registers in the slice's own run), which the tree
builder does not count. The later side is met by delay buffers on the earlier
one, below the top's root gate or in front of a slice's pin. The repair steps
of the tree and route stages price wires by the extraction rules, since the
platform's layer values read the top's clock at global route 120 ps later and
twice as spread as extraction did.

.. list-table:: Clock insertion at SS, fifth routed pass (extracted)
   :header-rows: 1
   :widths: 50 25

   * - Part
     - Delay
   * - ``clk`` pin to the root gates
     - 98.1 ps (flow 9033889, extracted)
   * - The top's root gate, and its four delay buffers
     - 43.0 ps (flow 9033889), and 72.6 ps (tree stage's estimate)
   * - The top's trees below the delay buffers
     - the rest, about 420 to 540 ps
   * - The top's registers
     - 635.4 to 753.4 ps
   * - Root gates to a slice's ``clk`` pin (with one delay buffer on six pins)
     - 391.4 to 416.0 ps at the pin
   * - The slice's own tree
     - 257 to 280 ps
   * - The slices' registers
     - 648.5 to 696.2 ps

Every sink of ``clk`` at both levels then lies within 118.0 ps at SS and
98.8 ps at FF, against 100 ps. What is left over the limit at SS is the
spread of the top's own trees (118 ps), whose widest nets drive row stages
spread along the spine, not the balance between the levels. Hold is repaired
to 8 ps above zero at the tree and route stages, on estimated wires. On the
fifth pass the global route's estimate, after repair, read +8.0 ps at the
worst end and extraction -24.8 ps, so the route stage's estimate was 33 ps
optimistic there: a margin of about 35 ps at that stage, or a repair on the
extracted wires, covers it.

Inside the slice, gates sit per unit and per register bank (group entries,
tag entries, reorder buffer control, pipeline stages, miss buffers, ring
registers), so that at least 92% of all flops are behind a clock gate. SRAM
read and write enables are asserted only in cycles that use the data. The
ring domain gates its register banks on packet arrival, because ``ring_clk``
runs in the idle workload.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Workload
     - Traffic
     - Limit (standard cells)
   * - ``idle``
     - Ring clock running, no quads
     - 15% of ``full``
   * - ``quarter``
     - One quad per slice every fourth clock
     - 45% of ``full``
   * - ``full``
     - The same stream at one quad per slice per clock
     - 
   * - ``peak``
     - All slices at full rate, one quad for every slice in each beat. Each
       slice sweeps its four tiles among the 8 x 4 tiles at the screen's
       origin, taking the sixteen positions of one tile after another with
       full coverage. One sweep of them, drained before the stream starts,
       has made them present. In place of every 32nd quad of the sweep, the
       slice sends a quad with full coverage to a random one of the sixteen
       positions of its next unused tile, taken in row order from its tiles
       among the 64 x 64 that start at tile row 8. Seven in eight of those
       pass and write, and every eighth fails. The slices take these turns
       four beats apart, from slice 7 down to slice 0. The L2 answers a read
       after 40 cycles.
     - Power and IR of record

The quarter limit bounds the part of full-load power that does not scale with
load. If a fraction F of full power is fixed and the rest scales with the
rate, quarter power is F + 0.25 (1 - F), and 0.25 + 0.75 F <= 0.45 gives
F <= 26.7%. At a quarter of the rate a slice still holds a quad in most
cycles, because its pipeline is nine stages deep, so its root gate stays open
and the limit rests on the gates inside the slice.

In ``peak``, each miss costs one read beat and, seven times in eight, an
eight-beat writeback, so the request rate is 8 x (1 + 7) / 32 = 2.0 beats per
clock and the response rate 8 x 8 / 32 = 2.0, which fills both ports in both
directions. The testbench measures the quad rate and port occupancy over the
2,000 clocks that follow the first 1,200 of the stream: 7,100 quads per 1,000
clocks, with 1.772 request and 1.782 response beats per clock, at its default
seed (commit 79ae2f0). The random positions move the rate. Over the seeds 1
to 8 in both simulators it ranged from 6,863 to 7,121 quads per 1,000 clocks,
with 1.721 to 1.776 request beats per clock (runs, Peak rate over seeds).


Floorplan
---------

The two rows of four slices stand left and right of a vertical spine, and the
right row is the left row mirrored about the spine. Slices 2r and 2r + 1 form
floorplan row r, served by the spine section beside them. The quad input,
result output and L2 port 0 are on the north edge and L2 port 1 on the south
edge. Every channel, the spine included, is at most 12 um wide. The top
routes signals up to M7 and uses M8 and M9 for power.

Slice size and aspect
~~~~~~~~~~~~~~~~~~~~~

The slice holds eleven SRAMs: eight ``fakeregfile_128x64`` (8.36 x 33.6 um,
280.9 um2 each) and three ``fakeregfile_64x64`` (8.36 x 28 um, 234.1 um2),
2,949 um2 in all. Their M4 pins lie along one long side. At 53% utilization,
counting cells and macros over the core, 13,000 um2 of core holds 6,890 um2,
which leaves 3,940 um2 for about 26,000 cells, 0.15 um2 a cell. A scan flop
(``SDFHx1``, 0.365 um2) is 25% larger than the plain flop it replaces, so the
core is sized from the scan-mapped netlist plus the growth seen in placement,
clock tree and hold repair. The SRAM inputs need hold delay at FF (50 ps hold
against about 40 ps clock-to-output), about 1,600 cells that the first
synthesis does not count. All these figures are estimates until the routed
slice is measured.

The routed slice fixed the outline at 131.544 x 133.920 um (core 130.464 um
wide), and the top's spine, channels and tracks are placed from it. The
floorplan therefore keeps that width and only checks it against the area
estimate, which may exceed it by 1%. A netlist that needs more stops the
floorplan. A slice one site wider moves the top's east column and spine by
0.27 um, and on the repaired RTL that doubled the tracks over 115% in the
top's global route (runs, Top, tenth pass).

One column of eleven macros would be 353 um long and force a slice of about
35 x 353 um. Instead the SRAMs stand in three columns along the west edge,
opposite the spine, mirrored so that their pins face the spine, with a 4 um
routing gap on the pin side of each column and 1.08 um between macros in a
column. Wires to the outer columns cross the inner ones on M5 and M6. Each
column has a reorder buffer SRAM at its north end, beside the issue logic that
the quad pins draw north, and depth banks below it, beside the depth test and
the memory pins to the south. From the logic outwards the columns hold
{rob0, bank0, bank1}, {rob1, bank2, bank3, bank4} and {rob2, bank5, bank6,
bank7}. The short column is the inner one, so the rows south of it run on into
the logic. The tallest column is 28 + 3 x 33.6 + 3 x 1.08 = 132.0 um, which
sets a core about 133 um tall, and 13,000 um2 then gives about 98 um of width,
an aspect ratio of 0.74. The three columns take 3 x 12.36 = 37 um of that
width.

Slice pins
~~~~~~~~~~

Every slice pin is on the spine-facing edge, on M4, grouped by interface in
data-flow order with ``clk`` in the middle.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Interface
     - Pins
   * - Quad link
     - 164
   * - Result link
     - 14
   * - Memory request
     - 289
   * - Memory response and credit
     - 260
   * - Ring in and out
     - 98
   * - BIST
     - 23
   * - ``busy``, ``ring_wake``
     - 2
   * - Clocks and resets
     - 4
   * - Test and scan
     - 10
   * - Total
     - 864

The pins stand 0.134 um apart on M4 tracks (two or three tracks apart), so
that the north groups (quad, result and memory request, 468 pins) fill their
half of the edge from ``clk`` upwards and the south groups theirs downwards.
At every second track they would need only 83 um, but the top's registers
beside them would then be a third denser, and the spine beside the north
half is where the top is most crowded.

Spine track budget
~~~~~~~~~~~~~~~~~~

The busiest spine section lies between the first and second rows. It carries
the quad links of six slices (6 x 164 = 984 wires), their result links
(6 x 14 = 84), both L2 port buses (2 x 555 = 1,110) and the ring and BIST
wires, about 2,300 in all. A 12 um spine has 333 vertical tracks on M3
(36 nm), 250 on M5 (48 nm) and 187 on M7 (64 nm), 770 in all before power and
its own cells, so about two thirds of the wires must run over the slices.

M7 is vertical and the slices stop at M6, but a wire can only get from an M7
track over a slice into the spine on a horizontal layer, and M6 over a slice
belongs to the slice. Each slice therefore keeps a band along its spine edge
in which its own routing stays on M4 and below, and the top routes on M5, M6
and M7 there. A band gives 20.8 tracks per um on M5 and 15.6 on M7, 36.5 in
all, on each side. At 75% use of every track, the spine gives 578 and the
remaining 1,722 wires need 1,722 / (2 x 36.5 x 0.75) = 31.5 um of band a side.

The top's global route on the placed slice abstracts set the band at 50 um.
At 30 um the busiest section, beside the second row, needed 2,695 of its
2,790 free tracks (97%), and the spine itself was over (861 nets on 730
tracks), because the spine also holds the row stages and their repeaters and
their wires stay on its own tracks. At 50 um the same section has 4,166 free
tracks, of which it used 68%. The slice still routes cleanly with the wider
band (runs, Top placement and global route).

This count takes one request bus (a 290-bit slot and its grant) and one
response bus (261 bits) per port along the spine, registered in every row,
which is how the crossbar is built (see L2 crossbar). Its first version ran
every slice's request link to the queue of each port, and the top's global
route of that version found 4,422 nets against 2,791 free tracks beside row
1, 158% of what fits.

The global route of the fifth routed pass (flow 2eb7406, ``make top-groute``)
gives the budget by section. Demand is the nets whose guide crosses the cut
on M3, M5 or M7, and capacity is the tracks there that no supply wire or
obstruction covers, before the global router's derates.

.. list-table:: Vertical demand against free tracks at each cut, fifth routed pass
   :header-rows: 1
   :widths: 16 28 28 28

   * - Section
     - West band
     - Spine
     - East band
   * - Row 0
     - 1,123 of 1,717 (65%)
     - 669 of 730 (92%)
     - 1,265 of 1,718 (74%)
   * - Channel 0/1
     - 1,646 of 3,029 (54%)
     - 636 of 732 (87%)
     - 1,723 of 3,032 (57%)
   * - Row 1
     - 914 of 1,717 (53%)
     - 635 of 730 (87%)
     - 1,035 of 1,718 (60%)
   * - Row 2
     - 858 of 1,717 (50%)
     - 679 of 730 (93%)
     - 848 of 1,718 (49%)
   * - Row 3
     - 613 of 1,717 (36%)
     - 582 of 730 (80%)
     - 523 of 1,718 (30%)

No cut is over its tracks, yet 15% of the die asks for more than detailed
routing can fill, most on M6 and M3. The overflow is local: beside rows 0 and
1 the spine holds about 4,300 cells in 12 x 134 um (beside row 0, 1,021
registers, 1,012 logic cells, 1,643 setup repeaters and 691 repeaters for
wire length and slew), and their pins and short nets fill the lower layers
and the horizontal tracks at the slices' pin edges. The setup repeaters sit
on the single-cycle links from the north band to the far rows. Moving them to
the channel crossings, or a register rank on those links, is the next step
that this budget points to.

The sixth and seventh routed passes took three placement measures from this
budget (runs, Top, sixth and seventh passes). Every link that reaches
more than 100 um up or down the die and crosses a channel gets one repeater
in each channel that it crosses, beside the spine on the side of the link's
row end, and no further buffers. Global placement may fill the spine to 80%,
so that each row's select and mux logic stays beside the pins whose signals
it decodes; at 40% it spread up to 300 um along the spine. The crossbar's
request stages, like its response stages, are placed by the placer rather
than beside the request pins, where 578 of them a row filled the spine to 58
to 82% of its area. With up to 24 router passes and two rounds that route
open nets again, the detailed router's count fell from 206,308 to 48,195,
but the layout does not close. What is left lies mostly on M6, the top's
only horizontal layer over a band (20,414 of the 48,195), in the first 15 um
of the bands beside the spine: at the top of row 0, where the north band's
buses come down, in the upper half of row 1, beside the channel between
rows 2 and 3 and in the lower half of row 3, beside the south port. Every
wire that leaves the spine for a band's vertical tracks turns there. Taking the top's M7 supply pairs off the bands
did not help (the router's count on M6 there rose). The remaining routes to
a clean layout are fewer wires leaving the spine at those heights, which
means fewer bus bits per row section (a narrower request or response bus,
or a register rank that is shared by both ports), or a horizontal layer
over the band, which the slice's frozen band does not give.

A census of the seventh pass's global route by kind of net (runs, Top,
eighth pass) corrects the first of these. Beside every row the spine's
logic asks for 812 to 843 vertical tracks against the 730 that the spine
has free, and nets that only pass through take 0 to 3 of them, so the long
buses already run over the bands. Two thirds of the demand comes from nets
whose cells all lie beside the row, 3,300 to 4,300 cells in the 12 um
strip, and the crossbar's row logic is 300 to 495 tracks of it. What does
not fit leaves the spine on M6 and comes back, mostly on nets shorter than
80 um. The route closes only with less row logic in the strip: a crossbar
whose row stages are smaller or stand elsewhere, or slices with pins on a
second edge, so that the row logic gets a second strip.

Counting the spine's cells by kind (runs, Top, ninth pass) showed that a
third of them were not row logic but buffers that timing-driven global
placement had inserted and kept, under ideal clocks and before the row
logic had settled. The flow now keeps none of them, and the repairs after
placement buffer the same paths with fewer cells. The spine then holds
3,500 to 4,900 cells beside a row, and the detailed route ends at 47
violations with no open net, so the crossbar's rows fit the strip as they
are.

Top size
~~~~~~~~

Four slices of about 133 um with three 12 um channels give a height of about
570 um, and two slices of about 98 um with the spine a width of about 208 um
(estimates from the slice figures above).

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is linear in current, so the limit of 3% at 1.25 times the
peak workload is 3% / 1.25 = 2.4% at ``peak``. The drops of the two levels
add, so the limit is shared: the slice gets 0.8% and the top 1.6%, both
measured at ``peak``. At the TT supply of 0.7 V that is 5.6 mV in the slice
and 11.2 mV at the top. The top gets the larger share because its grid
carries the current of all eight slices from the bumps, while each slice's
straps carry only its own current to the grid above. For IR, each
``fakeregfile_128x64`` counts 2.5 mW and each ``fakeregfile_64x64`` 1.5 mW at
full rate, 24.5 mW a slice and 196 mW for the block. In the first whole
sign-off run the top drew 527 mW at ``peak``, 59.6 mW in each slice and
50.5 mW in its own cells, about 2.8 W/mm2 over the die.

The slice's power pins are M6 straps 0.288 um wide, a VSS and VDD pair every
5.4 um, each running the width of the slice. The top routes signals on M7 and
below, so M8 and M9 belong to the grid alone and are filled as far as their
rules allow (M8 is at most 2 um wide, and wide metal needs 1 um of spacing).

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Layer
     - Straps (VSS and VDD pairs)
     - Role
   * - M1, M2
     - Rails along the cell rows
     - Standard cells
   * - M5, M6
     - 0.12 and 0.288 um at 5.4 um, off the slices
     - Standard cells and the spine
   * - M7
     - 0.544 um at 10.8 um, one pair centred on the spine, so that the
       spine's buses pass either side of its vias; two more pairs on the
       centre line of each column of slices
     - From M8 down to the slices' pins and the M6 straps
   * - M8
     - 2 um at 6 um
     - Across the die
   * - M9
     - 2 um at 6.25 um, eight pairs in each bump pitch
     - From the bumps

A net's straps are joined by vias at every crossing. The cut pitch is
0.078 um on V6 and V7 and 0.114 um on V8, because the default arrays break
the cut spacing rules, and a V8 array has at most 6 by 6 cuts (about
0.2 ohm). The cell rows stop one row short of the north and south die edges:
a row on the edge has its outer rail half off the die, where no strap reaches
it, and that rail read 947 mV of drop in the first whole sign-off run.

Each rail has a bump every 50 um in both directions. The VDD columns stand on
the spine's centre line and every 50 um from it, the VSS columns 21.875 um
east of them, where a VSS strap runs, and the rails' rows are offset by half
a pitch.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - Rail
     - Columns (x)
     - Rows (y)
     - Bumps
   * - VDD
     - spine centre + 50k um (37.5 to 237.5 um)
     - 25 + 50k um
     - 5 x 14 = 70
   * - VSS
     - spine centre + 21.875 + 50k um (9.4 to 259.4 um)
     - 50 + 50k um
     - 6 x 13 = 78

The two rails' bumps together stand about 33 um apart, and we take each
bump's landing pad as 16 um square, about what a micro bump at that pitch
lands on. We take the small end, since a smaller pad reads more drop.
On the thin M9 the pad's width matters: one point a bump reads about twice
the drop near it. The drop analysis therefore gets each pad as points 2 um
apart along the three straps of its rail that lie wholly under it, 24 points
a pad. The flow's grid script writes them with the grid, and the sign-off
configuration copies them.

The drop analysis feeds a hardened block's current into each of its supply
pins at the middle of the pin. The extra M7 pairs put a VDD strap on the
centre line of each column of slices, so that every VDD pin has a via at its
middle, and a VSS pin has a VSS strap 0.64 um either side of its middle.
Without them the top's figure counts the slice's own M6 from the middle of
each pin to the top's nearest strap, which belongs to the slice's share: with
M8 and M9 already widened, the pairs took the slices' VDD figure from 18.1 to
8.5 mV (runs, Top grid and IR drop).

.. list-table:: Worst static drop at ``peak``, limit 11.2 mV (1.6%)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - VDD
     - VSS
     - VDD at slices
     - VSS at slices
   * - First whole sign-off run, first grid, routed top
     - 947 mV (north row)
     - 34.5 mV
     - 34 to 40 mV
     - 27 to 35 mV
   * - Top grid and IR drop: first grid, placed top, rows taken in
     - 40.6 mV
     - 33.1 mV
     - 34.8 to 40.6 mV
     - 26.8 to 33.1 mV
   * - Top grid and IR drop: present grid, placed top
     - 8.54 mV
     - 5.54 mV
     - 8.0 to 8.5 mV
     - 4.0 to 4.7 mV

The figures of the present grid come from our own run of the analysis on the
placed top, which read within 2 mV of sign-off on the first routed grid.
Sign-off has not yet judged the present grid.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers, which
are balanced to that mean within 5% of the period (44 ps). The time left
inside the block is the period less the external delay and the 27 ps setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Period
     - External delay
     - Left inside
   * - Quad input
     - 888 ps
     - 445 ps
     - 416 ps
   * - Result output
     - 888 ps
     - 400 ps
     - 461 ps
   * - L2 ports, each way
     - 888 ps
     - 355 ps
     - 506 ps
   * - Ring
     - 5.0 ns
     - 2.0 ns
     - 2.97 ns
   * - Scan (shift)
     - 10 ns
     - 4.0 ns (40%)
     - 5.97 ns

With a port register up to 44 ps early against the mean, the quad input keeps
about 370 ps for the wire and buffers from the pin to the register, which is
why every port register stands next to its pin.

Each slice link has one register rank at each boundary, so a slice port path
runs from the slice's edge register to its pin and on through the top-side
wire to the top's register, or back. The cycle is split between the two
levels. The top's side (its register's clock-to-output, the spine wire and the
pin) gets 40% of the period each way, 0.40 x 888 = 355 ps, which is the
slice's input and output delay. The slice keeps 888 - 355 - 27 = 506 ps from
its pin to its edge register, or from the register to the pin. The ring hop
uses 40% of the 5.0 ns ring clock, 2.0 ns, and scan 40% of the shift clock.

Every top-side register of a slice link stands in the slice's own row: the
quad row register (the distributor's queue head for row 0), the result row
stage and the crossbar's row stages. The crossbar's request stages stand in
the spine beside the slice pins that they serve. The quad and result row
registers serve the pins at the north end of the edge, where the spine is
most crowded, so they stand in the channel just north of their slice. The
response stages are one gate from the slice pins too, but they are left to
the placer: pinned beside the pins they doubled the registers there and the
overflow of the top's global route with them. At about 40 um from the
slice's pins the top's 355 ps covers a clock-to-output of about 45 ps, the wire and a buffer,
and up to 100 ps of skew across the hierarchy (estimates). The long wires
along the spine run from flop to flop: one row pitch a cycle on the crossbar's
buses, and up to about 550 um from the north band to the quad row registers
and from the result row stages to the pins. These row registers cost a cycle
each way on the top's hit path and none in the slice.


Model checking
--------------

The miss protocol and the slice pipeline were model-checked in Murphi before
their RTL was written, at the smallest sizes at which requests collide. Their
sizes, what they leave out, the runs of ``make model`` and the counterexample
of each rule switched off are in Protocol models. Every fix that the models
exercise is stated above: the victim compare and the probe's comparison with
the probe ahead (Tags, misses and fills), the owner masks (Ordering rules) and
the bubble rule (Issue priority). One rule came from the models themselves:
the late pick made a cycle ahead must see the issue of its own cycle (Issue
priority).

RTL freeze
----------

The RTL of both levels is frozen at commit b736479. The last changes before
it came from the runs of the first full pass: the slice's unit and SRAM clock
gates from the quarter-rate power measurement (commits 11a71bc to 55763af),
and the top's registered port readies, registered far signals and the credit
loop from the top's placed timing (commits 1ffe1f8 to b736479). A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit.

The top's placed timing report (Top placement and global route in the run
records) asked for one change after the freeze. At placement the result pin
stages missed by up to 131 ps, because their control registers were placed
next to the row stage, 350 to 550 um from the pins, and after the clock tree
most of the misses were clock-gate enables in the two-entry FIFOs of the
link stages. Such an enable was worked out from a push or a pop that came
from a pin, a slice or another row, and a gate's clock pin is reached 100 to
200 ps ahead of the registers it feeds, so the enable lost that much against
a plain register. The link stages now open their gates from their own
registers alone:

- The row stages beside the slices (the result row stages and the quad row
  registers of rows 1 to 3) load their two entries straight from the link
  and pick the output from them. An entry's gate opens on the write pointer
  and the stage's registered ready, because a high ready always leaves the
  entry at the write pointer free.
- The result pin stages keep their head register, which drives the pins. Its
  gate opens while the ready is high or the second entry is held, and the
  head register holds through its own select, which reads only the pop. A
  load with nothing pushed leaves the stage empty, so the far push reaches
  only the valid and count registers.
- Each link stage keeps a copy of its ready for its own logic and a copy of
  its valid for the clock enables, so the register that a far stage or the
  clock control reads drives nothing else.
- The crossbar's request slot stages open their gates on the row's
  registered ready for a slice rather than on the slice's valid. A stage
  loaded with no request is left invalid.
- The distributor's per-slice queues open the second entry's gate whenever
  the head beat holds quads and the queue has room, and the L2 response
  registers open theirs on the registered ``l2_rsp_ready``. An entry loaded
  with nothing pushed is never read.

Nothing changes at the ports, and the testbench's figures are the same as
before to the cycle. On the flow of commit 7efbe10 the worst setup slack of
the placed top went from -131.3 ps to -10.2 ps at SS, against the goal of
-44 ps, and after the clock tree from -230.2 ps to +0.9 ps. On the flow of
commit 110b686 the clock tree stage meets every setup path (+4.8 ps, against
-228.1 ps for the frozen RTL on that flow). The synthesized top went from
44,162 to 42,057 cells, with 99.4% of its flops behind clock gates. The head
gates of the distributor's per-slice queues still take the pop from the far
row register, with 9 ps of slack after the clock tree.
