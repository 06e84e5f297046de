Top clock tree
==============

The top's tree was built by ``make top-cts`` on the placed top of this
session, with the lane's views written from the lane's clock-tree stage
(``4_cts``), one corner a session. The views give the lane's ``core_clk``
insertion as 200.9 to 252.2 ps at SS and 127.8 to 167.2 ps at FF, and its
``core_clk`` pin 13.7 fF.

Trunk
-----

``flow/wba_top/pre_cts.tcl`` builds the trunk from the band's centre: a root,
two halves, four pair nodes and eight lane taps, each driving one lane's
``core_clk`` pin. Above each lane a chain of six stages ends in the register
tap, small clock gates hang off its second stage, and each gate with more than
60 registers gets a tap of its own. The tool's tree is then built below the
306 tap, gate and other clock nets (``clock_tree_synthesis -clk_nets``).
``flow/wba_top/post_cts.tcl`` puts delay stages (22.3 ps each at SS) in front
of the early taps, aiming at the latest group, and hangs the 26 memory clock
pins on the register tree, each by a buffer of its own.

Three development runs on the session's first placement showed what the
taps need. Taps of BUFx16f were skipped by the tool (CTS-0105), so they are
BUFx4f. With the placement-stage lane view (539 fF on ``core_clk`` and no
tree inside) the balancing asked for ten delay stages on a register tap, so
the top is built only with views that have the lane's tree.

Result
------

After balancing, the tap groups' mean arrivals at SS were::

  wba: core_clk target 595.0 ps at SS, one delay stage 22.3 ps
  wba: clk_core_lane_tap3         584.1 ps
  wba: clk_core_lane_tap2         596.1 ps
  wba: clk_core_register_tap7     606.7 ps
  wba: clk_core_register_tap1     586.2 ps
  wba: clk_core_gate_tap6         580.2 ps
  wba: 26 memory clock pins 596.0 to 622.9 ps

The lane taps count the lane's slowest insertion (252.2 ps), so every group
mean lies between 580 and 607 ps, and the latest registers and memories come
after the 595 ps limit. Aiming at the latest group ratchets every tap up by a
stage; aiming at the lanes' mean would save about 20 ps. The flat insertion
and skew are taken from flat timing.

Repair after the tree inserted 6,071 hold buffers for 4,107 endpoints (the
development run with placement-stage views needed 23,971) and left one
setup miss of -77.7 ps at SS, into ``u_release.be_cred_ready`` from its
port; global routing's repair took the worst setup to -24.9 ps.

Global routing
--------------

Global routing of the top ended with no overflow (usage 15.9%, M4 the
fullest at 28.1%). Its repair took 32 minutes and brought the worst setup
slack to -24.9 ps (TNS -3,106.7 ps). The flow's metrics report that follows
then ran for over 15 minutes in one call, on six cores, before the run was
stopped::

  #2  sta::Search::findFilteredArrivals(bool) ()
  #3  sta::Search::findPathEnds(sta::ExceptionFrom*, ...)

This is the filtered path search that does not end when an input selects
the clock ahead of a port budget's reference pin (the scan clock muxes).
The top now skips the flow's metrics reports, and its repair at global route
is left to the ECO stage on the routed database. Global routing then took
8 minutes, and detailed routing followed on eight threads.

Detailed routing of the top was stopped 17 minutes into its first iteration,
at 40% with 6,943 violations and 18 GB, when the machine ran short of memory
beside the lane's routing and the CI run. The top has no routed database
from this pass.

Second tree: lanes balanced at their mean
-----------------------------------------

The tree was built again on the same placement with the lane's views from
its routed database (the first routed lane, before its ECO), which give the
lane's ``core_clk`` tree paths as 180.5 to 227.0 ps at SS. The balancing
now counts each lane at the midpoint of that range (203.8 ps) instead of its
longest path, so the lanes' flops straddle the top's registers::

  wba: lane core_clk insertion 180.5 to 227.0 ps from .../wba_lane_slow.lib, balanced at 203.8 ps
  wba: core_clk target 560.2 ps at SS, one delay stage 22.3 ps
  wba: clk_core_lane_tap3         552.9 ps
  wba: clk_core_lane_tap2         563.6 ps
  wba: clk_core_register_tap7     572.0 ps
  wba: clk_core_register_tap1     551.4 ps
  wba: clk_core_gate_tap5_0       586.6 ps
  wba: 26 memory clock pins 561.1 to 588.2 ps
  wba: balance miss, core_clk taps up to 26.9 ps off the target of 560.2 ps

The target fell from 595.0 to 560.2 ps, and the latest memory from 622.9 to
588.2 ps (placement parasitics, SS). The three taps of the largest clock
gate under tap 5 were not in the first balancing round and end 26.9 ps late.
Hold repair after the tree needed 5,491 buffers (6,071 before).

The setup miss into ``u_release.be_cred_ready`` stayed (-75.4 ps, the only
failing endpoint). Its path::

  625.0 1181.1 v input external delay
         1229.5 v be_cred_valid (in)
   31.3  1260.8 v input627/Y (BUFx12f_ASAP7_75t_SL)       at x = 381 um
   52.0  1359.5 v rebuffer7016/Y (BUFx6f_ASAP7_75t_SL)    at x = 296 um
   71.2  1430.6 v rebuffer7008/Y (BUFx12f_ASAP7_75t_SL)   at x = 186 um
   59.7  1490.4 ^ _102482_/Y (AOI21x1_ASAP7_75t_SL)       at x = 76 um
  180.3  1721.6 ^ u_release.be_cred_ready$_SDFF_PN0_/D    at x = 376 um
                -72.8 slack (VIOLATED)

The register's D cone sits with the release unit's control, about 300 um
west of the back-end ports, while its output pulls the register to its port,
so the input crosses the core twice. ``flow/wba_top/register_moves.tcl`` now
moves the register next to its D driver: in the tree's hook before the tree,
and in the ECO stage on a routed database, where it takes the nearest
register leaf's clock. The input then crosses once, and the crossing that is
left is a register path with a whole cycle.

Third tree: taps checked against the routed top
-----------------------------------------------

The fourth routed top (a20b5fd with its ECO stages) was timed flat at SS
with both levels' extracted parasitics, and each core_clk sink was traced
back to its tap (``make clock-report``'s reading; the grouping was a
scratch script). Two faults of the tree stage showed:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - Max (ps)
     - Mean (ps)
   * - register tap 2, unsplit leaves
     - 1,075
     - 557.3
     - 584.0
     - 567.9
   * - register tap 2, split leaves
     - 36
     - 579.9
     - 606.5
     - 593.6
   * - gate tap 3_1, unsplit leaves
     - 200
     - 552.5
     - 573.3
     - 561.9
   * - gate tap 3_1, split leaves
     - 116
     - 579.8
     - 603.6
     - 588.0
   * - gate tap 5_2 (large skid gate)
     - 145
     - 486.9
     - 540.3
     - 520.8

The split of wide leaves came after the balance and put a buffer below each
half, a stage that no tap allowed for: the block's latest registers
(606.5 ps) sat behind such splits. The large gates' taps ended wherever
their pair node put them: early here, 42 to 47 ps late on the new outline.

b6779aa splits a wide leaf by a copy of its buffer on the same input net,
ahead of the balance, moves a gate tap that ends more than a stage late up
the trunk (pair node, then half node), and moves a memory that ends more
than a stage late one level up its register tree (up to three times). On
the new outline's placement (scratch build of 2474b29, tree stage, SS,
placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Taps (ps)
     - Memories (ps)
   * - 2474b29's hooks
     - 558.2 to 613.5 (skid gates 608.6 and 613.4)
     - 576.9 to 618.9
   * - skid gates moved up to the half node
     - 558.2 to 575.4
     - 576.9 to 618.9
   * - memories on the register taps, balanced as taps
     - target raised from 566.1 to 606.4 ps; not kept
     - 
   * - memories moved up when more than half a stage late
     - 558.2 to 582.8
     - 527.6 to 605.6
   * - memories moved up when more than a stage late, at most twice
     - 558.2 to 582.8
     - 534.7 to 605.6

Three memory clock pins still end 37 to 40 ps after the target: each move
of a memory loads the net that it joins and slows the rest, and the three
were within a stage when the second round ran. b6779aa allows a third
round, which has not been run on its own. These figures rest on placement
parasitics; the routed top of this flow has not been read.

The committed tree read by register at placement and global route
------------------------------------------------------------------

Scratch runs on the tree stage of ``make signoff`` at 09dd27d
(``4_cts.odb``), read with the top's function-mode constraints at SS. Each
of the top's 13,108 ``core_clk`` registers is traced up its clock net,
through clock gates, to the first buffer of the project's own tree (a
register tap, a gate tap or a split leaf), and its arrival is taken with
placement parasitics and with the parasitics of a global route run in the
flow's settings (18% derating, ``pin_access`` then ``global_route``):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Placement: min to max (mean), ps
     - Global route: min to max (mean), ps
   * - under register taps
     - 7,429
     - 554.6 to 638.2 (578.1)
     - 526.8 to 624.8 (571.8)
   * - behind small gates
     - 4,001
     - 548.7 to 587.4 (567.4)
     - 532.2 to 606.9 (577.2)
   * - behind large gates
     - 1,317
     - 542.6 to 666.1 (581.3)
     - 503.3 to 590.8 (556.3)
   * - under split leaves
     - 361
     - 548.1 to 653.0 (582.2)
     - 523.4 to 611.0 (553.6)
   * - all of the top's registers
     - 13,108
     - 542.6 to 666.1
     - 503.3 to 624.8

The lanes' ``core_clk`` pins, 357.4 to 359.1 ps with placement parasitics,
came 318.0 to 376.0 ps at global route: lanes 2 and 3 at 373.4 and 376.0
ps, lanes 6 and 7 at 323.5 and 318.0 ps. The routed and extracted top of the
same run read them 63 ps apart with the same order (clock report on
``5_4_eco``), so global route already shows the lane-to-lane spread that
routing gives, and the tree stage does not. The global routes of the
lanes' trunk show why (wire length in um)::

  lane tree  pair0   96.3   pair1  148.8   pair2  139.7   pair3   90.6
             half0  185.3   half1  165.3
  band tree  pair0   85.5   pair1  144.8   pair2  134.5   pair3  156.2

A pair node sits 2.5 um above its lanes' taps, 57.9 um apart in x, so each
pair net needs about 60 um. The router took 86 to 96 um for the outer
lane pairs and 140 to 149 um for the two inner ones, which climb to M6 and
M7 and come down again through M2 and M3 over lanes 2 to 5. The pair nodes
and the lane taps sit in the row just above the lanes, through which every
lane-to-band bus leaves its lane pins. The routed wire of the same run
(``5_4_eco``, counted in 5 um tiles against each layer's track count,
before the power grid and the 18% derating) is densest over lanes 2 and 4
to 5: M4 71 to 76% and M6 66 to 73% at x 120 to 160 um, y 170 to 190 um,
and M3 50 to 58% in the band's first 15 um at x 250 to 290 um, while M7 is
under 7% everywhere in the band.

Two causes remain after the trunk: the tree was not balanced at its
registers even at the tree stage (123.5 ps from earliest to latest with
placement parasitics, where the balance aimed the taps' means within
24.6 ps), and the spread inside a tap's own tree grows at global route
(register tap 2: 601.3 to 624.8 ps; register tap 1: 567.2 to 604.2 ps; the
large gate 6_0: 503.3 to 568.0 ps).

A trial that kept the clock trunk nets on M5 to M7 (``set_routing_layers
-clock M5-M7``; the flow's clock range is the platform's M4 to M7, and
the flow's own global route of the lanes' pair1 net still used 11.4 um of
M2 and 28.5 um of M3, so the range does not hold a net whose pins sit in a
full region) needed 17 extra
rounds against overflow, routed 1,026,795 um against 950,800 um, and took
the lane pins to 335.6 to 567.0 ps: the inner pair nets still used M2 to
M4 at their pins (lane pair1: 210.9 um) and the lane half node net 289.0
um. It was not kept. With M4 to M7, the trial's routes and arrivals are
the flow's own, as expected.

What this asks of the next tree: the pair nodes and the lanes' trunk out
of the lanes' pin row, and a balance after global route on the registers'
arrivals (the trunk's and the taps' spread both show there), not on the
taps' means at placement.
