Top, thirteenth pass
====================

The twelfth pass routed cleanly, but its whole sign-off run failed the
clocks check on one clock leaf (76.4 ps of clock slew at TT against 60 ps),
missed setup at SS by 49.8 ps on 9 endpoints and left one pin over its
capacitance limit. The project's clock skew check read 100.5 ps at SS against
100 ps, and its flat timing read -20.6 ps of hold on input-port paths. This
pass keeps the twelfth pass's databases up to the fix stage (final DEF of
that stage unchanged) and adds a mend stage after it. The RTL, the slice and
the synthesis are unchanged.

Causes
------

**A detoured clock leaf.** The leaf ``clknet_leaf_15`` below row 0's
port-1 request slot gate had its buffer (BUFx12f) in the spine at
(140.0, 584.4) um, ten sinks beside it and two, ``stage[79]`` and
``stage[275]``, 30 um north in the band at y = 614 um. The router took the
leaf east to x = 170 um and back on M6 and M7 round the north mouth: 139.5 um
of wire for a 66.6 um box. Those two sinks saw 86.6 ps of clock slew at SS
and were the latest sinks of clk (660.7 ps). Two leaves of the same gate,
``clknet_leaf_12`` and ``clknet_leaf_16``, have their buffers 9.6 and 6.8 um
from them. The third failing pin was on ``clknet_leaf_49__08600_``, a leaf
with two sinks 107 um apart in the spine (71.9 ps at SS).

**Late launch registers.** The setup misses started at registers whose
leaves stand deep in the core gate's tree: ``u_mbist.bist_clear`` at
637.8 ps at its clock pin, ``u_distributor.head``, and the crossbar's ``deliver`` registers
of rows 0 and 3. Their own inputs had 73 to 177 ps of setup slack, and the
net one level up their tree arrives 39 to 56 ps earlier.

**The capacitance pin.** The AOI21 that drives the enable of row 0's port-1
request slot gate stands in the north band at y = 620 um and the gate in the
spine's mouth at y = 555 um: 27.7 fF of wire on an AOI21x1, whose limit is
23.04 fF.

**The flat timing check's port reference**, not the layout. The top's SDC
counts its port delays from the register nearest the mean clock arrival of
the layout's registers. In the flat netlist that mean took in the slices'
72,000 registers as well: 330.3 ps at FF against 359.4 ps for the top's own
15,647, and 555.4 against 590.2 ps at SS. The input ports were timed against
a reference 29 ps earlier than the one that the top's sign-off and its
timing view use, and the hold misses on port 1's response queue followed
from it. The check now measures the mean over the top's own registers
(commit b394863); on the twelfth pass its hold then read +8.3 ps.

Fixes
-----

The mend stage (``flow/zc_top/mend.tcl``, make target ``top-mend``) runs
three trials on the fix stage's database. Each routes only what it changed
and is taken back unless the router leaves no marker and no open net, and
setup and hold do not fall by more than 2 ps.

- Clock leaves that are detoured (wire over 1.5 times the box plus 20 um) or
  whose sinks see over 55 ps of clock slew at SS give each sink more than
  20 um from their buffer to a leaf of the same clock gate whose buffer is
  under half as far, if that leaf has fewer than 24 sinks. Every leaf keeps
  one sink.
- Registers that start a setup path short of 15 ps take their clock from the
  net one or two levels up their tree, the lowest that gives them the time,
  if their input keeps 20 ps, they stand within 40 um of a pin of that net,
  and the top's registers stay within 95 ps of each other at SS and FF. The
  leaf that a register leaves is routed again; the net above keeps its wire
  and gets a branch. Hold ends short of 8 ps at FF then get a BUFx2 in front
  of their pin, in up to three rounds. The trial must raise worst setup.
- A driver over its capacitance limit gets a BUFx4f beside it, which takes
  over the net's wire.

Runs
----

All runs start from the twelfth pass's fix-stage database (6_fix, flow
6881a65) and were made in scratch folders with four threads, except the two
flow builds.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - Run
     - Result
     - Taken
   * - mA: leaf step alone
     - 4 sinks of ``clknet_leaf_15`` moved (stage[79] and stage[275] to
       leaves 12 and 16, stage[154] and stage[123] to leaf 13); 0 markers,
       setup -35.9 ps and hold +8.3 ps unchanged; stage[79] now sees
       36.8 ps at SS and arrives at 637.0 ps (from 660.6 ps)
     - yes
   * - mB: leaf step, then the resizer's design repair on every net
     - the repair added 4,048 cells; stopped before its route ended, since
       the ECO round's own rounds had shown such buffers put back when the
       route at the mouth does not close
     - no
   * - mC: leaf step also for slow leaves (over 55 ps at SS)
     - also one sink of ``clknet_leaf_49__08600_`` and one of a distributor
       queue leaf moved; every register clock pin 55.0 ps or less at SS
     - yes
   * - mD: late registers, the nets above routed again from scratch
     - 7 registers moved; the router left 11 open pins at the tree's
       buffers (BUFx12f) after 457 s; stopped
     - no
   * - mE: late registers, the nets above keep their wires
     - 7 registers moved, 2 scan inputs buffered twice; 0 markers; setup
       -35.8 to -14.5 ps, hold +8.4 ps
     - yes
   * - first flow build of mE (flow 68fd704)
     - ``make clock-skew``: 100.0 ps at SS, the latest sink port 1's
       request ``pin_valid`` at 660.2 ps, 9 ps later than before: the
       branch of about 100 um to row 3's ``deliver[3]`` slowed the other
       leaves of that net. A partial sign-off run (slack, electrical):
       setup -11.0 ps on 4 endpoints, 140 slew pins, 1 capacitance pin
     - no
   * - mF: mE and the load step
     - the AOI21 gets a buffer; 0 markers, no loss
     - yes
   * - mG: late registers within 40 um of the net above, spread judged
     - row 3's ``deliver[3]`` (72.7 um away) stays; 6 registers moved; setup
       -14.4 ps, hold +8.3 ps; the top's registers within 91.3 ps at SS and
       86.3 ps at FF; load step kept
     - yes, as the flow (075ebd2)

The thirteenth routed pass
--------------------------

Flow of commit 075ebd2, run by ``make top-gds`` at eight threads. Final DEF
``923d5031…``, GDS ``b4d137e2…``; the slice's GDS is ``efd93c49…``. The
stages up to 6_fix are those of the twelfth pass.

.. list-table:: Flow's report, slow corner setup and fast corner hold
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Setup at SS
     - Hold at FF
   * - Fix stage (the twelfth pass's final)
     - -35.9 ps
     - +8.3 ps
   * - Mend: clock leaves (6 sinks of 3 leaves moved)
     - -35.8 ps
     - +8.3 ps
   * - Mend: late registers (6 moved, 2 scan inputs buffered twice)
     - -14.4 ps
     - +8.3 ps
   * - Mend: load buffer (final)
     - -14.4 ps (-22.3 ps in all)
     - +8.3 ps

The registers moved up their tree are ``u_mbist.bist_clear`` and
``u_mbist.bist_active`` (55.6 and 54.7 ps earlier), ``u_distributor.head``
and a read pointer of queue 3 (48.0 and 48.2 ps), and the ``deliver[2]``
registers of rows 0 and 3 (38.9 and 41.8 ps). ``u_rst_sync.stage[1]`` would
have left the skew bounds and stays. The flow's worst setup path is now the
input port ``result_ready[3]`` into its lane's pin FIFO.

Own checks on this layout: ``make clock-skew`` reads 91.3 ps at SS and
86.3 ps at FF (pass); ``make flat-timing`` reads -11.1 ps of setup at SS on
the input-port paths from ``result_ready[3]`` and ``result_ready[1]``, every
path through a slice's edge passing (``bist_clear`` into slices 0 and 1 at
+5.1 ps), and hold +6.3 ps at FF (pass).

Open
----

In the slice's timing view the ``bist_clear`` input takes about 142 ps of
setup, and sign-off times that path -9.9 ps, about 15 ps worse than flat
timing with the slice's netlist does. The next level up the tree would put the register
below the skew bound. The input path from ``result_ready[3]`` (-5.9 ps at
sign-off) carries six hold buffers from the earlier stages, 144 ps at SS;
whether its hold slack at FF would allow fewer was not checked. The slew pins at SS lie on chain repeater inputs and
long nets at the north mouth, where the ECO round's buffers did not route.
The whole sign-off run of this layout is recorded in runs, Top sign-off,
eighth whole run.
