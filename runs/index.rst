Runs
====

Each row is a run that decided something. Slack figures belong to the stage
reached: at placement with ideal clocks, after the tree with placement
parasitics, after routing from sign-off's extraction unless the row names
another. Setup is at SS and hold at FF unless named, with 5% OCV and the
specified uncertainty; they rest on the memories' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 8 8 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, ``EB_DEPTH`` 32, 418c305
     - detailed placement
     - +280.9
     - 0
     - -12.8
     - not routed
     - not run
     - 6,066 die
     - ``lane_place.rst``
   * - lane, ``EB_DEPTH`` 48, 249020d
     - detailed placement
     - +260.9
     - 0
     - -12.8
     - not routed
     - not run
     - 6,636 die
     - ``lane_place.rst``
   * - top, earlier RTL and lane, ``run_0600``
     - detailed placement
     - -524.7
     - -1,880.7
     - -15.2
     - not routed
     - not run
     - 103,554 die
     - ``top_place.rst``
   * - top, final RTL, lane of ``EB_DEPTH`` 48
     - detailed placement
     - -529.1
     - -11,642.9
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, same database re-timed with the scan budgets of 80b9bb2
     - detailed placement
     - -74.7
     - -1,470.5
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, committed scripts end to end, ff3f0f5, timed with 80b9bb2's SDC
     - detailed placement
     - -39.2
     - -266.5
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - lane, clock tree variants on the placed lane, scratch runs
     - clock tree
     - +236.6 to +257.2
     - 0
     - -58.1 to -112.5 before repair
     - not routed
     - not run
     - 6,636 die
     - ``lane_cts.rst``
   * - lane, north ports over the frame store, f7fa889
     - global route
     - no setup miss after the tree
     - 0
     - 0 after repair (1,040 hold buffers)
     - 16 gcells, one net
     - not run
     - 6,636 die
     - ``lane_route.rst``
   * - lane, every north port west of the frame store, 9041732
     - GDS, before the ECO; sign-off FAIL (3 checks)
     - +260.1
     - 0
     - -10.8 (FF, shift)
     - 0
     - 7,060 at the first iteration, 0 at the tenth; sign-off DRC passes
     - 6,636 die
     - ``lane_route.rst``
   * - top, lane views from the lane's placement, 9041732
     - detailed placement
     - -25.3
     - -25.3
     - -9.3
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, own trunk, lane views from the lane's tree stage, a434306
     - clock tree
     - -77.7 after repair
     - -77.7
     - 0 after repair (6,071 hold buffers)
     - not routed
     - not run
     - 109,640 die
     - ``top_cts.rst``
   * - top, global route with repair, a434306
     - global route, stopped in the metrics report
     - -24.9
     - -3,106.7
     - not read
     - 0
     - not run
     - 109,640 die
     - ``top_cts.rst``
   * - top, global route without repair, 7c171af
     - detailed route, stopped in its first iteration
     - not read
     - not read
     - not read
     - 0
     - 6,943 at 40% of iteration 0
     - 109,640 die
     - ``top_cts.rst``
   * - lane, padded placement, 1f14df9
     - GDS, the lane of this pass; sign-off slack OPEN, every other check passes
     - +291.5
     - 0
     - -14.1 (FF, shift)
     - 0
     - 5,657 at the first iteration, 0 at the seventh; sign-off DRC passes
     - 6,636 die
     - ``lane_route.rst``
   * - lane, ECO stage routing only the changed nets, 1f14df9
     - ECO, stopped in its first iteration (twice)
     - +291.2 before repair
     - 0
     - -9.01 before repair (23 hold buffers)
     - 0
     - 191,108 at half the first iteration; 419,807 at 90% with other guides cleared
     - 6,636 die
     - ``lane_route.rst``
   * - lane, ECO stage routing the whole lane again, bf3d095
     - GDS, not used; sign-off slack OPEN, routing, drc and lvs FAIL
     - +147.2 (stage's own extraction)
     - 0
     - -5.8 (FF, shift), -2.2 (FF, func)
     - 0
     - 5,626 at the first iteration, 0 at the seventh; sign-off finds 767 M3 corner-spacing and 8,282 V1 enclosure errors
     - 6,636 die
     - ``lane_route.rst``
   * - top, second tree, lanes balanced at their mean, 1f14df9
     - clock tree
     - -75.4 after repair
     - -75.4
     - 0 after repair (5,491 hold buffers)
     - not routed
     - not run
     - 109,640 die
     - ``top_cts.rst``
   * - top, routed without repair after global route, 1f14df9
     - GDS; sign-off FAIL
     - -267.7
     - -92,720
     - -43.9 (SS, func), -503.3 (SS, shift)
     - 0
     - 30,159 at the first iteration, 0 at the sixth
     - 109,640 die
     - ``top_route.rst``
   * - lane, ECO of threshold-voltage swaps on 1f14df9's routed lane, bdb54ee
     - GDS, not used; sign-off slack OPEN, lvs FAIL (four M2 shapes lost after extraction)
     - +291.2 before the ECO
     - 0
     - -1.6 (FF, func), -10.4 (FF, shift)
     - 0
     - unchanged routing
     - 6,636 die
     - ``lane_route.rst``
   * - lane, routed again from its tree with bdb54ee's flow, ECO still swapping clock buffers
     - GDS, not used; sign-off slack OPEN
     - +250.7
     - 0
     - -1.4 (FF, func), -5.9 (FF, shift, ``beat_ready``)
     - 0
     - 5,582 at the first iteration, 0 at the fifth; sign-off DRC and LVS pass
     - 6,636 die
     - ``lane_route.rst``
   * - lane, 19b09a7's constraints and 07e8b87's ECO
     - GDS; SIGNOFF PASS with ``--record``
     - +265.9
     - 0
     - +2.2
     - 0
     - 5,671 at the first iteration, 0 at the seventh; sign-off DRC passes
     - 6,636 die
     - ``lane_route.rst``
   * - top, rebuilt from its floorplan with bdb54ee's flow, 07e8b87's ECO (second routed top)
     - GDS; sign-off with ``--record``, see ``top_route.rst``
     - -41.3
     - -273.8
     - -6.1 (FF, func); -42.8 (FF, shift); APB output hold -289.1 (SS, shift)
     - 0
     - 30,546 at the first iteration, 0 at the eighth
     - 109,640 die
     - ``top_route.rst``
   * - top, rebuilt from its synthesis database with c8320ad's flow (third routed top)
     - GDS; sign-off with ``--record``: SIGNOFF OPEN, 26 checks pass (drc, lvs, ir, clocks, macros among them); size, slack, electrical open
     - -0.4
     - -0.4
     - +2.3 (FF, func); -76.4 (SS, shift, scan-output hold at five ports)
     - 0
     - 31,593 at the first iteration, 0 at the sixth
     - 109,640 die
     - ``top_route.rst``
   * - lane, ``make signoff`` from an empty build, a20b5fd (detailed routing on fourteen threads)
     - GDS; SIGNOFF PASS, 28 checks, not recorded
     - +265.9
     - 0
     - +2.2
     - 0
     - 5,671 at the first iteration, 0 at the seventh, as on four threads; sign-off DRC passes
     - 6,636 die
     - ``signoff_all.rst``
   * - top, ``make signoff`` from an empty build, a20b5fd (77f0731's tree changes, 20% slew margin; the top of this pass)
     - GDS; sign-off, not recorded: SIGNOFF FAIL in make signoff (record check, not recorded); with ``--record`` on the same GDS SIGNOFF OPEN, 26 checks pass; size, slack, electrical open
     - -10.0
     - -10.0
     - -12.3 (FF, func and shift, four memory inputs); scan outputs pass
     - 0
     - 30,703 at the first iteration, 0 at the seventh
     - 109,640 die
     - ``signoff_all.rst``
   * - top, ECO repair routing only the changed nets, on a20b5fd's routed top, scratch
     - ECO, stopped in the third routing iteration (DRT-1231)
     - -10.0 before repair
     - -10.0
     - -22.2 (stage's reading) before repair
     - 0
     - 2,001 at the first iteration, 1,641 at the second (M1 and M2 spacing fixed at 535 and 1,079)
     - 109,645 die
     - ``top_eco.rst``
   * - top, ECO repair with the top routed again and a second round of swaps, on a20b5fd's routed top (the top of this pass)
     - GDS; sign-off with ``--record``: SIGNOFF OPEN, 28 checks pass; slack open
     - -15.4
     - -40.8
     - +2.7 (FF)
     - 0
     - 30,776 at the first iteration, 0 at the ninth; sign-off DRC passes
     - 109,645 die
     - ``top_eco.rst``
   * - top, tree stage with the lanes' own trunk and spaced scan clock repeaters, on a20b5fd's placement, scratch
     - clock tree
     - not read
     - not read
     - not read
     - not routed
     - not run
     - 109,645 die
     - ``top_eco.rst``
   * - lane, scan chains grouped by clock gate, outline 48.006 x 146.34 um, bae7a52, scratch
     - GDS, not used by the top; 53.4% routed utilization
     - not read
     - 0
     - 0 after the ECO (312 hold buffers, 202 swaps)
     - 0
     - 8,417 at the first iteration, 0 at the eighth
     - 7,025 die
     - ``lane_utilization.rst``
   * - lane, ``make signoff`` from an empty build, 2474b29 (outline 48.006 x 146.34 um)
     - GDS; SIGNOFF PASS, 28 checks, recorded
     - +246.6
     - 0
     - +3.7
     - 0
     - 8,417 at the first iteration, 0 at the eighth; sign-off DRC passes
     - 7,025 die
     - ``lane_utilization.rst``
   * - top, global-route estimate against extraction on a20b5fd's routed top, scratch sessions
     - analysis of existing databases
     - -27.3 (stored global routes), -102.0 (extracted)
     - not read
     - not read
     - 0
     - not run
     - 109,645 die
     - ``top_correlation.rst``
   * - top, tree stage of 2474b29's flow on the new outline and four variants of its tree hooks, scratch
     - clock tree
     - not read
     - not read
     - not read
     - not routed
     - not run
     - 113,706 die
     - ``top_cts.rst``
   * - top, global route of b6779aa's tree at 25% and 18% layer derating, scratch
     - global route, before repair
     - -319.9 (25%), -181.1 (18%)
     - -148,608, -39,756
     - -138.6, -57.5
     - 0 after 29 rounds (25%), 4 rounds (18%)
     - not run
     - 113,706 die
     - ``top_correlation.rst``
   * - top, ``make signoff`` at 09dd27d (lane of 2474b29, outline 470.016 x 241.92 um), stopped in the repair stage and resumed by the next ``make signoff``; recorded, SIGNOFF OPEN
     - GDS and sign-off; clock report and flat timing on the final netlists (and, before the repair stage, on ``5_4_eco``)
     - -2.1 (sign-off, SS); -52.8 routed before the ECO stages
     - -7.6
     - +4.0 (sign-off, FF)
     - 0 (4 rounds)
     - 37,152 at the first iteration, 0 at the eighth
     - 113,706 die
     - ``top_committed_flow.rst``
   * - top, the tree stage of ``make signoff`` at 09dd27d read by register with placement and global-route parasitics, and a global route with the clock trunk held to M5 to M7, scratch
     - global route, before repair
     - not read
     - not read
     - not read
     - 0 (flow's settings); 0 after 17 extra rounds (M5 to M7)
     - not run
     - 113,706 die
     - ``top_cts.rst``
   * - release 1.0, ``signoff run --release`` at both levels on de27a37 (build of ``make signoff`` on the committed flow)
     - sign-off at the release bars
     - -2.1 (top, SS); +246.6 (lane)
     - -7.6 (top)
     - +4.0 (top, FF); +3.7 (lane)
     - 0
     - sign-off DRC passes at both levels
     - 7,025 lane, 113,706 top
     - ``release.rst``
   * - top, last swap stage of 0e39a72 on release 1.0's ``5_6_eco.odb`` (first sign-off on a copied build: LVS failed on the copy's GDS merge, see record)
     - sign-off (``--record``): SIGNOFF OPEN, 27 pass; clocks open (port skew)
     - +0.18 (SS)
     - 0
     - +4.0 (FF)
     - 0
     - sign-off DRC passes
     - 113,706 die
     - ``top_last_swaps.rst``
   * - release 1.1, ``signoff run --release`` at both levels on 0e39a72's flow
     - sign-off at the release bars: lane PASS, top FAIL (clocks)
     - +0.18 (top, SS)
     - 0
     - +4.0 (top, FF)
     - 0
     - sign-off DRC passes at both levels
     - 7,025 lane, 113,706 top
     - ``release.rst``
   * - top, ``make signoff`` of d442a56 (branch, 10% layer derating)
     - detailed routing, stopped by memory at the first iteration's 40%
     - not read
     - not read
     - not read
     - 0 at global route
     - 26,010 markers when stopped
     - 113,706 die
     - ``top_last_swaps.rst``
   * - scratch top at the tree stage, f143812's tree and 4dcad99's leaf balance (placed lane views, lane insertion 0)
     - tree stage; the second also global route (18% derating)
     - +8.0 and +17.2 (tree), +11.0 (global route)
     - 0
     - -79.2 and -16.7 (tree), +10.0 (global route)
     - not read
     - not routed
     - 113,706 die
     - ``top_leaf_balance.rst``
   * - lane, ``make signoff`` at 4dcad99 from an empty build
     - sign-off: SIGNOFF PASS, 28 checks, record equal (16 of 16)
     - +246.6
     - 0
     - +3.7
     - 0
     - sign-off DRC passes
     - 7,025 die
     - ``top_leaf_balance.rst``
   * - top, ``make signoff`` at 4dcad99
     - tree stage (stopped at global route: memories 48.3 ps after the taps' target)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 113,706 die
     - ``top_leaf_balance.rst``
   * - top, ``make signoff`` at d340161 (lane not rebuilt, key matched)
     - tree stage; global route; detailed routing (4 h 57 min, 0 markers) and the first swap stage in the sessions after; the repair stage stopped with the session
     - -10.2 (routed, after the first swaps; -89.4 before)
     - 8
     - 0 misses (routed, after the first swaps)
     - not read
     - 0 overflow at global route; 0 markers routed; port registers within 47.9 ps of the mean at SS (scratch probe, routed extraction)
     - 113,706 die
     - ``top_leaf_balance.rst``
   * - scratch: routed top of d340161's flow after its first swap stage (``5_4_eco``), flat check without and with f2e2286's last swap stage
     - first swap stage; last swap stage run on it out of order
     - -14.0 flat without, -5.7 flat with the stage (function mode, SS)
     - -101.5 and -30.3
     - +21.5 and +13.7 (function mode, SS)
     - not read
     - core_clk flat 490.0 to 600.7 ps (110.6 ps) without, 510.2 to 590.1 ps (80.0 ps) with the stage
     - 113,706 die
     - ``top_block_clock.rst``
   * - lane, ``signoff run --release`` at ae9145b (lane inputs unchanged since 4dcad99)
     - sign-off at the release bars: SIGNOFF PASS, 29 checks, record 16 of 16
     - +246.6
     - 0
     - +3.7
     - 0
     - sign-off DRC passes
     - 7,025 die
     - ``top_block_clock.rst``
   * - lane of the repaired RTL, ``make signoff`` on a4e9e6e's lane RTL (first run)
     - sign-off: SIGNOFF FAIL, 25 checks pass; clock slew at TT 104.14 ps (a detoured leaf net), 23.2 fF at FF, wire length off the record
     - +243.1
     - 0
     - +0.6
     - 0
     - 0 markers after 12 iterations (4 h 2 min, shared machine)
     - 7,025 die
     - ``design_repairs.rst``
   * - lane of the repaired RTL, ``make signoff`` at c3a8fc9 (10% capacitance and slew margins), swaps of 9c3e48d
     - c3a8fc9: SIGNOFF FAIL, 25 pass (hold -0.94 ps at FF, 17 pins up to 324.7 ps at SS, record); 9c3e48d's swaps on the same routing: SIGNOFF PASS, 28 checks (``signoff run --record``)
     - +268.8
     - 0
     - +0.87
     - 0
     - 0 markers after 8 iterations (2 h 40 min)
     - 7,025 die
     - ``design_repairs.rst``
   * - lane of 9c3e48d, ``signoff run --release`` with the bench and top RTL of c81e157
     - sign-off at the release bars: SIGNOFF PASS, 28 checks; gate simulation 24 of 24; mutants 29 of 30 and 18 of 20
     - +268.8
     - 0
     - +0.87
     - 0
     - sign-off DRC passes
     - 7,025 die
     - ``design_repairs.rst``
   * - top of the RTL of b2b0859, ``make signoff``
     - tree stage; stopped (be_axis_tready into the stream's clock-gate enables)
     - -202.8
     - -14,941 (endpoints, 40 ps margin)
     - +10.0
     - not routed
     - not routed
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at c8be700
     - global route; detailed routing started, not finished in the session
     - +23.7 (global route)
     - 0
     - +10.0
     - 0 (14.2% usage)
     - not routed
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at c4f2a36 and 589ace0 (resumed from global route)
     - detailed routing and swaps; the repair stage's reroute not finished in the session
     - -33.9 after the swaps (stage's reading; +8.3 in the repair's estimate)
     - -1,931 after the swaps (resizer's reading, 100 endpoints)
     - -8.0 (FF) after the swaps
     - 0
     - router: 40,680 at the first iteration, 0 at the eleventh (4 h 10 min); sign-off DRC not run
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at acf6372 (resumed at the repair stage)
     - GDS and sign-off (``--record``): SIGNOFF FAIL, 25 pass; slack, electrical (slew), clocks (one clock pin's slew at TT)
     - -14.7 (SS, 4 endpoints)
     - -55.6 (sign-off)
     - +5.2
     - 0
     - 0 in 240 of 1,200 windows
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at e27996e (resumed at the last swap stage)
     - GDS and sign-off (plain): SIGNOFF FAIL, 27 pass; electrical (slew), clocks (one clock pin's slew at TT)
     - +0.9 (SS)
     - 0
     - +5.2
     - 0
     - 0 in 240 of 1,200 windows
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at c597e38 (wire ECO in the last stage)
     - detailed routing of the wire ECO stopped in its third iteration; no GDS
     - not read
     - not read
     - not read
     - 0
     - router: 4,582 after the first iteration, 3,655 after the second
     - 113,706 die
     - ``design_repairs.rst``
   * - top of the RTL of 39fbc1d, ``make signoff`` at a035835 (last stage as at e27996e)
     - GDS and sign-off (``--record``): SIGNOFF FAIL, 26 pass; electrical (slew), clocks (one clock pin's slew at TT)
     - +0.9 (SS)
     - 0
     - +5.2
     - 0
     - 0 in 240 of 1,200 windows
     - 113,706 die
     - ``design_repairs.rst``
   * - lane of the RTL of cfd76d4, ``make signoff`` at cfd76d4; sign-off at cb5ef1d
     - GDS and sign-off: SIGNOFF PASS, 29 checks, also at the release bars
     - +263.6
     - 0
     - +2.2
     - 0
     - router: 0 after seven iterations
     - 7,025 die
     - ``design_repairs.rst``
   * - top of the RTL of cfd76d4, ``make signoff`` at cfd76d4, resumed at f268c37
     - detailed routing of the repair stage, tenth iteration, when the session ended; no GDS
     - +5.4 in the repair's own view
     - not read
     - +5.1 in the repair's own view
     - 0
     - router: 0 after the first routing; 39 after the repair's eighth iteration
     - 113,706 die
     - ``design_repairs.rst``
