The project's own checks
========================

These are the checks that sign-off does not make: the share of flops behind
clock gates, the SLVT share of each level, a four-state run of ``zc_top``
after reset, a shift and capture through every scan chain of the slice, and
the idle and quarter-rate power ratios. Each one is a make target in
``scripts/scripts.mk`` (``own-checks`` runs them all), and each was seen to
fail on its bad input in ``tests/cases`` (``own-checks-selftest``).

We ran them from a clean checkout of commit 3906600 (scripts and RTL) on
these netlists, copied aside before the runs so that the flows could go on:

========================  ================================  =============
Netlist                   File                              MD5 (first 8)
========================  ================================  =============
``zc_slice`` synthesized  ``build/zc_slice/synth.v``        e2753af7
``zc_slice`` placed       ``build/zc_slice/3_place.v``      58b02148
``zc_slice`` final        ``build/zc_slice/final.v``        fa508ed9
``zc_slice`` parasitics   ``build/zc_slice/zc_slice.spef``  ec98d48b
``zc_top`` synthesized    ``build/zc_top/synth.v``          74e52926
``zc_top`` global route   ``build/zc_top/5_1_groute.v``     41faa547
========================  ================================  =============

The slice netlists were built before commits 1063f4f and 095e1e9, which
change the slice's clock gates, so the slice figures below describe that
earlier slice. The top has no final netlist yet.

Results
-------

===================  ===========================  =============================  ==========  ======
Check                Netlist                      Figure                         Limit       Result
===================  ===========================  =============================  ==========  ======
Flops behind gates   ``zc_slice`` synthesized     7,134 of 7,416 (96.2%)         92% least   pass
Flops behind gates   ``zc_slice`` final           7,134 of 7,416 (96.2%)         92% least   pass
Flops behind gates   ``zc_top`` synthesized       7,312 of 7,392 (98.9%)         92% least   pass
Flops behind gates   ``zc_top`` global route      7,312 of 7,392 (98.9%)         92% least   pass
SLVT cells           ``zc_slice`` synthesized     635 of 31,337 (2.0%)           32% most    pass
SLVT cells           ``zc_slice`` final           970 of 39,168 (2.5%)           32% most    pass
SLVT cells           ``zc_top`` synthesized       390 of 27,967 (1.4%)           32% most    pass
SLVT cells           ``zc_top`` global route      36,148 of 65,289 (55.4%)       32% most    fail
Four-state run       ``zc_top`` RTL               no unknown in 5,240 cycles                 pass
Four-state run       slices synthesized           no unknown in 5,240 cycles                 pass
Four-state run       slices final                 no unknown in 5,240 cycles                 pass
Scan shift           ``zc_slice`` placed          4 chains, 0 errors                         pass
Scan shift           ``zc_slice`` final           4 chains, 0 errors                         pass
Idle power           ``zc_slice`` final           0.9% of full                   15% most    pass
Quarter-rate power   ``zc_slice`` final           54.8% of full                  45% most    fail
===================  ===========================  =============================  ==========  ======

Clock gating
~~~~~~~~~~~~

The check traces every flop's clock pin back to a port through buffers,
inverters and clock gates, and counts the flop as gated when at least one
working gate stands on the way (a gate whose enable is tied high does not
count). Both levels pass. The slice's 282 ungated flops are mostly in the ring
node, which keeps 127 of its 217 flops on the free ``ring_clk``:

=================  =====  =======  ======
Slice unit         Flops  Ungated  Gated
=================  =====  =======  ======
``u_ring_node``    217    127      41.5%
``u_issue``        64     16       75.0%
(slice top)        254    20       92.1%
``u_group``        1,054  37       96.5%
``u_depth_store``  640    29       95.5%
``u_miss``         2,302  25       98.9%
=================  =====  =======  ======

At the top the 80 ungated flops are the root gates' enable flops
(``u_clock_ctrl``, 25), the wake and reset synchronizers (20), 22 flops of
the ring root and 13 others.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Fill, tap and decap cells and the macros are left out. The top after global
routing fails. Its repair added about 33,000 buffers (``rebuffer`` and
``load_slew``), 26,700 of them SLVT, mostly ``BUFx3`` and ``BUFx6f``, which
took the top from 27,967 cells at 1.4% SLVT to 65,289 at 55.4%. The top's
layout flow must keep SLVT out of repair, or swap it back afterwards, before
the top reaches its final netlist.

Four-state run
~~~~~~~~~~~~~~

The bench starts every flop and memory unknown, resets both domains, writes
the configuration of every slice over the ring, sends random quads over a
256 x 64 quad area (about 1,200 quads with 3,000 writeback beats), and then
resets each domain alone in mid-traffic. From the sixth edge after a reset
pin falls, ``quad_ready``, ``result_valid``, ``l2_req_valid``,
``l2_rsp_ready`` and ``ring_out_valid`` must be known in every cycle, and the
result lanes, the L2 request fields and the ring data whenever their valid is
high (writeback data only on writes, since a read's data is ignored). The top
is RTL in every run. With the slices as the final netlist, ``scan_out`` is
unknown in 3,273 cycles because the last flop of each chain holds data that
no reset reaches. It belongs to shift mode and is reported but not judged.

Scan
~~~~

The chains are read from the netlist (scan input to scan output through the
flops' ``SI`` pins, buffers and inverters), then shifted in a gate-level run
with the kit's cell models: a random pattern through every chain, one
capture clock with ``scan_en`` low, and a second pattern that shifts the
captured state out. The captured state of each flop is read by name and must
leave the chain in the order and with the inversion that the netlist gives.

=====  ============  =====  =========  ===========  ==========
Chain  Clock         Flops  Inverters  End to end   Changed at
                            between    inverts      capture
=====  ============  =====  =========  ===========  ==========
0      ``clk``       2,418  72         no           181
1      ``clk``       2,419  76         yes          208
2      ``clk``       2,419  54         yes          30
3      ``ring_clk``  160    4          no           7
=====  ============  =====  =========  ===========  ==========

These are the final netlist's figures. The placed netlist has the same chains
with 58 inverters on chain 2.

Power
~~~~~

The top-level testbench runs each workload with every slice as the final
netlist, and we dump the first slice (``dut.u_slice_0``) over the window that
the run itself reports (``FIGURE idle_start_ns`` to ``idle_end_ns`` and so
on). OpenSTA reads the dump with the routed slice's parasitics at the
typical corner, and every one of the netlist's 162,936 pins takes its
activity from the dump. We chose the slice inside the top's bench over a
slice replayed from recorded port values because the bench then checks the
netlist as it runs, and the slice's ``clk`` port carries the top's root
gate exactly.

======== ============ ========== ============= ========== ======= =============
Workload Window (ns)  Sequential Combinational Std cells  Of full Clock network
======== ============ ========== ============= ========== ======= =============
idle     486-3186     0.040 mW   0.045 mW      0.085 mW   0.9%    0.027 mW
quarter  887-3018     1.527 mW   3.671 mW      5.198 mW   54.8%   2.469 mW
full     887-3018     3.360 mW   6.126 mW      9.486 mW   100%    3.128 mW
peak     1789-3565    2.774 mW   6.534 mW      9.308 mW   98.1%   2.865 mW
======== ============ ========== ============= ========== ======= =============

The clock network (buffers, inverters and clock gates from the clock ports
to the registers) is part of the two groups. The SRAMs were counted apart:
68.1 mW in every workload with the clock running and 1.4 mW of leakage in
idle, from the typical-only SRAM views, an estimate.

The first run read the slice's constraints with their clocks and gave idle
at 24.5% of full. OpenSTA gives every pin of a defined clock's ungated
network that clock's full rate, whatever the dump says, so it charged the
slice's clock tree at 1.125 GHz while the dump showed ``clk`` stopped (one
transition in the idle window). A user activity on those pins did not
override it either. The power session now takes only the units, drivers and
loads from the constraints and a virtual clock at the core period, and the
clock tree is then charged as the dump drives it. Full power did not move
(9.486 mW both ways), because ``clk`` runs in every cycle there.

Quarter rate fails. Its ``clk`` port toggles in every cycle of the window,
because the slice always holds a quad in flight, so the root gate never
closes, as the specification expects. What does not scale is then the slice's
own clock tree above its gates:

===============  ========  ========  =======
Cells            Quarter   Full      Ratio
===============  ========  ========  =======
Clock buffers    2.232 mW  2.728 mW  81.8%
Clock gates      0.237 mW  0.399 mW  59.5%
Flops            1.527 mW  3.360 mW  45.4%
Other logic      1.201 mW  2.998 mW  40.1%
===============  ========  ========  =======

The tree's buffers alone are 23.5% of full power in the quarter workload,
nearly all of the 26.7% that the specification allows to be fixed, and the
flops and logic fall only to 45% and 40% where the limit needs them near 25%.
The tree above the gates needs fewer or smaller buffers (or gates higher in
the tree), and the gates that stay open at a quarter of the rate need
finer enables. The slice with commits 1063f4f and 095e1e9 has not been
measured yet.

Not run
-------

- The top level's power. The checks measure the slice alone, and the top's
  clock trunk to the nine root gates runs in idle too.
- Clock gating, SLVT share and scan on the top's final netlist, which does
  not exist yet. The make targets default to ``build/zc_top/final.v`` and
  fail until the top's flow writes it. The top's 40 chains are not shifted.
- The four-state run at gate level covers the slices only; the top stays RTL.

Checks across the hierarchy
---------------------------

Three more checks look across the boundary between the top and the slices:
memory BIST on the gate-level netlists, flat timing of the top with every
slice as its own netlist and parasitics, and the skew of ``clk`` from the
top's clock pin to every sink at both levels. They are the make targets
``bist-sim``, ``flat-timing`` and ``clock-skew`` in ``scripts/scripts.mk``,
each takes its netlists and parasitics as make variables, and all three are
part of ``own-checks``. ``hierarchy-checks-selftest``, which
``own-checks-selftest`` runs first, shows each one failing on its bad input in
``tests/cases`` and on a missing input. Their logs go to ``build/checks2``.

We ran them from a clean checkout of commit fed2366 on copies of these files:

============================  ==================================  =============
View                          File                                MD5 (first 8)
============================  ==================================  =============
``zc_top`` placed netlist     ``build/zc_top/3_place.v``          0aa9cfd6
``zc_top`` placed DEF         ``build/zc_top/3_place.def``        f8d3849c
``zc_slice`` final netlist    ``build/zc_slice/final.v``          f29f48f4
``zc_slice`` parasitics       ``build/zc_slice/zc_slice.spef``    f3d4f2e8
``zc_slice`` abstract         ``build/zc_slice/zc_slice.lef``     3252253d
``zc_slice`` SS timing view   ``build/zc_slice/zc_slice_SS.lib``  b82937e8
============================  ==================================  =============

The slice files are the layout of flow commit a09e5ac, which the second and
third whole sign-off runs of the slice read. The top's netlist after global
routing (``5_1_groute.v``) is the same file as the placed one. The top has
neither a clock tree nor extracted parasitics yet.

==========================  ==============================  ==================================  =========  ===========
Check                       Netlists                        Figure                              Limit      Result
==========================  ==============================  ==================================  =========  ===========
BIST, clean run             top placed, slices final        done, none of 88 flags set                     pass
BIST, one stuck bit         top placed, slices final        flag 64 alone (slice 5, SRAM 9)     that flag  pass
Flat setup at SS            top placed, slices final        WNS -145.5 ps, TNS -86.7 ns         0          fail
Flat hold at FF             top placed, slices final        WNS -110.5 ps, TNS -737.4 ns        0          fail
Skew at SS, slice alone     slice final                     26.1 ps (203.8 to 229.9 ps)         100 ps     pass
Skew at FF, slice alone     slice final                     19.6 ps (119.0 to 138.7 ps)         100 ps     pass
Skew across the hierarchy   top after clock tree            not run, no such database           100 ps     cannot run
Flat timing, final mode     top final with parasitics       not run, no such netlist                       cannot run
==========================  ==============================  ==================================  =========  ===========

BIST on the netlists
~~~~~~~~~~~~~~~~~~~~

The testbench drives ``zc_top`` as software would. It resets both domains,
reads ``VERSION`` over the ring, clears ``GLOBAL_CTRL.enable``, polls
``GLOBAL_CTRL.busy``, writes ``BIST_CTRL.start``, polls ``BIST_STATUS`` until
``done`` is set and reads ``BIST_FAIL0`` to ``BIST_FAIL2``. It then forces
bit 37 of the write data pin of one SRAM model, the second reorder-buffer
payload SRAM of slice 5 (SRAM 9, fail flag 64), to 1 and runs BIST again. The
clean run must end with ``done`` alone and no flag set, and the second with
``done`` and ``fail`` and flag 64 alone. No quad is sent, so no result and no
L2 request may leave at any time. Both runs took 44 s together::

    BIST version 5a430100
    BIST clean took 22 status polls, 1265 ns
    BIST clean status 00000002 flags 0000000000000000000000
    BIST stuck took 22 status polls, 1265 ns
    BIST stuck status 0000000a flags 0000010000000000000000
    BIST stray 0

The netlists run with the kit's cell models and without timing, as in the
scan and four-state checks, so this shows the function of the netlists and
not their timing. The SRAMs are the models in ``sim/``, which have no fault
of their own, so the stuck bit stands for a stuck column at one SRAM's
input. On its bad input, a 64x64 model with read data bit 5 stuck at 0, the
check fails both runs with flags 8 to 10 of every slice set.

Flat timing
~~~~~~~~~~~

OpenSTA reads the top's netlist and the slice's netlist, links the top, and
annotates each of the eight copies with the slice's parasitics
(``read_spef -path``). It reads the top's constraints, and the crossing
exceptions of the slice's constraints once inside each copy. One run times
setup at SS and another hold at FF. Each took about 6.5 minutes on one core
and 3.5 GB. The check fails when the constraints, the netlists or the
parasitics name an object that the timer cannot find, which OpenSTA reports
only as a warning.

Since the top has no clock tree, its clock is ideal, while each slice's clock
is propagated from the first cell behind its ``clk`` and ``ring_clk`` pins,
as the slice's timing view counts it. The top's own nets have no parasitics
(72,231 drivers). Every path among the worst at either corner crosses a
slice's edge:

=============================================================  ==========  =========
Path (``N`` any slice)                                         Corner      Slack
=============================================================  ==========  =========
``u_slice_1`` reorder-buffer chain flop to ``scan_out[6]``     SS setup    -145.5 ps
``u_slice_0/u_miss.response_credit`` to crossbar row 0         SS setup    -128.2 ps
``u_slice_1/u_miss.request_valid`` to row 0 request stage      SS setup    -125.4 ps
``scan_in[28]`` to the first flop of a chain in ``u_slice_7``  FF hold     -110.5 ps
``u_mbist.bist_clear`` to ``u_slice_N/bist_clear_q``           FF hold     -103.4 ps
=============================================================  ==========  =========

These misses are the slices' own clock latency. A slice's port registers see
216 to 230 ps of latency at SS and 121 to 139 ps at FF, counted from the
slice's ``clk`` pin, while the top's registers sit at the ideal edge. So a
path out of a slice loses that time in setup, and a path into a slice in
hold. They close only when the top's tree puts its own registers at the
slices' whole latency, the top's part up to each slice's ``clk`` pin plus
about 220 ps at SS, which is also what the skew limit asks. Without the top's
wires the top's own paths read better than they are. The top's flow gives
-263 ps at placement with wires estimated from the placement (Top placement
and global route record).

On its bad input, a two-register top and a slice whose output net carries
0.5 pF in its parasitics, the check fails setup at SS by 1,099 ps on the path
through the slice's edge.

Clock skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency of a sink is the late arrival of the rising clock edge at its
clock pin, from the level's clock pin, with that level's parasitics and
constraints and the constraints' 5% late derate. The sinks are the
rising-edge registers on ``clk`` and the SRAMs' clock pins. Across the
hierarchy, a slice's sink counts the top's latency to that copy's ``clk`` pin
plus its own, and the check takes the spread over every sink of both levels
at SS and at FF. The port registers, those that a data port reaches through
buffers and inverters alone, are reported beside it, since sign-off judges
them at each level against their mean.

The slice half ran on the final slice:

=======  =======================  ================================  =========================
Corner   Sinks                    Latency                           Port registers (1,509)
=======  =======================  ================================  =========================
SS       8,986 flops, 22 SRAM     203.8 to 229.9 ps, 26.1 ps apart  216.1 to 229.9 ps
         clock pins
FF       same                     119.0 to 138.7 ps, 19.6 ps apart  120.6 to 138.7 ps
=======  =======================  ================================  =========================

At SS the earliest sink is an SRAM's write clock pin and the latest is
``quad_ready_q``, a port register. The clock-tree stage's own report gave 23
ps, without the SRAM pins and the derate. The top half reads the top after
clock tree synthesis, as a placed DEF with wires estimated from the placement
or as a netlist with its parasitics, and the slice's abstract and timing
views. That database does not exist, so ``make clock-skew`` fails as a check
that cannot run (``no file build/zc_top/4_cts.def``). We ran the top half
once on the placed DEF only to see the script work. Its figures (1.4 to 1.8
ns to the slices' pins and up to 14 ns at the top's own registers, all on
unbuffered nets) describe no design and are not recorded as results. On its
bad input, a tree with one register six buffers behind the others, the check
fails with a spread of 140.1 ps at SS.

Not run
~~~~~~~

- The skew across the hierarchy, and the flat timing and BIST of the final
  top. The make targets default to ``build/zc_top/4_cts.def``,
  ``build/zc_top/final.v`` and ``build/zc_top/zc_top.spef``, and fail until
  the top's flow writes them.
- BIST with timing. The gate-level runs have no delays, so BIST on the final
  netlist is a functional result.
- One stuck bit was injected. Stuck bits in the other SRAMs, stuck-at-0 and
  address faults were not tried.

The slice after the clock-gate changes
--------------------------------------

The slice was laid out again with the unit and SRAM clock gates (RTL
55763af) and the 50 um band (flow b8f4df3), and we ran the slice's checks
again on it from a clean checkout of commit 6920040. The top's halves of the
clock-gating and SLVT checks could not run (no final top netlist yet), and
the four-state run on the final slices stopped with them, since make stops a
target at its first failure.

===================  ============================  =============================  ==========  ======
Check                Netlist                       Figure                         Limit       Result
===================  ============================  =============================  ==========  ======
Flops behind gates   ``zc_slice`` final            8,945 of 9,147 (97.8%)         92% least   pass
SLVT cells           ``zc_slice`` final            906 of 36,488 (2.5%)           32% most    pass
Four-state run       ``zc_top`` RTL, slices synth  no unknown in 5,240 cycles                 pass
Scan shift           ``zc_slice`` final            4 chains, 0 errors                         pass
Idle power           ``zc_slice`` final            1.1% of full (9.509 mW)        15% most    pass
Quarter-rate power   ``zc_slice`` final            40.5% of full (3.851 mW)       45% most    pass
Clock skew           hierarchy, top clock tree     208.1 ps SS, 197.9 ps FF       100 ps      fail
===================  ============================  =============================  ==========  ======

The quarter-rate figure fell from 54.8% because the part of the slice's
clock tree above its gates now reaches 52 gates and 132 flops instead of 375
gates, 219 flops and the 22 SRAM clock pins (runs, Slice power at a quarter
of the quad rate). It rests on the typical-only SRAM views, so it is an
estimate. The skew figure is the top's first clock tree (flow 6920040, RTL
b736479) on placement parasitics: the slices' pins stand where they should
against the mean of the top's registers, but the top's own tree spreads its
registers from 630 to 818 ps at SS.

On the routed top
-----------------

After the top's first routed pass (runs, Top, first routed pass) we ran the
checks that need the top's final netlist, from a clean checkout of commit
ee3d211, on the final netlists of both levels and their parasitics.

===================  ===========================  ================================  ==========  ======
Check                Netlist                      Figure                            Limit       Result
===================  ===========================  ================================  ==========  ======
Flops behind gates   ``zc_top`` final             15,596 of 15,697 (99.4%)          92% least   pass
SLVT cells           ``zc_top`` final             4,454 of 106,788 (4.2%)           32% most    pass
BIST                 both final netlists          clean run passes; stuck bit                   pass
                                                  flags exactly slice 5, SRAM 9
Flat timing, SS      both final, extracted        setup -205.1 ps, through a        0           fail
                                                  slice's edge (BIST data to
                                                  slice 6); -74.1 ns in all
Flat timing, FF      both final, extracted        hold -10.8 ps inside the top;     0           fail
                                                  through the edges +24.7 ps
Clock skew           both final, extracted        193.1 ps SS, 122.7 ps FF          100 ps      fail
===================  ===========================  ================================  ==========  ======

The skew check counts each slice's ``ring_clk`` pin as a sink of ``clk``
(509.6 ps at SS, 314.2 ps at FF), which makes both of its figures too large;
that is a fault of the check, found while reading its output, and not yet
mended. Without those pins, ``clk`` reaches its sinks across both levels
within 105 ps at SS (598 to 703 ps) and 95 ps at FF (342 to 437 ps), with
the top's own registers at both ends, and the slices' clock pins stand 334
to 347 ps after the top's clock pin at SS. The top's port registers spread
29.9 ps at SS, within the 44 ps that port budgets allow.

The skew check with ``ring_clk`` apart
--------------------------------------

The slice's timing view is a register of both of its clocks, and the timer
returns every clock pin of such a cell among the registers of ``clk``. The
skew check therefore took each slice's ``ring_clk`` pin for a sink of
``clk``, and that pin was its earliest sink at both corners. The check now
collects every register, SRAM and slice clock pin, files each pin under the
one clock that reaches it, and cannot run when a pin is reached by two
clocks or by none. A slice's sinks count under the top's clock that reaches
the slice pin at which their own clock starts. ``clk`` is judged against
100 ps. ``ring_clk`` is printed on a line of its own and not judged, because
the requirements and the specification (Clocking and power) set the limit
for ``clk`` alone.

We ran ``make clock-skew`` with the scripts of commit 2a9d5a9 on copies of
the files that the section above used (top ``final.v`` ae1ff6e4 and
``zc_top.spef`` 097f1025, slice ``final.v`` d93e106c, ``zc_slice.spef``
4f29f487 and timing views 02d73ef2 at SS and 7f728c98 at FF, MD5 first 8).
The SS and FF runs took about 7 minutes on one core::

    every sink from 591.6 ps (u_slice_6/u_depth_store.g_bank[6].u_collar.g_depth_bank.u_sram.u_macro/rclk)
      to 702.7 ps (u_l2_xbar.g_row[1].u_row.g_response[0].stage[56]$_DFF_P_/CLK)
    ring_clk (no skew limit, information): 122 sinks of its own and 1280 behind 8 clock pins of zc_slice,
      from 574.4 ps (u_ring_root.chain_out_data[20]$_DFF_P_/CLK) to 632.2 ps (ring_rst_slice[0]$_DFF_P_/CLK), spread 57.9 ps
    open skew/hierarchy/SS: every sink of clk at both levels within 111.1 ps, at most 100 ps
    pass skew/hierarchy/FF: every sink of clk at both levels within 94.8 ps, at most 100 ps

==========================  ===============================  ===============================
Figure                      Before (commit ee3d211)          After (commit 2a9d5a9)
==========================  ===============================  ===============================
Sinks of ``clk``            15,583 top, 72,072 in slices     15,575 top, 72,072 in slices
``clk`` at SS               193.1 ps (509.6 to 702.7 ps)     111.1 ps (591.6 to 702.7 ps)
``clk`` at FF               122.7 ps (314.2 to 436.9 ps)     94.8 ps (342.1 to 436.9 ps)
Top's own ``clk`` sinks     597.9 to 702.7 ps SS             same
Slices' ``clk`` sinks       not reported                     591.6 to 627.0 ps SS,
                                                             346.1 to 374.0 ps FF
``ring_clk``, 1,402 sinks   not reported                     57.9 ps SS, 55.0 ps FF
==========================  ===============================  ===============================

``clk`` still misses the limit at SS, by 11.1 ps, and passes at FF. The
estimate of 105 ps in the section above left out the slices' sinks, and
the earliest sink at SS is now an SRAM read clock in slice 6 (334.4 ps to
the slice's pin, 257.1 ps inside). The top's own registers alone spread
104.8 ps at SS, so the top's clock tree must close the gap. At FF the
earliest sink is the first flop of the top's reset synchronizer.

On the new self-test case, a slice whose ``ring_clk`` pin is driven straight
from the port at 0 ps while every ``clk`` sink stands at 167 to 174 ps, the
mended check passes at 6.4 ps and prints ``ring_clk`` apart. The check of
commit 85d0f9e fails the same case at 173.7 ps, with ``u_slice_0/ring_clk``
as its earliest sink. With the slice's output register six buffers behind
the others the mended check fails at 139.1 ps.
``make hierarchy-checks-selftest`` passed all eight of its cases. The top half on
a placed DEF (``openroad`` instead of ``sta``) was not run with the mended
scripts.

Second routed top
-----------------

We ran the top's own checks on the second routed pass (RTL 53cc798, flow
30555ef; Top, second routed pass) from a clean checkout of commit d9b485d,
with the slice of flow b8f4df3. The scan shift of the top is new: ``make
scan-shift-top`` flattens the top's final netlist with the slice's (Yosys)
and shifts every one of the 40 chains, the 32 that run through the slices and
the top's own eight, which the earlier checks had left out.

=======================  ==================================  ===============  ======
Check                    Result                              Limit            Status
=======================  ==================================  ===============  ======
Flops behind gates       15,668 of 15,769 (99.4%)            92% least        pass
SLVT cells               6,304 of 86,185 (7.3%)              32% most         pass
BIST, final netlists     clean run passes; the stuck bit     as stated        pass
                         fails exactly slice 5, SRAM 9
Scan shift, 40 chains    0 flush errors, 0 capture errors    none             pass
                         (2,995 or 2,996 flops on each
                         slice clk chain, 160 on each
                         slice ring_clk chain, 2,235 on
                         each top clk chain, 120 on the
                         top's ring_clk chain)
Skew across levels, SS   134.0 ps                            100 ps           open
Skew across levels, FF   124.1 ps (316.2 to 440.3 ps)        100 ps           open
Flat timing, setup SS    -197.9 ps (-184.1 ns in all);       slack >= 0       open
                         through a slice's edge -179.9 ps
Flat timing, hold FF     +0.6 ps; through an edge +8.8 ps    slack >= 0       pass
=======================  ==================================  ===============  ======

At FF the slices' pins arrive from 167.8 to 215.5 ps and the top's own
registers from 321.2 to 440.3 ps, the latest being the crossbar's request
stages of row 0, whose clock wires the congested route detoured. The worst
flat setup path is the BIST enable from ``u_mbist`` to slice 6's BIST gate,
a wire across the die, as in the first pass. Hold across the slices' edges
now passes, against -10.8 ps on the first pass.

Third routed top
----------------

The top's own checks ran on the third routed pass (RTL 53cc798, flow
a2ab640 without the ECO round; Top, third routed pass) in the build that
the third whole sign-off run judged, with the slice rebuilt from commit
57468f5 (the same layout as its fifth and sixth runs). Clock skew read the
top's final netlist with its extracted parasitics.

=======================  ==================================  ===============  ======
Check                    Result                              Limit            Status
=======================  ==================================  ===============  ======
Flops behind gates       15,668 of 15,769 (99.4%)            92% least        pass
SLVT cells               18,635 of 83,679 (22.3%)            32% most         pass
BIST, final netlists     clean run passes; the stuck bit     as stated        pass
                         fails exactly slice 5, SRAM 9
Scan shift, 40 chains    0 flush errors, 0 capture errors    none             pass
Skew across levels, SS   200.0 ps (582.3 to 782.3 ps)        100 ps           open
Skew across levels, FF   174.9 ps (339.6 to 514.5 ps)        100 ps           open
Flat timing, setup SS    -430.1 ps (-161.5 ns in all), all   slack >= 0       open
                         through a slice's edge
Flat timing, hold FF     -73.0 ps (-106.7 ns in all);        slack >= 0       open
                         through an edge -67.0 ps
=======================  ==================================  ===============  ======

The slices' pins arrive from 325.2 to 352.1 ps at SS and the slices' own
sinks from 582.3 to 632.3 ps, while the top's own registers spread from
599.2 to 782.3 ps: the crossbar's request stages of row 0 and row 2 come
last. The same script on the 4_cts placement, with wires estimated from
placement, reads 257.9 ps at SS and 268.3 ps at FF (the top's own sinks
from 632.6 to 877.4 ps at SS), so the spread comes from the tree's balance,
not from routing. The
worst flat paths, setup and hold alike, run from slice 4's miss request
registers into row 2's request stages, as sign-off's own slack report says.
The SLVT share tripled against the second pass because the repair at
global route swapped 6,940 cells' thresholds on those paths.

Shift timing
------------

``make shift-timing`` reads each level's final netlist with its shift
constraints in OpenSTA at SS, TT and FF, the slice with its parasitics and
the top with the slice's Liberty views. It fails when a scan flop's scan
input has no timed path for setup or for hold, when ``check_setup`` finds
an unconstrained endpoint or a register that no clock reaches, or when
shift slack is negative. The sign-off command times through a clock gate
whose test enable is held at 1 and OpenSTA does not, so this check shows
what the shift constraints time in a stock timer, as chip integration reads
them. ``own-checks-selftest`` runs it on ``tests/cases/shift_gated_chain.v``
(one clock gate in front of two of five scan flops, 10 ns clock, scan enable
held at 1 at its port), where it fails because the scan inputs of both
gated flops and of the free flop behind them have no timed path, and on a
missing constraints file, where it cannot run and fails.

We ran it on the routed slice of the sixth and seventh sign-off runs (MD5 of
``final.v`` d93e106c, ``zc_slice.spef`` 4f29f487) with the shift
constraints before and after commit a84acca, and at SS on the top's clock
tree stage of flow commit a6a4621 (``4_cts.v`` 3742e9ab), which has no
parasitics and no routing yet. The top's final layout was not measured.

==========  ===========  ======  ==================  ==============  =========  ========  ======
Level       Constraints  Corner  Scan inputs         Unconstrained   Setup WNS  Hold WNS  Result
                                 without a path      endpoints
==========  ===========  ======  ==================  ==============  =========  ========  ======
slice       before       SS      9,027 of 9,147      14,790          +255.5 ps  +32.1 ps  fail
slice       before       TT      9,027 of 9,147      14,790          +467.9 ps  +17.7 ps  fail
slice       before       FF      9,027 of 9,147      14,790          +586.5 ps  +10.5 ps  fail
slice       after        SS      0 of 9,147          0               +210.8 ps  +25.3 ps  pass
slice       after        TT      0 of 9,147          0               +433.6 ps  +15.9 ps  pass
slice       after        FF      0 of 9,147          0               +556.2 ps  +9.7 ps   pass
top, tree   before       SS      15,670 of 15,765    29,140          +636.0 ps  +9.9 ps   fail
top, tree   after        SS      0 of 15,765         0               +558.7 ps  -98.4 ps  fail
==========  ===========  ======  ==================  ==============  =========  ========  ======

The slack that the old constraints report is that of the few paths they
time. With the new ones the slice's worst shift paths are functional data
paths, which the scan flops time beside their scan inputs: setup in the
ring node's crossing into ``cfg``, hold at FF from ``ring_in_data[21]``. The
worst scan hop has +5,758 ps of setup at SS and +10.0 ps of hold at FF. On
the sign-off command's own parasitics of the slice the check reads exactly
that command's shift slack (setup +218.9, +438.9 and +559.6 ps, hold +25.1,
+15.1 and +9.7 ps at SS, TT and FF), so the difference above is the
extraction. The top's hold miss after its clock tree reads the same in
``func`` on that netlist (1,025 endpoints, 790 of them slice pins, worst
``scan_in[14]`` into ``u_slice_3/scan_in[2]``), so it is no miss of the
shift mode alone. Its wires count as no delay there, and the route stage
and the ECO round repair hold again.
