Top, twelfth pass
=================

The eleventh pass routed cleanly but timed far worse than the tenth: setup
-429.8 ps and 747 slew pins at SS by its whole sign-off run, against -79.3 ps
and 581. This pass finds the two causes in the eleventh pass's own databases,
mends them in the flow, and lays the top out again from the same synthesis
(42,232 cells) and floorplan. The RTL and the slice are unchanged.

Causes
------

**Unbuffered first segments of the repeater chains.** The flow gives each of
the 1,879 links that cross a channel a repeater in every channel it crosses,
in a column beside the spine or at the far end's distance from it, and keeps
the chain's nets from further buffering. That included each chain's first
net, from the driving register to the first channel repeater. A response
stage of row 0 at the north band's east end then drove a wire along the band
and down over the slices to a column on the far side, with the row's
response muxes beside row 0 and a scan input on the same net. In the
eleventh pass's final database 380 of these first segments were routed over
200 um and 104 over 300 um. The worst path, from row 0's port-0 response
stage[221] into slice 1's ``mem_rsp_data[221]``, drove 140.3 fF from one
SDFHx4, and the mux behind it took 797 ps. Repair could not size the
driver either, so the BIST controller's ``bist_clear`` register, an SDFHx1,
drove its chain at 447 ps of slew and missed by 150.9 ps.

**The ECO round's detoured nets.** The round takes the wires off the nets
that the router sent round and routes them again. On the eleventh pass the
router then sent two other response nets round: stage[221]'s net grew from
403 to 688 um and stage[224]'s from 372 to 658 um. Setup went from -255.4 to
-407.9 ps before any repair, which accounts for the 152 ps that the round
lost.

Fixes
-----

- A link that turns in a band or channel more than 150 um from its first
  column gets a repeater at the turn, 10 um into the band or at the
  channel's middle, and one whose last segment runs far along a band or
  channel gets one where it leaves the column (commit 14e9d31). The nets
  between repeaters stay kept from buffering. Every driver's own net, with
  its local loads, is left to the repair steps.
- The ECO round routes the detoured nets again as a trial and takes the step
  back when the worst setup slack falls by more than 2 ps. A hold end left
  by its repair rounds gets a buffer in front of its pin (commit 20a6728).
- A fix stage after the ECO round routes the design again where markers are
  left, also as a trial (commit 6881a65).

Runs
----

All runs start from the eleventh pass's synthesis and floorplan and differ
only in the flow from placement on.

.. list-table::
   :header-rows: 1
   :widths: 30 24 24 22

   * - Run
     - After the clock trees
     - Routing
     - Taken
   * - t1: turn repeaters, drivers' nets kept from buffering where no
       turn stands
     - -76.9 ps setup
     - 16,418 tracks over 115% at global route; the router stopped at
       10,395 violations, 8,169 of them within x 120 to 160 um and y 580 to
       620 um (the spine's north mouth)
     - no
   * - t2: the eleventh pass's routed database through the new ECO round
     - as the eleventh pass
     - the detoured-net step kept (-255.0 to -237.8 ps); final -237.6 ps
       setup, hold +0.3 ps after one hold end was buffered, 0 markers
     - no, kept as the fallback
   * - t3: turn repeaters, every driver's net left to repair
     - -12.4 ps setup, +8.0 ps hold
     - 17,523 tracks over 115% at global route; 88 violations after 23
       passes, no open net
     - yes
   * - t4: as t3 with the band turns 30 um into the band
     - +1.5 ps setup, +8.2 ps hold
     - 15,626 tracks over 115%; the router stopped at 1,157 violations and
       the ECO round left 832 markers
     - no

On t3 the ECO round's detoured-net step would have taken setup from -108.9
to -270.6 ps and was taken back. Its repair rounds reached -35.3 ps and
added 585 cells, and 61 markers were left, nearly all M6 shorts and
end-of-line faults just west of the spine's north mouth. Ripping up the 65
nets on them and routing them again left 878 markers (undone), and routing
again with the 2,096 nets of the worst paths routed first left 41. Routing
the design again as it stood cleared all of them, which is what the fix
stage now does first.

The twelfth routed pass
-----------------------

Flow of commit 6881a65 (run t3). Final DEF ``546b6a99…``, GDS
``a4d3e318…``; the slice's GDS is ``efd93c49…``.

.. list-table:: Flow's report, slow corner setup and fast corner hold
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Eleventh pass
     - Twelfth pass
     - Twelfth, TNS
   * - Placement, second round
     - +1.1 ps, -1.9 ps
     - +13.4 ps, -7.0 ps
     - 0
   * - Clock trees
     - -86.9 ps, -5.1 ps
     - -12.4 ps, +8.0 ps
     - -50.9 ps
   * - Detailed route
     - -255.4 ps, -3.6 ps
     - -109.0 ps, +8.5 ps
     - -342.9 ps
   * - ECO round
     - -407.3 ps, -3.7 ps
     - -35.3 ps, +8.3 ps
     - -138.3 ps
   * - Fix stage (final)
     - (none)
     - -35.9 ps, +8.3 ps
     - -139.6 ps

In the final database 4 of the chains' nets that are kept from buffering
are over 300 um (111 on the eleventh pass), and 224 are over 200 um.

Open
----

The global route of this pass has more tracks over 115% than the
eleventh's (17,523 against 12,744), and t1 and t4 show that the spine's
north mouth still decides whether the router converges. One clock leaf
below row 0's port-1 request slot gate was sent round the mouth (139.5 um of
wire for a 66.6 um box), which fails the sign-off's clock slew check at TT
and the clock skew check by 0.5 ps. The whole sign-off run of this layout is
recorded in runs, Top sign-off, seventh whole run.
