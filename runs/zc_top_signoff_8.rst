Top sign-off, eighth whole run
==============================

The whole run judged the thirteenth routed top (runs, Top, thirteenth pass):
the twelfth pass's layout up to its fix stage and the new mend stage, flow
of commit 075ebd2, final DEF ``923d5031…`` and GDS ``b4d137e2…``. The slice
is unchanged (GDS ``efd93c49…``). It ran as ``signoff run
signoff/zc_top.toml -j 8 --record`` on commit ab6236d in 67 minutes, and
ended in::

  SIGNOFF OPEN zc_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its console lines and open items stand in ``zc_top_signoff_8.txt`` beside
this record, and ``runs/signoff.csv`` now holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - Tenth pass (zc_top_signoff_5)
     - Twelfth pass (zc_top_signoff_7)
     - Thirteenth pass (this run)
   * - Verdict
     - FAIL: drc, lvs; open: slack, electrical
     - FAIL: clocks; open: slack, electrical; 26 passed
     - OPEN: slack, electrical; 27 passed
   * - Routing, DRC, LVS
     - routing passes; 8 DRC markers; 10 LVS shorts
     - pass
     - pass
   * - Setup at SS
     - -79.3 ps (36 endpoints, -0.27 ns in all)
     - -49.8 ps (9 endpoints, -0.15 ns in all)
     - -9.9 ps (5 endpoints, -0.036 ns in all)
   * - Setup at TT and FF
     - not listed
     - pass
     - pass (+124.1 and +189.6 ps)
   * - Hold
     - -1.36 ps at FF (1 endpoint)
     - +0.8 ps at FF
     - +0.8 ps at FF, in both modes
   * - Slew pins at SS, TT and FF
     - 581 at SS
     - 137, 74, 64
     - 137, 73, 63
   * - Capacitance pins
     - 1
     - 1
     - none
   * - Clocks
     - pass
     - clock slew 76.4 ps at TT on 3 pins, against 60 ps
     - pass; clock slew at most 45.4 ps at TT
   * - Mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20, the same survivors (5, 13, 94, 107)

The five setup misses at SS are:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Path
     - Slack
     - Note
   * - ``u_mbist.bist_clear`` into slices 0 and 1
     - -9.9, -9.5 ps
     - clocked one level up its tree by the mend stage; the slice's view
       takes about 142 ps of setup at its ``bist_clear`` pin
   * - row 3's ``deliver[3]`` into slice 7
     - -6.7 ps
     - stays on its leaf: the net above is 72.7 um away
   * - input ``result_ready[3]`` into its lane's pin FIFO head
     - -5.9 ps
     - a port path
   * - ``u_rst_sync.stage[1]`` into the enable of ``u_fail_gate``
     - -4.2 ps
     - the net above would leave the skew bound

Flat timing with the slices' netlists (``make flat-timing`` on this layout)
passes both ``bist_clear`` paths by 5.1 and 5.2 ps and row 3's
``deliver[3]`` path by 0.0 ps, so the slice's timing view reads these paths
about 15 ps worse than its netlist does. Why was not traced. Sorted by the
driver of their net in the final netlist, the 137 slew pins at SS lie on
repeater chains (57), repair buffers (54), slice outputs (15) and top
registers and gates (11).
