Top of the committed flow
=========================

``make signoff`` at 09dd27d rebuilt the top from an empty folder with the
lane of 2474b29 (48.006 x 146.34 um), on the outline of 470.016 x 241.92 um,
with b6779aa's tree hooks and 18% layer derating. It ran through detailed
routing and the first round of swaps, and was stopped in the repair stage
(``5_5_eco_repair``) at the end of a working session. The next ``make
signoff``, on adeba69's checkout with ``build/`` kept and the top's inputs
unchanged, found the matching key in ``inputs.partial`` and resumed the top
at that stage (section Repair, swaps and sign-off below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement, resizing
     - 12 min 35 s
     - 
   * - clock tree
     - 8 min 6 s
     - taps 558.2 to 582.8 ps, memories 534.7 to 603.2 ps, target 566.1 ps (SS, placement parasitics)
   * - global route and its two repairs
     - 18 min 39 s
     - 4 rounds, 950,826 um; setup +14.2 ps, hold +10.0 ps (estimate)
   * - detailed routing, 14 threads
     - 1 h 23 min
     - 37,152 markers at the first iteration, 4,914 at the third, 0 at the eighth
   * - swaps on the routed parasitics (``5_4_eco``)
     - 3 min
     - setup 78 misses (-52.8 ps) to 11 (-3.3 ps) at SS, hold 37 misses (-21.2 ps) to 13 (-21.7 ps) at FF, 408 swaps

The fourth routed top came out of detailed routing at -102.0 ps (268
misses) after 2 h 19 min; this one at -52.8 ps (78 misses) after 1 h 23
min.

Clock arrivals after routing
----------------------------

``make clock-report`` and ``make check-flat`` were pointed at the swapped
database (``CHECK_TOP_NETLIST`` and ``CHECK_TOP_SPEF`` set to a netlist
written from ``5_4_eco.odb`` and its extraction; the lane of 2474b29). This
is not the final layout: the repair stage had not run.

.. list-table::
   :header-rows: 1

   * - core_clk, SS
     - Min (ps)
     - Max (ps)
     - Skew (ps)
   * - lanes 0 and 1
     - 565.3, 569.5
     - 594.4, 598.6
     - 29.1 each
   * - lanes 2 and 3
     - 588.7, 591.5
     - 617.8, 620.6
     - 29.1 each
   * - lanes 4 and 5
     - 555.5, 553.8
     - 584.7, 582.9
     - 29.1 each
   * - lanes 6 and 7
     - 532.3, 528.2
     - 561.4, 557.3
     - 29.1 each
   * - top registers
     - 477.2
     - 627.8
     - 150.6
   * - top memories
     - 483.7
     - 596.2
     - 112.5
   * - whole block
     - 477.2
     - 627.8
     - 150.6

rx_clk skew is 7.5 ps in every lane. Flat timing in function mode: setup
-7.4 ps at SS (``u_merge_pair3.u_queue.tail_q[330]``), hold -5.1 ps at FF
(bank 2's memory address input); in shift mode the same hold miss at FF,
and SS passes.

The lanes' own trunk gave the eight lane pins 357.4 to 359.1 ps at the tree
stage; routed, the lanes' flops are offset by up to 63 ps from lane to lane
(the within-lane skew is the same 29.1 ps), and lanes 2 and 3 are the
latest. Those two lanes lie under the band's most congested stretch (x 120
to 190 um, where the trial at 25% derating overflowed), so the trunk's nets
there are the first suspects. The extracted trunk nets of the lanes' tree
(``5_4_eco.spef``, summed capacitance and segment resistance) point the
same way:

.. list-table::
   :header-rows: 1

   * - Net
     - Drives
     - C (fF)
     - R, segments summed (ohm)
   * - ``clk_core_lane_pair0_net``
     - lanes 0 and 1
     - 16.9
     - 2,126
   * - ``clk_core_lane_pair1_net``
     - lanes 2 and 3
     - 26.5
     - 3,243
   * - ``clk_core_lane_pair2_net``
     - lanes 4 and 5
     - 25.6
     - 2,452
   * - ``clk_core_lane_pair3_net``
     - lanes 6 and 7
     - 14.4
     - 1,871
   * - ``clk_core_lane_half0_net``
     - pairs 0 and 1
     - 34.7
     - 3,836
   * - ``clk_core_lane_half1_net``
     - pairs 2 and 3
     - 31.6
     - 2,364

Nets of the same shape came out with up to 1.8 times the capacitance and
1.7 times the resistance of their twins. Their routed layers and lengths
were not read in this session. The tree is worse after routing than a20b5fd's
(121.3 ps of skew on the recorded top), although its placement-stage
figures were better. The trunk needs its routing fixed (layers, length) or
checked before detailed routing, not only its placement-stage arrivals.

Repair, swaps and sign-off
--------------------------

The resumed ``make signoff`` took 1 h 33 min for the top's remaining
stages and 1 h 57 min in all (lane not rebuilt, its key matching; the
lane's sign-off, the top's and the own checks as in every run).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (stage's own reading)
   * - repair on the routed parasitics (``5_5_eco_repair``)
     - 1 h 28 min, of which detailed routing 1 h 23 min on 14 threads
     - before: 11 setup misses (-3.34 ps) at SS, 13 hold misses (-21.72 ps) at FF, 9 slew violations; 81 cells new, moved or resized; all 75,720 nets routed again, 37,308 markers at the first iteration, 0 at the eighth
   * - second swaps (``5_6_eco``)
     - 2 min
     - before: 6 setup misses (-2.25 ps), 1 hold miss (-0.64 ps); 10 swaps for setup and 21 for hold; after: 5 setup misses (-2.14 ps), no hold miss
   * - fill, GDS, final report
     - 3 min

``signoff run signoff/wba_top.toml --record`` on that layout (the first
reading, inside ``make signoff``, failed only its record check for the new
outline's figures, and on the three checks below):

::

  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_core.u_read_engine.g_skid[1].entry[142]$_DFF_P_/SI 0.3222 ns (at most 0.32)
  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.002139 ns (at least 0), u_rstsync_core.rst_n$_DFF_P_/QN to
        u_stats.drop_count[43]$_SDFFE_PN0P_/D; 5 of 28488 endpoints miss, by 0.007639 ns in all
  OPEN  clocks       11 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.080119 ns (at most 0.0625), u_core.u_read_engine.be_axis_tdata[44]$_DFF_P_/CLK
        at 0.4452, mean 0.5253; 96 of 791 port registers over
  SIGNOFF OPEN wba_top (not signed off): 26 passed; open: slack, clocks, electrical

Figures written to ``runs/signoff.csv``: die 113,706 um2, core 112,277 um2,
cells 11,070.6 um2 outside the lanes and memories, 821,520 um of wire,
253.98 mW at TT, setup -2.1 ps and hold +4.0 ps.

The five setup misses run from the core reset synchronizer through 21
buffers to the statistics counters (1,074 ps of data path): the launch
flop is clocked at 623.3 ps under register tap 2 and the capture flops at
466.8 ps under register tap 0 (sign-off's SS report), 156.5 ps apart. The
port-skew miss is the same spread seen from the ports: the read engine's
``be_axis_tdata`` registers behind its gated trees are the earliest. The
earlier recorded top (a20b5fd's tree) passed the port-skew check and missed
setup by 15.4 ps. The slew miss is one scan-input pin 2.2 ps over, on a
net that the repair stage left with a 5 ps margin before it routed the top
again; the swaps after it do not read slew.

The own checks of the same run: flat timing in function mode at SS fails
(setup -2.1 ps on the same five endpoints, TNS -7.6 ps; core_clk 478.3 to
623.7 ps, skew 145.4 ps); function mode at FF (setup +229.3 ps, hold
+2.9 ps) and shift mode at SS (+708.8 ps, +22.3 ps) and FF (+983.0 ps,
+2.9 ps) pass. Scan shift (41 chains), both reset checks, the shift-path
proof, SLVT share (lane 5.2%, top 7.9%, block 6.1%) and layout (lane
53.4% routed, 8 lanes and 21 memories, gaps 9.882 um between lanes and
at most 10.010 um between memories) pass. ``make clock-report`` on the
final netlists: ``runs/clock_report.txt``.

IR feed points of the new outline
---------------------------------

The top's IR check feeds each rail at the points in
``signoff/wba_top.sources.toml``, which ``scripts/bump_sources.tcl`` writes
from the top's grid and the bump pattern of ``flow/wba_top/bumps.tcl``. The
committed file still held the pad rows of the earlier outline (233.28 um
tall: rows at 12.28 + 40k um), while the bump pattern puts the top pad row
21 um below the north edge, so on the 241.92 um outline the rows lie at
20.92 + 40k um. The M9 straps run the full core height, so every old point
still lay on a strap and the check ran, but 8.64 um off the pads. The
sign-off runs above used the old points: VDD 2.12% (14.8 mV, at
``clk_core_memory17``), VSS 1.51% (10.5 mV). The file was written again
from the release build's ``6_final.odb`` (846 points a rail, as before),
and ``signoff run signoff/wba_top.toml --only ir --out build/signoff_ir``
gives VDD 1.75% (12.3 mV, same buffer) and VSS 1.52% (10.6 mV), against
2.6%. The release runs were made after the change.
