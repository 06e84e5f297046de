Top routing
===========

Third routed top (c8320ad)
--------------------------

The top was built again from its synthesis database (``do-1_synth``, which
reads the routed lane's abstract; the second top had restarted at its
floorplan and kept the placed lane's) through GDS, by the flow's own steps
run without their dependency checks, with c8320ad's flow. What changed
against the second routed top (below):

- the flow's hold budgets for shift mode (``constraints/wba_top.func.sdc``):
  with the scan enable free and the tree built, the APB outputs' budget
  moves by the difference of the apb_clk and core_clk mean arrivals
  (-399.7 ps at the tree stage, -387.6 ps before the tree's balancing, -203.1
  ps in the ECO stage's extracted view), and the core_clk inputs' by -50 ps;
- repair margins of 40 ps (setup) and 10 ps (hold) after the tree and at
  global route (``flow/wba_top/config.mk``);
- clock leaves whose sinks span more than 50 um split in two, each half behind
  a BUFx12f of its own (``flow/wba_top/post_cts.tcl``): 32 leaves, 30 of them
  behind the read engine's and the write path's clock gates, with sinks over
  up to 132 um;
- four M9 straps of each rail under each pad column in place of two, and
  ``signoff/wba_top.sources.toml`` regenerated from the new grid (846 feed
  points a rail); the placed top's own IR model (``flow/wba_top/ir.tcl``,
  spec powers) read 15.98 mV on VDD against 17.31 mV with the old grid, and
  2.99 mV against 3.85 mV in the macro row;
- detailed routing on fourteen threads.

Placement left one setup miss as before (``be_cred_ready``, -30.9 ps, whose
register the tree stage moves). The tree's hook balanced the taps at 557.9
ps (SS), up to 33.8 ps off, with the 26 memory clock pins at 563.4 to 586.6
ps, and routed the inverted ``scan_mode`` select of the clock muxes
through 14 buffers. Repair after the tree fixed 932 setup misses to the 40 ps
margin and put 8,105 hold buffers on 7,732 hold misses (5,276 in the second
top; an APB output's path, read at global route, carries 24).

Global routing ended without overflow (usage 16.7%, M7 0.33%, 923,415 um).
Its repair took 1,413 setup misses (against the 40 ps margin) to none and
put 849 hold buffers in; the step took 31.3 minutes.

Detailed routing ended with no violation in six iterations, 2 h 00 min of
routing in a step of 2 h 05 min (peak 28.0 GB), against 2 h 28 min on eleven
threads for the second top; three more threads saved little:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          31,593       27.4
1          4,860        39.8
2          3,587        27.5
3          200          17.3
4          7            7.7
5          0            0.3
========== ============ ==============

ECO
~~~

In the stage's view (extracted parasitics, functional SDC with the scan
enable free and the shift-mode budgets)::

  eco before: 69 setup misses (worst -32.15 ps at SS), 35 hold misses (worst -16.58 ps at FF)
  eco: 107 swaps for setup and 118 for hold in all
  eco after: 1 setup misses (worst -0.44 ps at SS), 15 hold misses (worst -14.46 ps at FF)

Routing lost 72.5 ps of setup against global route's +40.4 ps, much as in
the second top (-91.8 ps from +0.2 ps); with the 40 ps margin the routed top
came out 60 ps better.

Finish
~~~~~~

The final stage and the GDS merge ran by the flow's own steps; the whole
chain (``do-1_synth`` to ``do-gds``) took 3 h 14 min. ``wba_top_final.png``
is this GDS.

Sign-off
~~~~~~~~

``signoff run signoff/wba_top.toml --record`` on this GDS, after the lane's
recorded run of ``lane_route.rst``, whose report was left in place::

  OPEN  size         fail cells: 54840 cells (at most 54000), buffers and ties aside; 36000 planned
  OPEN  electrical   fail slew/func/SS: 215 pins over; worst _099709_/B 0.9021 ns (at most 0.32), _099708_/A 0.8878 ns (at most 0.32)
                     fail slew/func/TT: 9 pins over; worst scan_clk_group0/A 0.7284 ns (at most 0.32), scan_clk_group2/A 0.6991 ns (at most 0.32)
  OPEN  slack        fail setup/func/SS: -0.000439 ns (at least 0), u_core.u_write_path.s3_fwd1$_DFF_P_/QN to u_core.u_write_path.ev_err$_SDFF_PN0_/D; 1 of 28488 endpoints miss
                     fail output_hold/shift/SS: -0.07637 ns (at least 0), u_regs.cfg_value[15]$_SDFFE_PN0P_/QN to scan_out[8]; 5 of 468 endpoints miss
                     fail output_hold/shift/FF: -0.060603 ns (at least 0), u_lane3/scan_out[0] to scan_out[21]; 5 of 468 endpoints miss
  FAIL  macros       fail pending/*: nothing fails under the pending row wba_top:macros: remove the row
  FAIL  ir           fail pending/*: nothing fails under the pending row wba_top:ir: remove the row
  FAIL  lvs          fail pending/*: nothing fails under the pending row wba_top:lvs: remove the row
  FAIL  clocks       fail pending/*: nothing fails under the pending row wba_top:clocks: remove the row
  PASS  drc          3 of 3 items passed, 2082 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF FAIL wba_top (not signed off): 22 passed; failed: macros, ir, lvs, clocks; open: size, slack, electrical

Against the second routed top:

- macros passes: the database carries the routed lane's abstract.
- lvs passes (0 shorts, 0 of 82,707 nets open); the second top's one short
  lay where its old lane abstract left the lane's sides open to top wires.
- ir passes: VDD 1.74% (12.1 mV at the same memory clock buffer beside bank
  2's link memory) from 3.05%, VSS 1.36% (9.55 mV) from 2.45%, with four M9
  straps a pad column.
- clocks passes: clock slew at TT 54.8 ps (60 allowed) from 73.9 ps, with
  the wide leaves split.
- slack: setup -0.44 ps on one endpoint from -41.3 ps on ten; function-mode
  hold passes at every corner (+2.3 ps at FF, +16.4 ps at SS) from -6.1 ps;
  shift-mode APB output hold (-289.1 ps before) and input hold (-42.8 ps
  before) pass; at global route the APB outputs read about +780 ps at SS
  and +410 ps at FF in shift mode with placement parasitics, since the
  flow's budget is the slow corner's difference at both corners; five
  scan outputs miss output hold in shift mode: ``scan_out[8]``, the APB
  chain's (-76.4 ps at SS), whose registers clock about 330 ps ahead of the
  scan clock's mean (0.541 against 0.868 ns at SS), and the rx chains of
  lanes 2 to 5 (``scan_out[17]``, ``[21]``, ``[25]``, ``[29]``, up to
  -74.9 ps at SS), whose rx_clk flops sit ahead of it too. The flow's shift
  budget moved neither.
- electrical: the clock muxes' inverted select is buffered and gone from the
  list; ``scan_mode`` itself now leads it (886 ps at the port, 902 ps at the
  scan_clk gate's input), since buffer_ports skips an input under case
  analysis, followed by the inputs of the scan_clk and select distributions'
  group buffers (up to 731 ps) and data pins up to 412 ps at SS.
- power 253.2 mW at TT, of it 225.7 mW in macros (the memories and the
  lanes), against 165.2 mW read while the lane's report was being
  rewritten.

The four FAIL rows are the pending rows of those checks, which this run
found nothing under. The rows were removed (56c0ab2) and the run repeated
with ``--record`` on the same GDS, while CI's dry run shared the machine::

  OPEN  size         1 of 2 items passed, 71 s
  OPEN  electrical   7 of 13 items passed, 620 s
  OPEN  slack        38 of 42 items passed, 629 s
  PASS  lvs          7 of 7 items passed, 1204 s
  PASS  ir           2 of 2 items passed, 1433 s
  PASS  clocks       13 of 13 items passed, 1557 s
  PASS  drc          3 of 3 items passed, 2295 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN wba_top (not signed off): 26 passed; open: size, slack, electrical

Its figures equal the first run's (setup -0.000439 ns, shift-mode output
hold -0.07637 ns, power 253.2 mW, 782,616 um of wire); they are the top's
rows of ``signoff.csv``.

Tree stage with 77f0731's changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the sign-off, the tree stage alone ran again on this top's placement
in a scratch folder, with 77f0731's flow (shift-mode budgets for the APB
chain's and the rx chains' scan outputs, ``scan_mode`` buffered at its port
with a fan-out tree, a halfway repeater on each distribution group)::

  wba: scan_mode_port_net reaches its 10 loads through 17 buffers
  wba: _054087_ reaches its 10 loads through 17 buffers
  wba: _054086_ reaches its 10 loads through 17 buffers
  wba: shift-mode hold budgets in the flow: APB outputs -399.7 ps, core_clk inputs -50.0 ps, rx-chain scan outputs -519.9 ps
  [INFO RSZ-0032] Inserted 8281 hold buffers.

It ended without error in 9.5 minutes; nothing was routed or signed off.

Flat timing and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-flat`` on this top's and the lane's final netlists and
parasitics::

  clock      mode   corner check    worst ps     total ps   failing
  core_clk   func   slow   setup        -0.4         -0.4         1
  core_clk   func   slow   hold         -9.2        -36.1         5
  core_clk   func   fast   hold        -19.1       -127.9        11
  scan_clk   shift  slow   setup     -1287.0   -2355068.1      4905
  scan_clk   shift  slow   hold       -146.0       -603.6        13
  scan_clk   shift  fast   hold       -101.7       -677.2        34
  group          pins     min ps     max ps   skew ps
  top           13129      502.0      616.0     114.0
  u_lane3        3179      575.7      607.9      32.1
  u_lane7        3179      521.0      553.1      32.1
  u_lane0  rx_clk0      34      208.7      214.3       5.6

Against the second top's flat run: setup from -41.3 to -0.4 ps, function
hold from -16.7 (SS) and -33.5 (FF) to -9.2 and -19.1 ps, shift hold from
-265.2 (SS) and -192.7 (FF) to -146.0 and -101.7 ps; the latest register
from 602.0 to 616.0 ps and the skew from 115.7 to 114.0 ps (the split
leaves add a stage behind the read engine's and write path's gates). The
shift-mode setup figure is the crossing bounds' flat reading, as before.
The other own checks on these final databases: SLVT lane 4.9%, top 6.5%,
block 5.5% (SLVT PASS); layout at the top passes (macro-row channels 0.01 to
10.01 um, lanes 9.88 um, no signal above M7), the lane's utilization fails
(58.6%); PROOF PASS on both levels; SCAN PASS through 41 chains; RESET
XCHECK PASS on the final netlists.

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
