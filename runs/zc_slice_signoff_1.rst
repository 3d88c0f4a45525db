Slice sign-off, first whole run
===============================

The first whole sign-off run of the slice read the layout of flow commit
e927366: synthesis, floorplan, placement, clock tree, routing, the ECO round,
the final database and the GDS merge, all built by ``make slice-gds``. It
ran for 86 minutes with two jobs, on a machine shared with other runs, and
ended in ``SIGNOFF FAIL``. The physical checks passed, one layout check
failed, and the other failures come from the RTL and the testbench moving
during the run, from a missing baseline and from the configuration.

Failing checks
--------------

The run's check lines stand in ``zc_slice_signoff_1.txt`` beside this record.

==========  ==================================================================
Check       Report line
==========  ==================================================================
ir          ``drop/VDD: 0.94314 % (at most 0.8), 6.6 mV at
            u_rob.g_payload[1]...u_macro (17.145, 119.28)``, and 0.95671% on
            VSS
structure   ``unread_input: 1 unread inputs not listed under [[allow]]
            what = "unread_input": test_mode``
rtl         ``registers: 1 of 7159 registers' next states differ from the
            RTL: select_hazard``, with 1,281 registers of the RTL
            (``u_group.bitmap[..]``) and 257 of the netlist
            (``u_rob.g_entry[..].coverage_q[..]``) without a partner
gatesim     24 items: ``fails from seed3: %Error: zc_l2_xbar.sv:231:
            Assertion failed in zc_tb.dut.u_l2_xbar.g_req_port[0]`` at time 0,
            on the synthesized and on the final netlist; the all-ones start
            and seeds 1 and 2 passed
mutants     error: ``with no mutant on, run test=core_reset of zc_tb does not
            pass on the RTL as Yosys reads it: ... stray response``
record      error: ``runs/signoff.csv has no row for zc_slice``
==========  ==================================================================

Diagnosis
---------

The IR drop is the layout's. The worst node is the supply pin of the middle
ROB payload SRAM, and the current file of the run shows how the SRAMs are
fed: each 8.36 um wide macro was crossed by one M5 strap of each rail from
the core grid (5.4 um pitch), so all of its current passed through the
vias where that strap met the SRAM's M4 supply bars (0.89 mA in one via,
1.86 mA from M6 into the strap). The cell rows, fed by every strap, drop
0.018% on average.

The RTL check compared a netlist synthesized before the slice RTL went
back from reorder-buffer hazard entries to per-group bitmaps (commit
e8593db, landed while the run was going), so its registers have no partner
in the RTL that the run read. The netlist was right for the RTL it was
built from, and a rebuild settles it.

The gate-level failures are an assertion of the top's crossbar that fires
at time 0 from one random start, before reset, in both netlists alike. The
mutant check's error is the testbench's core-reset run failing on the RTL
itself with a stray L2 response. The crossbar's RTL and the testbench have
changed since (commit 0d0707c makes both resets fall before the first
clock edge), so both are for their owners to confirm on the next run.

``test_mode`` is a slice port that the slice does not use. Either the
configuration lists it under ``[[allow]]`` with its reason or the RTL reads
it. The record check needs a first ``--record`` run.

Fix
---

The SRAMs got a macro grid of their own: M5 straps every 1.62 um, five of
each rail across each SRAM, joined to the SRAM's M4 bars and to the core's
M6 straps (flow commit edf4dca). A ``--only ir`` run on the next build gave
the figures below. That build also carried the RTL of commit e8593db, with
about 5,000 fewer cells, so the drop's change is mostly the grid's: the
SRAMs draw nearly all the peak current (76.9 of 82.6 mW in this run).

=====================  ==============  ==================
Figure                 This run        After the fix
=====================  ==============  ==================
IR drop on VDD         0.943%          0.471%
IR drop on VSS         0.957%          0.478%
Worst node             payload SRAM 1  payload SRAM 1
=====================  ==============  ==================

Figures that passed
-------------------

Setup slack at SS was +18.6 ps and hold slack at FF +9.8 ps, in both modes.
Port registers of ``clk`` lay within 14.5 ps of their mean at SS (44.4 ps
allowed), clock slew at TT was 33.3 ps (60 allowed), and every slew,
capacitance and fanout limit held. Routing, LVS and DRC passed: no router
marker, no open or short, and no DRC marker beyond the 16,059 in the ten
rules that stock blocks break too, on the 37 windows of the die's 182 that
the deck ran on. Power at peak was 82.6 mW, of which the SRAMs drew
76.9 mW by their Liberty views and the IR allowance, so power and drop are
estimates.
