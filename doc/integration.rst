Ossipee-ZC integration notes
============================

Ossipee-ZC sits between the rasterizer, which sends it quads on eight lanes,
and the L2, which it reaches through two 256-bit ports. Software reaches its
registers through the register ring. The block is delivered as one top level,
``zc_top``, which contains eight instances of the hardened slice ``zc_slice``.
These notes list what the chip around it must do. The ports, protocols and
registers are specified in the interface specification.


Placement and pins
------------------

The quad input, the result output and L2 port 0 are on the north edge, and L2
port 1 is on the south edge. The core clock pin ``clk`` is on the west edge at
the middle horizontal channel, so the chip's clock should arrive from the
west. All signal routing of the block stays on M7 and below, and its power
grid uses M8 and M9, fed from bumps at 50 um pitch for each rail. The
block's IR-drop figures assume bumps at that pitch on each rail directly
above it. Every port is registered next to its pin
and its budget is counted from the mean clock arrival at the port registers
(see the specification, section Port budgets).


Clocks and resets
-----------------

``clk`` (1.125 GHz) and ``ring_clk`` (200 MHz) are asynchronous to each other.
Both must run whenever either reset is asserted, because the resets act
synchronously inside the block.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and synchronized
inside the block. Each must stay low for at least 16 cycles of its own clock.
Either may be asserted alone, at any time, including in mid-traffic. A ring
reset alone leaves the depth traffic running. A core reset alone discards all
tiles, including dirty ones, so software flushes first when the data matters.

The L2 link belongs to the core reset domain. When ``rst_n`` is asserted, the
L2 side must abandon a partial writeback burst from this block and every
response it still owes to the block, and must ignore ``l2_req_valid`` while
``rst_n`` is low. A response that reaches the block after its reset is
dropped and flagged in the slice's status register, but it may have used a
miss buffer id that the block has already reused, so the L2 must not rely on
that.


L2 ports
--------

Each L2 port must handle its requests in the order it takes them, and return
the eight beats of each read in order, with reads answered in the order they
were taken. The block relies on this for correctness: a tile always uses the
port given by its tile address bit 0, and a read after a writeback of the same
tile must return the written data. The L2 may hold ``l2_req_ready`` low for as
long as it likes, and the block may hold ``l2_rsp_ready`` low while a
response waits for its slice to have room.

The peak workload offers one request beat and one response beat per port per
clock. In the peak run the block moved about 0.89 beats per port per clock in
each direction (specification, section Clocking and power), so the L2 should
plan for close to the full rate on both ports at once.


Rasterizer
----------

Each slice tests one quad per clock. The block takes eight quads per clock
only when every beat holds at most one quad for each slice. Slice ownership
repeats every 8x8 tiles, and the eight tiles of any aligned block of 4 x 2
tiles (32 x 16 pixels) belong to eight different slices. A rasterizer that
fills each beat with quads from the eight tiles of such a block, in any lane
order, keeps every slice busy. Beats that hold several quads for one slice
lose rate (see the interface specification, section Throughput), and
tile-ordered input, in which every quad of a beat lies in one tile, runs at
one quad per clock.

Results come back on the lane of the slice that tested the quad, not on the
lane the quad arrived on. In a balanced stream a hit without a hazard leaves
the result pins at most 14 cycles after its beat is taken (specification,
section Hit pipeline). Results of quads that share no pixel may come back
in any order, so the tag must identify the quad. Holding ``result_ready`` low
on one lane soon stops the whole input, because the next beat with a quad for
that slice cannot move on.


Register ring
-------------

The ring runs from ``ring_in`` through the top's port register to slice 0,
then slice 1 to slice 7, then the root, then ``ring_out``. Software names
slice ``s`` as node ``s`` and the root as node 8. Packets keep their order and
take a fixed number of ring cycles, so the ring master matches responses to
requests by order. A packet that enters during a ring reset, or within eight
ring cycles after it, may be lost, and the master should time out and retry.

After power-on, with both resets released, software writes each slice's
surface and depth registers and polls its ``STATUS.differs`` bit until it
reads 0. After a ring reset alone, the slices keep running with their applied
configuration while their registers read defaults, so software writes the
configuration again.


Sequences
---------

To change the surface (base, pitch or swizzle) of a slice, software flushes
the slice first. A surface change while tiles are valid is refused, and
``STATUS.copy_refused`` reports it.

1. Write 0 to ``GLOBAL_CTRL.enable`` and wait until ``GLOBAL_CTRL.busy``
   reads 0.
2. Write 1 to ``COMMAND.flush`` of every slice that changes, and wait until
   ``STATUS.flush_done`` reads 1 in each.
3. Write the surface registers and wait until ``STATUS.differs`` reads 0.
4. Write 1 to ``GLOBAL_CTRL.enable``.

BIST invalidates every tile without a writeback, so software flushes before
it as well.

1. Write 0 to ``GLOBAL_CTRL.enable`` and wait until ``GLOBAL_CTRL.busy``
   reads 0.
2. Flush every slice and wait for ``STATUS.flush_done`` in each.
3. Write 1 to ``BIST_CTRL.start``. If ``BIST_STATUS.refused`` reads 1, the
   block was busy, and software repeats from step 1.
4. Poll ``BIST_STATUS.done``, then read ``BIST_FAIL0`` to ``BIST_FAIL2``.
5. Write 1 to ``GLOBAL_CTRL.enable``. The first quads miss and refill.

A change of compare function or of the write enable needs no flush. It takes
effect at a point in each slice's quad stream that software does not control,
unless it stops the input as in step 1.


Test
----

``test_mode`` bypasses both reset synchronizers and opens every clock gate,
and ``scan_en`` selects shift. The block has 40 scan chains, 32 in the slices
and 8 at the top, shifted at 100 MHz with both clocks on the same 10 ns test
clock. In functional operation ``test_mode`` and ``scan_en`` must be tied
low. BIST runs over the ring in functional mode and must pass on the final
netlist.


Hand-off views
--------------

Each level is handed off with its GDS, LEF, Liberty timing views at the SS,
TT and FF corners, the routed netlist, SPEF and the SDC of each mode
(``func`` and ``shift``). The slice's views are built first, and the top is
placed and routed on them. The Makefile builds every view from a clean
checkout, together with the power and IR reports of the idle, quarter-rate and
peak workloads and the limits files of both levels.
