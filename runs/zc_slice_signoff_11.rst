Slice sign-off, eleventh whole run
==================================

The tenth pass of the top failed DRC (8 M4.S.2 markers) and LVS (10 shorts)
at the slices' pin edges. Those were slice wires, not top wires. The slice
had blocked its M4 pin strip with one obstruction for each gap between two
pins, drawn with the wide spacing from the pins, which left free the two
tracks next to each pin. Its router ran 28 M4 wires and their V3 landings
there (slice GDS ``1cf7f324…``), while the abstract leaves the whole strip
open for the top, whose router then drew its own M4 over them.

The slice now blocks every free M4 track of the strip with a wire-wide
obstruction, 1,926 of them beside the 864 pins (commit d5f046a), and the
abstract carries them. The strip of the routed slice holds no M4 shape but
the pins. The slice was laid out again from the same RTL: GDS
``efd93c49…``, 0 router violations, core and die unchanged, and the flow
read setup +19.2 ps and hold +9.8 ps.

The whole run (``signoff run signoff/zc_slice.toml -j 3 --record`` on commit
2a2a264, after ``make slice-views``) ended in ``SIGNOFF PASS``, 28 checks
passed. Its console lines stand in ``zc_slice_signoff_11.txt`` beside this
record, and ``runs/signoff.csv`` holds its figures. Two earlier runs of the
same layout, on commit e2661e6 with the obstructions in the abstract and on
319962c without them, passed with the same figures in 38 minutes each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tenth run
     - Eleventh run
   * - Setup at SS
     - +47.7 ps
     - +26.1 ps
   * - Hold at FF
     - +7.6 ps
     - +8.8 ps
   * - Port registers from their mean, worst corner
     - 13.5 ps (FF)
     - 16.1 ps
   * - IR drop at peak (estimate)
     - 2.67 mV (0.38%)
     - 2.68 mV (0.38%)
   * - Power at peak (estimate)
     - 59.26 mW
     - 59.47 mW
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The mutants' survivors are 5 and 15 of the draw over all modules and 96 and
107 of the control draw, the misses that tb/README.rst lists. The bench
check ran the new reads of ``BIST_STATUS`` across the end of each run in
``bist``.
