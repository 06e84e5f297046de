Lane routing
============

The lane was routed by ``make lane-final`` (four threads) after the clock
tree of ``lane_cts.rst``.

Global routing
--------------

The first attempt ended in congestion on one net::

  M2  132025  35804  27.12%  1 / 0 / 6
  M3  197983  75434  38.10%  0 / 1 / 2
  M5  143179  13717   9.58%  0 / 1 / 8
  [ERROR GRT-0116] Global routing finished with congestion.

All 16 overflowing gcells belonged to ``lcfg_enable``. Its pin lay on M5 over
the frame store, and its load, an input hold buffer, sat at the memory's
north-west corner. Over the memory no horizontal layer below M5 is free, so
the router had no legal way west. ``-allow_congestion`` does not help, since
the incremental global routes after repair and power recovery allow none.
Every north port was then put west of the memory: the beat bus west of the
centre, the other 52 ports between the centre and the memory, on M5 and M3.
Global routing then ended with no overflow (usage 22.9%).

Detailed routing
----------------

Detailed routing converged slowly. Each of the first three iterations took
about 25 minutes:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          7,060        24
1          938          28
2          855          24
3          42           10
4          16           8
5          6            about 8
6          6            about 25
7          10           34
8          3            1
9          0            23
========== ============ ==============

The report at iteration 5 places the remaining markers on M3 and M4 next
to the supply nets, where the M2 to M5 via stacks of the grid meet signal
wires, and on one clock net beside a VDD strap::

  violation type: Metal Spacing
    srcs: net:net1245 net:VSS
    bbox = (11.4630, 69.6770) - (11.4660, 69.6910) on Layer M3
  violation type: Metal Spacing
    srcs: net:VDD net:clknet_0_u_elastic_buffer.g_entry\[1\].u_gate.gated_clk
    bbox = (29.5040, 20.2620) - (29.6080, 20.3040) on Layer M4

The picture of the lane after its tree (``wba_lane_cts.png``) shows the
other cause: at a placement density of 0.70 the cells stand in a column
packed to that density, which leaves the west side at the bottom and the
east side below the memory empty while the column's M2 and M3 fill up.

Detailed routing ended with no violation after ten iterations, about three
hours after it started.

A variant with one site of padding beside every cell,
two at global placement and a placement density of 0.60 started its first
iteration with 5,559 violations against 7,060, and was stopped to give its
cores to the others. The next lane run should spread the cells over the whole core (a density
near the 53% utilization), take that padding, and thin the grid's M2 to M5
via stacks where signal wires cross them.

ECO stage
---------

``flow/scripts/eco.tcl`` read the routed lane, extracted it and found::

  worst slack max 260.89
  worst slack min -5.52
  [INFO RSZ-0046] Found 202 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 202 hold buffers.
  eco: 1501 nets to route again

Its detailed routing was stopped in the first iteration, to leave time for
the lane's sign-off run, and the GDS of this pass comes from the routed
database before the ECO (``make lane-final``'s finish stage on a copy).

Sign-off
--------

``signoff run signoff/wba_lane.toml --record`` (configuration of af0b96b)
passed 24 checks, DRC, LVS, routing, IR drop, power, equivalence, clocks,
crossings and sdc among them, and failed three::

  FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_out[2], scan_out[3]
  FAIL  slack        fail hold/func/FF: -0.005162 ns ... 203 of 9884 endpoints miss
                     fail hold/shift/FF: -0.010789 ns ... 216 of 9884 endpoints miss
  FAIL  gatesim      fails from ones: ERROR: cycle 3: transfer 3 cycles after core_rst_n was asserted: valid 010 ready 011
  figures: setup_slack_ns=0.26013 hold_slack_ns=-0.010789 power_mw=10.969 cell_area_um2=3070.5 wire_length_um=80481

The first run had also failed crossings (entries named by RTL names that
synthesis had changed) and sdc (the shift mode's phy windows set against the
clock source instead of the mean arrival, and the clock walk stopped on the
tree's dummy loads); both were mended in af0b96b and pass. The stitch script
now buffers every scan port. The hold misses are the ECO's work. The gate
simulation from all ones shows the ports transferring at the third edge
after the core reset falls, an edge later than the specification allows.

Second run: padded placement
----------------------------

The lane was placed again with one site of padding beside every cell, at
global and at detailed placement, and a density of 0.65 (1f14df9). The
scan stitch of af0b96b put a buffer at every scan port. The tree needed
1,094 hold buffers and global routing's repair 300 more. Global routing
ended without overflow (M2 33.8%, M3 41.7%). Detailed routing took seven
iterations and 90 minutes on four threads, about half the first run's time:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          5,657        19.5
1          672          32.9
2          379          18.9
3          30           10.7
4          11           4.9
5          11           0.1
6          0            3.2
========== ============ ==============

Iteration 1 shared the machine with the CI run and the top's routing. The
grid's M2 to M5 via stacks, one pair of straps every 2.976 um, remain the
likely cause of the slow first iterations; the grid was not changed in this
run, since the top's lane straps are built on it.

Sign-off on this database before the ECO (``signoff run
signoff/wba_lane.toml``, no record): 24 checks pass, and gate simulation
and the port buffers now pass as well, so their pending rows were removed.
Setup is +291.5 ps at SS. Hold misses by 14.1 ps at FF in shift mode (148
endpoints) and 7.6 ps in function mode (142), the worst from ``scan_in[1]``
into ``u_elastic_buffer.read_addr[3]``'s scan input::

  OPEN  slack  fail hold/shift/FF: -0.014089 ns (at least 0), scan_in[1] to u_elastic_buffer.read_addr[3]$_SDFFE_PN0P_/SI; 148 of 9884 endpoints miss
  figures: cell_area_um2=3069.2 wire_length_um=88928 power_mw=11.007 setup_slack_ns=0.29154 hold_slack_ns=-0.014089

ECO routing
-----------

The ECO stage found the same misses on its own extraction (hold -9.01 ps,
143 endpoints) and mended them with 23 buffers. Its detailed routing,
which destroyed only the wires of the 282 changed nets, counted 191,108
markers half way through its first iteration. With every other net's guides
cleared, so that only the changed nets had guides, it counted 419,807 at
90%, as slowly as a whole first iteration; both were stopped. The router
does not take up the routed database in a new session. The stage now
destroys every signal wire and routes again along the global routes, which
costs a whole detailed route.

The routed ECO database reached sign-off (``signoff run
signoff/wba_lane.toml --record`` on bf3d095's GDS) and failed where the
database before it had passed. Hold improved to -2.2 ps (function mode, 37
endpoints) and -5.8 ps (shift mode, 44), but the router, whose own count
ended at zero, had left rule errors that the routing check and the deck
both find::

  FAIL  routing  fail rules/Corner_Spacing/M3: 767 ... _00002_ and _01480_ at 24.039 64.593 um
                 fail rules/Corner_Spacing/M2: 100, M4: 111, Lef58EolKeepOut/M4: 3
  FAIL  drc      fail rule/V1.M2.EN.2: 8282 of 'enclosure of V1 by M2 on one side : 5nm'
                 fail rule/M3.S.6: 430, M2.S.6: 64, V1.S.3: 3
                 fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 2.856 28.503 um ...
  FAIL  lvs      fail gds/wires (the same five M2 wires; the DEF reader joined paths with short-edged ends)

The flow's own routing of the same lane left none of these, so the ECO's
routing in a session of its own differs from the flow's in a way not yet
found (the flow runs ``pin_access`` before global routing; the stage does
not). The lane of this pass is therefore the routed database before the
ECO, finished again from ``5_3_fillcell.odb``, and the ECO stage was taken
out of the chain to GDS (``make lane-eco`` still runs it into
``5_4_eco.odb``).

Sign-off of the lane of this pass
---------------------------------

The lane was finished again from ``5_3_fillcell.odb`` (the same database,
netlist and DEF as before the ECO) and signed off with ``--record``::

  OPEN  slack  fail hold/shift/FF: -0.014089 ns (at least 0), scan_in[1] to u_elastic_buffer.read_addr[3]$_SDFFE_PN0P_/SI; 148 of 9884 endpoints miss
  SIGNOFF OPEN wba_lane (not signed off): 26 passed; open: slack

runs/signoff.csv holds this run's figures.

Third run: ECO by threshold-voltage swaps
-----------------------------------------

The ECO stage was rewritten (bdb54ee, 07e8b87): it swaps cells between the
kit's SLVT, LVT and RVT flavours, which share footprint and pins, so that
no wire moves and the flow's own routing stands. Hold misses take a slower
flavour on their data path where every path through the cell keeps 50 ps of
setup slack; setup misses a faster one where every path keeps 20 ps of hold
slack. The walk along a path stops at the launching register's clock pin.
Parasitics are extracted in a session of their own: written after
extraction, the database lost four M2 shapes that the GDS then lacked
(``gds/wires`` in lvs, at the same place as the routed ECO's above).

Trial on the second run's routed lane (one session, clock cells not yet
left out): 143 hold misses became 7 in the stage's view, with 2,915 swaps.
Sign-off, no record: function-mode hold -1.6 ps at FF (2 endpoints), shift
mode -10.4 ps at FF (16), all at inputs timed against the core_clk mean
arrival, which in shift mode is the mean over every register; lvs failed
on the four M2 shapes.

Two changes followed. The lane's SDC, read by the flow with ``scan_en``
free, now moves the core inputs' hold budget by the difference between the
all-register and the core_clk mean arrival at FF (-11.6 ps), so that the
flow's own hold repair covers shift mode; sign-off reads the plain budget.
``beat_ready``, whose budget stands apart, missed that change once (shift
hold -5.9 ps at FF, bdb54ee) and was added (19b09a7). The ECO also stopped
at clock pins only from 07e8b87: before that it had swapped clock buffers
on the launching side (the lane's core_clk insertion in its slow view rose
from 177-223 ps to 202-271 ps).

The lane of this pass (19b09a7's SDC, 07e8b87's ECO) was routed again from
its tree, on four threads beside the top's detailed routing: 1,120 hold
buffers at the tree stage, 300 at global route (no overflow; M2 33.8%, M3
41.8%), and detailed routing in 1 h 54 min:

========== ============ ==============
Iteration  Violations   Elapsed (min)
========== ============ ==============
0          5,671        22.4
1          705          32.0
2          426          23.2
3          28           12.0
4          12           2.0
5          12           0.9
6          0            20.4
========== ============ ==============

The ECO found 156 hold misses (worst -5.20 ps at FF) and no setup miss, and
left none after 2,085 swaps in four rounds::

  eco before: 0 setup misses (worst none ps at SS), 156 hold misses (worst -5.20 ps at FF)
  eco: 0 swaps for setup and 2085 for hold in all
  eco after: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF)

Sign-off of this lane (``--only slack,lvs``): slack passes in both modes at
every corner, and lvs passes.

The whole sign-off of this lane, with ``--record``::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: ... cell_area_um2=3071.1 wire_length_um=89039 power_mw=10.955 setup_slack_ns=0.2659 hold_slack_ns=0.002212 ...
  SIGNOFF PASS wba_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``runs/signoff.csv`` holds its figures and ``wba_lane_final.png`` its
layout. The database was finished by the flow's own steps without their
dependency checks (the constraints had changed since synthesis, which the
flow would otherwise have redone; the synthesized netlist and database are
byte for byte the same).
