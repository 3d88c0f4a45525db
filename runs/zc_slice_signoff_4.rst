Slice sign-off, fourth whole run
================================

The fourth whole run read the slice laid out again for two reasons: the RTL
had gained the unit and SRAM clock gates of the quarter-rate power fix
(commits 11a71bc to 55763af), and the top's global route had set the band
along the spine edge at 50 um and the pins 0.134 um apart (flow commit
b8f4df3). It ran from a clean checkout of commit 5090c37 with four jobs in
61 minutes and ended in ``SIGNOFF FAIL`` with 26 checks passed, one open and
one failed. Every check of the function, the layout, the timing and the
decks passed, in both modes and at every corner.

The run's check lines stand in ``zc_slice_signoff_4.txt`` beside this record.

==========  ==================================================================
Check       Report line
==========  ==================================================================
mutants     open, under its pending row: ``all: 76.667 % (at least 85), 23 of
            30 caught``, with the same survivors as before (the run's
            testbench is the one at commit 5090c37)
record      ``power_mw: 59.573, recorded as 94.219`` and ``setup_slack_ns:
            0.056368, recorded as 0.027436``: both figures moved beyond the
            record's tolerance, for the better, against the baseline of the
            third run
==========  ==================================================================

The power at peak fell because each SRAM is now clocked only in cycles that
read or write it, and the setup slack rose with the new layout. The record
check compares with the baseline of the old layout, so a run with
``--record`` on this layout writes the new one.

Figures
-------

=====================================  ===============  ===============
Figure                                 Second run       This run
=====================================  ===============  ===============
Setup slack, SS                        +27.4 ps         +56.4 ps
Hold slack, FF                         +9.2 ps          +9.7 ps
Port register skew to the mean, SS     8.0 ps           10.3 ps
Clock slew at registers, TT            33.6 ps          32.1 ps
IR drop at peak, worst rail            0.537%           0.382%
Power at peak                          94.2 mW          59.6 mW
Die area                               17,653 um2       17,616 um2
Synthesized cells                      26,006           25,915
Router markers, DRC beyond stock       0, 0             0, 0
LVS opens, shorts, unlabelled ports    0, 0, 0          0, 0, 0
Coverage, gate-level runs              pass, fail       pass, pass
=====================================  ===============  ===============

The worst IR node is the middle reorder buffer SRAM (2.67 mV on VSS). Power
and drop rest on the typical-only register-file views and are estimates.
The project's own power check on this slice (``make power-ratio``) gave
40.5% of full power at a quarter of the quad rate (limit 45%) and 1.1% idle
(limit 15%), against 54.8% and 0.9% before the clock-gate changes.
