Release 1.0 run
===============

Release 1.0 is commit f307157, tagged ``v1.0``. The release run was
``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of
that commit, with an empty build folder, started on 2026-12-22 at 02:55 UTC and waited on in
one command. It built both levels from the committed files, ran the sign-off
command's whole run on each, then the floorplan check and the project's own
checks. The slice is signed off. The top is not: its whole run ended in
``SIGNOFF OPEN``, every failure on a row of ``signoff/pending``, so release
1.0 is delivered as a design that is not signed off at the top level.

The rebuilt layouts are byte for byte those of earlier records (SHA-256,
first eight digits):

============================  ==========  ===========================================
File                          SHA-256     Same as
============================  ==========  ===========================================
``zc_slice`` ``final.gds``    bca31fed    slice sign-off, seventh and eighth whole runs
``zc_top`` ``final.def``      8e69b3b3    top, seventh pass (flow 6913296)
``zc_top`` ``final.gds``      a5a76c2e    top, seventh pass
============================  ==========  ===========================================

Slice
-----

``SIGNOFF PASS`` with 28 checks passed, 16 minutes into the run (build
included). Not applicable: frozen, antenna, rebuilt, levels, faults, and
record, which ``--record`` writes instead of comparing. Its figures equal
the eighth whole run's: setup +56.4 ps at SS, hold +9.7 ps at FF, die 17,616
um2, IR drop 0.38% at peak (estimate). Mutants 27 of 30 and 18 of 20 in
control logic. Its console lines are in ``zc_release_1_slice.txt``, cut at
300 characters.

Top
---

``SIGNOFF OPEN (not signed off)`` with 22 checks passed and seven open, in
78 minutes of sign-off after a 42-minute build. Its console lines are in
``zc_release_1_top.txt``, cut at 300 characters. The run is the first whole
run of the top since the third pass, and the first with a verdict on the
deck and the traced connectivity of the seventh pass's layout.

================  ==========================================================
Check             Figure
================  ==========================================================
routing           10 of 87,699 signal nets open; rule markers in 41 of 44
                  items (the detailed router rests at 48,195)
drc               7,402 markers beyond a stock block's in 10 rules on the
                  392 windows the deck drew (M4.S.2 1,851, M6.S.2 1,722,
                  V5.S 1,303, M5.S.2 1,102, V6.S 1,010, M7.S.2 220, V4.S
                  164, M6.AUX.3 16, M2.S.6 10, M3.S.6 4); the third pass had
                  36,250
lvs               536 shorts and 7 opens, traced from the GDS to the cells'
                  pins (the kit has no LVS deck)
parasitics        10 of 87,682 nets without full parasitics, the open nets
slack             setup -146.2 ps at SS (51 endpoints, -1.556 ns in all),
                  worst row 1's response stage of port 0, bit 26, into slice
                  2's ``mem_rsp_data[26]``; hold -7.5 ps at FF in both modes
                  (47 endpoints, -0.106 ns)
clocks            clock slew 120.9 ps at TT on 42 of 15,769 clock pins
                  against 60 ps, at queue 5's head registers
electrical        338 pins over the 320 ps slew limit at SS (169 at TT, 128
                  at FF), the worst at a channel repeater on a detoured
                  wire; 1 pin over its capacitance limit (52.0 fF against
                  46.1 fF)
================  ==========================================================

All seven follow from the unfinished route, whose cause the eighth pass's
census pins down (runs, Top, eighth pass). Passed: lock, size, placement,
structure, crossings (7 of 7), design, grid, coverage, rtl, equiv, bench
(16 of 16), macros, corners, gatesim (24 of 24), power, ir (1.21% on VDD and
1.00% on VSS at peak with the slices' power, an estimate), mutants (28 of
30, and 18 of 20 in control logic, the survivors 5, 13, 94 and 107 being
the listed misses), exceptions, constrained,
sdc, levels and goals.

``runs/signoff.csv`` now holds the figures of both runs. The top's changed
from the third whole run's: setup -146.2 ps in place of -436.0 ps, hold
-7.5 ps in place of -92.1 ps, and the bench's window ends of the current
testbench.

Own checks
----------

``make check-floorplan`` passed, and ``make own-checks`` ran its eleven
checks on the release build, ending at 06:15 after 3 hours 20 minutes in
all. None failed. Three are open on rows of ``signoff/pending``:

=====================  ========================================  ==============
Check                  Figure                                    Result
=====================  ========================================  ==============
Clock gating           slice 97.8%, top 99.4%, whole design      pass
                       99.3% of flops behind a gate (92% least)
SLVT share             slice 2.5%, top 13.1% (32% most)          pass
Four-state run         no unknown, RTL and synthesized slices    pass
Scan shift, slice      4 chains (2,995, 2,996 and 2,996 flops    pass
                       on ``clk``, 160 on ``ring_clk``), no
                       error
Scan shift, top        40 chains through the final netlists:     pass
                       the slices' 32, and the top's 7 of 2,235
                       flops on ``clk`` and 1 of 120 on
                       ``ring_clk``; 88,941 flops, no error
Power, slice           idle 1.0%, quarter rate 40.6% of full     pass
                       (15% and 45% most)
Power, whole design    idle 1.5%, quarter rate 44.6% of full     pass
IR drop at peak        slice 0.48% VDD, 0.47% VSS (0.8% most);   open (top VSS)
                       top 1.53% VDD, 1.70% VSS (1.6% most)
BIST on the netlists   clean run done with no flag; a stuck bit  pass
                       in slice 5's SRAM 9 sets flag 64 alone
Flat timing            setup -174.1 ps at SS through a slice's   open
                       edge, hold -9.3 ps at FF
Clock skew             253.0 ps at SS, 256.3 ps at FF            open
=====================  ========================================  ==============

Power and IR drop are estimates on the typical-only register-file views.
The clock skew check ran with its defaults, which read the top after the
clock tree stage with placement parasitics. Run again on this build with
the routed top's netlist and parasitics (``make clock-skew
SKEW_TOP_NETLIST=build/zc_top/final.v
SKEW_TOP_SPEF=build/zc_top/zc_top.spef``), it reads 113.3 ps at SS (open)
and 82.6 ps at FF (pass), from the ring's fail flags at 544.8 ps to row 3's
request stages at 658.1 ps, as on the seventh pass. The check now reads the
routed top by default once the flow has written its parasitics.

Power and IR drop by workload, on the final netlists with the testbench's
activity (TT):

==========  =============  ===========  ===========  =========  ===========  ==============
Workload    Level          Clock        Sequential   Logic      SRAM         Total
==========  =============  ===========  ===========  =========  ===========  ==============
idle        slice 0        0.038 mW     0.045 mW     0.017 mW   1.418 mW     1.518 mW
quarter     slice 0        1.790 mW     1.060 mW     1.052 mW   14.905 mW    18.808 mW
peak        slice 0        3.596 mW     3.643 mW     4.327 mW   39.102 mW    50.669 mW
idle        whole design   0.904 mW     0.531 mW     0.548 mW   11.343 mW    13.325 mW
quarter     whole design   19.564 mW    16.002 mW    22.393 mW  119.065 mW   177.023 mW
peak        whole design   39.668 mW    51.202 mW    85.361 mW  311.896 mW   488.127 mW
==========  =============  ===========  ===========  =========  ===========  ==============

==========  ============================  ==================  ==================
Workload    Level                         VDD drop            VSS drop
==========  ============================  ==================  ==================
idle        slice (busiest, slice 3)      0.29 mV, 0.04%      0.25 mV, 0.04%
idle        top, with the slices          1.93 mV, 0.28%      2.24 mV, 0.32%
quarter     slice (busiest, slice 4)      1.79 mV, 0.26%      1.80 mV, 0.26%
quarter     top, with the slices          4.73 mV, 0.68%      5.07 mV, 0.72%
peak        slice (busiest, slice 0)      3.36 mV, 0.48%      3.31 mV, 0.47%
peak        top, with the slices          10.70 mV, 1.53%     11.90 mV, 1.70%
==========  ============================  ==================  ==================

The drop maps at peak, ``zc_top_ir_peak.png`` and ``zc_slice_ir_peak.png``
in this folder, were drawn by ``make ir-drop`` of commit 2540de3 on a copy
of the seventh pass's build, whose layouts and power figures are those of
this run (the same table to the last digit). The top's drop is highest at
the north edge beside the spine and where the spine meets the north band;
the slice's along the edge of its register-file columns.

Hand-off views
--------------

``make handoff`` on the release build collected 25 files for both levels
into ``build/handoff`` with ``manifest.sha256`` (SHA-256 of the manifest
7992874e), and ``make handoff-check`` read them back in fresh timing
sessions with ``HANDOFF CHECK PASS``, 64 of 64 items, as on the seventh pass
(runs, Hand-off views). Nothing that make builds is committed.

Not run
-------

- The release bars (``signoff run --release``), since the top did not pass.
- DRC on the 1,568 windows of the top that the deck did not draw.
- Any mutant, bench or coverage run beyond those of the two whole runs.
