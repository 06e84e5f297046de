Top: global-route estimate against extraction
=============================================

The fourth routed top (``make signoff`` on a20b5fd) ended its global-route
repair at +37.2 ps of setup at SS and read -102.0 ps after detailed routing,
with sign-off's extraction, before the ECO stages. The gap was measured on
that build's own databases in scratch sessions (function-mode SDC, clock
tree built, propagated clocks): the saved global-route database with its
stored routes and ``estimate_parasitics -global_routing``, the same with the
placement estimate, the same netlist routed globally again, and the routed
database with the extracted SPEF read at each corner. Endpoints are matched
by name. The fast corner was not analysed.

.. list-table::
   :header-rows: 1

   * - View (SS)
     - WNS (ps)
     - Worst 20, mean slack (ps)
     - Gap to routed, worst 20 / worst 300 (ps)
   * - routed, extracted SPEF
     - -102.0 (268 endpoints)
     - -81.4
     - 
   * - saved global route, stored routes
     - -27.3 (21 endpoints)
     - -4.4
     - 77 / 66 (at most 105)
   * - same netlist routed globally again
     - -5.7
     - +50.9
     - 132 / 113 (at most 182)
   * - placement estimate
     - no miss
     - +168.5
     - 250 / 215

Two gaps add up to the 140 ps. The first, about 65 ps, lies inside the
global-route stage: the repair's last line is +37.2 ps, after which hold
repair added 1,361 buffers, detailed placement moved cells and the changed
nets were routed again. The saved database then reads -27.3 ps on
``be_axis_tdata[109]``, which is also routing's worst endpoint. The second,
74.7 ps on that same path, is the estimate against extraction. Over the
worst 20 paths it splits into:

.. list-table::
   :header-rows: 1

   * - Part (routed minus estimate)
     - Worst 20 (ps)
     - Worst 300 (ps)
   * - launch clock
     - +0.4
     - +1.9
   * - capture clock
     - -15.1
     - -11.3
   * - data, wire delay
     - +45.1
     - +41.6
   * - data, cell delay
     - +17.2
     - +12.4

180 of the worst 300 paths start at the read engine's ``pend_tuser``, a
broadcast net of 34 sinks (136 um as a Steiner tree, 182 um in the stored
global route, 178 um routed). Its delay to the worst sink is 36 ps on a new
global route, 74 ps on the stored one and 92 ps routed. On the worst paths
the router turns global-route M2 into M2, M3 and M4 jogs (2.25 times the V2
and 3.8 times the V3 vias of the global route over all signal nets); total R
and C change by -4% and +7%, but the Elmore delay to far sinks by +27%. The
extracted clock nets carry 0.90 times the estimated capacitance, 0.65 to
0.85 on the read engine's ``out_clk`` gate, so the capture clock comes about
15 ps earlier than estimated while the launch tree is unchanged.

Per-layer R and C from extraction against routed length agree with the
platform's values within 13% on M3 to M6 (M2: C 0.87, R 0.64 times;
M5: C 1.20 times). Fitting the layer values to these averages made the
estimate worse (worst-20 gap 170 ps), because the platform's higher M2 to
M4 resistance stands in for the router's extra vias; they were left as they
are.

Fix
---

``flow/wba_top/post_global_route.tcl`` repairs setup and hold again on the
routes as they stand, after the flow's own round and its incremental route,
and routes the changed nets again. The estimate's remaining 75 ps is left
to the ECO stages on the routed database. It was first run on the new
outline in a scratch build at b6779aa's tree hooks; its figures are in
``top_cts.rst``.

Layer derating on the new outline
---------------------------------

The first top of the 48.006 x 146.34 um lane (scratch build of 2474b29's
flow with b6779aa's tree hooks) spent 20 min 41 s in global routing: 29
rounds of rip-up for an overflow of one track in a few dozen cells of the
band above lanes 2 and 3. Its repair then started from -321.5 ps of setup,
ended at -176.0 ps with 1,318 endpoints left, and found 5,100 hold misses
(worst -203.7 ps, on memory write data); the run was stopped there. The
same tree was routed globally in scratch sessions, each with 30 rounds
allowed, and timed before any repair:

.. list-table::
   :header-rows: 1

   * - Layer derating
     - Rounds
     - Time
     - Wire (um)
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - 25% (platform)
     - 29
     - 16 min
     - 992,563
     - -319.9 / -148,608
     - -138.6
   * - 18% (the router's GRT-0704 advice)
     - 4
     - 80 s
     - 952,064
     - -181.1 / -39,756
     - -57.5

A third session built the tree without the lanes' own trunk (66aacbb) and
routed it at 25%: it was still ripping up in its 27th round, so the second
trunk is not the cause. 09dd27d sets 18% for the top from the floorplan on.

In ``make signoff`` at 09dd27d (18% from the floorplan on) the top's global
route took 4 rounds and 75 s (950,826 um of wire). The flow's repair ended
at +14.3 ps of setup with 1,186 hold buffers; after its incremental route
the second repair read +14.2 ps of setup and +9.2 ps of hold, resized 17
cells and added 5 hold buffers, and the stage ended at +14.2 ps and +10.0
ps (global-route estimate, 18 min 39 s for the stage). The 65 ps drop of
the fourth routed top between the repair's last line and the saved
database did not recur.
