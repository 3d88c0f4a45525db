Top placement and global route
==============================

The top was placed and globally routed on the slice abstract twice, to prove
the spine before the slice floorplan is fixed: once on the first crossbar
(RTL at commit e8593db) and once on the crossbar with one bus per L2 port
registered in every row (RTL at commit f59f0db, flow at d75e09a). Both ran
``make top-synth top-floorplan top-place top-groute`` on four threads, with
a 30 um band along each slice's spine edge. Timing is at SS with ideal
clocks and placement parasitics. Neither run meets the goals of no overflow
and a placed WNS no worse than -44 ps.

First crossbar
--------------

Each L2 port's request queue at the die edge took every slice's request link
through an 8:1 select and a die-wide arbiter in one cycle, so all eight
289-wire links ran to both edges. The router reported::

    M2 103%  M3 115%  M4 90%  M5 97%  M6 113%  M7 62%
    Global routing finished with congestion: 1,844,959 tracks of overflow
    busiest: row 1 at y = 374.8 um, 4422 nets across 2791 free tracks

and placement ended at WNS -924 ps, TNS -1,771 ns, 5,683 failing endpoints,
led by ``u_l2_xbar.g_req_port[*].u_queue.out_data``. Repair left 55.4% of
the cells SLVT. The spine's wire count was about twice the plan's 2,300,
which is the plan's reason for one bus per port. The crossbar was rebuilt
that way (commits 3b50544, 25b637d, 79ae2f0, f59f0db).

Row buses
---------

=====================  ==============  ==============
Figure                 First crossbar  Row buses
=====================  ==============  ==============
Top cells (synthesis)  27,975          44,047
Placed WNS             -924 ps         -263 ps
Placed TNS             -1,771 ns       -79.7 ns
Failing endpoints      5,683           1,225
Placed hold WNS        -10.9 ps        -9.1 ps
SLVT share             55.4%           14.5%
Overflow (tracks)      1,844,959       1,238,058
Busiest section        row 1, 158%     row 1, 97%
=====================  ==============  ==============

Every section now fits its free tracks at 30 um, but the spine itself is
over at row 1 (861 nets against 730 tracks) and at the channel between rows
0 and 1 (750 against 732), and the overflow is local: vertical inside the
12 um spine, where the row stages' cells sit beside the buses, and
horizontal in the north and south bands. The router derates M5 and M7 by a
quarter to a third, so by arithmetic about 44 um per side would hold the
busiest section; a trial at 48 um brought every section to 91% or less with
the earlier pinning, but the total overflow did not move, because it comes
from the spine's own cells. The next step is to move the wide row stages
into the channel crossings and widen the band, then route again.

The worst placed paths are wire-bound: ``quad_ready`` from the pins (445 ps
of input budget plus the check for two quads of one slice), the rows'
delivery decisions, the slice clock enables, ``l2_rsp_ready`` and the
request stages no longer pinned beside their slices (885 endpoints, worst
-173 ps).

``zc_top_layout.png`` is the placed top and ``zc_top_congestion.png`` the
router's congestion over the row-bus run, both drawn by ``make top-groute``
and reduced to 300 pixels wide. Over the slices the map reads full because
their lower layers are closed to the top.
