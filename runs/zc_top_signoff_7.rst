Top sign-off, seventh whole run
===============================

The whole run judged the twelfth routed top (runs, Top, twelfth pass): the
repeaters at the chains' turns, the drivers' nets left to repair, the ECO
round's trial steps and the fix stage, flow of commit 6881a65, final DEF
``546b6a99…`` and GDS ``a4d3e318…``. The slice is unchanged (GDS
``efd93c49…``). It ran as ``signoff run signoff/zc_top.toml -j 6 --record``
on commit ccc18ba in 75 minutes, and ended in::

  SIGNOFF FAIL zc_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its console lines and failing items stand in ``zc_top_signoff_7.txt``
beside this record, and ``runs/signoff.csv`` now holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - Tenth pass (zc_top_signoff_5)
     - Eleventh pass (zc_top_signoff_6)
     - Twelfth pass (this run)
   * - Verdict
     - FAIL: drc, lvs; open: slack, electrical
     - OPEN: slack, electrical; 27 passed
     - FAIL: clocks; open: slack, electrical; 26 passed
   * - Routing, DRC, LVS
     - routing passes; 8 DRC markers; 10 LVS shorts
     - pass
     - pass
   * - Setup at SS
     - -79.3 ps (36 endpoints, -0.27 ns in all)
     - -429.8 ps (82 endpoints, -4.14 ns in all)
     - -49.8 ps (9 endpoints, -0.15 ns in all), from the BIST
       controller's ``bist_clear`` register into slice 0
   * - Setup at TT and FF
     - not listed
     - -237.5 ps and -123.1 ps
     - pass
   * - Hold at FF
     - -1.36 ps (1 endpoint)
     - -5.5 ps (1 endpoint, a scan hop)
     - passes at every corner, in both modes
   * - Slew pins at SS, capacitance pins
     - 581, 1
     - 747, 1
     - 137, 1
   * - Clocks
     - pass
     - pass
     - clock slew 76.4 ps at TT on 3 of 15,861 clock pins, against 60 ps
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same survivors (5, 13, 94, 107)

Setup, hold and slew are better than on the tenth pass, and DRC and LVS
stay clean. The worst setup path is the ``bist_clear`` broadcast, whose
input takes about 142 ps of setup at the slice's pin. Of the 137 slew pins
at SS, 41 are inputs of chain repeaters, 7 are data inputs of row 0's
port-1 response stages in the north band, 20 are inputs of repair buffers
and 69 are logic and scan inputs. The capacitance pin is the AOI21 that
drives the enable of row 0's port-1 request slot gate (27.33 fF against
23.04 fF).

The clocks check fails on one clock leaf below that slot gate. The router
sent the leaf round the spine's north mouth: 139.5 um of wire for a box of
66.6 um, and its three farthest sinks, row 0's port-1 request stages at the
band's edge, see 76.4 ps of slew at TT. The same leaf holds the latest sink
of the clock skew check (100.5 ps at SS against 100 ps, by ``make
clock-skew``). Taking the leaf's wire off and routing it again in a scratch
session on the routed database left it open, and so did routing it first,
so no step for it was added to the flow. Both misses stand in
``signoff/pending`` as open.
