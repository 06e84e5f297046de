Last swaps on the routed top
============================

Commit 0e39a72 adds a last ECO stage to the top (``5_7_eco.odb``,
``flow/wba_top/eco_final.tcl``) for the two misses that the release 1.0
top kept and that the swap rounds of ``flow/scripts/eco.tcl`` cannot
reach:

- setup -2.1 ps at SS on five statistics counters
  (``u_stats.drop_count[41..57]``) fed by the core reset synchronizer. Read
  on ``5_6_eco.odb`` with its own extraction, the data path was SLVT from
  the launching flop to the endpoint (21 buffers, 1,074 ps), and the swap
  rounds never take the capturing register, whose flops were LVT
  (``SDFHx1_ASAP7_75t_L``).
- one SI pin at 322.2 ps of slew at SS against 320 ps
  (``u_core.u_read_engine.g_skid[1].entry[142]``), driven by the LVT flop
  ``entry[118]`` over 23.2 fF of wire (81 um); the swap rounds do not read
  slew.

The stage swaps each capturing register of a setup miss (within the ECO's
10 ps margin) and each driver of a pin over 95% of the slew limit one
flavour faster, and undoes a swap that leaves less than 5 ps of hold slack
at FF on the cell. Swaps move no wire, so the second round's extraction
(``5_6_eco.spef``) still holds.

How it was run
--------------

The stage and the flow's ``finish`` were run on a copy of the release
build's top (the top of 09dd27d's flow, whose inputs up to ``5_6_eco.odb``
are the same at 0e39a72), in a checkout of 0e39a72 with its own build
folder, by ``make top-final`` after the copied files were given one date.
This is the layout that ``make signoff`` at 0e39a72 would give, since the
stages before the new one read the same inputs; a whole ``make signoff`` at
this commit has not been run.

The stage's own lines (``5_7_eco.log``)::

  eco_final before: 5 setup misses (worst -2.14 ps at SS), 0 hold misses (worst none ps at FF), 1 pins over 320.0 ps of slew at SS (worst 322.20 ps)
  eco_final: u_stats.drop_count[41]$_SDFFE_PN0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
  (the same for drop_count[42], [43], [44] and [57])
  eco_final: _071870_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L
  eco_final: u_core.u_read_engine.g_skid[1].entry[118]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
  eco_final: u_merge_pair0.u_queue.out_beat[256]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
  eco_final: 8 swaps
  eco_final after: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF), 0 pins over 320.0 ps of slew at SS (worst none ps)

A failed first sign-off
-----------------------

The first ``signoff run`` on that layout failed LVS: ``gds/cells: 204610
cells differ between the GDS and the database``. Every mirrored cell of the
GDS lay 0.27 um off its place. The copied build kept the flow's
``objects/.../klayout.lyt``, whose LEF paths are relative with a fixed
depth; the copy's folder lies one level deeper, so the GDS merge read no
standard-cell LEF ("Macro not found in LEF file: INVx1_ASAP7_75t_R -
creating dummy macro" in ``6_1_merge.log``) and placed mirrored cells by
dummy outlines. With ``klayout.lyt`` and the GDS removed, ``make
top-final`` wrote them again; the new GDS differs from release 1.0's by
exactly the 8 swapped cells (compared instance by instance in KLayout).
The flow itself is not affected: a build made in its own folder writes its
own ``klayout.lyt``.

Sign-off
--------

``signoff run signoff/wba_top.toml --record`` (with the pending rows of
the slack and the slew removed)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  OPEN  clocks       11 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.080119 ns (at most 0.0625), u_core.u_read_engine.be_axis_tdata[44]$_DFF_P_/CLK at 0.4452, mean 0.5253; 96 of 791 port registers over
        fail port_skew/func/TT/core_clk: 0.063836 ns (at most 0.0625), u_core.u_read_engine.be_axis_tdata[44]$_DFF_P_/CLK at 0.3342, mean 0.3981; 20 of 791 port registers over
  SIGNOFF OPEN wba_top (not signed off): 27 passed; open: clocks

Figures (``runs/signoff.csv``): setup +0.18 ps at SS (function mode; TT
+164.4 ps, FF +235.7 ps), hold +4.0 ps at FF (+22.7 ps at SS), shift mode
setup +708.8 ps and hold +4.0 ps; 253.98 mW at TT; die, wire length and
cells as release 1.0 (113,706 um2, 821,520 um, 71,919 placed cells).
The setup margin is 0.18 ps: the stage's own view and sign-off's agree
to within 0.01 ps on this top, as they did on release 1.0's.

The own checks on the same layout: ``make check-flat`` passes its slack
in every mode and corner (function mode at SS setup +0.2 ps, hold
+22.3 ps; at FF +229.3 and +2.9 ps; shift mode at SS +708.8 and +22.3 ps,
at FF +983.0 and +2.9 ps) and fails on core_clk insertion and skew alone
(623.7 ps and 145.4 ps at SS, unchanged, since no clock cell was swapped).
``make check-slvt``, ``check-layout``, ``check-shift-paths``,
``reset-xcheck``, ``reset-xcheck-netlist`` and ``scan-sim`` pass.

Views and clock report
----------------------

On the same build, ``make views`` took 218 s and ``make views-check``
89 s; the top's views read back in one OpenSTA session at SS give setup
+0.18 ps and hold +22.67 ps in function mode and +708.84 ps and +25.73 ps
in shift mode, equal to sign-off's SS figures; both GDS files read back
against their abstracts (470.016 x 241.920 um and 48.006 x 146.340 um).
``make clock-report`` (307 s) wrote a report whose tables equal those of the
committed ``runs/clock_report.txt`` of release 1.0's build (compared by diff below the header);
the committed file is kept.

Port skew: a clock-cell swap, not finished
------------------------------------------

The port-skew miss is the tree's: the early ``be_axis_tdata`` registers
are 80.1 ps before a mean of 525.3 ps (``mean_clock_arrival core_clk
slow`` in the ECO session gives the same 525.33 ps). A draft extended the
last stage: for each port register more than 54.5 ps before the mean,
swap the lowest clock cell of its path one flavour slower, undoing a swap
that adds a setup or hold miss or a clock slew over 70 ps at SS. Its first
form searched every port for its registers and had not printed after an
hour; the second, which searched only registers earlier than the bound,
had not printed its candidates after 8 minutes. Both were stopped, and the
draft is not in the flow.

The branch of 10% derating
--------------------------

A ``make signoff`` of 0e39a72 with global route's layer derating at 10%
(commit d442a56, on a branch; the lane's key matched, so only the top was
rebuilt) reached detailed routing, where the machine's memory stopped it at
the first iteration's 40% (27.5 GB resident, beside the sign-off runs of
this record): the fifth such stop. Its build folder keeps the key in
``inputs.partial``, so the next ``make signoff`` on that commit resumes at
detailed routing. The 10% setting stays unmeasured after global route.
