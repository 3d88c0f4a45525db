Top sign-off, fifth whole run
=============================

The whole run judged the tenth routed top (runs, Top, tenth pass): the
repaired RTL of both levels, the slice at its fixed core width, flow of
commit 1c893ab, final DEF ``0e258a83…`` and GDS ``20fb0d0a…``. It ran as
``signoff run signoff/zc_top.toml -j 6 --record`` after the slice's tenth
whole run, took 66 minutes and ended in::

  SIGNOFF FAIL zc_top (not signed off): 25 passed; failed: drc, lvs; open: slack, electrical

Its console lines and failing items stand in ``zc_top_signoff_5.txt``
beside this record, and ``runs/signoff.csv`` now holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Ninth pass (zc_top_signoff_4)
     - Tenth pass (this run)
   * - Verdict
     - FAIL: parasitics, record; open: routing, drc, lvs, slack, clocks,
       electrical
     - FAIL: drc, lvs; open: slack, electrical
   * - Routing
     - 102 markers, no open net
     - passes, no marker, no open net
   * - DRC beyond a stock block's
     - 10 (M4.S.2)
     - 8 (M4.S.2), at the spine's edges beside the slices' pins
   * - LVS, traced from the GDS
     - 77 shorts
     - 10 shorts, on top nets in the spine beside the slices' pin edges
   * - Setup at SS
     - -315.3 ps (30 endpoints)
     - -79.3 ps (36 endpoints, -0.27 ns in all)
   * - Hold at FF
     - -0.47 ps (1 endpoint)
     - -1.36 ps (1 endpoint, a scan hop)
   * - Slew pins at SS, capacitance pins
     - 542, 3
     - 581, 1
   * - Clocks
     - open: 8 wake flops up to 63.3 ps from the port registers' mean
     - passes
   * - Mutants, all and control
     - passed
     - 28 of 30, 18 of 20

The pending rows of routing and clocks had been removed before the run, on
a partial run of the same layout, and those checks passed. The rows of DRC
and LVS had been removed too, on the guess that a route without markers
would clear them. It did not, so both checks failed without a row, and
their rows were written after the run with its figures.

The 8 DRC markers and the 10 LVS shorts sit at the same places, on top nets
in the spine within a few microns of the slices' pin edges (x 131 to
144 um), and the routing check on the DEF finds nothing there. This points
at shapes in the slices' GDS near their pins that the top's router does not
see in the slice's abstract, but it was not traced further.

The slack and electrical items are those of the tenth pass's record: long
first segments of the channel repeaters' chains and scan inputs behind
slew buffers placed before the trees. Shift timing was judged through the
clock gates with the new shift constraints, and its only miss is the same
scan hop's 1.36 ps at FF.
