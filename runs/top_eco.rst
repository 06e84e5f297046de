Top ECO: repair on the routed top
=================================

The routed top of ``make signoff`` on a20b5fd missed sign-off on slack and
slew alone once the size limit moved to 110,000 cells: setup -10.0 ps at SS
on ``u_core.u_write_path.s3_fwd1`` to ``ev_err``, hold -12.3 ps at FF on
four inputs of bank 2's memories, and 10 pins over the 320 ps slew limit at
SS (run record Whole make signoff). The threshold-voltage swaps of the ECO
stage had done what they could: every cell on the ``ev_err`` path but the
capture flop is already SLVT, its last 64 ps are wire, the memory inputs'
paths are already at RVT, and no swap mends slew.

Cause
-----

``ev_err`` is driven over a long wire (``wire21157``, 36.4 fF, 192 ps of
slew at the flop's D pin). The hold misses at bank 2 come from the write
path's ``s4_data`` registers straight into the memories' ``wd_in`` pins,
where routing took back the 10 ps margin that repair at global route had
left. ``scan_clk_mid2/A`` is the input of the repeater halfway from the scan
clock's root to its eastern group, 348.5 ps at SS: one repeater is too few
for that run. In the stage's own reading (the flow's SDC with ``scan_en``
free, parasitics extracted from the routed database) the top had::

  eco repair before: 1 setup misses (worst -10.0 ps at SS), 52 hold misses (worst -22.21 ps at FF), 10 slew violations

Fix
---

A new stage, ``flow/scripts/eco_repair.tcl``, runs after the swaps. It reads
the routed parasitics for every net and estimates only the nets that it
changes, then runs ``repair_design`` with a 5% slew margin and
``repair_timing`` for setup (10 ps margin) and hold (5 ps margin). Unchanged
cells are locked while the new ones are legalized::

  [INFO RSZ-0038] Inserted 13 buffers in 14 nets.
  [INFO RSZ-0043] Swapped pins on 1 instances.        (ev_err: -10.0 to +10.0 ps in the stage's estimate)
  [INFO RSZ-0046] Found 107 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 58 hold buffers.
  eco repair: 95 cells new, moved or resized

First routing: changed nets only
--------------------------------

The first trial destroyed the wires of the 192 nets whose pins changed or
moved and let the router keep the rest. Its first iteration ended at 2,001
markers and the second at 1,641, of which 535 M1 and 1,079 M2 spacing
markers that did not move between iterations. In the third iteration it
stopped after 70 minutes::

  [ERROR DRT-1231] Pin u_core.u_write_path.g_tag\[75\].fields\[5\]$_DFF_P_/SI does not have access point

The router does not take up a routed database in a session of its own, as
the lane's routing ECO had shown (run record Lane routing).

Second routing: the whole top again
-----------------------------------

The stage now destroys every signal wire after the edits and routes the top
again from its global routes, on the flow's arguments and fourteen threads.
A second round of swaps (``flow/scripts/eco.tcl`` on the new routing, into
``5_6_eco.odb``) follows. The lane's earlier routing ECO, which also routed
everything again in a session of its own, left corner-spacing and
via-enclosure errors that its router did not report, and the cause was not
found. That session extracted parasitics before writing its database; this
stage does not, and sign-off's DRC decides.

The router's markers by iteration, from 30,776 to none in nine iterations
and 1 h 56 min on fourteen threads (the flow's own routing of this top:
30,703 to none in seven, 2 h 14 min)::

  30776  4973  3538  164  8  6  2  2  0

The second round of swaps then read the new routing::

  eco before: 2 setup misses (worst -10.35 ps at SS), 1 hold misses (worst -3.29 ps at FF)
  eco: 22 swaps for setup and 112 for hold in all
  eco after: 1 setup misses (worst -10.35 ps at SS), 0 hold misses (worst none ps at FF)

The repair stage did not read the flow's list of barred cells, and this
top's final netlist holds 82 ``HB4xp67`` hold buffers, a cell that the list
bars. The stage now sets the list (``set_dont_use``); this layout keeps
them.

Sign-off
--------

``signoff run signoff/wba_top.toml --record`` on the finished layout, with
the size and electrical rows gone from ``signoff/pending``::

  PASS  size         2 of 2 items passed
  PASS  electrical   13 of 13 items passed
  OPEN  slack        41 of 42 items passed
        fail setup/func/SS: -0.015416 ns (at least 0), be_axis_tready to u_core.u_read_engine.skid_count[0]$_SDFF_PN0_/D; 3 of 28488 endpoints miss, by 0.04078 ns in all
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  SIGNOFF OPEN wba_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

============================== ===================================== =====================================
Figure                         a20b5fd (make signoff, recorded)      ECO stages of this flow (recorded)
============================== ===================================== =====================================
setup, SS, function mode       -10.0 ps, 1 endpoint (``ev_err``)     -15.4 ps, 3 endpoints
hold, FF                       -12.3 ps, 4 endpoints, both modes     +2.7 ps
hold, SS                       +10.4 ps                              +8.0 ps
pins over 320 ps at SS         10, worst 348.5 ps                    0
verdict                        OPEN: size, slack, electrical         OPEN: slack
IR drop, VDD and VSS           1.74%, 1.62%                          1.74%, 1.61%
power at TT                    253.6 mW                              253.6 mW
============================== ===================================== =====================================

The three endpoints that miss are ``be_axis_tready`` to the read engine's
``skid_count[0]`` (-15.4 ps), ``cmd_valid`` to the transfer-ready
generator's ``cmd_ready`` (-15.0 ps) and ``s3_fwd1`` to ``ev_err``
(-10.3 ps). The first runs from a port whose budget is referred to a
register clocked at 551 ps, through six hold buffers (about 240 ps, one of
them an ``HB4xp67``), to a register that the tree clocks at 497 ps: the hold
buffers answer the port's minimum budget. The ``ev_err`` path's capture
register is clocked 111 ps ahead of its launch register. Both are parts of
the top's open core_clk skew, and the pin swap's gain on ``ev_err`` did not
survive the new routing.

Flat timing on the same databases (``make check-flat``, boundary nets
joined) passes at FF in both modes and in shift mode at SS; function mode at
SS misses setup by 18.2 ps on the same three endpoints and hold by 0.4 ps on
lane 7's PHY input (run record Flat timing across the hierarchy). The
block's core_clk insertion is 486.9 to 608.2 ps with 121.3 ps of skew
(``make clock-report``, ``runs/clock_report.txt``).

The whole ECO costs another detailed route: 2 h 3 min for the repair stage,
of which 1 h 56 min routing, so ``make signoff`` with it takes about 7 h
(lane 74 min, top about 5 h 40 min, sign-off 30 min).

Tree stage with the lanes' own trunk
------------------------------------

The committed tree hooks (66aacbb) give the eight lane taps a tree of their
own and space the scan clock's repeaters at most 50 um apart. Their tree
stage, run in a scratch folder on a20b5fd's placement, balanced the lanes'
groups (each lane pin's arrival plus the lane's 200.7 ps) within 2.1 ps,
against 10.8 ps with one shared tree; routed, the shared tree had put the
lanes' pins 47 ps apart. The gated taps still missed their target by up to
37.5 ps (35.0 ps before)::

  wba: clk_core_lane_tap7         555.5 ps      (shared tree: 548.8 ps)
  wba: clk_core_lane_tap3         556.6 ps      (shared tree: 559.6 ps)
  wba: clk_core_lane_tap0         557.6 ps      (shared tree: 551.2 ps)
  wba: balance miss, core_clk taps up to 37.5 ps off the target of 560.4 ps
  wba: _054087_ reaches its 10 loads through 30 buffers

This tree has not been routed.
