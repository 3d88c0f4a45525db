Ossipee-ZC integration notes
============================

Ossipee-ZC sits between the rasterizer, which sends it quads on eight lanes,
and the L2, which it reaches through two 256-bit ports. Software reaches its
registers through the register ring. The block is delivered as one top level,
``zc_top``, which contains eight instances of the hardened slice ``zc_slice``.
These notes give what the chip around the block must provide and what has
been measured at its boundary. The ports, protocols and registers are
specified in the interface specification, and the reasons for the sizes and
budgets in the specification.

These notes describe the current layouts of both levels: the slice whose M4
pin strip holds only its pins, and the thirteenth routed top, built by the
flow of commit 075ebd2 (runs, Top, thirteenth pass). The slice is signed off
(``SIGNOFF PASS``, 28 checks, runs, Slice sign-off, eleventh whole run).
The top is still not signed off. Its whole run ends in ``SIGNOFF OPEN``
with 27 checks passed and none failed. Setup and the electrical limits
(slew) stay open, while the clocks, hold, the route, DRC, LVS, IR drop,
power and the mutant check pass (runs, Top sign-off, eighth whole run).
Release 1.0 (commit f307157, tag ``v1.0``) is an older layout of both
levels, whose top was not signed off either. Every figure names the run
that made it. Power, IR drop and paths through the register files rest on
the kit's typical-only register-file views and are estimates.


Outline and placement
---------------------

The top is a rectangle with two columns of four slices either side of a
vertical spine. Slice ``2r`` stands in the west column and slice ``2r + 1`` in
the east column of floorplan row ``r``, with row 0 at the north. The east
column is the west column mirrored about the spine, so every slice has its
pins on the edge that faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Item
     - Value
     - Source
   * - Top die
     - 275.076 x 691.740 um (190,281 um2)
     - Top floorplan, the flow's final report of the thirteenth pass
   * - Slice die
     - 131.544 x 133.920 um (17,616.4 um2), within the outline goal of
       17,050 to 18,150 um2, 53.1% utilization
     - The slice's abstract and route log, Slice sign-off, eleventh whole
       run
   * - Spine
     - 11.988 um (x = 131.544 to 143.532 um)
     - Top floorplan
   * - Channels between rows
     - 12.0 um
     - Top floorplan
   * - Bands outside the rows
     - 80.028 um north, 40.032 um south
     - Top floorplan
   * - Signal layers
     - Slice M1 to M6, top up to M7
     - Limits of both levels
   * - Power layers
     - Slice M6 straps, top M8 and M9
     - Limits of both levels

.. list-table:: Slice instances (lower left corner, um)
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Instance
     - x
     - y
     - Orientation
     - Row
   * - ``u_slice_0``, ``u_slice_1``
     - 0, 143.532
     - 477.792
     - N, FN
     - 0 (north)
   * - ``u_slice_2``, ``u_slice_3``
     - 0, 143.532
     - 331.872
     - N, FN
     - 1
   * - ``u_slice_4``, ``u_slice_5``
     - 0, 143.532
     - 185.952
     - N, FN
     - 2
   * - ``u_slice_6``, ``u_slice_7``
     - 0, 143.532
     - 40.032
     - N, FN
     - 3 (south)

The slice's abstract blocks M1 to M3 over the whole slice and M4 except at
its pins. M5 and M6 are blocked outside a 50.5 um band along the spine edge,
where only the slice's own M5 straps and M6 power pins remain, and M7 is
free over the whole slice. The top's spine buses use that band and M7. The
block's own wiring stays on M7 and below, and M8 and M9 carry its power grid.


Pins
----

Every top port is registered next to its pin. The table gives the pins of
the thirteenth routed top as its final DEF places them. The floorplan script
places them, and the scan stitching moves only the top's own chains.

.. list-table:: Top pins (2,711 signal pins)
   :header-rows: 1
   :widths: 26 8 10 12 44

   * - Interface
     - Pins
     - Edge
     - Layers
     - Position along the edge (um)
   * - Ring input
     - 49
     - north
     - M5, M7
     - x = 2.1 to 8.5, above slice 0
   * - Results, lanes 0, 2, 4, 6
     - 56
     - north
     - M5, M7
     - x = 8.7 to 16.0
   * - L2 port 0 requests
     - 292
     - north
     - M5, M7
     - x = 16.1 to 55.2
   * - Quad lanes 0 to 7 and ``quad_ready``
     - 1,305
     - north
     - M5, M7
     - x = 55.3 to 230.2. Each lane's ``quad_valid`` and the position bits
       that choose its slice lie at x = 139.0 to 145.7, either side of
       ``quad_ready`` at 142.8 over the spine
   * - L2 port 0 responses
     - 263
     - north
     - M5, M7
     - x = 230.4 to 265.5
   * - Results, lanes 1, 3, 5, 7
     - 56
     - north
     - M5, M7
     - x = 265.6 to 273.0
   * - L2 port 1 requests
     - 292
     - south
     - M5, M7
     - x = 101.5 to 139.3
   * - L2 port 1 responses
     - 263
     - south
     - M5, M7
     - x = 139.5 to 173.5
   * - Ring output
     - 49
     - south
     - M5, M7
     - x = 183.7 to 193.5, below the ring root
   * - ``ring_clk``, ``rst_n``, ``clk``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``
     - 6
     - west
     - M4
     - y = 321.9, 323.9, 325.9, 327.5, 328.9 and 330.2, in the middle
       channel
   * - Scan chains of the slices (``scan_in`` and ``scan_out`` 0 to 31)
     - 64
     - west, east
     - M4
     - Beside each slice's row: the west column's on the west edge, the
       east column's on the east edge
   * - Scan chains of the top (32 to 39)
     - 16
     - all four
     - M4, M5
     - Where the stitching ends each chain

The slice has 864 signal pins, all on M4 on its spine-facing edge (x =
131.544 um in the slice's own frame), 0.134 um apart and grouped by
interface in data-flow order. Its supplies are 25 M6 straps of each rail
across its width.

.. list-table:: Slice pins on the spine edge (y in the slice's frame, um)
   :header-rows: 1
   :widths: 40 12 48

   * - Interface
     - Pins
     - y
   * - Quad link
     - 164
     - 109.1 to 130.9
   * - Result link
     - 14
     - 106.7 to 108.4
   * - Memory request
     - 289
     - 67.4 to 106.0
   * - ``clk``
     - 1
     - 66.96
   * - Memory response and credit
     - 260
     - 31.7 to 66.4
   * - BIST
     - 23
     - 28.2 to 31.1
   * - ``rst``, ``busy``, ``test_mode``, ``scan_en``, scan in and out
     - 12
     - 26.1 to 27.5
   * - ``ring_clk``, ``ring_rst``, ``ring_wake``, ring in and out
     - 101
     - 12.0 to 25.4


Clock
-----

``clk`` must be a free-running 1.125 GHz clock (0.888 ns) and ``ring_clk`` a
free-running 200 MHz clock (5.0 ns), asynchronous to it. The ``clk`` pin is on
the west edge in the middle channel, so the chip's clock should arrive from
the west at y = 325.9 um. The trunk runs along that channel to nine root clock
gates (``ICGx1_ASAP7_75t_R``) that stand in the spine at its midpoint (x =
129.7 to 136.7 um, y = 324.3 to 327.0 um):

- ``u_clock_ctrl.u_top_gate`` clocks the top's own logic.
- ``u_clock_ctrl.g_slice[s].u_gate`` drives the ``clk`` port of
  ``u_slice_s``. It closes while the slice is idle and stays open while the
  slice's ``rst`` is high.

Each gate's enable is one flop on the ungated clock beside it. ``ring_clk``
is not gated at the top and reaches the ``ring_clk`` port of every slice
directly. The slices' ``rst`` and ``ring_rst`` ports are each driven by one
retiming register of their own (``rst_slice[s]``, ``ring_rst_slice[s]``). The
slice's Liberty views carry its own insertion delay as clock tree path arcs,
so a timer that reads them sees the slices' sinks.

.. list-table:: Clock arrival from the top's ``clk`` pin, routed top of the thirteenth pass
   :header-rows: 1
   :widths: 40 18 18 24

   * - Figure
     - SS
     - FF
     - Run
   * - At the slices' ``clk`` pins
     - 329.2 to 359.3 ps
     - 192.1 to 216.8 ps
     - ``make clock-skew``
   * - Inside a slice, from its ``clk`` pin to its sinks
     - 247.6 to 276.2 ps
     - 144.2 to 172.0 ps
     - ``make clock-skew``
   * - At the slices' sinks
     - 576.8 to 635.5 ps
     - 336.3 to 388.9 ps
     - ``make clock-skew``
   * - At the top's own sinks
     - 560.2 to 651.5 ps
     - 319.2 to 405.4 ps
     - ``make clock-skew``
   * - Spread over every sink of both levels (limit 100 ps)
     - 91.3 ps
     - 86.3 ps
     - ``make clock-skew``
   * - The top's 4,333 port registers
     - 624.5 to 651.3 ps
     - 374.1 to 396.9 ps
     - ``make clock-skew``

The slice's own port registers lie within 16.1 ps of their mean at SS (runs,
Slice sign-off, eleventh whole run). The two levels are balanced: the top's
tree is delayed below its root gate and each slice's pin padded so that the
slices' registers arrive with the top's (the specification's clocking
section). The ``quad_seen`` wake flops have delay buffers on their clock
pins, which bring them to the mean of the top's port registers.

The thirteenth pass keeps the clock tree of the twelfth and changes it only
in its mend stage, at the leaves of the top's own gate. Six sinks of three
leaves that were detoured or slow (over 55 ps of clock slew at SS) were
moved to nearer leaves of the same clock gate, four of them request stages
of row 0's port 1 slot. Six registers that start setup paths short of time
(worst paths of -35.8 to +13.3 ps at SS) now take their clock from the net
one level up their tree instead of from their own leaf, which gives those
paths more time. An integrator reading clock arrivals will therefore find
them earlier than the registers round them:

- ``u_mbist.bist_clear`` and ``u_mbist.bist_active``, 55.6 and 54.7 ps
  earlier
- ``u_distributor.head`` and the read pointer of queue 3's far row
  (``u_distributor.g_queue[3].g_far.u_row.u_fifo.g_direct.read_ptr``), 48.0
  and 48.2 ps earlier
- the ``deliver[2]`` registers of rows 0 and 3 of the crossbar
  (``u_l2_xbar.g_row[r].u_row``), 38.9 and 41.8 ps earlier

Each of them keeps at least 73 ps of setup slack on its own inputs, and the
stage moves a register only while the top's registers stay within 95 ps of
each other at SS and FF. Two scan inputs that were then short of hold at FF
got two delay buffers each (``u_l2_xbar.g_row[3].u_row.beat_valid[1]`` and
the read pointer of result lane 1's row FIFO). Row 3's ``deliver[3]`` was
left on its leaf, because the net above stands 72.7 um away, and so was the
second stage of the core reset synchronizer, which would have come out
earlier than the skew bound allows. These figures are from the mend stage's
log in the flow of the thirteenth pass.

The table's figures come from ``make clock-skew`` in ``make own-checks``
on the thirteenth pass, and the check passes at both corners. The sign-off
run's clock check passes too, with at most 45.4 ps of clock slew at TT
against its 60 ps and the port registers within 21.2 ps of their mean at SS
(runs, Top sign-off, eighth whole run). The earliest sink at SS is a register
of the top's BIST status (``bist_fail_row[11]``, 560.2 ps) and the latest a
register of distributor queue 4's far row (651.5 ps). At FF the latest is a
response stage of row 3's crossbar (405.4 ps). On the twelfth pass the
spread at SS was 100.5 ps, and its latest sinks (660.7 ps) were two of the
row 0 request stages that now hang on nearer leaves. The tree above the
slices' ``clk`` pins is unchanged, and so are the slices' figures.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous and active low, and each is synchronized once inside the top.
The internal resets act synchronously, so both clocks must run while either
reset is low, as they do in every testbench run. The interface
specification, section Resets, gives the shortest reset of each domain and
the outcome of each reset at the ports. The testbench holds ``rst_n`` low for
20 ``clk`` cycles and ``ring_rst_n`` for 18 ``ring_clk`` cycles, so the
shortest reset itself has not been simulated.

Either reset may be asserted alone at any time, also in mid-traffic. For the
chip this means:

- A core reset alone discards every tile, dirty ones included, and the L2
  link with it (see below). Software that needs the data flushes first.
- A ring reset alone leaves the depth traffic running on the applied
  configuration, while the ring registers read their defaults. Software
  writes the configuration again. Packets in the ring when the reset
  begins, and packets entering before the eighth ring cycle after it ends,
  are lost or handled as usual, so the ring master times out and retries.

At power-on the testbench lowers both resets before the first clock edge,
raises ``ring_rst_n`` first and ``rst_n`` three ``clk`` cycles later. We
recommend the same order. The interface does not restrict the order, but
raising ``rst_n`` while ``ring_rst_n`` is still low has not been simulated.

The L2 link belongs to the core reset domain. While ``rst_n`` is low the L2
side must ignore ``l2_req_valid``, keep ``l2_rsp_valid`` low, abandon a
partial writeback burst from this block and drop every response it still owes
to it. A response that reaches the block after its reset and matches no
outstanding fill waits until the block is next busy, and is then dropped and
sets ``STATUS.response_dropped`` in its slice, but its id may by then belong
to a new fill, so the L2 must not rely on that.


Port budgets
------------

Budgets are external delays counted from the mean clock arrival at the port
registers. Early delays are 0. Every input is driven by ``BUFx4_ASAP7_75t_L``,
every output carries 3 fF, and no transition may exceed 320 ps. The slack
columns give the worst path of each interface on the eleventh routed top,
setup at SS and hold at FF in ``func`` (``shift`` where the row says so).
They were read in scratch timing sessions, one corner each, on the
constraints, Liberty views and extracted parasitics that the sign-off
command prepared for that layout (runs, Top sign-off, sixth whole run).
These sessions have not been repeated on the twelfth or the thirteenth
pass, so the columns are not figures of the current top.

On the thirteenth pass the sign-off run misses setup at SS by 9.9 ps on 5
of 35,757 endpoints (-36.1 ps in all) and meets hold at every corner in both
modes, by +0.8 ps at FF from row 2's port 0 response stage into row 3's
(runs, Top sign-off, eighth whole run). One of the five misses is an input
path, from ``result_ready[3]`` into the head of lane 3's result queue, at
-5.9 ps, and the other four are internal (see Open items). The flow's final
report of the thirteenth pass has two setup misses at SS, both on input
paths: ``result_ready[3]`` into the same register at -14.4 ps and
``result_ready[1]`` into the head of lane 1's queue at -8.0 ps (-22.3 ps in
all). The sign-off run meets the lane 1 path, and flat timing reads -11.1
and -4.7 ps on the two (see Open items). Why the three timings of these
paths differ was not traced. The flow's report gives recovery slacks
of +869.9 ps (``rst_n``) and +875.9 ps (``ring_rst_n``). The slice meets
setup by +26.1 ps at SS and hold by +8.8 ps at FF (runs, Slice sign-off,
eleventh whole run).

.. list-table::
   :header-rows: 1
   :widths: 26 14 12 24 24

   * - Ports
     - ``func``
     - ``shift``
     - Setup slack, SS
     - Hold slack, FF
   * - ``quad_*`` in, ``quad_ready``
     - 445 ps
     - 4.0 ns
     - +24.9 ps in, +274.7 ps out
     - +15.8 ps in, +51.1 ps out
   * - ``result_*``
     - 400 ps
     - 4.0 ns
     - +44.8 ps in, +289.8 ps out
     - +16.5 ps in, +41.2 ps out
   * - ``l2_*``, each port
     - 355 ps
     - 4.0 ns
     - -4.3 ps in (port 1; +55.9 ps port 0), +256.4 ps out
     - +8.7 ps in, +44.1 ps out
   * - ``ring_*`` (``ring_clk``)
     - 2.0 ns
     - 4.0 ns
     - +2,667 ps in, +2,601 ps out
     - +21.4 ps in, +95.4 ps out
   * - ``scan_in``, ``scan_out``
     - 355 ps (2.0 ns on ``ring_clk`` chains)
     - 4.0 ns
     - +8.9 ps in, +55.6 ps out
     - +18.4 ps in, +45.3 ps out
   * - ``rst_n``, ``ring_rst_n``
     - 888 ps to the synchronizer, no hold
     - held at 1
     - +869.9 ps (``rst_n``) and +875.8 ps (``ring_rst_n``) recovery
     - no removal check: none in ``func``, and in ``shift`` both are held
       high
   * - ``test_mode``, ``scan_en``
     - held at 0
     - 4.0 ns; ``scan_en`` held at 1 on the scan flops' SE pins
     - none in ``func``, +4,346 ps in ``shift`` (``test_mode``), where
       ``scan_en`` times no path
     - none in ``func``, +30.6 ps in ``shift`` (``test_mode``)

On the eleventh pass one input missed setup at SS in ``func``:
``l2_req_ready`` of L2 port 1, by 4.3 ps into the clock gate of its request
queue's head. The closest of the other ports was a scan input at +8.9 ps,
and no port missed hold at FF. That endpoint is not among the five misses
of the eighth whole run, so it meets setup there, but its slack has not been
read.

In ``shift`` every scan hop of both levels is timed, the paths into and out
of the slices included: 9,150 of 9,150 scan inputs in the slice and 15,857
of 15,857 at the top, with no unconstrained endpoint (``make
shift-timing`` in ``make own-checks`` on the thirteenth pass). The slice's
worst shift slack is +214.1 ps of setup at SS and +9.0 ps of hold at FF,
+9.8 ps at a scan input. The top's is +416.3 ps of setup at SS and +8.3 ps
of hold at FF, and the check passes. The hold figure is on the scan hop
from row 2's port 1 response stage into the SI pin of row 3's, which missed
by 3.6 ps on the eleventh pass. The sign-off command meets hold in
``shift`` at every corner too, with the same +0.8 ps at FF as in ``func``
(runs, Top sign-off, eighth whole run).

The shift constraints hold ``scan_en`` at 1 on the scan flops' SE pins,
not at the port, because OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1, and constant test ports would leave every
flop behind the gates untimed. For the same
reason ``test_mode``, the test enable of the top's clock gates, is left
free at the top with the 4.0 ns budget, and ``scan_en`` with it. At the
top ``scan_en`` then times no path, because it reaches only the scan flops'
SE pins, which are held, and the slices' ``scan_en`` pins, which have no
timing check in the slice's Liberty views. The tester
still holds ``scan_en`` and ``test_mode`` high for the whole of a shift.
The shift mode's constraints hold ``rst_n`` and
``ring_rst_n`` high, as the scan protocol does for the whole of a shift, so
the tester must keep both resets inactive while ``scan_en`` is high. The
split of each cycle between the top and the slices is derived in the
specification, section Port budgets.


L2 ports
--------

Each L2 port must handle its requests in the order it takes them, and return
the eight beats of each read in order, with reads answered in the order they
were taken. The block relies on this for correctness: a tile always uses the
port given by its tile address bit 0, and a read after a writeback of the same
tile must return the written data. The L2 may hold ``l2_req_ready`` low for as
long as it likes. The block may hold ``l2_rsp_ready`` low while a response
waits for its slice to have room, and holds it low while the block is not
busy. A response that keeps these rules always finds the block busy, because
its fill keeps its slice busy.

The peak workload offers one request beat and one response beat per port per
clock. In the testbench's ``peak`` run the block moved 1.772 request and
1.782 response beats per clock over both ports, about 0.89 per port each way
(bench check, runs, Top sign-off, eighth whole run, the same as on
release 1.0), so the L2 should plan for close to the full rate on both ports
at once.


Rasterizer
----------

Each slice tests one quad per clock. The block takes eight quads per clock
only when every beat holds at most one quad for each slice. Slice ownership
repeats every 8x8 tiles, and the eight tiles of any aligned block of 4 x 2
tiles (32 x 16 pixels) belong to eight different slices. A rasterizer that
fills each beat with quads from the eight tiles of such a block, in any lane
order, keeps every slice busy.

.. list-table:: Testbench rates (bench check of the release 1.0 run, top)
   :header-rows: 1
   :widths: 50 25 25

   * - Beats
     - Quads per 1,000 clocks
     - Testbench run
   * - At most one quad per slice, all hits
     - 8,000
     - ``balanced``
   * - Three quads for one slice in each beat
     - 2,668
     - ``uneven``
   * - Tile-ordered, every quad of a beat in one tile
     - 1,000
     - ``uneven``
   * - Peak workload: each slice sweeps four present tiles and sends one
       quad in 32 to a random position of its next unused tile in row order
       from tile row 8, four beats after the next higher slice, and the rate
       is taken over the 2,000 clocks after the first 1,200 (specification,
       section Clocking and power)
     - 7,100 at the default seed, 6,863 to 7,121 over eight seeds
     - ``peak``

The bench check of the eighth whole top run reads the same 8,000, 2,668,
1,000 and 7,100 quads per 1,000 clocks and the same longest hit latency of
14 cycles.

Results come back on the lane of the slice that tested the quad, not on the
lane the quad arrived on. A hit without a hazard leaves the result pins at
most 14 cycles after its beat is taken while the top's clock runs and no
slice holds its ``quad_ready`` low. A beat taken in the cycle in which the
top's clock gate closes waits one cycle more, and quads wait in the top for
every cycle in which a slice holds its ``quad_ready`` low (specification,
section Hit pipeline). Results of quads that share no pixel may come back in
any order, so the tag must identify the quad. Holding ``result_ready`` low on
one lane soon stops the whole input, because the next beat with a quad for
that slice cannot move on.


Register ring
-------------

The ring runs from ``ring_in`` through the top's port register to slice 0,
then slice 1 to slice 7, then the root, then ``ring_out``. Software names
slice ``s`` as node ``s`` and the root as node 8. Packets keep their order and
take a fixed number of ring cycles, so the ring master matches responses to
requests by order.

After power-on, with both resets released, software writes each slice's
surface and depth registers and polls its ``STATUS.differs`` bit until it
reads 0.

To change the surface (base, pitch or swizzle) of a slice, software flushes
the slice first. A surface change while tiles are valid is refused, and
``STATUS.copy_refused`` reports it.

1. Write 0 to ``GLOBAL_CTRL.enable`` and wait until ``GLOBAL_CTRL.busy``
   reads 0.
2. Write 1 to ``COMMAND.flush`` of every slice that changes, and wait until
   ``STATUS.flush_done`` reads 1 in each.
3. Write the surface registers and wait until ``STATUS.differs`` reads 0.
4. Write 1 to ``GLOBAL_CTRL.enable``.

A change of compare function or of the write enable needs no flush. It takes
effect at a point in each slice's quad stream that software does not control,
unless it stops the input as in step 1.


Power
-----

The block has one supply, VDD, and its ground, VSS. The top's grid takes
both from bumps at 50 um pitch in each direction for each rail, 70 VDD and 78
VSS bumps, each landing on a 16 um pad over the M9 straps of its rail. The
bump map, the straps of each layer and the reasons for them are in the
specification, section Power grid and IR drop. The drop figures assume a bump
on every one of these sites, fed from an ideal supply.

Static IR drop is limited to 3% at 1.25 times the ``peak`` workload, which is
2.4% at ``peak``. The drops of the two levels add, so the slice gets 0.8%
(5.6 mV at the TT supply of 0.7 V) and the top 1.6% (11.2 mV).

.. list-table:: Power and static IR drop at ``peak`` (TT, estimates)
   :header-rows: 1
   :widths: 36 28 36

   * - Figure
     - Value
     - Run
   * - Power of one slice, sign-off
     - 59.47 mW
     - Slice sign-off, eleventh whole run
   * - Power of the whole block, sign-off
     - 529 mW
     - Top sign-off, eighth whole run
   * - Power of the whole block, our analysis
     - 481.1 mW, of which the register files 311.9 mW
     - ``make power-ratio-design`` in ``make own-checks`` on the
       thirteenth pass
   * - Drop in the slice (limit 0.8%)
     - 2.68 mV (0.38%) by sign-off; by our analysis of the busiest slice
       (``u_slice_0``) 2.76 mV (0.39%) on VDD, 3.11 mV (0.44%) on VSS
     - Slice sign-off, eleventh whole run; ``make ir-drop`` on the
       thirteenth pass
   * - Drop in the top (limit 1.6%), with the slices' current
     - sign-off 8.47 mV (1.21%) on VDD, 6.02 mV (0.86%) on VSS; our
       analysis 9.79 mV (1.40%) on VDD, 10.20 mV (1.46%) on VSS
     - Top sign-off, eighth whole run; ``make ir-drop`` on the thirteenth
       pass

Our analysis (``make ir-drop``) feeds the top at its bump pads with the
cell powers of the testbench's ``peak`` run, and counts each slice as one
block. On the thirteenth pass the worse rail of each level gives 0.44% in
the slice and 1.46% in the top, which add up to 1.90% at ``peak``, against
the 2.4% that the two levels share. The sign-off's drop in the top is 1.21%
on VDD and 0.86% on VSS on the same pass. The two analyses have
not been compared node for node. The drop maps at peak of the tenth pass
are in runs (``zc_top_ir_peak.png``, ``zc_slice_ir_peak.png``).

.. list-table:: Power and drop by workload, our analysis (TT, estimates)
   :header-rows: 1
   :widths: 16 22 20 21 21

   * - Workload
     - Whole block
     - Standard cells, of full
     - Top drop, VDD and VSS
     - Slice drop, VDD and VSS
   * - ``idle``
     - 13.26 mW
     - 1.5%
     - 0.25%, 0.26%
     - 0.04%, 0.04%
   * - ``quarter``
     - 174.3 mW
     - 43.3%
     - 0.63%, 0.71%
     - 0.34%, 0.34%
   * - ``peak``
     - 481.1 mW
     - 132.5%
     - 1.40%, 1.46%
     - 0.39%, 0.44%

The power figures come from ``make power-ratio-design`` in ``make
own-checks`` on the thirteenth pass, and the drop figures from ``make
ir-drop`` on the same pass (see above). The idle and quarter-rate limits
are 15% and 45% of the standard cells' full-rate power, with the ring clock
running in idle. The whole block meets them at 1.5% (1.920 of 127.682 mW of
standard cells) and 43.3%, and a slice at 1.0% and 39.8% of its 9.567 mW
(``make power-ratio`` in the same run). ``peak`` offers both L2 ports a beat
every cycle and so draws more than the full quad rate.

No run reports the current of each bump. By arithmetic from our analysis's
481.1 mW at 0.7 V, the block draws about 687 mA at ``peak``, on average
9.8 mA a VDD bump and 8.8 mA a VSS bump (12.3 and 11.0 mA at 1.25 times
``peak``). The spread between bumps has not been extracted.


Scan
----

``test_mode`` bypasses both reset synchronizers and opens every clock gate,
and ``scan_en`` selects shift. In functional operation both must be tied low,
and the block's behaviour with ``test_mode`` raised during traffic is
undefined (design review, section Testbench observations). Scan shift runs
both clocks on one 10 ns test clock (100 MHz), with ``test_mode`` and
``scan_en`` high and both reset pins held high. A capture cycle has ``scan_en`` low with ``test_mode``
still high.

.. list-table:: Scan chains (``make own-checks`` on the thirteenth pass)
   :header-rows: 1
   :widths: 24 20 16 40

   * - Chains
     - Level
     - Clock
     - Flops each
   * - ``4s``, ``4s + 1``, ``4s + 2``
     - slice ``s``
     - ``clk``
     - 2,996, 2,997 and 2,997
   * - ``4s + 3``
     - slice ``s``
     - ``ring_clk``
     - 160
   * - 32 to 39
     - top
     - ``clk``, ``ring_clk`` for 39
     - 2,235 each on 32 to 38, 212 on 39

The project's scan shift simulation (``make scan-shift-top``) flushes a
pattern through all 40 chains of the final netlists, 89,057 flops, captures
once and shifts the captured state out. It found no error on any chain
(``make own-checks`` on the thirteenth pass). Four flops of the design are not
on a chain. Chains ``4s + 1`` and ``4s + 2`` of each slice and the top's
chains 32 to 38 invert from input to output, and the others do not. The
simulation runs without delays, so it shows the chains' function, not their
timing, which ``make shift-timing`` checks (see Port budgets). No ATPG
patterns have been generated.


BIST
----

The memory BIST runs March C- over all 88 register files of the eight slices
at once, in about 1,300 ``clk`` cycles, and is started and read over the ring
in functional mode. It invalidates every tile without a writeback, so
software flushes before it.

1. Write 0 to ``GLOBAL_CTRL.enable`` and wait until ``GLOBAL_CTRL.busy``
   reads 0.
2. Flush every slice and wait for ``STATUS.flush_done`` in each.
3. Write 1 to ``BIST_CTRL.start``. If ``BIST_STATUS.refused`` reads 1, the
   block was busy or a run was in progress, and software repeats from
   step 1.
4. Poll ``BIST_STATUS`` until ``done`` reads 1, then read ``BIST_FAIL0`` to
   ``BIST_FAIL2``.
5. Write 1 to ``GLOBAL_CTRL.enable``. The first quads miss and refill.

``BIST_STATUS.fail`` is the OR of the 88 fail flags, and flag ``11s + m``
belongs to register file ``m`` of slice ``s`` (0 to 7 the depth banks, 8 to
10 the reorder buffer payload). On the final netlists of the thirteenth
pass (``make bist-sim`` in ``make own-checks``) a clean run read
``0x00000002`` (done), and a run with one stuck bit in the second reorder
buffer register file of slice 5 (register file 9) read ``0x0000000a`` (done
and fail) with flag 64 alone. These runs have no delays, one stuck bit was the only fault
tried, and the models of the register files have no faults of their own.


Hand-off files
--------------

The Makefile builds every view from a clean checkout. ``make handoff``
collects them into ``build/handoff``, one folder a level (``zc_slice/`` and
``zc_top/``), with each file named after its level (``zc_top.gds``,
``zc_slice_SS.lib``, ``zc_top_shift.sdc``), and writes ``manifest.sha256``
beside them in the format that ``sha256sum -c`` reads. Every view comes from
the final database of its level, and make builds whatever is missing through
the flow's own targets. Give make the ``TOP_ECO`` setting of the top's build,
or the top's final stage runs again.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - View
     - Levels
     - Note
   * - GDS
     - both
     - The top's GDS contains the slice's
   * - LEF
     - both
     - The slice's abstract, and one written from the top's final database
   * - Liberty at SS, TT and FF
     - slice
     - Paths through the register files are estimates
   * - Netlist
     - both
     - Final, with scan chains stitched
   * - SPEF for SS, TT and FF
     - both
     - The kit has one set of extraction rules, so every corner's file is
       the same extraction
   * - SDC for ``func`` and ``shift``
     - both
     - The shift file sources the functional one
   * - Final DEF and database
     - both
     - The slice's is the signed-off one. The top's is the best routed
       layout, not signed off
   * - Limits files
     - both
     - The specification's limits that sign-off judges

The constraints follow these rules when they are read on the routed
netlist:

- Set ``clock_tree_built`` to 1 before reading them, so that the clocks are
  propagated.
- The port budgets count from the mean clock arrival at the port registers.
  The constraints take that arrival from the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``), which must be installed where they are read.
- The slice's Liberty views are written in the functional mode and serve
  both modes. In ``shift`` every scan hop of both levels is timed, the
  paths into and out of the slices included, as ``make shift-timing``
  checks (see Port budgets).

``make handoff-check`` reads the folder back as an integrator would. It
checks every file against its checksum, compares each abstract's pins and
size with its netlist's ports and its DEF's die, and runs fresh timing
sessions on the hand-off files alone: each level at each corner in ``func``
and at SS in ``shift``. A session fails on any warning while it reads the
LEF, Liberty, netlist, SPEF or SDC, on a driver with loads and without
parasitics, on a finding of ``check_setup``, and, at the top, unless all
eight slices link to the slice's Liberty view and a path into a slice's
input is timed. The fill and tap cells, which have no timing views, and the
two asynchronous reset inputs, which have no input delay by design, are the
only exceptions. The ``shift`` sessions run ``check_setup`` in full and
time the slices' scan inputs. ``make handoff-check-selftest`` runs the check
on a manifest with one checksum changed and on an SDC that names a missing
port, and both must fail (runs, Hand-off views). On the eleventh pass
``make handoff`` collected 25 files with their manifest, and ``make
handoff-check`` ended in ``HANDOFF CHECK PASS`` with 65 of 65 items. Both
were run again on the twelfth and on the thirteenth pass with the same
result.

The power and IR reports of the ``idle``, ``quarter`` and ``peak`` workloads
come from ``make power-ratio-design`` and ``make ir-drop`` (see Power) and
are not copied into the hand-off folder.


Open items
----------

Each row stands in the block's list of open sign-off items. All come from
the thirteenth routed top.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Figure
     - Run
   * - Top setup
     - -9.9 ps at SS on 5 of 35,757 endpoints (-36.1 ps in all). The
       worst two run from the BIST controller's ``bist_clear`` register
       (``u_mbist.bist_clear``) into the ``bist_clear`` pins of slices 0
       and 1 (-9.9 and -9.5 ps). The mend stage clocks that register from
       one level up its tree, 55.6 ps earlier (see Clock), and one more
       level would put it earlier than the skew bound allows (runs, Top,
       thirteenth pass). Its net still takes 356 ps from the register's
       output to the slices' pins, through a repair buffer, two channel
       repeaters, an inverter and four more repair buffers. The slice's
       timing view then charges 142 ps of setup at the pin, the slice's
       own path from that pin to the enable of its BIST clock gate. Flat
       timing with the slice's netlist passes the same paths by +5.2 and
       +5.1 ps, about 15 ps better. The other three misses are row 3's
       ``deliver[3]`` into the ``mem_rsp_valid`` pin of slice 7 (-6.7 ps,
       with 188 ps of setup in the slice's timing view), a register that
       the mend stage left on its leaf because the net above stands
       72.7 um away, the input ``result_ready[3]`` into the head of lane
       3's result queue (-5.9 ps, see Port budgets), and the core reset
       synchronizer's second stage into the enable of the clock gate of
       the top's BIST fail flags (``u_fail_gate``, -4.2 ps). Flat timing
       passes the ``deliver[3]`` register into slice 7's fill buffer clock
       gates by +0.0 ps and the ``u_fail_gate`` path by +2.3 ps, and the
       flow's report passes the latter by +1.8 ps. Why sign-off times the
       ``bist_clear``, ``deliver[3]`` and ``u_fail_gate`` paths worse than
       flat timing was not traced. Hold passes at every corner in
       ``func`` and ``shift``
     - Top sign-off, eighth whole run
   * - Top slew
     - 137 pins over 320 ps at SS (73 at TT, 63 at FF). The worst are the
       input of an inverter in the spine beside row 0 (``_14783_/A``,
       569 ps) and that of a repair buffer in the channel below row 0
       (``load_slew138702/A``, 547 ps). By the driver of each pin's net in
       the final netlist, 57 are on the repeater chains' own nets, which
       the flow keeps from buffering (40 repeater inputs, one repeater
       output and 16 loads at the chains' ends, such as row 0's port 1
       response stage). 54 are on nets driven by the repair's own buffers,
       the two worst among them. 15 are on nets driven straight by the
       memory request outputs of slices 0, 1 and 3, whose drivers lie
       inside the slice: 14 inputs of the crossbar's row logic and slice
       0's ``mem_req_data[101]`` pin itself. 11 are on nets driven straight
       by the top's registers and gates, nine of them by three registers
       of port 1's response queue. These are the same counts as on the
       twelfth pass. The ECO round's buffers for the nets at the spine's
       north mouth did not route and were taken back (runs, Top,
       thirteenth pass). Why the repair left the last three groups over
       the limit was not traced
     - Top sign-off, eighth whole run (slew report of ``func`` at SS)
   * - Flat timing across the hierarchy
     - Setup -11.1 ps at SS (-15.8 ps in all), on the input paths from
       ``result_ready[3]`` and ``result_ready[1]`` into the heads of their
       lanes' result queues (-11.1 and -4.7 ps). The port budgets count
       from the mean clock arrival of the top's own 15,647 registers
       (590.2 ps at SS), as the top's constraints and sign-off do. On the
       twelfth pass the check took in the slices' registers as well, a
       reference 29 ps earlier at FF, and read hold misses on port 1's
       response queue that the sign-off run did not. Every path through a
       slice's edge passes, the closest at +0.0 ps from row 3's
       ``deliver[3]`` into the enable of a fill buffer clock gate of slice
       7, and ``bist_clear`` into slices 0 and 1 at +5.1 ps. Hold
       passes at FF by +6.3 ps, on a path from slice 5's result queue into
       lane 5's row FIFO
     - ``make flat-timing`` in ``make own-checks`` on the thirteenth pass

The capacitance limit, the clock slew, the clock skew across the hierarchy
and the flat timing's hold, which were open on the twelfth pass, now pass.
The mend stage's buffer on row 0's port 1 slot gate enable leaves every
pin at 13.7 fF or less against 23.04 fF (runs, Top sign-off, eighth whole
run). Hold, the clocks, routing, DRC, LVS, IR drop and power pass in that
run. Its route ends with no router marker and no open net, where release
1.0 had 48,195 violations and 10 open nets, and LVS traces its GDS to the
cells' pins without a short or an open net. ``make own-checks`` ran its 12
checks on the thirteenth pass and reported none failed. Eleven pass, and
the flat timing reads open on its row of open items. The testbench's twelve
runs pass at both levels (runs, Top sign-off, eighth whole run). The top's
mutant check passes with the same four survivors as in the sixth and
seventh whole runs, and the slice's with 28 of 30 and 18 of 20 (runs, Slice
sign-off, eleventh whole run). The survivors stand as misses of the
testbench with their reasons in the testbench notes.
