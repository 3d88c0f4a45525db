Runs
====

One line a run that decided something, newest last. WNS and hold are the
worst setup slack at the slow corner and hold slack at the fast corner, with
extracted wires where the stage is routed. Overflow is the global router's
and DRC counts markers beyond those that stock blocks show. Each run named
here has a record of its own in this folder. The slice picture,
``zc_slice_layout.png``, is drawn from the final DEF by ``make slice-picture``
and shows the M4 and M5 wiring, with the SRAM columns on the left and the
band of M4-only routing along the spine-facing edge on the right.

.. csv-table::
   :header: "Run", "Stage reached", "WNS (ps)", "TNS (ps)", "Hold (ps)", "Overflow", "DRC", "Area (um2)"

   "zc_slice_sram_clock: SRAM clock pins re-hung on register leaves", "clock tree", "+3.7", "0", "-123.2", "not routed", "not run", "not measured"
   "zc_slice_signoff_1: first whole sign-off, flow e927366", "GDS, sign-off FAIL", "+18.6", "0", "+9.8", "none reported", "0", "16,763 die"
   "zc_slice_signoff_1: SRAM straps, ``--only ir``, flow edf4dca", "GDS, IR only", "+27.8 (flow)", "0", "+10.1 (flow)", "none reported", "not run", "17,125 die"
   "zc_top_groute: first crossbar, RTL e8593db", "global route", "-924 (placed)", "-1,770,600", "-10.9 (placed)", "1,844,959", "not run", "164,891 die"
   "zc_top_groute: row buses, RTL f59f0db, flow d75e09a", "global route", "-263 (placed)", "-79,659", "-9.1 (placed)", "1,238,058", "not run", "184,329 die"
   "zc_slice_signoff_2: second whole sign-off, flow a09e5ac", "GDS, sign-off FAIL (gatesim, mutants, record)", "+27.4", "0", "+9.2", "none reported", "0", "17,653 die"
   "zc_slice_signoff_3: baseline with --record, flow a09e5ac", "GDS, sign-off FAIL (stale gatesim pending row; mutants open)", "+27.4", "0", "+9.2", "none reported", "0", "17,653 die"
   "zc_top_groute: 50 um band, wires priced on M5, RTL f59f0db, flow 5090c37 (trial)", "global route", "-132.6 (placed)", "-2,095", "-7.9 (placed)", "528,241", "not run", "184,329 die"
   "zc_top_groute: spread pins, quad and result registers in channels, 40 um south band, flow 5090c37 (trial)", "global route", "-70.6 (placed)", "-333", "-9.2 (placed)", "218,501", "not run", "188,350 die"
   "zc_top_groute: RTL b736479, response stages left to the placer, flow 6920040", "global route", "-131.3 (placed)", "-512", "-9.2 (placed)", "240,495", "not run", "190,207 die"
   "zc_top_route_1: clock trees, four routing passes, ECO, GDS; RTL b736479, flow 6920040", "GDS, dirty", "-208.1", "-58,004", "-0.8 (SS), +0.1 (FF)", "240,495 at global route", "208,750 router markers, 548 shorts", "190,207 die"
   "zc_top_signoff_1: first whole run of the dirty layout, commit ee3d211", "GDS, sign-off stopped in DRC (no verdict)", "-242.9", "-47,740", "-0.9 (SS), -0.6 (FF)", "240,495 at global route", "16 opens, 548 shorts; DRC not finished", "190,207 die"
   "zc_slice_signoff_5: fifth whole run with --record, flow b8f4df3, commit 3d72b7f", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_top_place_2: clock-gate enables from own registers, scan order by gate, 50 ps tree slew; RTL 53cc798, flow 79dfe61", "clock trees", "+5.9 (+0.3 placed)", "0", "+8.1", "247,094 at global route", "not run", "190,207 die"
   "zc_top_signoff_2: second whole run of the first routed pass, commit b8b32c6", "GDS, sign-off ended with the machine (no verdict)", "as run 1", "as run 1", "as run 1", "240,495 at global route", "M5.S.2 6,167, V5 6,549 and more; deck finished", "190,207 die"
   "zc_top_route_2: second routed pass, rows inside the die, new grid; RTL 53cc798, flow 30555ef; partial sign-off", "GDS, dirty; partial sign-off", "-181.2 (sign-off), -198.2 (flow)", "-130,800", "met at every corner (sign-off), +0.5 (flow, FF)", "245,542 at global route", "236,892 router markers, 816 shorts; deck not run", "190,207 die"
   "zc_slice_signoff_6: the slice rebuilt on a new machine, commit 61eb4c4", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_top_route_3: rebuilt on a new machine; RTL 53cc798, flow a2ab640, ECO round left out", "GDS, dirty", "-430.5 (flow), -436.0 (sign-off)", "-153,089", "-72.9 (FF, flow), -74.1 (FF, sign-off)", "128,342 tracks over 115% at global route", "226,511 router markers, 947 shorts", "190,207 die"
   "zc_top_signoff_3: third whole run, first with a verdict, commit a2ab640", "GDS, SIGNOFF FAIL (ir row stale, clocks, levels)", "-436.0", "-152,700", "-74.1 (FF)", "as zc_top_route_3", "36,250 markers beyond stock on 392 windows", "190,207 die"
   "zc_top_route_3: second setup round on the placement, flow 9033889", "routed, no ECO round (flow's report)", "-308.3 (-60.0 after the trees, -32.5 placed)", "-285,677", "-54.1 (+8.2 after the trees)", "not measured", "247,409 router markers", "190,207 die"
   "zc_slice_signoff_7: whole run on the GDS streamed without date stamps, commit 80a3baa", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_top_route_4: clock arrivals traced on flow 9033889; five tree-stage and three placement trials, judged at global route", "global route (trials)", "-374.7 (global route, extraction rules)", "not kept", "-42.6 (global route, rules)", "132,718 tracks over 115%", "not run", "190,207 die"
   "zc_top_route_4: fifth routed pass, wires priced by the extraction rules, top tree balanced to the slices; flow 2eb7406", "GDS, dirty", "-139.8 (flow)", "-47,480", "-24.8 (FF, flow)", "129,183 tracks over 115% at global route", "206,308 router markers", "190,207 die"
   "zc_top_route_5: eight placement trials judged at global route (channel repeaters, spine fill, regions, stages in channels); flow of 5be9e2e and trials", "global route (trials)", "+2.6 after the trees (t5)", "not kept", "+4.1 after the trees (t5)", "71,949 tracks over 115% (t5) to 483,212 (t6)", "not run", "190,207 die"
   "zc_top_route_5: sixth routed pass, channel repeaters and the spine filled to 80%; flow ce6193f", "GDS, dirty", "-18.5 (flow), -23.0 (sign-off)", "-54 (flow), -108 (sign-off)", "-3.7 (FF, flow), -6.0 (FF, sign-off)", "71,949 tracks over 115% at global route", "145,579 router markers, 20 open nets", "190,207 die"
   "zc_slice_signoff_8: whole run on the rebuilt slice with the current bench and --record, commit c53b5c6", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_top_route_5: seventh routed pass, request stages left to the placer, up to 24 router passes; flow 6778560", "GDS, dirty; sign-off timing stopped on its own SPEF", "-168.9 (flow)", "-1,823 (flow)", "-4.9 (FF, flow)", "62,091 tracks over 115% at global route", "57,742 router markers, 83 open nets", "190,207 die"
   "zc_top_route_5: seventh pass with two rounds of open nets routed again; flow 6913296; partial sign-off", "GDS, dirty; partial sign-off", "-171.6 (flow), -146.2 (sign-off)", "-1,901 (flow), -1,556 (sign-off)", "-4.9 (FF, flow), -7.5 (FF, sign-off)", "62,091 tracks over 115% at global route", "48,195 router markers, 10 open nets", "190,207 die"
   "zc_release_1: release 1.0 run, make signoff from a clean clone of commit f307157 (v1.0), slice", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_release_1: release 1.0 run, top (the seventh pass rebuilt byte for byte)", "GDS, SIGNOFF OPEN (not signed off): routing, drc, lvs, parasitics, slack, clocks, electrical", "-146.2", "-1,556", "-7.5 (FF)", "62,091 tracks over 115% at global route", "7,402 markers beyond a stock block's on 392 windows; 48,195 router violations, 10 open nets", "190,207 die"
   "zc_top_route_6: spine census of the seventh pass's global route (make spine-census); clock-tree trials from its placement", "global route (census and trials)", "+0.2 to +0.3 after the trees (trials)", "-61,769 to -85,686 at global route (trials)", "-9.8 to +6.8 after the trees (trials)", "60,144 to 73,880 tracks over 115% (trials)", "not run", "190,207 die"
   "zc_top_route_6: eighth routed pass t16, leaf clusters bounded at 50 um and repeaters to far clock gates; partial sign-off (not taken)", "GDS, dirty; partial sign-off", "-139.2 (flow), -125.0 (sign-off)", "-1,045 (flow), -868 (sign-off)", "-28.1 (FF, flow), -30.3 (FF, sign-off)", "68,255 tracks over 115% at global route", "53,114 router markers, 9 open nets", "190,207 die"
   "zc_top_route_6: both levels rebuilt on a new machine from commit 7cc77c6 (make slice-gds slice-views top-gds top-groute, then make spine-census)", "GDS of both levels, and the top's global route", "as the release 1.0 run", "as the release 1.0 run", "as the release 1.0 run", "62,091 tracks over 115% at global route; census 843, 816, 812 and 842 tracks beside rows 0 to 3", "not run (layouts identical to the release 1.0 run's)", "190,207 die"
   "zc_top_route_7: spine cells counted by kind; timing-driven placement keeps none of its buffers; ninth routed pass, flow af21753", "routed, before the ECO round (flow's report)", "-448.8 (flow)", "-11,606 (flow)", "+8.8 (FF, flow)", "13,876 tracks over 115% at global route; census 871, 772, 678 and 810 tracks beside rows 0 to 3", "47 router markers, 0 open nets", "190,207 die"
   "zc_top_route_7: ECO round routing the detoured nets again and repairing on extracted wires; flow cb1bbe7", "GDS, dirty (flow's report)", "-259.2 (flow)", "-2,143 (flow)", "-1.5 (FF, flow)", "as the ninth pass", "89 router markers, 0 open nets", "190,207 die"
   "zc_top_route_7: trials e3 (no repeater chain kept from buffering) and e4 (chain nets over 200 um left to repair), judged at global route; e4 routed", "global route (e3); routed before the ECO round (e4)", "-283.4 (e3, global route); -77.6 (e4, routed)", "-33,976 (e3); -859 (e4, routed)", "-11.8 (e3, global route); -2.5 (e4, routed)", "44,349 (e3) and 14,302 (e4) tracks over 115%", "1,667 router violations (e4)", "190,207 die"
   "zc_slice_signoff_9: whole run on the slice of release 1.0, rebuilt on a new machine", "GDS, SIGNOFF PASS", "+56.4", "0", "+9.7", "none reported", "0", "17,616 die"
   "zc_top_signoff_4: fourth whole run, the ninth routed pass (flow cb1bbe7)", "GDS, SIGNOFF FAIL (parasitics row stale, record not renewed); open: routing, drc, lvs, slack, clocks, electrical", "-315.3 (sign-off)", "-2,093 (sign-off)", "-0.47 (FF, sign-off)", "as the ninth pass", "102 routing markers, 0 open nets; LVS 77 shorts; DRC 10 markers beyond a stock block's", "190,207 die"
   "zc_top_route_8: both levels rebuilt from a6a4621 on a new machine; channel repeaters on the driver-to-far-end line (old RTL, trial)", "routed, stopped (trial)", "-252.5 (global route, trial); -346.5 (rebuilt)", "-69,753 (trial); -72,156 (rebuilt)", "-6.6 (trial, global route)", "16,673 (trial) and 13,876 (rebuilt) tracks over 115%", "785 router violations at iteration 10, stopped (trial); 47 (rebuilt)", "190,207 die"
   "zc_top_route_8: repaired RTL with the slice one site wider (131.814 um)", "routed, stopped at iteration 9", "not measured", "not measured", "not measured", "27,429 tracks over 115% in the router's global route", "16,908 router violations at iteration 9", "190,281 die"
   "zc_slice_signoff_10: repaired RTL, core width fixed at 130.464 um, flow 1c893ab", "GDS, SIGNOFF PASS", "+47.7", "0", "+7.6", "none reported", "0", "17,616 die"
   "zc_top_route_8: tenth routed pass, repaired RTL, slice width fixed, wake flops' clock delayed; flow 1c893ab", "GDS, clean route (flow's report)", "-37.4 (flow)", "-94.5 (flow)", "+0.4 (FF, flow)", "12,385 tracks over 115% at global route, 0 edges short", "0 router markers, 0 open nets", "190,281 die"
   "zc_top_signoff_5: fifth whole run, the tenth routed pass", "GDS, SIGNOFF FAIL (drc, lvs); open: slack, electrical", "-79.3 (sign-off)", "-270 (sign-off)", "-1.36 (FF, sign-off)", "as the tenth pass", "DRC 8 markers beyond a stock block's (M4.S.2); LVS 10 shorts; routing clean", "190,281 die"
   "zc_slice_signoff_11: the slice's M4 pin strip blocked on every track between the pins; commit 2a2a264", "GDS, SIGNOFF PASS", "+26.1", "0", "+8.8", "none reported", "0", "17,616 die"
   "zc_top_route_9: eleventh routed pass, BIST status repair, slice pin strip holding only its pins, the spine's north mouth kept back from the global route; flow ea7edc1", "GDS, clean route (flow's report)", "-407.3 (flow)", "-4,659 (flow)", "-3.7 (FF, flow)", "12,744 tracks over 115% at global route, 3 edges short", "0 router markers, 0 open nets", "190,281 die"
   "zc_top_signoff_6: sixth whole run, the eleventh routed pass", "GDS, SIGNOFF OPEN (slack, electrical); 27 passed", "-429.8 (sign-off)", "-4,135 (sign-off)", "-5.5 (FF, sign-off)", "as the eleventh pass", "DRC, LVS and routing clean", "190,281 die"
   "zc_top_route_10: trial t1, repeaters at the chains' turns, drivers' nets kept from buffering where no turn stands", "routed, stopped", "-76.9 (after the trees)", "-399 (after the trees)", "+6.4 (FF, after the trees)", "16,418 tracks over 115% at global route", "10,395 router violations", "190,281 die"
   "zc_top_route_10: trial t4, turns 30 um into the bands", "GDS, dirty", "-51.9 (flow, ECO round)", "-312 (flow)", "+8.4 (FF, flow)", "15,626 tracks over 115% at global route", "832 router markers after the ECO round", "190,281 die"
   "zc_top_route_10: trial t2, the eleventh pass's routed database through the new ECO round", "GDS, clean route (flow's report)", "-237.6 (flow)", "-2,928 (flow)", "+0.3 (FF, flow)", "as the eleventh pass", "0 router markers", "190,281 die"
   "zc_top_route_10: twelfth routed pass, repeaters at the chains' turns, drivers' nets left to repair, ECO trial steps, fix stage; flow 6881a65", "GDS, clean route (flow's report)", "-35.9 (flow)", "-140 (flow)", "+8.3 (FF, flow)", "17,523 tracks over 115% at global route, 1 edge short", "0 router markers, 0 open nets", "190,281 die"
   "zc_top_signoff_7: seventh whole run, the twelfth routed pass", "GDS, SIGNOFF FAIL (clocks); open: slack, electrical; 26 passed", "-49.8 (sign-off)", "-148 (sign-off)", "+0.8 (FF, sign-off)", "as the twelfth pass", "DRC, LVS and routing clean", "190,281 die"
   "zc_top_peak_seeds: the peak run at seeds 1 to 8 in both simulators, RTL f1bce06", "testbench", "not a layout run", "", "", "", "", ""
   "zc_top_route_11: trial mD, late registers with the nets above routed again, from the twelfth pass's 6_fix", "routed, stopped", "not reached", "", "", "as the twelfth pass", "11 open pins at clock buffers", "190,281 die"
   "zc_top_route_11: first flow build of the mend stage, flow 68fd704, with row 3's deliver[3] moved; partial sign-off (slack, electrical)", "GDS, partial sign-off", "-11.0 (sign-off), -14.5 (flow)", "-31 (sign-off)", "+8.4 (FF, flow)", "as the twelfth pass", "0 router markers; clock skew 100.0 ps at SS", "190,281 die"
   "zc_top_route_11: thirteenth routed pass, mend stage (clock leaves, late registers, load buffer); flow 075ebd2", "GDS, clean route (flow's report)", "-14.4 (flow)", "-22 (flow)", "+8.3 (FF, flow)", "as the twelfth pass", "0 router markers, 0 open nets", "190,281 die"
   "zc_top_signoff_8: eighth whole run, the thirteenth routed pass", "GDS, SIGNOFF OPEN (slack, electrical); 27 passed", "-9.9 (sign-off)", "-36 (sign-off)", "+0.8 (FF, sign-off)", "as the twelfth pass", "DRC, LVS and routing clean", "190,281 die"
