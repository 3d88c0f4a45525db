Slice sign-off, tenth whole run
===============================

The slice was laid out again with the repaired RTL: the fresh copy of the
configuration after a core reset in the ring node, and the flush and
writebacks at a BIST start in the tags and miss buffers. Its netlist grew
from 25,915 to 26,051 cells at synthesis. The floorplan now holds the core
at the signed-off width of 130.464 um, since a first layout one site wider
moved the top's spine and doubled its global-route overflow (runs, Top,
tenth pass). The routed slice fills 53.1% of the core, and its die is
17,616.4 um2 as before. GDS ``1cf7f324…``, final DEF ``c2a8f7ad…``.

The whole run (``signoff run signoff/zc_slice.toml -j 3 --record`` on commit
1c893ab, with the flow's outputs from ``make slice-gds slice-views``) took
48 minutes and ended in ``SIGNOFF PASS``, 28 checks passed. Its console lines
stand in ``zc_slice_signoff_10.txt`` beside this record, and
``runs/signoff.csv`` holds its figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Ninth run (RTL 53cc798)
     - Tenth run (repaired RTL)
   * - Setup at SS
     - +56.4 ps
     - +47.7 ps
   * - Hold at FF
     - +9.7 ps
     - +7.6 ps
   * - Port registers from their mean, worst corner
     - 10.3 ps
     - 13.5 ps (FF; 10.4 ps at SS)
   * - IR drop at peak (estimate)
     - 2.67 mV (0.38%)
     - 2.67 mV (0.38%)
   * - Power at peak (estimate)
     - 59.57 mW
     - 59.26 mW
   * - Mutants caught, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mutants' survivors are 5 and 15 of the draw over all modules and 96
and 107 of the control draw, the misses that tb/README.rst lists. The bench
check ran the new cases of ``core_reset`` and ``bist``. Shift timing through the clock gates was
judged by the sign-off command as before, on the new shift constraints.
