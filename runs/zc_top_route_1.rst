Top, first routed pass
======================

The first pass of the top through its clock trees, routing, ECO round and
GDS started from the global-route state of RTL b736479 and flow 6920040
(240,495 tracks of overflow) and ran ``make top-final top-gds`` on four
cores. We routed it although the global route still overflows, so that the
top's stages, its GDS with the slices' own layouts and its sign-off
configuration would run once end to end. The result is a dirty layout, and
every figure below is of that layout.

Clock trees
-----------

The tree builder made one tree for ``clk`` with 15,583 sinks of the top's
own, 1,857 buffers and 9 to 18 levels (latency 305 to 571 ps by its own
estimate). The eight slices' clock pins came out at 321 to 336 ps, within
20 ps of the target that puts them 270 ps (the slices' own latency to their
port registers) ahead of the mean of the top's registers, so the clock stage
added no delay buffers in front of them. The top's own registers spread from
630 to 818 ps at SS on placement parasitics, and ``make clock-skew`` gave
208.1 ps at SS and 197.9 ps at FF across both levels, against 100 ps.

That spread is the cause of the hold repair's size. Before repair, 5,068
endpoints missed hold, led by input ports into their port registers (quad
depths 1,024, L2 response data 1,020) and by the distributor's and the
crossbar's queues loading from one another. Hold repair inserted 15,184
buffers after the tree, 25,392 after global routing and 5,565 in the ECO
round, about 46,000 in all, which is why the routed top has 106,788 cells.

Routing
-------

With four detailed-routing passes the router ended at 227,107 violations,
and the ECO round, which rerouted 11,926 nets, at 208,750. The violations
are mostly shorts and spacing in the spine beside the rows and on M6 where
the spine's nets turn into the bands, the places where the global route
overflowed.

===========================  ============  ============  ============
Figure                       Clock trees   Routed        ECO round
===========================  ============  ============  ============
Setup WNS at SS              -230.2 ps     -231.2 ps     -208.1 ps
Setup TNS at SS              -4.5 ns       -55.8 ns      -58.0 ns
Hold WNS                     -79.4 ps      -46.6 ps      -0.8 ps
Router violations            not routed    227,107       208,750
===========================  ============  ============  ============

The routed figures are on parasitics extracted from the dirty wiring. The
final database gives setup -208.1 ps and hold -0.8 ps at SS, and setup
+30.5 ps and hold +0.1 ps at FF, with 106,788 cells (4.2% SLVT) on a die of
275.076 x 691.470 um.

What this pass leaves
---------------------

The global route's overflow has to go before the detailed route is worth
its time, and the top's tree has to balance its gated branches before hold
repair stops filling the spine with buffers. Both are open rows of
``signoff/pending`` (top_route, skew/hierarchy). The sign-off run of this
layout is recorded below.
