Top routing
===========

Second routed top (bdb54ee)
---------------------------

The top was built again from its floorplan with the routed lane's abstract
(``make top-views LANE_VIEW_STAGE=6_final``, now the default), by the flow's
own steps run without their dependency checks, since its synthesis was
unchanged. What changed against the first routed top (below):

- a denser grid over the memories: M5 straps of their own, one pair every
  1.08 um, joined to their M4 pins and to the core's M6
  (``flow/wba_top/pdn.tcl``);
- a buffered ``scan_clk`` distribution to the ten clock muxes (14 buffers)
  and the rx muxes sized up (``flow/wba_top/pre_cts.tcl``);
- leaf clusters of 20 sinks within 40 um, against 30 within 60;
- repair at global route;
- detailed routing on eleven threads;
- the ECO stage of threshold-voltage swaps (``flow/scripts/eco.tcl``) ahead
  of the final stage.

Placement repair left one setup miss, as before (``be_cred_ready``, -30.9
ps; ``register_moves.tcl`` then moves its register at the tree stage). The
tree's hook balanced the taps at 562.8 ps (SS), with taps up to 31.2 ps off
that target and the 26 memory clock pins at 571.0 to 593.0 ps; repair after
the tree added 5,276 hold buffers and left no setup miss (+0.77 ps).

Global routing ended without overflow (usage 16.1%, M7 0.35%). Its repair
found 1,240 setup misses (-69.9 ps at first) and left none (+0.2 ps), then
put 1,470 hold buffers on 1,777 hold misses; the step took 28.7 minutes.

Detailed routing ended with no violation in seven iterations and 2 h 28 min
(peak 26.6 GB), against 2 h 59 min on eight threads for the first top:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          30,546       29.1
1          4,609        42.4
2          3,189        35.9
3          133          20.9
4          4            6.3
5          3            0.8
6          3            0.9
7          0            5.8
========== ============ ==============

ECO
~~~

With parasitics extracted from the routed top, setup at SS and hold at FF
read, in the flow's view (functional SDC, scan enable free)::

  eco before: 627 setup misses (worst -91.80 ps at SS), 640 hold misses (worst -12.63 ps at FF)

The stage's first run walked each path back into the launching register's
clock tree and kept only 10 ps of hold slack at a cell swapped for setup.
It left 10 setup misses (-32.75 ps) and 314 hold misses (-24.25 ps), worse
than before it, with 1,365 swaps for setup and 5,514 for hold; its database
was not used. With clock cells left alone and a guard of 20 ps (07e8b87)::

  eco: 1507 swaps for setup and 3493 for hold in all
  eco after: 10 setup misses (worst -41.33 ps at SS), 37 hold misses (worst -6.13 ps at FF)

Its ninth round found no cell to swap: every cell on the remaining paths is
RVT already, or lies on a path with under 50 ps of setup slack (for hold)
or under 20 ps of hold slack (for setup).

Finish
~~~~~~

The final stage and the GDS merge ran by the flow's own steps after the
lane of this pass was finished (``runs/lane_route.rst``), with the lane's
views written again from it. ``wba_top_final.png`` is this GDS.

Sign-off
~~~~~~~~

``signoff run signoff/wba_top.toml --record`` on this GDS, started a minute
after the lane's own recorded run (``lane_route.rst``)::

  OPEN  size         fail cells: 54840 cells (at most 54000)
  OPEN  electrical   fail slew/func/SS: 262 pins over; worst _099712_/A1 2.313 ns (at most 0.32)
  OPEN  slack        fail setup/func/SS: -0.041328 ns, u_core.u_write_path.s4_seg[6]$_DFF_P_/QN to u_core.u_read_engine.segs_left[5]$_DFFE_PP_/D; 10 of 28488 endpoints miss
                     fail hold/func/FF: -0.00613 ns, u_core.u_write_path.s4_seg[5]$_DFF_P_/QN to u_core.g_bank[0].g_slice[0].u_sram.u_macro/addr_in[7]; 38 of 28463 endpoints miss
                     fail output_hold/shift/SS: -0.28906 ns, u_regs.prdata[3]$_SDFFE_PN0P_/QN to apb_prdata[3]; 35 of 468 endpoints miss
                     fail hold/shift/FF: -0.042818 ns, scan_in[0] to u_merge_pair3.u_queue.out_beat[55]$_DFFE_PP_/SI; 109 of 28463 endpoints miss
  OPEN  macros       fail lef/wba_lane: 11 differences from the LEF that the layout was made with
  OPEN  ir           fail drop/VDD: 3.052 % (at most 2.6), 21.4 mV at clkbuf_macro_u_core_g_bank_2__u_link_u_macro_wclk (48.492, 228.69)
  OPEN  lvs          fail shorts: 1 shorts: net1374 to u_merge_pair2.even_data[135] to u_merge_pair2.odd_data[97]
  OPEN  clocks       fail slew/func/TT: 73.917 ps (at most 60), u_core.u_read_engine.be_axis_tdata[229]$_DFF_P_/CLK; 10 of 13203 pins over
  PASS  drc          3 of 3 items passed, 2499 s
  FAIL  levels       fail wba_lane: no run of its own has judged this GDS
  SIGNOFF FAIL wba_top (not signed off): 21 passed; failed: levels; open: size, macros, ir, lvs, slack, clocks, electrical

Function-mode hold now passes at SS and TT. The levels check failed
because the lane's run was still writing its report when the top's run
started; ``signoff run signoff/wba_top.toml --only levels`` afterwards
passes. The macros check fails because the development run restarted the
top at its floorplan, which reads no LEF, so the database kept the lane
abstract that its synthesis step had read from the lane's placement. The
short on ``net1374`` (lane 4's ``scan_out[0]``) is not located. Power reads
165.2 mW at TT; the first top's 251.8 mW counted the lanes' 88.1 mW.

First routed top (1f14df9)
--------------------------

The top was routed on eight threads from the second tree of
``top_cts.rst`` (1f14df9's flow on the placement of 9041732), with the
views of the first routed lane. Global routing ended without overflow::

  M2  1276064  294090  23.05%  0 / 0 / 0
  M4  1240368  350135  28.23%  0 / 0 / 0
  M6  1332383  290935  21.84%  0 / 0 / 0
  [INFO GRT-0018] Total wirelength: 898093 um
  [INFO ANT-0002] Found 0 net violations.

Repair at global route is skipped (``top_cts.rst``), so the database
carries the tree stage's one setup miss into ``be_cred_ready`` and whatever
routing changed.

Detailed routing
----------------

Detailed routing ended with no violation after six iterations, in 2 h 59
min, with a peak of 24.1 GB:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          30,159       44.7
1          4,654        52.1
2          3,010        45.4
3          142          25.3
4          20           8.1
5          0            3.4
========== ============ ==============

The first attempt of the last session was stopped at 40% of its first
iteration for memory, with the lane's routing and a CI run beside it. This
run shared the machine with the lane's second routing, its ECO and a CI
run, and the memory in use stayed under 32 GB.

Finish
------

Fill, the final report and the GDS merge took 12 minutes. The final
report's drop analysis ran with M8 and M9 given the extraction rules'
resistance (``pre_final_report.tcl``); it feeds the whole M9 grid, so its
4.4 mV (VDD) and 4.9 mV (VSS) say little, and the sign-off's drop with the
bump sources is the figure that counts. Cells of the routed top::

  Macro                                    29   65543.85
  Clock buffer                           1378     419.35
  Timing Repair Buffer                  11919    1577.57
  Sequential cell                       13203    4815.31
  Multi-Input combinational cell        33806    3453.24

The GDS holds the lane's layout of its second run, before its ECO; the ECO
was not run at the top, since the stage now routes the whole level again,
about three hours here.

Sign-off
--------

``signoff run signoff/wba_top.toml`` (1f14df9, ``patience = 3``) ran whole
in 43 minutes of DRC and about 20 of the rest. Nineteen checks pass: DRC
(231 of the die's 1,152 windows), routing, grid, equivalence, rtl, bench,
gate simulation, coverage, mutants, power (163.7 mW at TT), placement, sdc,
clocks' structure and exceptions among them. It failed::

  FAIL  slack       setup/func/SS: -0.26766 ns, u_merge_center.u_queue.in_grant[1] to ...out_beat[215]; 1394 of 28488 endpoints miss
                    hold/shift/SS: -0.50327 ns, phy7_data[11] to u_lane7/phy_data[11]; 438 endpoints miss
  FAIL  electrical  slew/func/SS: 673 pins over; worst _099712_/A1 2.518 ns (at most 0.32)
  FAIL  clocks      slew/func/TT: 77.62 ps (at most 60), u_core.u_read_engine.g_skid[0].entry[237]/CLK; 102 of 13203 pins over
  FAIL  ir          drop/VSS: 3.5921 % (at most 2.6), 25.1 mV at u_core.g_bank[0].u_link.u_macro
  FAIL  lvs         shorts: 3 shorts: net1374 to u_merge_pair2.odd_data[8], ...
  FAIL  macros      lef/wba_lane: 11 differences from the LEF that the layout was made with
  FAIL  structure   9 constant outputs and 22 unread inputs not listed under [[allow]]
  FAIL  crossings   8 crossings with no [[crossing]] entry ...
  FAIL  levels      wba_lane: no run of its own has judged this GDS
  ERROR record      runs/signoff.csv has no row for wba_top

Structure and crossings were configuration faults. The nine constant
outputs are the zero bits of ID's upper half (every other register is 16
bits wide or less), and the 22 unread inputs are ``apb_pprot``, the upper
write strobes and data bits, and ``apb_pwdata[7]``; they are listed under
``[[allow]]`` with those reasons. The crossing entries named RTL names that
synthesis had changed, and the lanes' receive resets, which enter the
hardened lane, were listed as resets into flops; they now have an entry of
scheme other. A re-run of both (``--only structure,crossings``) passes.

The slew failures and the shift-mode misses come from ``scan_clk``, which
reaches the clock muxes across the die on one unbuffered net (2.5 ns of
slew). The setup misses and the function-mode hold misses are the repair
that the flow skipped after global routing. The three shorts, the drop at
the macro row and the read engine's clock slew are not yet diagnosed. The
top's database carries the lane abstract of the lane's placement, so the
macros check fails until the top is built again from its floorplan.

Flat timing
-----------

``make check-flat`` on the final top and lane netlists and parasitics::

  group          pins     min ps     max ps   skew ps
  top           13129      499.9      604.3     104.4
  u_lane2        3179      569.2      600.7      31.4
  u_lane7        3179      509.0      540.4      31.4
  u_lane0  rx_clk0      34      240.7      246.1       5.5
  FAIL: core_clk setup worst slack -267.7 ps
  FAIL: core_clk insertion 604.3 ps, over 595 ps
  FAIL: core_clk skew 104.4 ps, over 100 ps
  FLAT FAIL (func, slow)
  FAIL: core_clk hold worst slack -53.2 ps
  FAIL: rx_clk0 hold worst slack -2.8 ps
  FLAT FAIL (func, fast)
  FAIL: scan_clk setup worst slack -421.0 ps
  FAIL: scan_clk hold worst slack -564.0 ps
  FLAT FAIL (shift, slow)

The second tree brought the latest flop from 666 to 604.3 ps and the skew
from 138.6 to 104.4 ps (the first routed lane with the first tree's
placement parasitics, against both routed levels now). The rx_clk capture
skew is 5.5 ps in every lane. The other own checks on the final databases
pass: SLVT (lane 4.9%, top 6.5%, block 5.4%), layout at the top (channels
0.01 to 10.01 um and 9.88 um, no signal above M7), the shift-mode proof on
both levels, and the scan shift simulation through all 41 chains. The lane
fails only its utilization (58.6% against 53%).

A second whole run with the corrected structure and crossing entries, the
top's GDS merged again with the lane of this pass, and ``--record``::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  drc          3 of 3 items passed, 2453 s
  OPEN  levels       fail wba_lane: build/signoff/wba_lane/report.json says OPEN
  figures: synth_cells=60080 cell_area_um2=10748 wire_length_um=7.6624e+05 power_mw=251.78 setup_slack_ns=-0.26766 hold_slack_ns=-0.50327
  SIGNOFF OPEN wba_top (not signed off): 21 passed; open: size, macros, ir, lvs, slack, clocks, electrical, levels

The power now counts each lane with its own run's 11.0 mW (88.1 mW of the
251.8); the first run, with no lane run judging that GDS, gave 163.7 mW.
