Slice sign-off, second whole run
================================

The second whole run read the slice built by flow commit a09e5ac: the SRAM
straps from the first run's IR fix and a core sized for the hold buffers
that the routed slice showed, on the RTL with per-group hazard bitmaps
(26,006 synthesized cells, 9,146 registers). It ran for 104 minutes with
two jobs and ended in ``SIGNOFF FAIL`` with 25 checks passed. Every check
of the layout, the timing and the decks passed. Three checks failed, none
of them on the layout.

Failing checks
--------------

The run's check lines stand in ``zc_slice_signoff_2.txt`` beside this record.

==========  ==================================================================
Check       Report line
==========  ==================================================================
gatesim     24 items, on both netlists: ``fails from seed2, ones: BENCH FAIL
            at 0.000 ns: slice 1 returned tag 22, which is not outstanding``
            (tag 255 of slice 0 from all ones); seeds 1 and 3 passed, and the
            failing runs ended their traffic without another error
mutants     ``all: 80 % (at least 85), 24 of 30 caught``, with ten survivors
            listed in the run's ``mutants/mutants.csv``
record      error: ``runs/signoff.csv has no row for zc_slice``
==========  ==================================================================

The gate-level failures come at time 0, before the reset falls, where the
testbench took a transfer at the result pins from the random start state.
The testbench has since judged its ports only after the core reset falls
(commit 15ee730). The mutant survivors need tests aimed at them, and
``signoff/pending`` lists each with the test it needs. Neither is the
layout's. The record check needs a baseline, which the next run writes with
``--record``.

Figures
-------

=====================================  ===============  ===============
Figure                                 First run        This run
=====================================  ===============  ===============
Setup slack, SS                        +18.6 ps         +27.4 ps
Hold slack, FF                         +9.8 ps          +9.2 ps
Port register skew to the mean, SS     14.5 ps          8.0 ps
Clock slew at registers, TT            33.3 ps          33.6 ps
IR drop at peak, worst rail            0.957%           0.537%
Power at peak                          82.6 mW          94.2 mW
Die area                               16,763 um2       17,653 um2
Utilization, flow's core               53.2%            52.6%
Placed cells (fill aside)              39,168           36,418
Router markers, DRC beyond stock       0, 0             0, 0
LVS opens, shorts, unlabelled ports    0, 0, 0          0, 0, 0
=====================================  ===============  ===============

The worst IR node moved from the middle ROB payload SRAM to a clock leaf
buffer beside the SRAM columns (3.76 mV on VDD). The SRAMs draw 85.4 of the
94.2 mW by their Liberty views and the IR allowance, so power and drop are
estimates. The hold slack at FF is the ring input ``ring_in_data[7]`` into
``u_ring_node.ring_cfg[13]``; the flow's own report of the final slice gave
+10.0 ps there, against its 8 ps margin, and sign-off 9.2 ps.

What was not checked
--------------------

The DRC deck ran on 40 of the die's 196 windows and left 18,122 markers in
11 rules that stock blocks break too. LVS traces metal to cell pins and
extracts no devices, and the SRAMs are black boxes taken as their LEF pins.
