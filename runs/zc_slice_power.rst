Slice power at a quarter of the quad rate
=========================================

The specification (Clocking and power) allows the slice's standard cells 45%
of their full-rate power when quads arrive at a quarter of the rate. The
routed slice drew 53.0%. Nearly all of the excess was the free part of the
slice's clock tree, the buffers between the ``clk`` port and the clock gates,
which toggles in every cycle whatever the quad rate. We moved most of its
loads behind gates in the RTL. The slice has not been laid out again, so the
figures after the change are estimates.

Where the power went
--------------------

We measured the routed slice (``build/zc_slice/final.v``, MD5 f29f48f4, with
its parasitics ``zc_slice.spef``, MD5 f3d4f2e8), synthesized from the slice
RTL of commit 624ac9c, with ``scripts/power_ratio.py`` at the typical corner.
The testbench's quarter and full runs give the window (846 to 2977 ns, 2,400
clocks), and the dump annotates all 147,047 pins. We split the clock network
by tracing ``clk`` through the netlist.

============================================  =========  =========  =======
Part (standard cells)                         Quarter    Full       Ratio
============================================  =========  =========  =======
Clock buffers above the gates (306)           2.773 mW   2.773 mW   100%
Clock buffers below the gates (336)           0.187 mW   0.722 mW   26%
Clock gates (389)                             0.297 mW   0.455 mW   65%
Flops                                         0.919 mW   3.001 mW   31%
Other logic                                   1.308 mW   3.393 mW   39%
Total                                         5.484 mW   10.344 mW  53.0%
============================================  =========  =========  =======

The gates themselves were not the problem. In an RTL run of the same two
workloads, with the first slice dumped, every pipeline stage gate was open in
exactly 25% of the cycles at a quarter of the rate, and the flops behind gates
were clocked in 4.2% of flop-cycles (15.2% at full rate). Counting every flop
clock edge, the quarter workload had 37.8% of the full workload's. Only the
result queue's output register was open in every cycle, because its enable
was "empty or taken".

The tree above the gates was the cause. It reached 616 sinks spread over the
whole slice, up to seven levels deep, 276 of its 306 buffers ``BUFx6f`` or
``BUFx12f``, built to a skew target of 25 ps. 80 of its 182 leaf buffers
drove a single sink. Its switched capacitance was about 2.84 pF:

=================================  =========  ==========
Load on the free tree              Count      Capacitance
=================================  =========  ==========
Clock gate clock pins              375        1,265 fF
SRAM clock pins (rclk, wclk)       22         550 fF
Flop clock pins                    219        107 fF
Buffer inputs                      306        443 fF
Wire                                          479 fF
=================================  =========  ==========

Most gates were small and near their flops: 204 for the reorder buffer's
entries and lists, 42 in the tag store, 38 for the groups, 34 in the miss
unit and 27 that synthesis had inferred for the address stage, up to seven
flops each. Every one of them sat on the free tree. The 11 SRAMs were clocked in
every cycle, and 219 flops had no gate, among them the BIST comparators and
fail flags (44) and the applied configuration (44).

Fix
---

Four commits change the slice RTL. Each keeps the slice's ports unchanged
cycle for cycle, and the commit messages give the reason for each.

- Each SRAM takes its clock through a gate in its BIST collar, enabled by
  its read or write enable.
- The BIST collars' registers and ``bist_fail`` run on the BIST gate, and the
  applied configuration on a gate opened by the configuration request.
- The address stage has one explicit gate, the result queue's output register
  is clocked only when it loads or is taken, and a group entry's gate no
  longer opens on a key match without a quad in ADDR.
- The reorder buffer, tag store, miss unit and groups each have a unit gate in
  front of their own gates, enabled by an OR of flops that covers every enable
  behind it.

In synthesis of the new RTL the free tree now reaches 52 gates and 132 flops
(it was 375 gates, 219 flops and the 22 SRAM pins), and
``scripts/check_clock_gating.py`` counts 97.8% of the flops behind a gate
(96.8% before). The gates' duty in the RTL runs:

=====================================  ========  ========
Gate                                   Quarter   Full
=====================================  ========  ========
Reorder buffer unit                    50.0%     100%
Group unit                             51.6%     100%
Tag store unit                         16.9%     34.2%
Miss unit                              0%        0%
Depth bank SRAMs (8, mean)             8.2%      27.7%
Reorder buffer SRAMs (3)               50.0%     100%
Address stage                          25.0%     100%
Result queue output                    50.0%     100%
=====================================  ========  ========

The twelve testbench runs pass in the simulator after each of the four
commits. We also dumped the ports of all eight slices in all twelve runs,
with the RTL before the series and after it, and compared their value
changes: none differ, in 127,499 (quarter) to 300,791 (config) changes per
run. The sign-off command's design and bench checks pass on the new RTL, with
the same figures as on the old RTL under the same testbench (hit rate 8,000,
peak 7,100 quads per 1,000 clocks, hit latency at most 14 cycles). A later,
uncommitted revision of the testbench fails its hazard run ("fills still owed
after 3000 cycles") on the old and the new RTL alike, with logs that match
line for line.

Estimate
--------

We shared the measured power of the free tree among its sinks in proportion
to their pin capacitance. A sink that now sits behind a gate keeps its share,
scaled by that gate's duty. The flops' clock power follows their clock edges
in the RTL runs, and the rest stays as measured.

=========================================  =========  =========  =======
Part (standard cells)                      Quarter    Full       Ratio
=========================================  =========  =========  =======
Clock tree from the free clock             1.08 mW    1.93 mW    56%
Clock buffers below the old gates          0.19 mW    0.72 mW    26%
Clock gates                                0.17 mW    0.41 mW    41%
Flops                                      0.87 mW    2.96 mW    29%
Other logic                                1.31 mW    3.39 mW    39%
Total (estimate)                           3.62 mW    9.42 mW    38.4%
=========================================  =========  =========  =======

The split in proportion to capacitance assumes that the free tree's wire
shrinks with its loads. If it keeps all of its 479 fF of wire and the buffers
that drive it, the free tree adds about 0.49 mW to both workloads, and the
ratio is 41.5%. Both estimates rest on the typical-only SRAM views.

The SRAM gates also cut the macros' own clock power, which the ratio leaves
out. The macros drew 68.1 mW in both workloads. With the duties above their
clock pins toggle in 20% of the cycles at a quarter of the rate and 47% at
full rate (estimate).

Layout
------

The free tree is now small, but only the clock tree stage decides how much
power it draws. The next layout should keep it short and light:

- Place the four unit gates, the SRAM gates and the stage gates close to the
  ``clk`` pin on the spine edge, so that each unit's own tree starts there.
  The free tree then carries about 230 fF of sink pins (52 gates, 132 flops)
  instead of 1,920 fF, and most of its wire is the short run to those gates.
- Build the free tree to a looser skew target than 25 ps and with ``BUFx4``
  and ``BUFx6f`` rather than ``BUFx12f``. The specification allows 100 ps
  across the hierarchy, and the port registers must stay within 5% of the
  period of their mean arrival. On the routed slice, 80 single-sink buffers
  were there only to balance arrival.

The unit gates see the clock earlier than the gates behind them, so their
enables have less of the cycle. Each is an OR of a few flops, except the
groups', which also ORs "valid and empty" over the twelve entries. An SRAM
gate's enable passes the BIST multiplexer in its collar. None of these paths
has been timed after layout.

Not run
-------

- Layout, and power on a routed netlist of the new RTL. The estimate above
  stands until the slice is laid out again.
- The idle workload at gate level. In RTL the slice's ``clk`` has no edge in
  the idle window, because the top's root gate is closed, and nothing on
  ``ring_clk`` changed, so idle power should not change.
- Mutants. The unit gates' enables are new logic, and a mutant that narrows
  one of them is caught only by a run that needs the missing term.
