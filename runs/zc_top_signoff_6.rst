Top sign-off, sixth whole run
=============================

The whole run judged the eleventh routed top (runs, Top, eleventh pass):
the BIST status repair in the ring root, the slice whose M4 pin strip holds
only its pins, flow of commit ea7edc1, final DEF ``0f18f4e2…`` and GDS
``96be99dc…``. It ran as ``signoff run signoff/zc_top.toml -j 6 --record``
on commit abd7f4c, after the slice's eleventh whole run, and ended in::

  SIGNOFF OPEN zc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its console lines and failing items stand in ``zc_top_signoff_6.txt``
beside this record, and ``runs/signoff.csv`` now holds its figures. A first
run of the same layout, on commit 70b5ecc, was stopped after 15 minutes:
its LVS check had traced the GDS with no short and no open net and failed
only on the pending row that still stood over it. The rows of LVS and DRC
were removed, and the run was started again.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Tenth pass (zc_top_signoff_5)
     - Eleventh pass (this run)
   * - Verdict
     - FAIL: drc, lvs; open: slack, electrical
     - OPEN: slack, electrical; 27 passed
   * - Routing
     - passes, no marker, no open net
     - passes, no marker, no open net
   * - DRC beyond a stock block's
     - 8 (M4.S.2), at the spine's edges beside the slices' pins
     - passes, no marker beyond a stock block's on the 392 windows
   * - LVS, traced from the GDS
     - 10 shorts, on top nets beside the slices' pin edges
     - passes, no short, no open net
   * - Setup at SS
     - -79.3 ps (36 endpoints, -0.27 ns in all)
     - -429.8 ps (82 endpoints, -4.14 ns in all), from row 0's port-0
       response stage into slice 1's ``mem_rsp_data``
   * - Hold at FF
     - -1.36 ps (1 endpoint, a scan hop)
     - -5.5 ps (1 endpoint, the scan hop from row 2's into row 3's port-1
       response stage)
   * - Slew pins at SS, capacitance pins
     - 581, 1
     - 747, 1
   * - Clocks
     - passes
     - passes
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The slices' pin strips were the cause of the tenth pass's DRC markers and
LVS shorts: with the strip holding only the slices' pins, LVS traces the
whole GDS clean, and DRC finds no marker beyond a stock block's.

Setup and slew are worse than on the tenth pass. The worst paths run from
the crossbar's row 0 response stages at the east end of the north band into
slice 1, and the worst slews are the long first segments of the repeater
chains from those stages, as before. The ECO round lost 152 ps of setup
while it cleared the router's last markers (runs, Top, eleventh pass).

The mutant survivors are 5 and 13 of the draw over all modules and 94 and
107 of the control draw. Top 107 is new; tb/README.rst lists it as a miss
that has not been worked through.
