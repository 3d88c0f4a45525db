Top, eighth pass: where the spine's wires come from, and the clock tree's leaves
================================================================================

The seventh pass (flow 6913296) left 62,091 tracks over 115% at global route
and 48,195 router violations, most of them on M6 in the first 15 um of the
bands beside the spine. Its records named the remedy as fewer bus wires
leaving the spine per row. This pass measured where the spine's wires come
from before changing anything, and found that it is not the buses. It also
tried bounding the clock tree's leaf clusters, on which the sign-off clocks
check had failed, and made the route stage take back a bad round of
open-net routing.

Every figure on the seventh pass comes from its stage files as the flow of
commit f307157 rebuilds them on this machine (the same final DEF and GDS as
the seventh pass's record).

The spine's wires at global route
---------------------------------

``make spine-census`` (``scripts/spine_census.py``, new) reads the global
router's guides and the placed DEF of ``5_1_groute`` and counts, for each
floorplan row:

- the nets whose M6 guides cross into a slice's band 3 um from the spine's
  edge, by the vertical span of their cells;
- the vertical guide length on M3, M5 and M7 inside the spine beside the
  row, divided by the row's height, which is the number of vertical tracks
  in use there on average, by the kind of net.

On the seventh pass:

.. list-table:: Nets crossing into a band on M6, 3 um from the spine, by the span of their cells
   :header-rows: 1
   :widths: 10 10 12 12 12 12 12 14

   * - Row
     - Side
     - Nets
     - Under 20 um
     - 20 to 80 um
     - 80 to 150 um
     - Over 150 um
     - With a slice pin
   * - 0
     - west
     - 1,460
     - 472
     - 662
     - 318
     - 8
     - 340
   * - 0
     - east
     - 1,394
     - 421
     - 563
     - 403
     - 7
     - 280
   * - 1
     - west
     - 1,339
     - 328
     - 574
     - 421
     - 16
     - 198
   * - 1
     - east
     - 1,210
     - 298
     - 498
     - 389
     - 25
     - 237
   * - 2
     - west
     - 1,335
     - 516
     - 587
     - 230
     - 2
     - 352
   * - 2
     - east
     - 1,323
     - 468
     - 576
     - 277
     - 2
     - 360
   * - 3
     - west
     - 1,497
     - 676
     - 603
     - 216
     - 2
     - 437
   * - 3
     - east
     - 1,462
     - 577
     - 748
     - 134
     - 3
     - 434

.. list-table:: Vertical tracks in use in the spine beside each row, by kind of net
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind of net
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - Cells all beside the row, no slice pin
     - 417
     - 361
     - 369
     - 428
   * - Cells all beside the row, with a slice pin
     - 176
     - 174
     - 160
     - 170
   * - Cells beside the row and beyond it
     - 246
     - 280
     - 283
     - 243
   * - Passing through, no cell or pin beside the row
     - 3
     - 1
     - 1
     - 0
   * - All
     - 843
     - 816
     - 812
     - 842
   * - Of these, nets of the crossbar
     - 300
     - 410
     - 399
     - 495

"Beside the row" counts cells within 6 um of the row's ends. The spine
has 730 free vertical tracks beside a row on M3, M5 and M7 (the spine
report of ``make top-groute``), before the global router holds back half of
M3 and 15% of M5 and M7 for detailed routing.

What this says:

- The long buses are no longer in the spine: the nets that only pass
  through take 0 to 3 tracks. The sixth pass's channel repeaters and the
  placer's freedom over the crossbar's stages had already moved them onto
  the bands' M5 and M7.
- The spine's own logic asks for more vertical tracks than the spine has,
  in every row: 812 to 843 against 730 free, two thirds of it on nets whose
  cells all lie beside the row. Each row holds 3,300 to 4,300 cells in the
  12 um strip (``5_1_groute.spine.txt``), and any net among them runs
  vertically.
- What does not fit leaves the spine on M6 and comes back: 300 to 680 nets
  a row and side that cross into a band span less than 20 um, and most of
  the rest less than 80 um. Only 2 to 25 are longer than 150 um. This is
  the M6 crowd that the router cannot finish.
- The crossbar is 300 to 495 of each row's tracks, from its row stages and
  their select and fan-out logic.

So no placement of the long wires can clear the spine. Fewer bus bits per
row section would help only through the logic that each bit brings into
the row. What would close the route is less logic in the 12 um strip beside
each row: a crossbar whose row logic is smaller or stands elsewhere, or a
floorplan that gives the row logic a second strip (pins on a slice's
channel edge as well), both of which change the RTL or the frozen slice and
need the design review that the crossbar's and the slice pins' rules ask
for. The trials of the sixth pass that moved row logic into the channels
(t3, t6) kept its connections to the slice pins in the spine, and lost.

The clock tree's leaves
-----------------------

The seventh pass's partial sign-off run failed the clocks check on clock
slew: 120.9 ps at TT on 42 of 15,769 clock pins against 60 ps, the worst at
queue 5's head registers. On the seventh pass's tree stage, that leaf net
(``clknet_leaf_8`` below queue 5's head gate) has four sinks 88 um apart, and
248 clock nets have a bounding box of more than 60 um in half-perimeter, some
up to 320 um, because the placer
spreads a register bank along the spine. The tree builder's leaf clusters
were bounded in count (24) but not in size.

Three trials from the seventh pass's placement (``3_4_repair``), judged at
the tree stage and at global route. Clock pins over 60 ps are counted at TT
on the global route's wires with the extraction rules (a scratch timing
script, not in the flow); the seventh pass's routed layout had 42 there.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Seventh pass
     - Leaves 50 um, tree wires 100 um
     - Leaves 50 um
     - Leaves 50 um, long clock wires buffered
   * - Top registers' mean clock arrival, SS
     - 575.4 ps
     - 660.4 ps
     - 619.2 ps
     - 774.1 ps
   * - Hold buffers at the tree stage
     - 12,554
     - 11,575
     - 11,652
     - 13,016
   * - Setup and hold after the trees
     - +1.0 / -23.5 ps
     - +0.2 / -9.8 ps
     - +0.3 / +6.8 ps
     - -10.0 / +2.9 ps
   * - Tracks over 115% at global route
     - 62,091
     - 73,880
     - 60,144
     - not routed
   * - Setup TNS at global route, SS
     - -86.8 ns
     - -61.8 ns
     - -85.7 ns
     - not routed
   * - Clock pins over 60 ps at TT, global route
     - 44 (worst 83.9 ps)
     - not measured
     - 5 (worst 100.5 ps)
     - not routed

The bound on the leaf clusters (``-sink_clustering_max_diameter 50`` in
``flow/zc_top/clock.tcl``) takes the slow clock pins from 44 to 5, the hold
buffers down by 900, hold after the trees from -23.5 to +6.8 ps, and the
overflow down by 3%, for 44 ps more insertion, which the slices' pins follow
(the flow balances them to the top's mean). The five pins left are clock
gates' inputs on the root gates' trees, whose leaves the bound does not
reach. Bounding the tree's wires too, or buffering the long clock wires
after the tree, added 85 and 155 ps of insertion, and the first raised the
overflow by 19%; neither is kept.

The eighth routed passes
------------------------

Two layouts were routed from the bound on the leaves, each through the
flow's whole route stage (24 router passes, two rounds of open nets):

- t15e, the bound alone;
- t16, the bound and a repeater halfway to each clock gate that stands more
  than 50 um from its leaf driver (seven gates), for the five pins that the
  bound does not reach.

In both, the second round of open-net routing took the open nets from 11 to
184 (t15e) and from 9 to 200 (t16), where the seventh pass's went from 11 to
10. The route stage now takes back a round that leaves more open nets than
it found (``flow/zc_top/route.tcl``, with the layout tool's trial commands
in ``tools/route_hooks.tcl``), and both figures below are with that round
taken back.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Seventh pass (release 1.0)
     - t15e
     - t16
   * - Router violations, open nets
     - 48,195, 10
     - 51,622, 11
     - 53,114, 9
   * - Flow's final setup at SS
     - -171.6 ps (-1.90 ns)
     - -136.8 ps (-0.88 ns)
     - -139.2 ps (-1.05 ns)
   * - Flow's final hold at FF
     - -4.9 ps
     - -52.8 ps
     - -28.1 ps
   * - Clock pins over 60 ps at TT, routed (scratch script)
     - 51 (worst 122.2 ps)
     - 4 (worst 103.1 ps)
     - 0
   * - Sign-off setup at SS
     - -146.2 ps, 51 endpoints
     - not run
     - -125.0 ps, 32 endpoints
   * - Sign-off hold at FF
     - -7.5 ps, 47 endpoints
     - not run
     - -30.3 ps, 4 endpoints
   * - Slew pins over 320 ps at SS, capacitance pins
     - 338, 1
     - not run
     - 317, 0
   * - Open or partly routed nets, sign-off
     - 10
     - not run
     - 9
   * - Clock skew across the hierarchy, SS and FF
     - 113.3 ps, 82.6 ps
     - not run
     - 181.1 ps, 152.5 ps
   * - Sign-off clocks check
     - 14 of 16: clock slew 120.9 ps at TT on 42 pins
     - not run
     - 14 of 16: clock slew passes; port registers 48.5 ps from their
       mean at SS against 44.4 ps (8 of 4,426)

The bound does what it was meant to: the sign-off command's clock slew
items pass on t16, and setup and slew improve a little. But in both layouts one register bank,
entry 1 of result lane 4's row FIFO, comes out with a stretched tree below
its clock gate: in t16 one of its buffers takes 93.5 ps through a long wire
at FF, and the bank is clocked at 755.4 ps at SS, where the seventh pass's
latest register stood at 658.1 ps. That bank alone sets the skew across the hierarchy
(181.1 ps) and every hold miss (``u_slice_4/result_mask`` into the FIFO,
-30.3 ps). The router's count also rose by 7 to 10%, within the spread that
small changes give this layout, but not better. Neither layout is taken
into the flow: the tree's leaves keep their old bound, and the seventh pass
stays the top of the flow and of release 1.0. The next try at the clock
slew would keep the bound and give result lane 4's bank a tree of its own
size, but it waits for a route that closes, since the outlier came from a
detour.

The take-back of a bad round of open-net routing is kept. The flow of
commit 2540de3 with this route stage (commits 09cda1c and 22db783) rebuilt
the seventh pass from its tree stage with the same final DEF
(``8e69b3b3...``) and GDS (``a5a76c2e...``), since
the seventh pass's second round took the open nets from 11 to 10 and was
kept.

Not run on the eighth passes: DRC, LVS and flat timing, and the partial
sign-off run on t15e.

Rebuild on a new machine, and the census by unit
------------------------------------------------

The machine was replaced before the next session. ``make slice-gds
slice-views top-gds top-groute`` on commit 7cc77c6 rebuilt both levels from
the committed files with the release 1.0 run's hashes: the slice's GDS
``bca31fed…``, the top's final DEF ``8e69b3b3…`` and GDS ``a5a76c2e…``.
``make spine-census CENSUS_STAGE=5_1_groute`` on the rebuilt global route
gave the same tracks beside each row, 843, 816, 812 and 842.

Its split by unit sizes the re-plan. Beside row 0, 300 of the 843 tracks
belong to the crossbar and 421 to nets none of whose cells carries the
name of a unit that the census knows (crossbar, distributor, results, ring,
BIST, channel repeaters), such as nets between the flow's own buffers. What
those 421 are was not broken down further. Without any
of the crossbar's nets the rows would still ask for 543, 406, 413 and 347
tracks, and the global router offers less than the 730 free tracks, since
it holds back half of M3 and 15% of M5 and M7. A smaller crossbar row
closes rows 1 to 3 only with the rest of their logic as it is, and row 0,
below the north band, also needs its other logic out of the strip. No
re-planned crossbar was reviewed or built in this session.
