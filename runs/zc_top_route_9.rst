Top, eleventh pass
==================

This pass lays the top out again for the BIST status repair in the ring
root (commit e501ecf) and for the slice whose M4 pin strip now holds only
its pins (runs, Slice sign-off, eleventh whole run). The slice's abstract
declares the same pins as before, with the strip's obstructions, but its
timing views changed with its new routing. The top's synthesis then gave
42,232 cells instead of 42,514, and only 8,924 cells came out identical to
the tenth pass's netlist, so placement started afresh.

Routing the spine's north mouth
-------------------------------

The tenth pass's flow routed the new inputs poorly. The first run ended at
1,773 router markers. All of them were between top nets, on M2 to M7,
within 25 um of the spine's north end (x 130 to 150 um, y 590 to 615 um),
where every bus between the north band and the rows enters the spine beside
the top row's link registers. Its global route had not singled out that
spot. We first read the markers as caused by the new obstructions in the
abstract, took them out and ran again. That run and a placement trial came
out worse, and the record below shows that the outcome moves with small
changes of the inputs rather than with the obstructions.

The taken change keeps more of the mouth back from the global route: 60% of
M2 and M3 and 40% of M4 to M7 in a box over the spine from 30 um below the
top row's upper edge to 8 um into the north band (commit ea7edc1). The
global route then sends what it can over the slices' bands, and the detailed
router converged from the same placement.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Run
     - Global route, tracks over 115% (edges short)
     - Detailed router
     - Taken
   * - Flow of the tenth pass, obstructions in the abstract
     - 12,164 (0)
     - 1,773 violations after 12 passes; the ECO round added no cell and
       left 1,777 markers; partial sign-off read setup -334.6 ps and hold
       -2.9 ps
     - no
   * - The same without the obstructions in the abstract (commit 319962c)
     - 22,820 (32)
     - 15,327 after 13 passes, stopped
     - no
   * - Spine filled to 55% in the 40 um of its north mouth during
       placement, without the obstructions
     - 14,783 (8); setup -352.4 ps at global route
     - 24,369 after 11 passes, stopped
     - no
   * - The same with the obstructions
     - 25,220 (37)
     - not run
     - no
   * - The first run's 868 marker nets ripped up and routed again
     - not measured
     - 3,755 after 6 passes, stopped
     - no
   * - Global route keeps the mouth back (first run's placement)
     - 12,744 (3)
     - 59 violations after 24 passes, no open net; the ECO round leaves
       0 markers
     - yes

The eleventh routed pass
------------------------

Flow of commit ea7edc1. Final DEF ``0f18f4e2…``, GDS ``96be99dc…``; the
slice's GDS is ``efd93c49…``.

.. list-table:: Flow's report, slow corner setup and fast corner hold
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Placement, second round
     - +1.1 ps
     - 0
     - -1.9 ps
   * - Clock trees
     - -86.9 ps
     - -764.0 ps
     - -5.1 ps
   * - Detailed route
     - -255.4 ps
     - -2,990 ps
     - -3.6 ps
   * - ECO round (754 cells, 26 detoured nets routed again)
     - -407.3 ps
     - -4,659 ps
     - -3.7 ps

The ECO round cleared the router's last 59 markers, but setup lost 152 ps
through it, where on the tenth pass it gained 202 ps. The loss came before
its repairs: the round's first extraction, after the detoured nets and the
markers' nets were routed again, already read -407.9 ps, and its repair
rounds gained nothing on the worst path. Which nets lost it was not traced
in this pass. The whole sign-off run of this layout is recorded in runs,
Top sign-off, sixth whole run.

Open
----

Setup and slew at the top, the ECO round's loss of setup, and the mouth's
sensitivity to small changes of the inputs remain. Several runs of the
same flow from different inputs are needed before the mouth's settings can
be called robust; one converged here.
