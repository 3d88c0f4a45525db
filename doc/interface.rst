Ossipee-ZC interface
====================

Ossipee-ZC is the depth cache of the render backend. It takes up to eight
2x2 quads per clock from the rasterizer, tests their four FP32 depths against
the depth buffer, writes the passing depths when depth writes are enabled, and
returns a four-bit pass mask with each quad's tag. The depth buffer is held in
8x8-pixel tiles of D32F (256 bytes), cached in eight slices that each own a
fixed interleave of the screen's tiles. Misses move whole tiles over two
256-bit L2 ports. Software configures the block over a daisy-chained register
ring that runs on its own clock.

This page describes what is seen at the ports of ``zc_top`` and of
``zc_slice``. Everything here holds for the RTL, the netlists and the
testbench's reference model alike.


Clocks and conventions
----------------------

``clk`` is the core clock (0.888 ns) and ``ring_clk`` the ring clock (5.0 ns),
asynchronous to each other. Every top-level port is registered next to its
pin. A valid/ready link transfers in each cycle where both signals are high at
the rising edge. Every output link keeps an offered beat unchanged until it is
taken. Multi-lane buses are packed with lane ``l`` at bits
``[l*W +: W]`` for a field of width ``W``. Pixel ``i`` of a quad is at bits
``[32*i +: 32]`` of its depth and bit ``i`` of its coverage and pass mask, with
the pixels in the order (0,0), (1,0), (0,1), (1,1) as (x, y) offsets within
the quad.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 10 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted and released asynchronously.
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock.
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, asserted and released asynchronously.
   * - ``quad_valid``
     - in
     - 8
     - clk
     - Lane ``l`` holds a quad.
   * - ``quad_ready``
     - out
     - 1
     - clk
     - The block takes the whole beat in this cycle.
   * - ``quad_x``
     - in
     - 8 x 11
     - clk
     - Quad column (pixel x / 2), 0 to 2047.
   * - ``quad_y``
     - in
     - 8 x 11
     - clk
     - Quad row (pixel y / 2), 0 to 2047.
   * - ``quad_depth``
     - in
     - 8 x 128
     - clk
     - Four FP32 depths in pixel order.
   * - ``quad_coverage``
     - in
     - 8 x 4
     - clk
     - Covered pixels.
   * - ``quad_tag``
     - in
     - 8 x 8
     - clk
     - Return tag, carried unchanged to the result.
   * - ``result_valid``
     - out
     - 8
     - clk
     - Lane ``s`` holds a result from slice ``s``.
   * - ``result_ready``
     - in
     - 8
     - clk
     - Lane ``s`` takes its result in this cycle.
   * - ``result_tag``
     - out
     - 8 x 8
     - clk
     - Tag of the quad.
   * - ``result_mask``
     - out
     - 8 x 4
     - clk
     - Pass mask (coverage AND compare).
   * - ``l2_req_valid``
     - out
     - 2
     - clk
     - Port ``p`` presents a request beat.
   * - ``l2_req_ready``
     - in
     - 2
     - clk
     - Port ``p`` takes the request beat.
   * - ``l2_req_write``
     - out
     - 2
     - clk
     - 1 for a writeback beat, 0 for a fill read.
   * - ``l2_req_addr``
     - out
     - 2 x 28
     - clk
     - Tile address in 256-byte units.
   * - ``l2_req_id``
     - out
     - 2 x 5
     - clk
     - {slice[2:0], miss buffer[1:0]}.
   * - ``l2_req_data``
     - out
     - 2 x 256
     - clk
     - Writeback beat data; ignored on a read.
   * - ``l2_rsp_valid``
     - in
     - 2
     - clk
     - Port ``p`` presents a fill beat.
   * - ``l2_rsp_ready``
     - out
     - 2
     - clk
     - Port ``p`` takes the fill beat.
   * - ``l2_rsp_id``
     - in
     - 2 x 5
     - clk
     - Id of the read that the beat answers.
   * - ``l2_rsp_data``
     - in
     - 2 x 256
     - clk
     - Fill beat data.
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - A ring packet enters.
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - The packet.
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - A ring packet leaves.
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - The packet.
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test. Bypasses the reset synchronizers and opens every clock
       gate. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable. Low in functional operation.
   * - ``scan_in``
     - in
     - 40
     - shift
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 40
     - shift
     - Scan chain outputs.

The port budgets are given in the specification, section Port budgets.


Quad input
----------

A beat is the set of lanes whose ``quad_valid`` bit is set. In a cycle where
``quad_ready`` is high, the block takes the whole beat, and in a cycle where it
is low it takes nothing, so the source may change or withdraw a beat while
``quad_ready`` is low. Any subset of lanes may be valid, and a beat with no
valid lane is not a transfer. Quads are ordered by beat, and within a beat
lane 0 is the oldest. This input order is the "arrival order" used below.

``quad_ready`` is low while the core logic is in reset, while the global
enable (root register ``GLOBAL_CTRL``) is off and while BIST runs. It comes
from a register and never depends on the quad inputs of the same cycle. The
block holds at most two beats: the head beat, whose quads move on at one per
slice per clock, and one beat behind it. ``quad_ready`` is high in cycle
t + 1 only if at most one beat remains held at the end of cycle t, where

* the head beat remains unless all its quads move on at that edge,
* a beat waiting behind the head remains, and
* a cycle t with ``quad_ready`` high counts as one beat, whether or not a
  ``quad_valid`` bit was set.

A head beat with at most one quad for each slice, whose slices' queues have
room, moves on at the edge after it is taken, so such beats can be taken in
every cycle. After a beat that needs more than one cycle, the block takes at
most one more beat and then holds ``quad_ready`` low until the head beat has
moved on. A cycle with ``quad_ready`` high and no beat can therefore cost one
cycle of ``quad_ready`` while the head beat is still moving.

After an idle period the top's clock gate is closed and ``quad_ready`` is low.
When nothing else holds it low, ``quad_ready`` is high no later than cycle
c + 4, where c is the first cycle in which a ``quad_valid`` bit is set.

Tiles and slices
~~~~~~~~~~~~~~~~

A quad at (x, y), in quad units, lies in tile (tx, ty) = (x >> 2, y >> 2) at
position (qx, qy) = (x[1:0], y[1:0]) within the tile. Slice ``s`` owns the
tiles for which

    s = {ty[0], tx[1:0]} XOR {tx[2], ty[2:1]}

so every 8x8-tile block of the screen gives each slice eight tiles. Within a
slice, the tile is named by its key {ty[8:1], tx[8:2]}, which is unique because
the slice number supplies the missing bits.

Tile address
~~~~~~~~~~~~

The surface registers (base, pitch in tiles, swizzle mode) map a tile to its
address in the L2, in 256-byte units. Sums wrap modulo 2^28.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Mode
     - ``SURF_MODE``
     - Tile address
   * - Linear
     - 0 (and 3)
     - base + ty * pitch + tx
   * - 4x4-tile block
     - 1
     - base + ((ty >> 2) * (pitch >> 2) + (tx >> 2)) * 16 + ty[1:0] * 4
       + tx[1:0]
   * - Morton
     - 2
     - base + the 18-bit interleave of tx and ty, with tx[i] at bit 2i and
       ty[i] at bit 2i + 1 (pitch unused)

For example, the quad at x = 37, y = 10 lies in tile (9, 2) at position
(1, 2), which slice 0 owns ({0, 01} XOR {0, 01} = 000). With base 0x1000 and
pitch 64, its tile address is 0x1089 in linear mode, 0x1029 in block mode and
0x1049 in Morton mode.

Software must configure the surface so that no two tiles that quads touch
share a tile address (in linear mode a pitch of at least the surface width in
tiles, in block mode also a pitch that is a multiple of 4). The results and the
L2 contents of tiles that share an address are undefined.

Throughput
~~~~~~~~~~

Each slice takes at most one quad per clock. The block sustains eight quads
per clock when every beat holds at most one quad for each slice, in any lane
order, when every quad hits, and when ``result_ready`` is high. Beats that
hold several quads for one slice lose rate, because the block passes on one
beat at a time at one quad per slice per clock. A beat with k quads for one
slice therefore takes k cycles. For example, beats that send three quads to
one slice each give 8/3, about 2.7 quads per clock. The testbench measures
the first case as the throughput figure and reports the second beside it.


Depth test
----------

The depth test compares each pixel's new depth with the stored depth as IEEE
754 single-precision values, new on the left (``LESS`` passes when new < old).

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Function
     - Code
     - Passes when
   * - ``NEVER``
     - 0
     - never
   * - ``LESS``
     - 1
     - new < old
   * - ``EQUAL``
     - 2
     - new = old
   * - ``LEQUAL``
     - 3
     - new <= old
   * - ``GREATER``
     - 4
     - new > old
   * - ``NOTEQUAL``
     - 5
     - new != old
   * - ``GEQUAL``
     - 6
     - new >= old
   * - ``ALWAYS``
     - 7
     - always

Minus zero equals plus zero. A NaN on either side makes ``LESS``, ``LEQUAL``,
``GREATER``, ``GEQUAL`` and ``EQUAL`` fail and ``NOTEQUAL`` pass. Denormals
compare by value, and infinities compare as usual.

The pass mask is the coverage AND the compare result, pixel by pixel, and is
returned whether or not writes are enabled. When ``DEPTH_CTRL.write_enable``
is set, each passing pixel's new depth is stored bit for bit (a minus zero or
a NaN payload is kept), and no other pixel of the tile changes. A tile is dirty
once a passing depth has been stored in it, and only dirty tiles are written
back. Every quad the block takes gives exactly one result, including a quad
with no covered pixel, whose mask is 0.


Results
-------

Result lane ``s`` carries the results of slice ``s`` on its own valid/ready
link. The lanes are independent, and results of different slices have no
order between them.

Within a slice, the order is guaranteed only where quads meet on a pixel. When
two quads that go to one slice cover a common pixel (same x, same y,
coverage masks that share a bit), the younger quad's result leaves after the
older quad's, and the younger quad's depth test sees the depth that the older
quad left. The stored depth of every pixel is therefore as if all quads were
applied one at a time in arrival order. All other results of a slice may leave
in any order, so a testbench that matches results by tag should keep tags
unique among a slice's outstanding quads. The block never reads the tag.

Backpressure on one result lane stops only its own slice at first. Once the
quads that the top holds for that slice fill its queue (and, beyond row 0,
its row register), a beat that holds a quad for the slice cannot move on, and
``quad_ready`` stays low for all lanes.

Hit latency
~~~~~~~~~~~

A quad is a hit without a hazard when its tile is present in its slice with no
fill outstanding at the time it joins its tile group (see the specification,
section Ordering rules), and its covered pixels meet no pixel of an older quad
of the same tile that is still waiting or in the depth pipeline. If the slice
takes such a quad on its quad link in cycle T, its result is at the slice's
result port (``result_valid`` high) no later than cycle T + 9, provided
``result_ready`` has been high. The bound holds whatever backlog a miss has
left in the slice. The specification, section Hit pipeline, gives the stages.


L2 ports
--------

The block has two L2 ports with identical signals. A tile always uses port
``addr[0]``, so even tile addresses go to port 0 and odd ones to port 1.
``l2_req_id`` is {slice, miss buffer}. Each slice has four miss buffers, so at
most four fills per slice, 32 in all, are outstanding, and an id is used for a
new read only after all eight beats of its previous fill have arrived.

A fill is a single request beat with ``l2_req_write`` low. The L2 answers it
on the same port with eight response beats, ``k`` = 0 to 7 in order, each
carrying the request's id. A writeback is a burst of eight request beats with
``l2_req_write`` high, ``k`` = 0 to 7 in order, each carrying the same address
and id. The block sends the eight beats of a burst as consecutive transfers on
its port, with no other request between them (idle cycles may come between).
Writes have no response.

Beat ``k`` holds a 4x2-pixel block of the tile: pixel columns 4(k & 1) to
4(k & 1) + 3 of pixel rows 2(k >> 1) and 2(k >> 1) + 1. Pixel (c, r) of the
block is at bits ``[32*(4r + c) +: 32]`` of the beat. For example, the quad at
position (qx, qy) in its tile lies in beat 2qy + (qx >> 1), with its upper
pixel row in bits ``[64*(qx & 1) +: 64]`` and its lower row in bits
``[64*(2 + (qx & 1)) +: 64]``.

The L2 side must keep these rules, which the testbench's L2 model follows:

* Each port handles its requests in the order it takes them. A read taken
  after the last beat of a writeback burst to the same tile address returns
  the written data.
* Each port returns the eight beats of a read in order, answers its reads in
  the order it took them, and sends no response without a read.
* While ``rst_n`` is low, the L2 side ignores ``l2_req_valid``, keeps
  ``l2_rsp_valid`` low, abandons a partial writeback burst from this block and
  drops every response still owed to it.

The block keeps each slice's requests in order on a port and arbitrates
between slices round-robin, so the order between slices is free. A response
whose id matches no outstanding fill is dropped, and the slice sets its
``STATUS.response_dropped`` bit.

Each port takes responses into a two-entry register. ``l2_rsp_ready`` comes
from a register and never depends on ``l2_rsp_valid`` of the same cycle. It
is high in cycle t + 1 only if at most one response remains in the register
at the end of cycle t, counting a response as taken in every cycle t in
which ``l2_rsp_ready`` was high. A port whose responses move on as they come
is therefore ready in every cycle while the block is busy. While one response
waits in the register for its slice, ``l2_rsp_ready`` is high at most every
other cycle, and with two waiting it is low. ``l2_rsp_ready`` is low while the
block is not busy (as ``GLOBAL_CTRL.busy``), so a response that matches no
outstanding fill is taken, dropped and flagged only once the block is next
busy.


Register ring
-------------

The ring carries 48-bit packets, one per ``ring_clk`` cycle at most, with no
backpressure. A packet entering at ``ring_in`` passes through slice 0, slice 1
and so on to slice 7, then through the root, and leaves at ``ring_out``. Every
packet takes the same fixed number of ``ring_clk`` cycles, at most 32, so
packets keep their order and spacing.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 47:44
     - ``node``
     - Target: 0 to 7 for slice 0 to 7, 8 for the root.
   * - 43
     - ``response``
     - 0 in a request, 1 in a response.
   * - 42
     - ``write``
     - 1 for a write, 0 for a read.
   * - 41:34
     - ``addr``
     - Register address within the node.
   * - 33:32
     - ``reserved``
     - Written as 0, carried unchanged.
   * - 31:0
     - ``data``
     - Write data, or read data in a response.

``node`` is a hop count. A slice acts on a request whose ``node`` is 0 and
passes any other request on with ``node`` decremented. The root acts on a
request that reaches it with ``node`` 0, which is software's node 8. Responses
pass every node unchanged. The node that acts turns the packet into a
response: ``response`` becomes 1, a read puts the register value into
``data``, and a write keeps its data as an echo. Every response therefore
leaves with ``node`` 0. A request addressed to node 9 to 15 leaves as a
request with ``node`` reduced by 8. A read of an address that a node does not
have returns 0, and a write to it, or to a read-only field, is ignored and
still echoed. Fields not listed below read 0.

Slice registers
~~~~~~~~~~~~~~~

Each slice node has these registers in the ring domain.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 14 8 8 38

   * - Addr
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``SURF_BASE``
     - 27:0
     - ``base``
     - RW
     - 0
     - Tile address of the surface's first tile.
   * - 0x01
     - ``SURF_PITCH``
     - 9:0
     - ``pitch``
     - RW
     - 0
     - Surface width in tiles.
   * - 0x02
     - ``SURF_MODE``
     - 1:0
     - ``swizzle``
     - RW
     - 0
     - 0 linear, 1 4x4-tile block, 2 Morton, 3 linear.
   * - 0x03
     - ``DEPTH_CTRL``
     - 2:0
     - ``func``
     - RW
     - 1
     - Compare function (``LESS`` after reset).
   * - 
     - 
     - 3
     - ``write_enable``
     - RW
     - 1
     - Store passing depths.
   * - 0x04
     - ``COMMAND``
     - 0
     - ``flush``
     - W
     - 0
     - Writing 1 starts a flush. Reads 0.
   * - 0x05
     - ``STATUS``
     - 0
     - ``flush_done``
     - RO
     - 0
     - Set when the last flush has finished. Reads 0 from a flush command
       until then.
   * - 
     - 
     - 1
     - ``copy_refused``
     - RO
     - 0
     - The last copy was refused. Reads 0 while a copy is pending.
   * - 
     - 
     - 2
     - ``differs``
     - RO
     - 1
     - The ring registers may differ from the applied configuration. Set by
       a ring reset, by a write to registers 0x00 to 0x03 and by a refused
       copy, cleared when a copy is applied with no further copy pending.
   * - 
     - 
     - 3
     - ``response_dropped``
     - RC
     - 0
     - A memory response matched no outstanding fill. Cleared by reading.
   * - 
     - 
     - 4
     - ``busy``
     - RO
     - live
     - The slice's ``busy``, synchronized.

Root registers
~~~~~~~~~~~~~~

The root is node 8. The BIST status and fail flags live in the core domain,
so ``rst_n`` clears them and a ring reset alone does not. The root copies the
fail flags once it sees ``done`` and shows ``done`` only together with that
copy, so a read in the few ``ring_clk`` cycles in which a core reset is still
crossing shows the finished run's whole status, and later reads show 0. The
fail registers read 0 until ``BIST_STATUS.done`` is set, and ``done`` and
``refused`` read 0 while a start is on its way to the core. ``running`` stays
set from the start of a run until ``done`` is shown, so once a run has been
read as running every later read until the next start shows one of the two
bits, unless a core reset ends the run.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 8 8 38

   * - Addr
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``GLOBAL_CTRL``
     - 0
     - ``enable``
     - RW
     - 1
     - The block takes quads. While 0, the slices finish what they hold.
       After a write of 0, ``quad_ready`` is low from the eighth ``clk``
       cycle after the write's response appears at ``ring_out``.
   * - 
     - 
     - 4
     - ``busy``
     - RO
     - live
     - Some slice is busy, or the top holds a quad, a memory request or a
       response. Synchronized.
   * - 0x01
     - ``BIST_CTRL``
     - 0
     - ``start``
     - W
     - 0
     - Writing 1 asks for a BIST run. Reads 0.
   * - 0x02
     - ``BIST_STATUS``
     - 0
     - ``running``
     - RO
     - 0
     - A BIST run is in progress.
   * - 
     - 
     - 1
     - ``done``
     - RO
     - 0
     - The last accepted run has finished.
   * - 
     - 
     - 2
     - ``refused``
     - RO
     - 0
     - The last start was refused.
   * - 
     - 
     - 3
     - ``fail``
     - RO
     - 0
     - OR of all 88 fail flags.
   * - 0x03
     - ``BIST_FAIL0``
     - 31:0
     - ``flags``
     - RO
     - 0
     - Fail flags 0 to 31.
   * - 0x04
     - ``BIST_FAIL1``
     - 31:0
     - ``flags``
     - RO
     - 0
     - Fail flags 32 to 63.
   * - 0x05
     - ``BIST_FAIL2``
     - 23:0
     - ``flags``
     - RO
     - 0
     - Fail flags 64 to 87.
   * - 0x07
     - ``VERSION``
     - 31:0
     - ``version``
     - RO
     - 0x5A430100
     - Design version.

Fail flag 11s + m belongs to SRAM m of slice s, where SRAMs 0 to 7 are depth
banks 0 to 7 and SRAMs 8 to 10 hold the reorder buffer's payload.


Configuration, flush and BIST
-----------------------------

The slice registers 0x00 to 0x03 are copied into the slice's core domain as
one configuration. A write to any of them starts a copy. From the moment the
copy reaches the core domain, the slice takes no quads. Once the quads it
holds have finished, it applies the copy, or refuses it if the base, pitch or
swizzle changes while any tile is valid in the slice. A refused copy is
refused whole and sets ``STATUS.copy_refused``. It leaves the slice running
with its old configuration until the next write to registers 0x00 to 0x03 or
the next core reset. Either way the slice then takes quads again. Every quad
is tested entirely under one configuration, the one applied when its slice
took it. Because the ring is asynchronous to the quads, which quads come
before a copy is free. Software that needs a known boundary clears
``GLOBAL_CTRL.enable``, waits for ``GLOBAL_CTRL.busy`` to fall, writes the
configuration, and polls ``STATUS.differs`` in every slice it wrote.

A write made while a copy is under way is not lost. The slice copies again
when the first copy ends, so the applied configuration ends equal to the ring
registers after the last write. The core never applies a mixture of two
writes, nor the values of a ring reset.

A flush command makes the slice stop taking quads, finish the quads it holds,
write back every dirty tile and invalidate every tile. ``STATUS.flush_done``
is then set, by which time every writeback beat has left the slice. The
writebacks reach the L2 behind any earlier requests of the slice on the same
port. Quads taken after the flush find no tile present. Software flushes
before a surface change and before BIST.

A BIST start is accepted only while ``GLOBAL_CTRL.enable`` is 0, the block is
not busy (as ``GLOBAL_CTRL.busy``) and no run is in progress. Otherwise it is
refused, ``BIST_STATUS.refused`` is set and a run in progress goes on. An
accepted start clears the fail flags, ``done`` and ``refused``, and sets
``running``. The run tests every SRAM of every slice with March C- and
finishes within 4,096 ``clk`` cycles. While it runs, ``quad_ready`` and
``l2_req_valid`` are low. At the end ``running`` falls, ``done`` is set, and
every tile is invalidated without a writeback, so dirty data not flushed
before BIST is lost.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two quads of one slice cover a common pixel
     - Results leave in arrival order. The younger quad's test sees the
       older quad's write.
   * - Two quads share a 64-bit word (same quad position) but no pixel
     - Order free. Both writes are kept, since writes are masked per pixel.
   * - Two quads of one tile share no pixel
     - Order free. Each pixel is as if applied in arrival order.
   * - A tile's group closes and a new group for the tile opens
     - Every quad of the earlier group has passed its depth write before the
       new group's first quad is tested, so arrival order holds.
   * - A quad misses on a tile whose dirty copy is being evicted
     - The fill is sent after the whole writeback burst on the same port and
       returns the written data. No update is lost.
   * - Quads to a tile that is being filled
     - They wait until all eight fill beats are stored, then are tested in the
       order the rules above allow.
   * - Fill beats and depth writes of other tiles in one cycle
     - The slice arbitrates the depth banks between them. No write is lost.
   * - Both L2 ports answer one slice
     - The slice takes one beat per clock, from the two ports in turn. A
       port whose beat waits holds its other responses too, and may drop
       ``l2_rsp_ready``. The order between the two fills is free, and each
       fill's beats stay in order.
   * - Several slices send requests to one port
     - Round-robin between slices, order free. Each slice's requests keep
       their order and each burst stays whole.
   * - Two screen tiles map to one tile address
     - Undefined (a configuration error).
   * - A configuration write while quads flow
     - See Configuration, flush and BIST. Each quad uses the old or the new
       configuration whole, and the slice resumes either way.
   * - A surface change while tiles are valid
     - Refused, ``STATUS.copy_refused`` set, the old configuration stays.
   * - A flush command while quads flow
     - The slice takes no quads until ``STATUS.flush_done``. Quads taken
       before complete and their writes are in the writebacks.
   * - A surface change written right after a flush command
     - Applied or refused, which one is free. ``STATUS.copy_refused`` tells.
   * - A BIST start while quads, fills or writebacks are in the block
     - Refused, ``BIST_STATUS.refused`` set.
   * - A flush command while BIST runs
     - The flush finishes after the run with nothing to write back, since the
       run leaves every tile invalid, and ``STATUS.flush_done`` is set.
   * - A memory response that matches no outstanding fill
     - Dropped, ``STATUS.response_dropped`` set.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous at the pins and synchronized inside. Each must stay low for at
least 16 cycles of its clock, with the clock running. Either may be asserted
alone at any time.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - Tiles, tile groups, queued quads and results in flight are discarded
       without a writeback or a result, including quads taken in the cycles
       before ``quad_ready`` falls. Within 6 ``clk`` cycles of ``rst_n``
       falling, ``quad_ready``, ``result_valid``, ``l2_req_valid`` and
       ``l2_rsp_ready`` are low, and they stay low while the core logic is in
       reset. The L2 link is abandoned by the L2 side as stated under L2
       ports. A BIST run stops and the BIST status and fail flags clear. A
       flush that was running ends with ``STATUS.flush_done`` set, and its
       remaining writebacks are lost. A flush command or BIST start written
       during the reset is carried out after it. The ring registers keep
       their values, and each slice applies a fresh copy of them before it
       takes a quad.
   * - ``ring_rst_n`` alone
     - Ring registers return to their reset values. No copy is made. The
       core keeps its applied configuration and keeps running, and
       ``STATUS.differs`` reads 1 until a copy is applied. A copy under way
       is either applied as written or not applied, and the slice resumes
       taking quads either way. A flush command under way is carried out or
       dropped, and ``STATUS.flush_done`` reads 0 until a flush written after
       the reset has finished. Within 6 ``ring_clk`` cycles of
       ``ring_rst_n`` falling, ``ring_out_valid`` is low.
   * - Both
     - As both rows. After both end, each slice applies the ring registers'
       reset values (linear surface at tile address 0, pitch 0, ``LESS``,
       writes enabled).

The first transfer after a core reset is a beat presented in the first cycle
in which ``quad_ready`` is high, or a response in the first cycle in which
``l2_rsp_ready`` is high. After a ring reset, a packet entering in the eighth
``ring_clk`` cycle after ``ring_rst_n`` rises, or later, is handled. Packets in
the ring when ``ring_rst_n`` falls, and packets entering before the eighth
``ring_clk`` cycle after it rises, are lost or handled as usual.


Test ports
----------

``test_mode`` bypasses both reset synchronizers, so the reset pins drive the
internal resets directly, and enables every clock gate. ``scan_en`` selects
shift. Chain ``4s + c`` (0 to 31) is chain ``c`` of slice ``s``, where chains
0 to 2 are on ``clk`` and chain 3 on ``ring_clk``. Chains 32 to 39 belong to
the top, and chain 39 is on ``ring_clk``. In shift mode both clocks run at
10 ns.


Slice ports
-----------

Every slice port is registered just inside the slice edge. The register on
the top side of each link stands in the slice's row: the distributor's queue
head (row 0) or row register, the result row stage, and the crossbar's row
stages. ``clk`` of a slice is driven by its root clock gate in the top,
which stays open while the slice's ``rst`` is high.

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - Gated core clock.
   * - ``ring_clk``
     - in
     - 1
     - 
     - Ring clock, not gated at the top.
   * - ``rst``
     - in
     - 1
     - clk
     - Core reset, synchronous, active high.
   * - ``ring_rst``
     - in
     - 1
     - ring_clk
     - Ring reset, synchronous, active high.
   * - ``quad_valid``
     - in
     - 1
     - clk
     - A quad is offered.
   * - ``quad_ready``
     - out
     - 1
     - clk
     - The slice takes the quad.
   * - ``quad_x``, ``quad_y``
     - in
     - 11 each
     - clk
     - Quad position, as at the top.
   * - ``quad_depth``
     - in
     - 128
     - clk
     - Four FP32 depths.
   * - ``quad_coverage``
     - in
     - 4
     - clk
     - Covered pixels.
   * - ``quad_tag``
     - in
     - 8
     - clk
     - Return tag.
   * - ``result_valid``
     - out
     - 1
     - clk
     - A result is offered.
   * - ``result_ready``
     - in
     - 1
     - clk
     - The top takes the result.
   * - ``result_tag``
     - out
     - 8
     - clk
     - Tag of the quad.
   * - ``result_mask``
     - out
     - 4
     - clk
     - Pass mask.
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - A request beat is offered.
   * - ``mem_req_ready``
     - in
     - 1
     - clk
     - The crossbar takes the beat.
   * - ``mem_req_write``
     - out
     - 1
     - clk
     - Writeback beat.
   * - ``mem_req_addr``
     - out
     - 28
     - clk
     - Tile address.
   * - ``mem_req_id``
     - out
     - 2
     - clk
     - Miss buffer.
   * - ``mem_req_data``
     - out
     - 256
     - clk
     - Writeback beat data.
   * - ``mem_rsp_valid``
     - in
     - 1
     - clk
     - A fill beat arrives. The slice has no ready.
   * - ``mem_rsp_id``
     - in
     - 2
     - clk
     - Miss buffer of the fill.
   * - ``mem_rsp_data``
     - in
     - 256
     - clk
     - Fill beat data.
   * - ``mem_rsp_credit``
     - out
     - 1
     - clk
     - One pulse for each fill beat written to the depth banks or dropped.
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring_clk
     - Ring packet from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring_clk
     - Ring packet to the next node.
   * - ``bist_active``
     - in
     - 1
     - clk
     - BIST owns the SRAMs.
   * - ``bist_write``
     - in
     - 1
     - clk
     - Write {64{``bist_data``}} at ``bist_addr`` in every SRAM.
   * - ``bist_read``
     - in
     - 1
     - clk
     - Read ``bist_addr`` in every SRAM and compare with
       {64{``bist_data``}}.
   * - ``bist_addr``
     - in
     - 7
     - clk
     - Word address. The 64-word SRAMs take part only while bit 6 is 0.
   * - ``bist_data``
     - in
     - 1
     - clk
     - Data background of the write, or expected value of the read.
   * - ``bist_clear``
     - in
     - 1
     - clk
     - Clears the fail flags.
   * - ``bist_fail``
     - out
     - 11
     - clk
     - Sticky fail flag of SRAM m (0 to 7 depth banks, 8 to 10 reorder
       buffer payload).
   * - ``busy``
     - out
     - 1
     - clk
     - A quad, tile group, probe, miss, eviction, fill or result is in the
       slice, a flush is running, or a memory response was dropped in the
       last 128 cycles.
   * - ``ring_wake``
     - out
     - 1
     - ring_clk
     - A configuration copy or a flush command waits for the core domain.
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - shift
     - Chains 0 to 2 on ``clk``, chain 3 on ``ring_clk``.

The quad, result and memory request links are plain valid/ready links. A slice
receives its quads in arrival order. The memory request link follows the rules
of the L2 request port, with ``mem_req_id`` as the miss buffer. A slice offers
the first beat of a writeback burst only when all eight beats are inside it,
and from then on keeps ``mem_req_valid`` high with the next beat in the cycle
after each transfer, so a burst takes eight consecutive cycles when
``mem_req_ready`` stays high. The crossbar relies on both: it reserves exactly
eight consecutive slots for a burst. It also sets ``mem_req_ready`` a cycle
ahead for the beat that it sees, which works because an offered beat stays
unchanged until it is taken.

The response link has no ready and runs on credits. After a core reset the
crossbar holds four credits for each slice (``FILL_CREDITS``), sends a beat
only while it holds a credit, sends at most one beat to a slice per cycle, and
gets a credit back for each ``mem_rsp_credit`` pulse. Beats of one fill arrive in order,
while beats of two fills on different ports may interleave.

A BIST read and a BIST write may come in the same cycle, and the read then
returns the old word. The comparison is made one cycle after the read reaches
the SRAM. ``bist_*`` inputs and ``bist_fail`` each pass one register at the
slice edge.
