Top, ninth pass: the placer's own buffers out of the spine, and a route that nearly closes
==========================================================================================

The eighth pass's census left one question open: beside row 0, 421 of the
843 vertical tracks in the spine were on nets whose cells carry no unit's
name. This pass counted the spine's cells by kind, found that a third of
them were buffers that timing-driven global placement had inserted and kept,
and took them out of the flow. The spine then routes: the detailed router
ends at 47 violations and no open net, against 48,195 and 10 on the
seventh pass.

The spine's cells by kind
-------------------------

``make spine-census`` now also counts the cells in the spine beside each
row by kind, from their names (the layout steps name the cells that they
add). On the seventh pass's layout, rebuilt from commit 602ded4:

.. list-table:: Cells in the 12 um spine beside each row, seventh pass
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Kind
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - Logic of the units
     - 2,200
     - 2,696
     - 2,303
     - 2,307
   * - Setup repeaters
     - 1,313
     - 1,069
     - 1,125
     - 965
   * - Slew and length repeaters
     - 597
     - 476
     - 431
     - 402
   * - Registers and clock gates
     - 644
     - 125
     - 270
     - 840
   * - Hold, clock, channel and port buffers
     - 130
     - 102
     - 152
     - 779
   * - All
     - 4,884
     - 4,468
     - 4,281
     - 5,293

The setup repeaters are the largest kind after the units' logic, and the
nets between them are the census's unnamed nets. The whole top held 21,266
setup repeaters after placement. The setup repair that follows global
placement removed 7,714 buffers and inserted 4,165, so most of them were
inserted by timing-driven global placement itself,
which in the layout tool keeps the buffers of its repair passes (``GPL-1013
Total timing-driven delta area: 2465.07 (+34.02%)``). They were placed while
the cells were still spreading, under ideal clocks, and buffered the row
logic's wires before that logic had settled beside its pins.

The change
----------

Commit af21753 gives global placement ``-keep_resize_below_overflow 0``:
timing still weights the nets, but the placer keeps none of its buffers,
and the repairs after placement buffer what is left. Every other setting
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Seventh pass (flow 6913296)
     - Ninth pass (flow af21753)
   * - Buffers kept by global placement
     - about 21,000 (+2,465 um2)
     - none
   * - Setup WNS placed, after the second round (SS, ideal clocks)
     - +17.1 ps, +23.1 ps
     - -27.7 ps, -0.3 ps
   * - Cells after the trees (without taps)
     - 80,947
     - 72,039
   * - Hold buffers at the tree stage
     - 12,554
     - 10,739
   * - Setup and hold after the trees
     - +1.0 / -23.5 ps
     - -67.7 / +8.0 ps
   * - Spine cells beside rows 0 to 3
     - 4,884, 4,468, 4,281, 5,293
     - 4,508, 3,913, 3,545, 4,939
   * - Census, vertical tracks beside rows 0 to 3
     - 843, 816, 812, 842
     - 871, 772, 678, 810
   * - Tracks over 115% at the tree stage's global route
     - 62,091 (17% of the die)
     - 13,876 (8% of the die)
   * - Gcell edges short of free tracks
     - 21,509
     - 11
   * - Setup at global route, SS (estimated wires)
     - -310.4 ps, -86.8 ns
     - -346.5 ps, -72.2 ns
   * - Router violations, open nets
     - 48,195, 10
     - 47, 0
   * - Flow's setup and hold after routing
     - -171.6 ps (-1.90 ns), -4.9 ps
     - -448.8 ps (-11.6 ns), +8.8 ps
   * - SLVT share after routing
     - 12.0% (sixth pass)
     - 10.7%

The census's track counts moved less than the router's figures: row 0's
went up and the others down. The global router's own count, which weighs
each gcell against its tracks, fell by four fifths, and the detailed router
closed all but 47 markers in its 24 passes (40 minutes on eight threads).
The spine beside a row still holds about 3,500 to 4,900 cells, so a
smaller crossbar row remains the way to more room there, but it is no
longer what stops the route.

Setup after routing got worse. The worst paths were a few dozen nets that
the detailed router had sent 250 to 330 um round the last crowded places,
such as row 1's response stage of port 0, bit 71, whose output reached
81.5 fF and a slew of 1,061 ps (-448.8 ps into slice 2's ``mem_rsp_data[71]``).

The ECO round
-------------

The ECO round was left out while the spine overflowed, since it raised the
router's count. It now runs by default (commit cb1bbe7) and does two things
on the routed database:

- It takes the wires off every signal net whose routed length is more than
  twice its pins' box plus 60 um (70 nets), and routes them again
  incrementally. None is detoured afterwards.
- It repairs setup, hold, slew and load on extracted wires through the
  layout tool's repair on routed designs (in ``tools/eco_hooks.tcl``), which
  routes and extracts after each round and takes back a round that loses.
  Of its eight rounds two were kept; the others brought new router markers.
  It added 399 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's report)
     - Routed (5_route)
     - After the ECO round (6_eco)
   * - Setup at SS
     - -448.8 ps, -11.6 ns
     - -259.2 ps, -2.14 ns
   * - Hold at FF
     - +8.8 ps
     - -1.5 ps
   * - Router markers
     - 47
     - 89

The round raises the router's count from 47 to 89, which the flow should
not do, and a further detailed routing call on its result ended at 89 again
(a scratch run, not in the flow). The remaining setup misses lie on port
0's response bus between rows 0 and 1: row 0's response stage for bit 215
stands at the east end of the north band (x = 258 um) and the channel
repeater of its link to row 1 at the west end of channel 0/1 (x = 46 um),
so that its output net carries 153.6 fF over 700 um of wire. The placement
of row 0's response stages and of the channel repeaters on that bus is the
next fix.

The channel repeaters' long segments
------------------------------------

Most of the slew misses sit on the channel repeaters' chains: the
flow places one repeater in each channel that a long link crosses, at the
distance from the spine of the link's row end, and keeps the chain's nets
from further buffering. Where the driver stands far across the die from
that column, the first segment has no repeater of its own. On the final
layout 325 of the 4,292 chain nets span more than 200 um (the flow's
longest unbuffered wire) and 40 more than 300 um.

Two trials from the ninth pass's floorplan, judged at global route:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Ninth pass
     - e3: no chain net kept from buffering
     - e4: chain nets over 200 um left to repair (324)
   * - Setup and hold after the trees
     - -67.7 / +8.0 ps
     - -3.8 / +8.1 ps
     - -74.1 / +2.1 ps
   * - Setup at global route, SS (estimated wires)
     - -346.5 ps, -72.2 ns
     - -283.4 ps, -34.0 ns
     - -230.1 ps, -51.6 ns
   * - Tracks over 115%, gcell edges short of tracks
     - 13,876, 11
     - 44,349, 12,665
     - 14,302, 18
   * - Census, tracks beside rows 0 to 3
     - 871, 772, 678, 810
     - 888, 876, 812, 787
     - 883, 786, 685, 808
   * - Spine cells beside rows 0 to 3
     - 4,508, 3,913, 3,545, 4,939
     - 5,406, 5,039, 4,299, 5,368
     - 4,695, 4,101, 3,587, 5,109

Freeing every chain (e3) lets repair put its buffers back into the spine,
which is why the chains were kept in the first place. Freeing only the
long segments (e4) keeps the global route as it was and gains 116 ps at
the worst end.
