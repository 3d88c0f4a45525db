Ossipee-ZC design review
========================

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a concrete failing case, and the plan was then
fixed. Findings L1 to L5 concern limits, errors and mode changes, O1 to O5
ordinary operation, and B1 to B5 the area, wiring, timing and power budgets.
R1 to R5 come from a second review of the fixed plan. A test or run marked
planned has not run yet. Testbench runs are named as ``test=<name>``.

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
     - ``test=core_reset`` (planned)
   * - L2
     - A dirty tile T1 is being read out as a victim when a quad for T1
       misses. Its fill can overtake the writeback, and the L2 returns stale
       T1.
     - High
     - Every probe miss compares its tile address with the victims held in
       the miss buffers and holds its fill until that writeback burst has
       entered the request queue. Queue, crossbar and port keep order.
     - ``test=miss`` and the miss protocol model (planned)
   * - L3
     - A ring reset alone copied the default registers to the core. The
       default surface was refused while tiles were valid, the slice stalled
       for good, and its beat blocked all eight lanes.
     - High
     - A ring reset alone copies nothing. The core keeps running and
       ``STATUS.differs`` reports the difference. A refused copy ends the
       stall in the cycle it is refused.
     - ``test=ring_reset``, ``test=config`` (planned)
   * - L4
     - BIST started over the ring while quads and fills are in flight
       overwrites depth banks and reorder buffer payload, and dirty tiles are
       lost or written back corrupted.
     - High
     - A start is accepted only with the global enable off and the block not
       busy. During BIST ``quad_ready`` and ``l2_req_valid`` are low, and at
       its end every tile is invalidated. Software flushes first.
     - ``test=bist`` (planned)
   * - L5
     - The slice dropped ``mem_rsp_ready`` only when its fill buffer was
       full, but two to four beats were already in the edge and spine
       registers and were lost.
     - High
     - Fill beats go to a slice only against credits, one per fill buffer
       entry. The only backpressure point is each port's two-entry response
       register.
     - ``test=fill_conflict``, ``test=backpressure`` (planned)
   * - O1
     - As L2, with a clean victim in another way: the fill for T is queued
       before T's writeback and reads stale data.
     - High
     - As L2.
     - ``test=miss`` (planned)
   * - O2
     - A fill beat for bank half {0, 1, 4, 5} waited four cycles and then
       wrote in the same cycle as the quad in WRITE on the same half, so one
       write was lost.
     - High
     - Fill beats are arbitrated against the quad in WRITE, whose half is
       known at SELECT. Eviction beats stay arbitrated against READ. A
       forced slot is a one-cycle issue bubble.
     - ``test=fill_conflict`` (planned), with the depth buffer checked after
       a flush
   * - O3
     - Both ports answer one slice in one cycle, and a stall at the pin
       cannot hold the beats already in the spine registers.
     - High
     - As L5: credits per slice at the crossbar, and the losing port waits in
       its own response register.
     - ``test=two_ports`` (planned)
   * - O4
     - Six quads become ready after a fill and, issued oldest first, push
       every later hit to 14 cycles. Each forced memory slot adds a cycle
       that never drains.
     - Medium
     - On-time quads take SELECT first. Late quads and forced slots use
       bubbles, made by dropping ``quad_ready`` for one cycle. Only hazard
       quads keep arrival order.
     - The slice's hit latency assertions (an on-time quad reaches WRITE four
       cycles after SELECT and the result port one cycle later) in every
       run, including ``test=miss`` and ``test=peak`` (planned)
   * - O5
     - Beats mapping to slices {0,0,0,1,2,3,4,5}, {6,6,6,1,2,3,4,5},
       {7,7,7,1,2,3,4,5} offer one quad per slice per clock but leave at 5.3
       per clock through a two-beat window.
     - Medium
     - None in logic. Deeper buffering costs about 10,000 cells for traffic
       the rasterizer's interleave avoids. The rate loss is specified. The
       top's first synthesis then exceeded its cell limit, and the two-beat
       window gave way to one beat and a two-entry queue per slice, which
       brings these beats to 2.7 per clock.
     - ``test=balanced`` for the figure, ``test=uneven`` reported beside it
       (planned)
   * - B1
     - Eleven SRAMs in one column along the pin edge are 353 um long, so the
       slice would be about 35 x 353 um. Sizing before scan mapping would
       also land near 60% utilization.
     - High
     - Three SRAM columns on the far edge with pins toward the spine, a core
       of about 13,000 um2 (about 98 x 133 um), sized from the scan-mapped
       netlist plus placement, clock tree and hold growth.
     - First slice floorplan and placement, utilization and macro checks in
       CI (planned)
   * - B2
     - The busiest spine section carries about 2,300 wires against 770
       vertical tracks in 12 um, and M7 over a slice cannot reach the spine
       without a horizontal layer.
     - High
     - A band along each slice's spine edge where the slice routes on M4 and
       below, so the top uses M5 to M7 there. At 75% track use it needs
       31.5 um a side. The floorplan starts at 30 um, and the top's global
       route sets the width.
     - The top's global route on the placed slice abstracts (planned)
   * - B3
     - With the clock entering at the north and the gates at the spine's
       midpoint, a north-edge port register sees about 590 ps of latency
       against output budgets counted from an ideal edge.
     - High as stated
     - Port budgets count from the mean arrival at the port registers, which
       are balanced within 5% of the period. The clock pin moved to the west
       edge at the middle channel.
     - Clock-tree stage of both levels, skew across the hierarchy and the
       sign-off clock check (planned)
   * - B4
     - Port registers, a two-beat queue, per-slice quad registers, top-side
       edge registers and a crossbar stage per pair come to about 16,100
       flops, 23,000 to 28,000 cells against an estimate of 15,000.
     - Medium
     - One register rank per boundary, the top-side register of each slice
       link being the row stage. The top estimate is about 18,000 cells.
     - The top's first synthesis gave 63,000 cells. A clock gate per register
       bank, a one-beat distributor with per-slice queues, and memory links
       straight into the port queues brought it to about 29,600 against the
       limit of 30,000.
   * - B5
     - One dirty miss per 32 quads per slice needs 2.25 request beats per
       clock against the two ports' 2.0, so the peak workload could not run.
     - Medium
     - Seven in eight victims dirty, giving 2.0 request and 2.0 response
       beats per clock. The testbench reports the rate reached.
     - ``test=peak`` (planned)
   * - R1
     - A ring reset alone, or a second write during the handshake, changes
       the configuration data while the core may be sampling it, so the
       core applies a mixture.
     - High
     - A holding register with no reset, loaded only while request and
       acknowledge are both low, and a pending flag that starts another copy
       after the first.
     - ``test=ring_reset``, ``test=config`` (planned)
   * - R2
     - Port 0 enters from the north and port 1 from the south, so two beats
       for one slice granted in different cycles reach it in the same cycle
       after different row delays, and one is lost.
     - High
     - The crossbar first booked each response's arrival cycle at its
       slice. It now has no row stages, so both ports reach every slice in
       the same cycle, and it never lets both ports send to one row (whose
       two slices share response wires) in the same cycle.
     - ``test=two_ports`` (planned)
   * - R3
     - A flush arrives over the ring while the top's clock is gated. The
       slice's writebacks go into a crossbar that is not clocked and the
       flush never finishes.
     - High
     - Every slice's ``busy`` and synchronized ``ring_wake`` also wake the
       top's gate, and ``busy`` stays high until the flush's last writeback
       has left the slice.
     - ``test=idle`` with a flush from idle (planned)
   * - R4
     - A probe misses and picks way W as victim. The next probe, one cycle
       later, is for the victim tile and hits W, whose tag is still valid,
       so its quads use a slot that is being refilled.
     - High
     - Each probe compares its hit way with the victim way chosen by the
       probe one cycle ahead and counts a match as a miss.
     - ``test=miss``, the slice pipeline model, and the tag store's
       assertion that no probe hits a way being filled (planned)
   * - R5
     - The pending bitmap cleared only when a group emptied, so in a long
       stream to one tile every quad touching a pixel of a completed quad
       was a hazard and lost its latency bound.
     - Medium
     - Each reorder buffer entry keeps an owner mask. A completing quad clears
       only the pixels it still owns.
     - ``test=hazard`` with the hit latency assertions (planned)

The budget review also worked through these cases and found that they close,
on estimates: slice pins (864 at every second M4 track need 83 um of the
133 um edge), SRAM read timing in READ and DATA (about 450 of 888 ps on the
typical-only SRAM view), the root-gate enable path (about 120 ps of slack),
the slice's hit latency and throughput, the IR split, and about 290 cells per
tile group, so that 12 to 24 groups move about 3,500 cells. Whether the
quarter-rate power limit holds could not be shown by arithmetic. It holds if
the part of full-load power that does not scale with load stays at or below
26.7%, which ``test=quarter`` and ``test=full`` will measure.
