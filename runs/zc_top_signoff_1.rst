Top sign-off, first whole run
=============================

The first whole run of the top read the layout of its first routed pass
(runs, Top, first routed pass): RTL b736479, flow 6920040, with a global
route that still overflows and four detailed-routing passes. It ran from a
clean checkout of commit ee3d211 with eight jobs, three times the tools'
usual time, and the slice's fourth run as the slices' own report. Its check
lines stand in ``zc_top_signoff_1.txt`` beside this record.

The function checks passed: the twelve testbench runs, coverage, RTL checks,
equivalence of the final netlist with the RTL, and the mutant draw (27 of
30 caught in the draw over all modules, 6 of them by a hang). The structure,
placement, power grid, macros and corners passed too. What failed is mostly
the dirty layout's:

============  ==================================================================
Check         Report line
============  ==================================================================
crossings     ``173 crossings with no [[crossing]] entry: bist_fail_row[9]
              (clk) to u_ring_root.ring_out_data[9]``: the configuration still
              named the fail flags' old source; with the entry renamed the
              check passes (``--only crossings``, 8 of 8)
gatesim       the synthesized top's runs stop at ``zs_queue.sv:111: Assertion
              failed`` at the first clock edge with seeds 1 and 3, before each
              slice's reset retiming flop has loaded; all runs of the final
              netlist pass
parasitics    ``16 of 111674 loaded nets have no or partial parasitics``, the
              routing's opens
electrical    ``418 pins over`` the slew limit at SS, worst 0.615 ns, on the
              crossbar's row stages in the congested spine
slack         setup ``-0.24289 ns`` at SS, from ``u_slice_7/quad_ready`` into a
              row FIFO's gate enable, 915 of 35,428 endpoints; hold -0.9 ps at
              SS and -0.6 ps at FF on one scan path each; ``removal/shift``
              -82 ps on the ring reset pin in shift mode
routing       ``16 of 111684 signal nets open`` and spacing markers on every
              layer (for example 1,775 corner-spacing markers on M6 and 1,366
              cut shorts on V6), 41 of 44 items failing
lvs           ``548 shorts`` and ``13 of 111686 nets open``
ir            VDD ``135.28 %`` (947 mV, more than the supply) at a hold buffer
              on the die's north edge, which reads as a cell that the grid
              does not reach (not traced yet); VSS ``4.9283 %`` at
              ``u_slice_2``
============  ==================================================================

The DRC deck had run on 284 of its 392 windows when the run was stopped to
land the work, so the run has no verdict and no DRC figure.

The mutant check failed only on its pending row: the draw passes now, so the
row has gone from ``signoff/pending``. The figures that carry over to the
next pass are the function results, the setup paths (the same wire-bound
paths as at placement, now with the clock tree's spread), and the IR node
on the north edge, which points to a cell outside the grid's reach; the
rest follows the overflow of the global route.
