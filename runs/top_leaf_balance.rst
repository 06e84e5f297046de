Leaf balance in the top's clock tree
====================================

Commit 4dcad99 changes the top's tree stage and global route, for the two
clock misses that the top of ``make signoff`` at 09dd27d (release 1.1)
kept:

- port skew, core_clk: the read engine's ``be_axis_tdata`` output
  registers at 445.2 ps at SS against a mean of 525.3 ps (80.1 ps, against
  62.5 ps; 96 of 791 port registers over; 63.8 ps at TT);
- core_clk skew over the whole block, flat: 478.3 to 623.7 ps at SS
  (145.4 ps, against 100 ps).

Cause, read at the tree stage
-----------------------------

A scratch top (checkout of f143812, its own build folder) was built to the
tree stage from the lane's placed database (``LANE_VIEW_STAGE=3_place``).
A placed lane has no tree, so the lane's insertion was given as 0 ps
(``WBA_LANE_CLOCK_INSERTION=0``); with 230 ps the lane taps came at
785.3 ps against registers at 515 ps, and the balance stopped on its
eight-stage bound. The lane taps' figures below are therefore not the real
lane's; the top's own registers are.

A walk of the output-register gate's tree (``u_core.u_read_engine.u_out_gate``)
on that ``4_cts.odb``, at SS with the tree stage's estimate (clock wires at
M5's resistance, ``set_wire_rc -clock -layer M5``), late arrival at each
buffer's output::

  u_core.u_read_engine.u_out_gate.u_icg ICGx1_ASAP7_75t_R (376.8,211.3) arr 431.3 regs 0 bufs 1
    clkbuf_0_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (380.5,210.5) arr 465.7 regs 0 bufs 2
      clkbuf_1_1_0_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (417.5,210.5) arr 507.9 regs 1 bufs 9
      ...
      clkbuf_1_0_0_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (372.9,183.5) arr 502.0 regs 0 bufs 12
        clkbuf_leaf_15_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (287.8,194.5) arr 600.1 regs 10 bufs 0
        clkbuf_leaf_10_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (382.3,187.8) arr 546.3 regs 20 bufs 0
        clkbuf_leaf_0_u_core.u_read_engine.out_clk BUFx16f_ASAP7_75t_L (303.6,195.9) arr 601.4 regs 20 bufs 0

Each level-one buffer drives 9 to 12 leaf buffers over up to 85 um of
wire, and the leaves near it come first. ``be_axis_tdata[44]``, the
register that sign-off names, sits on ``clkbuf_leaf_10``, the earliest.
Over every tree below a clock gate or a register tap, the leaves' mean
arrivals came apart by::

  u_core.u_read_engine.u_out_gate.u_icg/GCLK          leaves  22  511.9..603.7 spread 91.7
  u_core.u_read_engine.g_skid[1].u_gate.u_icg/GCLK    leaves  24  507.2..594.8 spread 87.6
  u_core.u_read_engine.g_skid[0].u_gate.u_icg/GCLK    leaves  24  502.2..589.3 spread 87.1
  clk_core_register_tap1/Y                            leaves  63  544.5..608.5 spread 64.0
  clk_core_register_tap4/Y                            leaves  74  522.4..585.5 spread 63.0
  clk_core_register_tap2/Y                            leaves  58  533.7..591.4 spread 57.8
  clk_core_register_tap6/Y                            leaves  31  537.6..593.0 spread 55.5
  u_core.u_write_path.g_fifo[0].u_gate.u_icg/GCLK     leaves  20  528.8..578.0 spread 49.2

(the platform's default clock-wire resistance, which this probe read
first, spread the output gate's leaves over 124 ps). The tap balance of
``flow/wba_top/post_cts.tcl`` evens out the taps' mean arrivals and leaves
these spreads inside each tap.

Changes
-------

- ``flow/wba_top/post_cts.tcl``, leaf balance: after the wide leaves are
  split and before the taps are balanced, each leaf whose registers come
  more than half a delay stage (21.6 ps) before the latest leaf of its
  tree gets delay stages (BUFx4f) in front of it, in two rounds. A leaf
  buffer that drives registers alone is delayed at its input; registers on
  a net that also feeds buffers get a delay buffer of their own.
- ``flow/wba_top/port_registers.tcl``: after the balance and the memories,
  the registers that face a port are found as sign-off finds them (start
  points of paths to the outputs, end points of paths from the data
  inputs, with scan_en, scan_mode and the resets left out), their arrival
  is reported at each corner against the mean of all core_clk registers,
  and those more than ``WBA_PORT_SKEW_AIM`` (25 ps) before it at SS get
  delay stages of their own.
- ``flow/wba_top/fastroute.tcl``: layer derating at global route 10%
  instead of 18%, the setting measured at global route in the last session
  (lane pins 318.0 to 376.0 ps at 18% against 311.8 to 328.5 ps at 10%;
  signoff/pending) and never carried through detailed routing.

Figures at the tree stage (scratch)
-----------------------------------

The same scratch top, its tree stage run again with the new hook on the
same placement. Both ``4_cts.odb`` files read afresh with the tree stage's
estimate at SS and FF (sign-off's arrival: midway between early and late),
over the 13,108 core_clk registers of the top and its 791 port registers:

.. list-table::
   :header-rows: 1

   * - Figure
     - f143812's tree
     - 4dcad99's tree
   * - core_clk registers, SS
     - 503.8 to 567.3 ps (63.5 ps)
     - 517.4 to 575.4 ps (58.0 ps)
   * - core_clk registers, FF
     - 309.3 to 378.1 ps (68.9 ps)
     - 323.4 to 363.9 ps (40.5 ps)
   * - port registers, SS, worst off the mean
     - 31.9 ps
     - 37.9 ps
   * - port registers, FF, worst off the mean
     - 44.7 ps
     - 26.7 ps
   * - tap target (stage's own figure)
     - 567.2 ps
     - 577.7 ps
   * - setup / hold after the stage's repair
     - +8.0 / -79.2 ps
     - +17.2 / -16.7 ps
   * - cells (BUFx4f among them)
     - 78,180 (1,979)
     - 80,648 (2,575)

The stage's own lines::

  wba: 507 clock leaves delayed by 579 stages in all
  wba: core_clk target 577.7 ps at SS, one delay stage 21.6 ps
  wba: 791 port registers, 479 of them behind the inputs
  wba: before the port delays, port registers at slow: 526.4 to 574.1 ps against a mean of 536.0 ps (worst 38.1 ps off), 0 of 791 more than 62.5 ps off
  wba: before the port delays, port registers at fast: 330.9 to 363.5 ps against a mean of 336.6 ps (worst 26.9 ps off), 0 of 791 more than 62.5 ps off
  wba: 5 port registers more than 25.0 ps after the mean of 536.0 ps at slow
  wba: 0 groups of port registers delayed

In the tree stage's estimate both trees pass the port-skew bar: the
estimate does not show the routed miss, so the figures above judge the
structure (each tree's leaves together), not the routed skew. The port
step did nothing here; it stays as the stage's report of the figure and
acts where a routed top's estimate puts port registers early.

The scratch top was then routed globally (18% derating, which the scratch
floorplan had stored; the new setting is read at the floorplan). After
the second repair: setup +11.0 ps, hold +10.0 ps. Read with global-route
parasitics: core_clk registers 502.3 to 600.2 ps at SS (97.9 ps), 305.4 to
371.8 ps at FF (66.4 ps); port registers within 38.4 ps of the mean at SS
and 19.6 ps at FF. Of the 13,108 registers, 42 lie above 580 ps and 60
below 510 ps; the latest six (the core reset synchronizer and two write
path registers on ``clkbuf_leaf_9_clk_core_register_tap2_net``) sit behind
a leaf delay that the global route reads at 62 ps where the tree stage read
one stage, and the earliest are the output gate's ``be_axis_tid``
registers and the statistics counters of register tap 0.

What the probe scripts read is not committed: they ran in the scratch
session only. The whole top of 4dcad99 is built by ``make signoff`` (run
record to follow); its routed figures decide.

make signoff at 4dcad99
-----------------------

Started from an empty build folder (a fresh checkout; the earlier build
was not on this machine). The lane's inputs have the same content as at
2474b29, and the lane was built again from empty: ``lane_final`` passed in
13,469 s (3 h 44 min, against 1 h 49 min at 2474b29), of which detailed
routing 3 h 25 min (89,164 s of CPU). The router went the same way as at
2474b29, marker for marker at the iterations recorded there::

  Start 0th optimization iteration.   Number of violations = 8417.
  Start 1st optimization iteration.   Number of violations = 1576.
  Start 2nd optimization iteration.   Number of violations = 1173.
  Start 3rd optimization iteration.   Number of violations = 84.
  Start 4th guides tiles iteration.   Number of violations = 14.
  Start 5th guides tiles iteration.   Number of violations = 10.
  Start 6th guides tiles iteration.   Number of violations = 10.
  Start 7th stubborn tiles iteration. Number of violations = 0.

The guide-tile iterations ran on about one thread each (31 min for the
fourth). The lane's sign-off (``signoff_lane``, 632 s)::

  PASS  slack        42 of 42 items passed, 86 s
  PASS  clocks       13 of 13 items passed, 172 s
  PASS  drc          3 of 3 items passed, 506 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wba_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

so the lane repeats within the record bar from an empty folder (hold
+3.7 ps at FF, 16,872 placed cells, 10.967 mW, as recorded). The lock reads
N/A because this checkout lay outside the project folder.

The top's tree stage, with the routed lane's views (lane insertion 178.7 to
224.1 ps, balanced at 201.4 ps)::

  wba: 547 clock leaves delayed by 617 stages in all
  wba: core_clk target 578.6 ps at SS, one delay stage 21.6 ps
  wba: 791 port registers, 479 of them behind the inputs
  wba: before the port delays, port registers at slow: 523.8 to 562.5 ps against a mean of 537.2 ps (worst 25.3 ps off), 0 of 791 more than 62.5 ps off
  wba: before the port delays, port registers at fast: 328.0 to 357.2 ps against a mean of 337.5 ps (worst 19.6 ps off), 0 of 791 more than 62.5 ps off
  wba: 0 groups of port registers delayed
  wba: 26 memory clock pins 572.6 to 626.9 ps
  wba: balance miss, core_clk taps up to 48.3 ps off the target of 578.6 ps

Lane taps came at 575.6 to 577.3 ps, register taps at 569.0 to 586.4 ps
and gate taps at 572.6 to 585.0 ps. The miss is the memories': each hangs
on the input net of its nearest register leaf, which the leaf balance had
put behind delay stages, and the memory lift moves a memory only above a
``clkbuf_`` or ``clk_split_`` driver, so none moved. Commit d340161 hangs
a memory at the top of its leaf's delay chain. The run was stopped in
global route and ``make signoff`` started again at d340161: the lane was
not rebuilt (its key matched), its sign-off ran again, and the top started
from empty.

make signoff at d340161
-----------------------

The top's tree stage (16 min 21 s), with memories hung above the leaf
delays::

  wba: 547 clock leaves delayed by 617 stages in all
  wba: core_clk target 578.6 ps at SS, one delay stage 21.6 ps
  wba: before the port delays, port registers at slow: 523.8 to 557.3 ps against a mean of 537.6 ps (worst 19.7 ps off), 0 of 791 more than 62.5 ps off
  wba: before the port delays, port registers at fast: 329.2 to 357.2 ps against a mean of 337.8 ps (worst 19.4 ps off), 0 of 791 more than 62.5 ps off
  wba: 26 memory clock pins 559.9 to 597.5 ps

The memories now lie within one delay stage of the target and the stage
reports no balance miss; lane taps 575.6 to 577.3 ps, register taps 569.1
to 588.0 ps. The run was stopped in global route at the end of this
working session, before detailed routing, which takes about two hours
here. Its build folder keeps the key in ``inputs.partial``, so the next
``make signoff`` on a commit of the same flow resumes at global route. No
routed figure of this flow exists yet; the release 1.1 figures stand.

Global route (5_1_grt, resumed at d340161, 32 min 39 s, 8 threads): no
overflow on any layer (M2 24.3%, M4 26.6%, M6 18.2% used; 930,554 um of
wire). Setup read -188.2 ps at SS with global-route parasitics before
repair, on the statistics counters' drop counts, and the stage's repair
brought it to +40.0 ps with 1,081 hold buffers (hold +10.0 ps at FF)::

  wba: after the second repair
  worst slack max 40.0
  worst slack min 10.0

A probe script in a scratch folder (not committed) read the clock arrivals
of 5_1_grt.odb with global-route parasitics, as ``::wba_ports`` reads them
at the tree stage (midway between early and late, macros excluded)::

  grtprobe slow registers 13108: 478.9..539.3 skew 60.4 mean 511.4
  grtprobe fast registers 13108: 280.6..335.1 skew 54.5 mean 306.0
  wba: 791 port registers, 479 of them behind the inputs
  wba: grtprobe port registers at slow: 478.9 to 525.5 ps against a mean of 511.4 ps (worst 32.5 ps off), 0 of 791 more than 62.5 ps off
  wba: grtprobe port registers at fast: 287.8 to 315.6 ps against a mean of 306.0 ps (worst 18.2 ps off), 0 of 791 more than 62.5 ps off

The earliest port registers are still the read engine's ``be_axis_tdata``
registers on leaves of its output-register gate (478.9 to 481.5 ps), the
latest the event queue's (523.8 to 525.5 ps). The top's registers spread
60.4 ps at SS against 97.9 ps in the scratch top of the same tree with the
lane's placed views, and against 503.3 to 624.8 ps (121.5 ps) for the tree
of 09dd27d at global route. The same probe tried threshold-voltage swaps
of the early registers' leaf buffers; ``replace_cell`` drops the estimated
parasitics of the nets it touches (setup read -675.7 ps after 25 swaps), so
that reading says nothing, and no swap is in the flow.

The same scratch probe read the clock pins at global route (latest arrival
at SS, earliest at FF): the eight lanes' ``core_clk`` pins at 329.9 to
351.6 ps at SS (21.7 ps apart; 173.1 to 188.9 ps at FF), against 318.0 to
376.0 ps for the tree of 09dd27d; the 16 bank memories at 534.4 to
567.5 ps at SS. With the lane's own insertion of 178.7 to 224.1 ps at SS
(its final views), the lanes' flops would come at about 508.6 to 575.7 ps
and the top's registers at 478.9 to 539.3 ps: about 97 ps of skew and
576 ps of insertion in this estimate, against 100 and 595 ps. Only the
routed top's flat timing (``make check-flat``) decides.

Detailed routing (5_2_route, 8 threads) was stopped with the session in
its ninth iteration and ran again from the global-route database in the
next session (``make signoff`` at 64bfe4c, same key, from 09:12 UTC). It
repeated the stopped run marker for marker and ended with no marker after
4 h 57 min (806,032 um of wire, 875,536 vias; peak 26.9 GB)::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 50:42:04, elapsed time = 04:57:14, memory = 21473.72 (MB), peak = 26909.29 (MB)

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          41,267       59.2
1          8,051        78.9
2          6,927        60.0
3          539          37.1
4          213          15.5
5          130          10.2
6          76           10.8
7 (guide)  22           19.0
8 (guide)  16           2.1
9          0            4.3
========== ============ ==============

The first three iterations take two thirds of the time and leave more
markers than the 30,159, 4,654 and 3,010 of the first routed top of the
run record Top routing (also eight threads); the cause is not yet read.

Routed top, first ECO stage
---------------------------

The first swap stage (``5_4_eco``, on the routed top's own extraction)
read 144 setup misses, the worst -89.4 ps at SS (the top of 09dd27d:
-52.8 ps on 78), and 21 hold misses, the worst -3.8 ps at FF; 543
threshold-voltage swaps for setup and 51 for hold in nine rounds left 8
setup misses (worst -10.2 ps) and no hold miss::

  eco before: 144 setup misses (worst -89.38 ps at SS), 21 hold misses (worst -3.84 ps at FF)
  eco: 543 swaps for setup and 51 for hold in all
  eco after: 8 setup misses (worst -10.16 ps at SS), 0 hold misses (worst none ps at FF)

The repair stage (``5_5_eco_repair``) then found 42 endpoints to repair
and 11 slew violations, changed 56 cells and routes the whole top again
(75,909 nets); it was running when the session stopped, and ``make
signoff`` on a commit of the same flow resumes the top there.

The scratch probe read the clock arrivals of ``5_4_eco.odb`` with its own
extraction (``5_4_eco.spef``, both corners), as sign-off reads them
(midway between early and late, macros excluded). These are the routed
figures of this tree, read before the repair stage; they are not sign-off
figures::

  routedprobe slow registers 13108: 457.3..543.4 skew 86.1 mean 506.2
  routedprobe fast registers 13108: 267.3..343.3 skew 75.9 mean 308.6
  wba: routedprobe port registers at slow: 458.3 to 517.4 ps against a mean of 506.2 ps (worst 47.9 ps off), 0 of 791 more than 62.5 ps off
  wba: routedprobe port registers at fast: 280.6 to 316.7 ps against a mean of 308.6 ps (worst 28.0 ps off), 0 of 791 more than 62.5 ps off

- Port registers: worst 47.9 ps off the mean at SS and 28.0 ps at FF,
  none over the 62.5 ps bar (release 1.1's tree: 80.1 ps at SS, 96 over).
  TT was not read.
- The earliest registers are still the read engine's ``be_axis_tdata``
  and ``be_axis_tid`` registers on leaves of its output-register gate
  (``out_clk``), from 458.3 ps; at global route they came at 478.9 ps, so
  routing made that gate's tree 20 ps faster. The latest are the read
  engine's and event queue's registers on register tap 5 and a write-path
  FIFO gate, 512.9 to 517.4 ps, and ``u_xrdy_gen.queue_wr[0]`` on tap 0
  at 517.4 ps.
- The top's registers span 457.3 to 543.4 ps at SS (86.1 ps; 60.4 ps at
  global route).
- The eight lanes' ``core_clk`` pins: 337.8 to 363.1 ps at SS (25.3 ps;
  lanes 4 and 5 latest, 6 and 7 earliest), 183.1 to 201.5 ps at FF.
  Release 1.1's tree reached them up to 59 ps apart.
- The 21 memories: 516.2 to 571.2 ps at SS.
- With the lane's own insertion of 178.7 to 224.1 ps at SS, the lanes'
  flops would come at about 516.5 to 587.2 ps. The block would then span
  about 457.3 to 587.2 ps: insertion under 595 ps, but about 130 ps of
  skew against 100 ps. The early end is the output-register gate's tree.
  This is an estimate from the top's extraction and the lane's figures,
  not ``make check-flat``, which needs the final database.
