Whole make signoff
==================

``make signoff`` from an empty build (a20b5fd)
----------------------------------------------

The machine of this run was new and its ``build/`` empty, so
``make signoff`` (``scripts/signoff_all.sh``) rebuilt both levels from RTL,
signed each off and ran the project's own checks, as one command. It
started at 09:57 and ended at 15:10 (18,721 s, 5 h 12 min). Its summary::

  pass  lane_final (4456 s)
  pass  signoff_lane (463 s)
  pass  top_final (12007 s)
  FAIL  signoff_top          (SIGNOFF FAIL wba_top: 26 passed; failed: record; open: size, slack, electrical)
  pass  scan_sim (323 s)
  pass  reset_xcheck (34 s)
  pass  reset_xcheck_netlist (204 s)
  pass  check_slvt (3 s)
  FAIL  check_layout (91 s)  (lane utilization 58.6%)
  pass  check_shift_paths (120 s)
  FAIL  check_flat (1004 s)
  wba_lane: PASS
  wba_top: FAIL
  signoff time 18721 s
  8 passed, 3 failed

What a20b5fd changed against the flow of the third routed top (c8320ad,
with 77f0731's tree-stage changes, which had not yet been routed):

- the lane's detailed routing on fourteen threads (``PRE_DETAIL_ROUTE_TCL``),
  the rest of its flow on four;
- the top's repair_design with a slew margin of 20% (``SLEW_MARGIN``) at
  placement and global route, for the data pins that the third top left at
  321 to 412 ps at SS;
- the top's ECO stage also speeds up paths with less than 10 ps of setup
  slack in its own view (``WBA_ECO_SETUP_MARGIN``);
- ``make signoff`` runs the lane's sign-off beside the top's layout, which
  reads only the lane's views, and the own checks beside the top's sign-off.

The config's comment on the ECO margin says that the third top's ECO left no
setup miss; its record (``top_route.rst``) shows that it left one, of
-0.44 ps, in its own view. The comment was corrected after this run
(0d506f8).

Lane
~~~~

The lane came out as before: 1,120 hold buffers after the tree, 300 at
global route, and the same violation count at every detailed-routing
iteration as on four threads, in 58 min against 1 h 54 min:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          5,671        9.4
1          705          17.3
2          426          11.7
3          28           7.1
4          12           2.6
5          12           1.5
6          0            8.0
========== ============ ==============

The ECO stage found the same 156 hold misses (worst -5.20 ps at FF) and
made the same 2,085 swaps. The layout picture of this GDS is byte for byte
``wba_lane_final.png``. The level took 74 min (``lane_final``, 4,456 s).

Its sign-off ran beside the top's layout (463 s)::

  PASS  record       16 of 16 items passed, 0 s
  figures: bench_line_bytes_per_cycle=23.93 synth_cells=15892 die_area_um2=6636.3 core_area_um2=6238.7 cell_area_um2=3071.1 wire_length_um=89039 power_mw=10.955 period_ns=1.25 setup_slack_ns=0.2659 hold_slack_ns=0.002212 timed_endpoints=20506 exceptions=16 excepted_endpoints=216 max_delays_ns=1.25
  SIGNOFF PASS wba_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures equal ffa1285's recorded run.

The lane's cells by kind, from its final database (fill and decap left
out): registers 1,779.3 um2 (4,882), logic 938.8 um2 (10,369), clock
buffers 198.4 um2 (833), hold buffers 103.5 um2 (1,420), repair buffers
29.6 um2 (404), taps 34.4 um2, clock gates 21.5 um2; 3,105.5 um2 in all, in
5,296 um2 of rows, 58.6%. 53% would be 2,807 um2: the clock and hold
buffers together (302 um2) are about the difference, so the target cannot
be met by the buffers alone while the registers stay.

Top
~~~

Synthesis took 2 min 20 s, placement 12 min (repair_design with the slew
margin: 1,435 slew and 80 capacitance misses, 6,214 buffers in 1,354 nets,
582 cells resized; setup after placement repair +0.25 ps). The tree stage
(7 min) found the lanes' core_clk insertion in their slow view at 177.3 to
224.0 ps, balanced the taps at a target of 557.1 ps with taps up to 35.0 ps
off it, and put the 26 memory clock pins at 563.8 to 587.5 ps. ``scan_mode``
reaches its 10 loads through 17 buffers from its port buffer. The flow's
shift-mode hold budgets: APB outputs -399.7 ps, core_clk inputs -50.0 ps,
rx-chain scan outputs -519.9 ps. Repair after the tree took 983 setup misses
to the 40 ps margin and put 3,240 hold buffers in (8,105 on the third top),
with hold then at the 10 ps margin.

Global routing (24.6 min) ended without overflow (16.76% usage, M7 0.42%,
922,929 um). Its repair_design, with the slew margin, found 165 slew misses
and put 197 buffers in 113 nets; its repair_timing took 1,439 setup misses
to +37.2 ps and put 1,361 hold buffers in.

Detailed routing on fourteen threads ended with no violation in seven
iterations and 2 h 14 min (peak 28.4 GB), against 2 h 00 min for the third
top:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          30,703       30.6
1          4,789        41.6
2          3,686        28.4
3          141          23.4
4          8            8.6
5          1            1.0
6          0            0.2
========== ============ ==============

The ECO stage, in its own view (extracted parasitics, the flow's SDC with
the scan enable free and the shift-mode budgets)::

  eco before: 268 setup misses (worst -101.97 ps at SS), 189 hold misses (worst -25.64 ps at FF)
  eco: 705 swaps for setup and 559 for hold in all
  eco after: 1 setup misses (worst -10.00 ps at SS), 52 hold misses (worst -22.21 ps at FF)

Routing cost more here than on the third top (69 setup misses, worst
-32.15 ps, and 35 hold misses before its ECO), from +37.2 ps at global
route to -102.0 ps. The top level took 3 h 20 min (``top_final``, 12,007
s), synthesis to GDS.

The final stage and the GDS merge followed. ``wba_top_final.png`` is this
GDS.

Sign-off of the top
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/wba_top.toml`` (no ``--record``), beside the own
checks::

  OPEN  size         fail cells: 54840 cells (at most 54000), buffers and ties aside; 36000 planned
  OPEN  electrical   fail slew/func/SS: 10 pins over; worst scan_clk_mid2/A 0.3485 ns (at most 0.32), u_core.u_read_engine.be_axis_tdata[101]$_DFF_P_/D 0.336 ns (at most 0.32)
                     fail slew/func/TT: 1 pins over; worst scan_clk_mid2/A 0.3442 ns (at most 0.32)
                     fail slew/func/FF: 1 pins over; worst scan_clk_mid2/A 0.3455 ns (at most 0.32)
                     (the same in shift mode)
  OPEN  slack        fail setup/func/SS: -0.010001 ns (at least 0), u_core.u_write_path.s3_fwd1$_DFF_P_/QN to u_core.u_write_path.ev_err$_SDFF_PN0_/D; 1 of 28488 endpoints miss
                     fail hold/func/FF: -0.012323 ns (at least 0), u_core.u_write_path.s4_data[126]$_DFF_P_/QN to u_core.g_bank[2].g_slice[1].u_sram.u_macro/wd_in[62]; 4 of 28463 endpoints miss
                     fail hold/shift/FF: -0.012323 ns (the same path); 4 of 28463 endpoints miss
  PASS  lvs          7 of 7 items passed, 1081 s
  PASS  ir           2 of 2 items passed, 1177 s
  PASS  clocks       13 of 13 items passed, 1456 s
  PASS  drc          3 of 3 items passed, 2240 s
  FAIL  record       fail hold_slack_ns: -0.012323, recorded as -0.07637 (within 0.025)
  figures: ... synth_cells=60080 die_area_um2=1.0965e+05 cell_area_um2=11608 wire_length_um=7.8403e+05 power_mw=253.63 setup_slack_ns=-0.010001 hold_slack_ns=-0.012323 ...
  SIGNOFF FAIL wba_top (not signed off): 26 passed; failed: record; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Against the third top (c8320ad):

- record fails since ``signoff.csv`` holds the third top's recorded
  figures and this run was not recorded; a run with ``--record`` on this
  GDS followed (below).
- slack: the shift-mode scan-output hold misses (-76.4 ps at SS, five
  ports) are gone, with the flow's budgets for those ports (77f0731).
  Setup misses by -10.0 ps on the same endpoint as before (-0.44 ps), where
  the ECO left -10.00 ps in its own view; function- and shift-mode hold
  miss at FF by 12.3 ps on four inputs of bank 2's memories (wd_in); the
  ECO had left 52 hold misses in its own view (worst -22.21 ps), not read
  one by one against these.
- electrical: from 215 pins (up to 886 ps at ``scan_mode``) to 10 at SS:
  one halfway repeater's input on the scan_clk distribution (348.5 ps, the
  only pin over at TT and FF) and nine data pins at 321.8 to 336.0 ps.
- IR: VDD 1.74% (12.2 mV), VSS 1.62% (11.3 mV); LVS, DRC and clocks pass;
  power 253.6 mW at TT.

The top's sign-off was then repeated on the same GDS with ``--record``,
alone on the machine, which wrote its figures to ``signoff.csv``::

  SIGNOFF OPEN wba_top (not signed off): 26 passed; open: size, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal make signoff's run (setup -0.010001 ns, hold -0.012323
ns, power 253.63 mW).

Own checks
~~~~~~~~~~

``make check-flat`` on this run's final netlists and parasitics::

  clock      mode   corner check    worst ps     total ps   failing
  core_clk   func   slow   setup       -10.0        -10.0         1
  core_clk   func   slow   hold        -20.3       -104.1         6
  core_clk   func   fast   hold        -28.8       -206.0        12
  scan_clk   shift  slow   setup      -918.1   -1158691.4      3112
  scan_clk   shift  slow   hold        -20.3       -174.2        12
  scan_clk   shift  fast   hold        -37.9       -802.8        50
  group          pins     min ps     max ps   skew ps
  top           13129      486.3      603.6     117.3
  u_lane3        3179      559.6      591.8      32.1
  u_lane7        3179      512.4      544.5      32.1
  all           38561      486.3      603.6     117.3
  u_lane0  rx_clk0      34      208.7      214.3       5.6

Against the third top's flat run: function-mode setup from -0.4 to -10.0
ps, hold from -9.2 (SS) and -19.1 (FF) to -20.3 and -28.8 ps; shift-mode
hold from -146.0 (SS) and -101.7 (FF) to -20.3 and -37.9 ps; the shift-mode
setup figure is the crossing bounds' flat reading, as before. core_clk
insertion from 502.0-616.0 ps (114.0 ps skew) to 486.3-603.6 ps (117.3
ps). rx_clk capture skew 5.6 ps at SS and 5.7 ps at FF in every lane.

The other own checks: SLVT lane 4.9%, top 6.9%, block 5.6% (SLVT PASS);
layout at the top passes (macro-row channels 0.010 to 10.010 um, lanes
9.882 um, no signal above M7), the lane's utilization fails (58.6%); PROOF
PASS on both levels; SCAN PASS through 41 chains; RESET XCHECK PASS on the
RTL and on the final netlists.

Tree experiments on this top's placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to the top's tree hooks were run through the tree stage in
scratch folders on this run's placement, beside the run, to find the cause
of the core_clk skew that flat timing measured on the third top (top
registers 502.0 to 616.0 ps). Arrivals were read at SS with placement
parasitics and the M5 clock-wire setting, at every core_clk register clock
pin of the top.

- This run's tree: top registers 519.6 to 641.3 ps; 9,067 of 13,129 at 540
  to 560 ps; 179 above 600 ps, 177 of them in the read engine, behind its
  output-register gate and its two skid gates, whose taps (``clk_core_gate_tap5_0``
  and ``_1``, on the pair node, no delay stage) end 35 ps behind the target.
- The wide leaves split by copying the leaf buffer onto the same input net,
  so that the split adds no stage (six threads): 527.7 to 634.8 ps, 240 pins
  above 600 ps. The split's stage is not the cause; the change was not
  kept.
- The large gates' taps on the half node instead of the pair node (one
  thread): the gate taps came within 8 ps of the target, but the half
  nodes, now driving the long wires to those gates, made the whole trunk
  later: the target rose from 557.1 to 585.4 ps and the memory clock pins
  to 590.6 to 613.1 ps, over the 595 ps insertion budget. Not kept.

The late registers sit under the read engine's large gates, whose gated
trees are deeper than the rest; a fix needs those gates' trees shallower or
their taps fed from an earlier point of the trunk without loading it.
