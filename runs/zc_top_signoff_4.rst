Top sign-off, fourth whole run, and the slice's ninth
=====================================================

Both levels were judged by whole runs of the sign-off command from the
build under ``build/`` of this session, at two jobs each. The slice ran
first, on its layout of release 1.0 (GDS ``bca31fed…``), since the top's run
reads the slice's report. The top ran on the ninth routed pass (runs, Top,
ninth pass): RTL 53cc798, flow cb1bbe7 with the ECO round, final DEF
``c5002fae…`` and GDS ``82f26d49…``. Their check lines stand in
``zc_slice_signoff_9.txt`` and ``zc_top_signoff_4.txt`` beside this record.

The slice's run ended in ``SIGNOFF PASS zc_slice: 29 passed`` after 58
minutes.

The top's run took 3 hours 22 minutes, most of it in DRC on one deck
process, and ended in ``SIGNOFF FAIL zc_top (not signed off): 22 passed;
failed: parasitics, record; open: routing, drc, lvs, slack, clocks,
electrical``. Parasitics failed only on its stale pending row, which is now
removed. The record check failed because this run was not made with
``--record``: cell area, setup slack and wire length differ from the
seventh pass's figures in runs/signoff.csv, which this run did not renew. The mutants check passed in the whole run and, started
earlier, in a run of its own (``--only``, with its own output folder).

============  ================================================================
Check         Result on the ninth routed top
============  ================================================================
lock, size,   pass
structure,
design,
placement,
grid,
crossings,
rtl, equiv,
macros,
power, ir,
corners,
bench,
coverage,
gatesim
lvs           open: 77 shorts, no open net (seventh pass: 536 shorts, 7 opens)
routing       open: no open net, 102 rule markers, 90 of them in channel 0/1
              at the outer edges of the bands (seventh pass: 10 open nets,
              53,667 markers)
parasitics    fails only on its pending row, which nothing fails under any
              more: every net is routed, so the row is removed
slack         open: setup -315.3 ps at SS (30 endpoints, -2.093 ns), -223.7
              ps at TT (6), -157.5 ps at FF (3); hold -0.47 ps at FF and
              -0.44 ps at TT on one input-port path
electrical    open: 542 slew pins at SS (322 TT, 246 FF), worst at channel
              repeater inputs (chrep_20/A 2.206 ns); 3 capacitance pins
clocks        open: clock slew passes (120.9 ps at TT on 42 pins on the
              seventh pass); 8 of 4,429 port registers up to 63.3 ps from
              their mean at SS, 50.2 ps at TT, against 44.4 ps (quad_seen,
              the wake flops on the ungated clock)
constrained,  pass
exceptions,
sdc,
mutants
drc           open: 10 markers beyond a stock block's, all M4.S.2, at
              (194.78, 472.77), (81.39, 470.61) and the same two spots
              (seventh pass: 7,402 in 10 rules)
levels,       pass
goals
record        fails: figures differ from runs/signoff.csv (no --record)
============  ================================================================

The setup misses lie on port 0's response bus between rows 0 and 1:

.. code-block:: text

   fail setup/func/SS: -0.31526 ns (at least 0),
     u_l2_xbar.g_row[0].u_row.g_response[0].stage[215]$_DFF_P_/QN to
     u_l2_xbar.g_row[1].u_row.g_response[0].stage[215]$_DFF_P_/D;
     30 of 35572 endpoints miss, by 2.093 ns in all

Row 0's response stages of port 0 stand at the east end of the north band,
beside the port's pins, and the channel repeaters of their links to row 1
at the far end of channel 0/1. The flow keeps the nets of a repeater chain
from further buffering, so these first segments, up to 700 um of wire, are
driven by the stage's flop alone. The same segments are most of the slew
misses. A trial that leaves the chain nets over 200 um to repair is in the
ninth pass's record.

The project's own scripts on the same layout:

- ``make clock-skew``: every sink of ``clk`` at both levels within 97.0 ps
  at SS and 76.7 ps at FF, which passes for the first time (113.3 ps at SS
  on the seventh pass), so its pending row is removed.
- ``make flat-timing``: setup -259.2 ps at SS (-5.30 ns), -236.4 ps through
  a slice's edge on the same bus; hold -17.0 ps at FF on input-port paths
  into the port registers, +18.6 ps through a slice's edge.

Not run on this layout: the own IR analysis (the supply grid is the
seventh pass's), the scan shift, four-state, BIST and power-ratio scripts,
and the hand-off.
