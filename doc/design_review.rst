Ossipee-ZC design review
========================

The plan was reviewed against the requirements before design work began, and
the changes to its architecture made during the RTL work were reviewed again
in the same way. Each finding below was shown with a concrete failing case,
and the design was then fixed. Testbench runs are named as ``test=<name>``.
All twelve runs of the top-level testbench (``balanced``, ``uneven``,
``idle``, ``quarter``, ``full``, ``peak``, ``hazard``, ``miss``,
``core_reset``, ``ring_reset``, ``config`` and ``bist``) pass on the RTL with
its assertions on, including those named below, in the bench checks of the
slice's sixth and the top's third whole sign-off runs and of both levels'
runs in the release 1.0 run, and on the synthesized
and final netlists from four start states each. Where a mutant that
survived those runs lies in the logic of a fix, the row names it, because the
fix's test then does not see that part. Where coverage rests on an argument
rather than a run, the row says so.


Review of the plan
------------------

Findings L1 to L6 concern limits, errors and mode changes, O1 to O5 ordinary
operation, and B1 to B5 the area, wiring, timing and power budgets. R1 to R5
come from a second review of the fixed plan. The review gave L6 as a note
without a severity, and the severity in its row is ours.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - ``rst_n`` arrives three beats into a writeback of tile T. The L2 keeps a
       partial burst, and fill responses issued before the reset arrive after
       it on a reused miss buffer id, filling a new tile with stale data.
     - High
     - The L2 link is in the core reset domain. The L2 side abandons the
       partial burst and every owed response on ``rst_n``, the block keeps
       ``l2_req_valid`` low until its reset ends, and it drops and flags a
       response that matches no outstanding fill.
     - ``test=core_reset``: a reset during a writeback burst with fills
       owed, a beat for the interrupted tile in the first cycle after it, a
       reset with fills owed, a reset during a flush, and a stray response
   * - L2
     - A dirty tile T1 is being read out as a victim when a quad for T1
       misses. Its fill can overtake the writeback, and the L2 returns stale
       T1.
     - High
     - Every probe miss compares its tile address with the victims held in
       the miss buffers and holds its fill until that writeback burst has
       been released to the slice's request register. Register, crossbar
       and port keep order.
     - ``test=miss`` (a dirty victim probed again in the next cycle, and a
       victim missed again while its writeback waits in the third miss
       buffer behind two held fills), and the miss protocol model, whose run
       without the compare fails. A mutant in miss buffer 2's wait on
       writeback 2 survived the slice's sixth whole run, and whether any run
       can reach that bit is not shown
   * - L3
     - A ring reset alone copied the default registers to the core. The
       default surface was refused while tiles were valid, the slice stalled
       for good, and its beat blocked all eight lanes.
     - High
     - A ring reset alone copies nothing. The core keeps running and
       ``STATUS.differs`` reports the difference. A refused copy ends the
       stall in the cycle it is refused.
     - ``test=ring_reset`` (a reset in traffic, a ring access in the first
       cycle after it), ``test=config`` (a surface change refused in
       traffic)
   * - L4
     - BIST started over the ring while quads and fills are in flight
       overwrites depth banks and reorder buffer payload, and dirty tiles are
       lost or written back corrupted.
     - High
     - A start is accepted only with the global enable off and the block not
       busy. During BIST ``quad_ready`` and ``l2_req_valid`` are low, and at
       its end every tile is invalidated. Software flushes first.
     - ``test=bist``: starts refused with the enable on and while fills are
       owed, a run after a flush, then traffic whose first accesses miss.
       The testbench cannot put a fault inside an SRAM, so the collars' fail
       line is never reached in its coverage. ``make bist-sim`` on the final
       netlists of the third routed top sets flag 64 alone for one stuck bit
       in slice 5, SRAM 9. No other fault was tried, and a mutant of the
       BIST's clear step survived the top's third whole run
   * - L5
     - The slice dropped ``mem_rsp_ready`` only when its fill buffer was
       full, but two to four beats were already in the edge and spine
       registers and were lost.
     - High
     - Fill beats go to a slice only against credits, one per fill buffer
       entry, held in the slice's row. The only backpressure point toward
       the L2 is each port's two-entry response register.
     - ``test=miss`` (fills that need forced bubbles, both ports answering
       one slice, L2 request stalls and response gaps), with the slice's
       assertion that no fill beat arrives at a full fill buffer and the
       row's assertion that no beat leaves without a credit
   * - L6
     - A flush or a BIST start arrives over the ring while the top is idle
       and its root gate is closed, so nothing on the top's clock acts on it
       and the command never runs.
     - High
     - The ring root's synchronized wake is a term of the top's gate enable.
     - ``test=bist`` starts BIST after a flush with the enable off and the
       block idle, and would hang without the term, but it does not check
       that the top's gate was closed when the start arrived. That part
       rests on the argument
   * - O1
     - As L2, with a clean victim in another way: the fill for T is queued
       before T's writeback and reads stale data.
     - High
     - As L2.
     - ``test=miss`` (a clean victim, whose quads fail their test, probed
       again in the next cycle), and the miss protocol model's case of a
       re-miss into a clean way, which runs in ``test=idle``. The testbench
       fails any writeback of a tile that no quad has written since its fill
   * - O2
     - A fill beat for bank half {0, 1, 4, 5} waited four cycles and then
       wrote in the same cycle as the quad in WRITE on the same half, so one
       write was lost.
     - High
     - A fill beat takes only a half that the quad in WRITE leaves free.
       Eviction beats take the halves that the quad in READ leaves free.
       Work that waits too long gets a one-cycle issue bubble.
     - ``test=miss``: fills while every quad writes the fill's half, and a
       fill under an unbroken stream of hits on its half, with the L2
       checked after a flush. The pipeline model's case of fill beats behind
       a full-rate stream in their half runs in ``test=idle``
   * - O3
     - Both ports answer one slice in one cycle, and a stall at the pin
       cannot hold the beats already in the spine registers.
     - High
     - As L5. A beat that cannot leave holds its port's response bus, and
       the port's response register then drops ``l2_rsp_ready``.
     - ``test=miss`` (both ports answering one slice, with a check that the
       case came up). A mutant that stops one of row 2's alternation flips
       survived the top's third whole run, so that flip is not seen
   * - O4
     - Six quads become ready after a fill and, issued oldest first, push
       every later hit to 14 cycles. Each forced memory slot adds a cycle
       that never drains.
     - Medium
     - On-time quads take SELECT first. Late quads and forced slots use
       bubbles, made by dropping ``quad_ready`` for one cycle. Only hazard
       quads keep arrival order.
     - The slice's hit latency assertions (an on-time quad reaches WRITE four
       cycles after SELECT and the result port one cycle later), the
       testbench's latency check at the pins in ``balanced``, ``quarter``,
       ``full`` and ``hazard``, and ``test=miss`` (a fill under an unbroken
       stream of hits). ``test=hazard`` also keeps SELECT busy with hits
       while a late list waits for forced bubbles, and checks that lists
       waiting in seven groups, and in four groups and the twelfth, drain in
       turns
   * - O5
     - Beats mapping to slices {0,0,0,1,2,3,4,5}, {6,6,6,1,2,3,4,5},
       {7,7,7,1,2,3,4,5} offer one quad per slice per clock but leave at 5.3
       per clock through a two-beat window.
     - Medium
     - None in logic. Deeper buffering costs about 10,000 cells for traffic
       the rasterizer's interleave avoids. The rate loss is specified. The
       top's first synthesis then exceeded its cell limit, and the two-beat
       window gave way to one beat and a two-entry queue per slice, which
       brings these beats to 8/3 per clock.
     - ``test=balanced``: 8,000 quads per 1,000 clocks. ``test=uneven``:
       2,668 for these beats and 1,000 for tile-ordered beats
   * - B1
     - Eleven SRAMs in one column along the pin edge are 353 um long, so the
       slice would be about 35 x 353 um. Sizing before scan mapping would
       also land near 60% utilization.
     - High
     - Three SRAM columns on the far edge with pins toward the spine, a core
       of about 13,000 um2 (about 98 x 133 um), sized from the scan-mapped
       netlist plus placement, clock tree and hold growth.
     - The slice's sixth whole sign-off run passes on a die of 131.5 x
       133.9 um (17,616 um2), at 52.9% utilization by the final report of
       flow b8f4df3. It is wider than the estimate, with the 50 um band of
       B2 along its spine edge. The floorplan check in CI
       holds the placed slice to the floorplan targets, and 864 of 864 pins
       stand on the spine edge
   * - B2
     - The busiest spine section carries about 2,300 wires against 770
       vertical tracks in 12 um, and M7 over a slice cannot reach the spine
       without a horizontal layer.
     - High
     - A band along each slice's spine edge where the slice routes on M4 and
       below, so the top uses M5 to M7 there. At 75% track use it needs
       31.5 um a side. The floorplan starts at 30 um, and the top's global
       route sets the width.
     - The top's global route on the placed slice abstracts, which found the
       first crossbar's wiring far above this count (A2) and set the band at
       50 um (run record Top placement and global route). Not closed: in the
       third routed pass the spine beside rows 0 and 1 is still full, 15% of
       the die asks for more than detailed routing can fill, and the routed
       top has 947 shorts (Top, third routed pass)
   * - B3
     - With the clock entering at the north and the gates at the spine's
       midpoint, a north-edge port register sees about 590 ps of latency
       against output budgets counted from an ideal edge.
     - High as stated
     - Port budgets count from the mean arrival at the port registers, which
       are balanced within 5% of the period. The clock pin moved to the west
       edge at the middle channel.
     - The sign-off clock check: the slice's port registers lie within
       10.3 ps of their mean, and the top's within 26.9 ps at SS but 47.6 ps
       at FF, 8 of 4,428 over the 44.4 ps (Top sign-off, third whole run).
       ``make clock-skew`` reads 200.0 ps at SS across the hierarchy on the
       third routed top, against 100 ps. Not closed
   * - B4
     - Port registers, a two-beat queue, per-slice quad registers, top-side
       edge registers and a crossbar stage per pair come to about 16,100
       flops, 23,000 to 28,000 cells against an estimate of 15,000.
     - Medium
     - One register rank per boundary, the top-side register of each slice
       link being the row stage. The top estimate is about 18,000 cells.
     - The top's first synthesis gave 63,000 cells. A clock gate per register
       bank, a one-beat distributor with per-slice queues, and memory links
       straight into the port queues brought it to about 29,600, and the row
       buses and row registers took it back to 43,743 (commit 40f469d). The
       RTL of commit 53cc798 synthesizes to 42,057 cells, and the size check
       of the top's third whole run passes at 42,039 against the 45,000 of
       the limits, far above the estimate
   * - B5
     - One dirty miss per 32 quads per slice needs 2.25 request beats per
       clock against the two ports' 2.0, so the peak workload could not run.
     - Medium
     - Seven in eight victims dirty, giving 2.0 request and 2.0 response
       beats per clock. The testbench reports the rate reached.
     - ``test=peak``: 7,100 quads per 1,000 clocks, with 1.772 request and
       1.782 response beats per clock (commit 79ae2f0, and the same in the
       bench checks of both latest whole runs)
   * - R1
     - A ring reset alone, or a second write during the handshake, changes
       the configuration data while the core may be sampling it, so the
       core applies a mixture.
     - High
     - A holding register with no reset, loaded only while request and
       acknowledge are both low, and a pending flag that starts another copy
       after the first.
     - ``test=ring_reset`` (a reset during a copy), ``test=config`` (a second
       write during a copy)
   * - R2
     - Port 0 enters from the north and port 1 from the south, so two beats
       for one slice granted in different cycles reach it in the same cycle
       after different row delays, and one is lost.
     - High
     - The crossbar first booked each response's arrival cycle at its
       slice. Each port's responses now travel on a bus of their own, with a
       stage in every row, and leave at their slice's row, which takes one
       beat a cycle for the slice and picks one port when both have a beat
       for it.
     - ``test=miss`` (both ports answering one slice), and the row's
       assertion that it never delivers from both ports to one slice. The
       alternation in row 2 is not seen by any run (a surviving mutant of
       the top's third whole run, as under O3)
   * - R3
     - A flush arrives over the ring while the top's clock is gated. The
       slice's writebacks go into a crossbar that is not clocked and the
       flush never finishes.
     - High
     - Every slice's ``busy`` and synchronized ``ring_wake`` also wake the
       top's gate, and ``busy`` stays high until the flush's last writeback
       has left the slice.
     - ``test=idle`` (a flush from idle, and a beat taken within six cycles
       when presented from idle). A mutant that drops the first two stages
       from slice 7's in-flight flag, a term of its ``busy``, survived the
       top's third whole run, so no run shows ``busy`` needing those stages
   * - R4
     - A probe misses and picks way W as victim. The next probe, one cycle
       later, is for the victim tile and hits W, whose tag is still valid,
       so its quads use a slot that is being refilled.
     - High
     - Each probe compares its hit way with the victim way chosen by the
       probe one cycle ahead and counts a match as a miss.
     - ``test=miss`` (victim and replacement probed back to back), the tag
       store's assertion that no probe hits a way being filled, and the
       slice pipeline model, whose runs without either half of the
       comparison fail. Their two counterexamples run in ``test=idle``
   * - R5
     - The pending bitmap cleared only when a group emptied, so in a long
       stream to one tile every quad touching a pixel of a completed quad
       was a hazard and lost its latency bound.
     - Medium
     - Each reorder buffer entry keeps an owner mask. A completing quad clears
       only the pixels it still owns.
     - ``test=hazard`` (a stream over one tile with the latency check), and
       the slice pipeline model, whose run with the plan's bitmap rule fails.
       Its counterexample runs in ``test=hazard`` twice, as the model's case
       and with the reorder buffer nearly full and the first two groups
       taken. Each run must show a quad on time beside a late quad of its
       tile, and every quad that the results show on time keeps the bound

The budget review also worked through these cases and found that they close,
on estimates: slice pins, SRAM read timing in READ and DATA (about 450 of
888 ps on the typical-only SRAM view), the root-gate enable path (about
120 ps of slack), the slice's hit latency and throughput, the IR split, and
about 290 cells per tile group. Most have since been measured:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Case
     - Measured
     - Run
   * - Slice pins
     - 864 pins, every one on M4 on the spine edge, 0.134 um apart in the
       slice's abstract
     - ``make check-floorplan`` in CI
   * - SRAM read timing
     - The slice meets setup with +56.4 ps at SS, with paths through the
       SRAMs on their typical-only view (estimates)
     - Slice sign-off, sixth whole run
   * - Root-gate enable path
     - +48.8 ps at SS from an enable flop to its gate (the top's own gate is
       the worst of the nine), and +3.1 ps into slice 0's enable flop from
       the distributor's head, on the dirty routed top
     - Timing tables of Top sign-off, third whole run
   * - Hit latency and throughput
     - 8,000 quads per 1,000 clocks, and no hit without a hazard over nine
       cycles in the slice by assertion
     - Bench checks of both latest whole runs
   * - IR split
     - 0.38% in the slice and 1.22% on the top's VDD at ``peak``, against
       0.8% and 1.6% (estimates). Sign-off has not judged the top's drop
       with the slices' current
     - Slice sign-off, sixth whole run, and Top grid and IR drop
   * - Cells per tile group
     - 550 to 700 in synthesis, so twelve groups were chosen
     - Specification, section Size and group count

Whether the quarter-rate power limit holds could not be shown by arithmetic.
It holds if the part of full-load power that does not scale with load stays
at or below 26.7%. On the final slice netlist in the ``quarter`` and
``full`` runs, quarter-rate power was 54.8% of full before commits 1063f4f
and 095e1e9 changed the slice's clock gates, and 40.5% on the slice laid out
again with them (own checks, and Slice power at a quarter of the quad rate,
estimates). The quarter-rate power of the whole block has not been measured.


Review of the architecture changes
----------------------------------

The changes made during the RTL work (the one-beat distributor with per-slice
queues, per-group bitmaps with owner masks in place of a compare against the
reorder buffer's entries, writeback bursts collected in the slice, and the
crossbar's request links) were reviewed by a reviewer who had no part in them
and was given only the requirements, the plan and a description of the
changes. Nothing was run for this review, and its figures are estimates from
arithmetic. The crossbar's row buses, which fix A2 to A5 (specification,
section L2 crossbar), came after it and have not been reviewed in turn.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - A quad moved into the queue of a slice whose clock is gated could be
       popped at an edge that the slice does not see, and be lost.
     - High
     - None needed. The distributor takes a queue head only when that
       slice's clock runs at the edge and its reset has ended.
     - The distributor's assertion that no quad is taken by a stopped
       slice, and ``test=idle`` (wake from idle)
   * - A2
     - With every slice's request link running to both edges, the busiest
       spine section carries about 4,550 wires against 2,958 tracks at full
       use.
     - High
     - One request bus and one response bus per port along the spine,
       registered once in every floorplan row, which each row's slices join.
     - The top's global route of the first crossbar: 4,422 nets against
       2,791 free tracks beside row 1 (158%). With the row buses the busiest
       section used 97% of its free tracks at a 30 um band and 68% at 50 um,
       but the spine itself stays over its tracks (run record Top placement
       and global route, and B2)
   * - A3
     - With the slice's ready registered, a slice granted again inside a
       burst could give beat 0 twice, or the port could lose a cycle in
       every burst.
     - High
     - A burst gets exactly eight reserved slots in a row. The slice offers
       its first beat only with all eight inside it and sends them on
       consecutive cycles, a beat enters a slot only on that slot's own
       grant, and the slice is granted again only after its row reports the
       eighth beat.
     - The row's assertions that every transfer enters one slot and that no
       reserved slot of an open burst passes empty, and the assertion at the
       pins that every burst arrives whole, in all twelve runs. The branch
       that clears a burst's beat count when a reservation opens without a
       write is never reached in the top's coverage
   * - A4
     - If two ports never send to one row in the same cycle, two fills for
       slices of one row halve each port's rate while they overlap.
     - Medium
     - Each slice has response wires of its own, so only two fills for one
       slice share its cycles, and its row alternates between the ports.
     - ``test=miss`` (both ports answering one slice), and ``test=peak``:
       1.782 response beats per clock (commit 79ae2f0), where the row rule
       had lost 29% of the response cycles (commit 2ee2341)
   * - A5
     - One arbiter for the whole die in one cycle cannot meet the clock.
     - High
     - Each port's slot generator grants one slot a cycle from registered
       reports, the request bus crosses one row pitch a cycle, and
       ``l2_req_ready`` reaches only the queue beside the pins.
     - Placement of the first crossbar: setup WNS -924 ps, on a port's
       request queue. The row buses placed at -263 ps (RTL f59f0db), and
       after P1 to P5, the clock-gate enables of commits 073ebb2 and
       53cc798 and the second setup round at -32.5 ps, within the 44 ps
       goal (Top, third routed pass). Routed, the worst setup path
       still ends on a request bus stage (-436.0 ps at SS, Top sign-off,
       third whole run), behind the clock spread of B3 and the congestion
       of B2, so this is not closed on the routed top
   * - A6
     - Owner masks on one edge: a takeover and a write, or a takeover and a
       completion, of the same pixels in one cycle.
     - High
     - None needed. The takeover happens when the newer quad's entry is
       written, a completion in that cycle clears none of the pixels taken
       over, and a set wins over a clear in the bitmap.
     - ``test=hazard`` (one quad position back to back, within a beat and
       at random, and a late list on one pixel deep in the reorder buffer),
       the assertion that a closing group's bitmap is empty, and the slice
       pipeline model's owner-mask invariants. The model takes over pixels
       in GROUP, a cycle earlier than the RTL, and no cover point shows that
       the runs reach a completion on the edge of a takeover, so that case
       rests on the argument in the fix column. A mutant under which entry
       31 of slice 5 gives up the written pixels on every write, whatever
       its group and position, survived the top's third whole run
   * - A7
     - Hazards tested against the reorder buffer's entries instead of a
       bitmap. No failing case was found, but the requirements name a
       pending-coverage bitmap of 64 bits per group.
     - Low
     - The per-group bitmaps were restored, with owner masks in the reorder
       buffer, which added about 5,300 cells (commit e8593db). Clock gates
       fitted to each field's own load condition and twelve groups instead
       of sixteen then brought the slice to 26,017.
     - As A6
   * - A8
     - Found in the rework itself, not by the reviewer. A writeback burst
       takes exactly eight reserved slots on its port's request bus, so a
       slice that paused between two beats of a burst would leave a
       reserved slot empty and the L2 would see a short burst.
     - Medium
     - The interface makes it the slice's rule: a burst is offered only
       once all eight beats are inside the slice, then on consecutive
       cycles. The row-bus rework has not had a review of its own yet.
     - The crossbar's assertions that every reserved slot of an open burst
       is filled and that the L2 sees eight beats of one address and id,
       in every run


Changes from the top's placed timing
------------------------------------

The top's first placement of the row buses missed the clock by up to 263 ps
(run record Top placement and global route), and several of the worst paths
were set by the RTL. The changes below follow from those paths. They were not
found by a reviewer, and they have not had a review of their own. Each row
gives the path that failed, its slack at that placement, and the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - ``quad_ready`` checked the beat arriving on the quad pins for two
       quads of one slice in the same cycle: nine gates after 445 ps of input
       delay, -263 ps.
     - High
     - Two beat slots loaded straight from the pins. ``quad_ready`` counts
       a beat in at every edge at which it is high and stays high only while
       at most one slot may be in use after the edge (interface
       specification, section Quad input). No quad pin reaches any logic
       but its register's enable. The balanced and uneven rates are
       unchanged.
     - ``test=balanced``: 8,000 quads per 1,000 clocks. ``test=uneven``:
       2,668 and 1,000, as before. ``test=idle`` (a beat taken within six
       cycles from idle). The distributor's assertion that a beat never
       arrives at a full slot
   * - P2
     - ``l2_rsp_valid`` reached ``l2_rsp_ready`` through the response
       register's count, -196 ps on a 355 ps budget.
     - High
     - ``l2_rsp_ready`` counts a response in whenever it is high, and the
       pins load the register's two entries straight (interface
       specification, section L2 ports).
     - ``test=miss`` (response gaps, both ports on one slice),
       ``test=peak``: 1.782 response beats per clock, as before
   * - P3
     - ``mem_rsp_credit`` went through the credit adder into the row's
       delivery decision, -242 ps.
     - High
     - A thermometer credit count, and the credit pulse only picks between
       two finished decisions in the last gate before the delivery
       registers. A register on the pulse first would make the credit's
       round trip five cycles, which four credits do not cover
       (specification, section L2 crossbar), so it was not added.
     - ``test=miss`` and ``test=peak``, with the row's assertions that no
       beat leaves without a credit and that the count never passes four
   * - P4
     - The slices' reset window came from four row registers that also
       drove the slices' ``rst`` ports, into link logic and clock enables
       across the die: -207 ps to a slice's enable term, -173 ps on 529 bits
       of the request stages.
     - High
     - One retiming register per slice drives its ``rst`` port alone. Each
       unit keeps its own copy of the window, and the top's clock runs for
       the cycle after ``rst`` falls so that the copies end with it.
     - ``test=core_reset`` and ``test=ring_reset`` (resets in traffic and an
       access in the first cycle after each). A mutant that drops row 1's
       copy of the reset window survived the top's third whole run, so the
       copies are not each seen
   * - P5
     - Other far signals through several gates: the data choice of each
       two-entry stage from its count (-179 ps at the result pins), the
       ``quad_valid`` pins into the wake flop (-136 ps), the three cycles
       after BIST into the slice enables (-126 ps), the transfers on each
       link into the enables, and the slice's request head into the slot
       stage's select.
     - Medium
     - The data choice reads the stage's own count register, and a push or
       pop from a far row, a pin or a slice picks last. The result stages'
       readies count a transfer in whenever they are high, so no valid from
       across the die reaches them. The quad row registers keep the exact
       count, because in a trial build with the counted ready there
       ``test=peak`` fell from 7,100 to 6,966 quads per 1,000 clocks. One
       wake flop per ``quad_valid`` pin, the BIST tail in one flop, each
       link's transfers registered beside the link, and a ready register for
       each port so that a transfer is the insert.
     - All twelve runs with assertions on, including the row's check that
       every transfer enters the slot of the port that its ready was set for


Testbench observations
----------------------

A testbench phase that raised ``test_mode`` during traffic fired an assertion
of the crossbar and was taken out. It was not found by a reviewer. We ran the
case again with the ``peak`` run's stimulus, outside the testbench, to find
out whether the design or the phase was at fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - ``test_mode`` rises for 200 cycles while quads, fills and writebacks
       flow. In the first run, at the next edge, a row delivers to a slice
       from a response stage that no longer holds a beat for it
       (``zc_xbar_row``, line 525 at commit 85d0f9e). Twelve cycles later
       the check that a beat at the end of its port's bus is for a slice of
       that row (line 406) fires, and the slices return results twice.
     - None
     - Closed, no design fault. ``test_mode`` opens every clock gate, so
       registers that hold through their gate alone, such as a row's
       response stage and its slice flags, load at every edge, and a beat
       that the bus holds is overwritten from the row upstream. The
       interface specification makes ``test_mode`` static and low in
       functional operation, so the phase drove the block outside its
       modes. The assertions hold only with ``test_mode`` low, and the
       phase stays out of the testbench.
     - A simulation of the RTL at commit 85d0f9e, not part of the
       testbench. With ``test_mode`` raised at cycle 1,169 both assertions
       fire at each of three seeds (within 36 cycles). With it held low the
       same run passes (11,000 quads, 359 fills, 319 writebacks). Scan
       shift with ``test_mode`` high is checked by the project's scan
       shift simulation
