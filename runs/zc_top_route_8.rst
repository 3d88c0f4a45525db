Top, tenth pass: the repaired RTL, the slice's width held, and a clean route
============================================================================

This pass lays out both levels again with the four repairs in the RTL and
the constraints (configuration after a core reset, a flush during BIST, the
BIST status at a core reset, shift timing behind the clock gates). The
first run of the repaired RTL routed far worse than the ninth pass, and the
cause was the slice's outline, not the logic. With the slice's core width
held at the signed-off value, the detailed router ends at no violation and
no open net, and the ECO round keeps it that way.

The machine had been replaced again. Both levels were first rebuilt from
commit a6a4621: the slice came back with its release GDS (``bca31fed…``)
and the top's detailed route with the ninth pass's 47 violations and
-448.8 ps, so the figures below compare like with like.

A one-site wider slice
----------------------

The repaired slice's netlist (26,051 cells at synthesis against 25,915)
made the floorplan ask for one placement site more, a die 131.814 um wide
against 131.544 um. The top places its east slice column, spine and
channels from the slice's width, so all of them moved by 0.27 um, and
with 457 more top cells the top's global route doubled:

.. list-table:: The detailed router's own global route
   :header-rows: 1
   :widths: 40 20 20 20

   * - Layout
     - Tracks over 115%
     - Gcell edges short
     - Router violations
   * - Ninth pass, rebuilt (slice 131.544 um)
     - 12,395
     - 16
     - 47 at the end
   * - Repaired RTL, slice 131.814 um
     - 27,429
     - 37
     - 16,908 at iteration 9 (stopped)
   * - Repaired RTL, slice held at 131.544 um
     - 8,666
     - 2
     - 0 at the end, no open net

The slice's floorplan now keeps the core 130.464 um wide and checks it
against its area estimate (commits d8867f1 and 1c893ab). The estimate asked
for 130.734 um, and the routed slice came to 53.1% utilization, within the
limits' 53% and their margin. Its die is 17,616.4 um2 as before.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Trial
     - Result
     - Taken
   * - Channel repeaters on the line from the driver to the link's far
       end, old RTL (branch ``rep``)
     - first segment at most 371.4 um (393.6 um before); at global route
       16,673 tracks over 115% and 25 short edges (13,876 and 11), setup
       -252.5 ps (-346.5 ps); the router stood at 785 violations at
       iteration 10 against 367 and was stopped
     - no
   * - The same on the repaired RTL with the slice held
     - 8,543 tracks over 115%; 49 router violations after 14 rounds, setup
       -95.9 ps and hold -15.3 ps before the ECO round
     - no
   * - Delay buffers on the ``quad_seen`` wake flops' clock pins
       (commit 4db19f3)
     - at the tree stage the flops stood 47.6 ps before the mean of the
       top's registers (603.1 against 650.7 ps) and two BUFx4 each brought
       them to 660.8 ps
     - yes
   * - The ECO round also lets repair buffer the 4,606 chain nets
       (branch ``eco2``, not committed)
     - 891 cells, no router marker; by sign-off setup -93.4 ps on 19
       endpoints, hold met, 532 slew pins at SS
     - no, setup worse

The channel repeaters' new column shortened the longest first segments but
crowded the channels, and the router converged later on both RTLs.

The tenth routed pass
---------------------

Flow of commit 1c893ab, repaired RTL, 42,514 cells at synthesis (42,057 on
the ninth pass). Final DEF ``0e258a83…``, GDS ``20fb0d0a…``; the slice's GDS
is ``1cf7f324…``.

.. list-table:: Flow's report, slow corner setup and fast corner hold
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Placement, second round
     - -90.7 ps
     - -311.6 ps
     - -9.2 ps
   * - Clock trees
     - -112.1 ps
     - -815.1 ps
     - -4.2 ps
   * - Global route (extraction rules)
     - -207.3 ps
     - -43,602 ps
     - -6.2 ps
   * - Detailed route
     - -239.4 ps
     - -1,275 ps
     - +0.5 ps
   * - ECO round (673 cells, 30 detoured nets routed again)
     - -37.4 ps
     - -94.5 ps
     - +0.4 ps

The global route of the tree stage has 12,385 tracks over 115% and no gcell
edge short of tracks (13,876 and 11 on the ninth pass). The detailed router
ends at no violation and no open net, and after the ECO round 0 router
markers are left, where the ninth pass went from 47 to 89.

A partial sign-off run on this layout (``--only
slack,electrical,clocks,routing``, stopped before the clocks check ended)
read:

- routing: passes, so its pending row was removed;
- setup -79.3 ps at SS on 36 of 35,753 endpoints (-0.27 ns in all), the
  worst from row 2's response delivery register into slice 5's
  ``mem_rsp_valid``;
- hold -1.36 ps at FF on one scan hop;
- 581 slew pins at SS, the worst a scan input of row 0's port-1 response
  stage (0.976 ns) and channel repeater inputs (``chrep_4/A`` 0.881 ns),
  and one capacitance pin.

The whole sign-off run of this layout is recorded in runs, Top sign-off,
fifth whole run.

Open
----

The slew pins and the last setup misses remain. The worst slews are first
segments of repeater chains and scan inputs behind slew buffers placed
before the trees, which the ECO round's repair does not reach.
