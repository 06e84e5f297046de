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
7          10           about 25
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

The run had not ended when this record was written; the lane has no GDS
from this pass yet. A variant with one site of padding beside every cell,
two at global placement and a placement density of 0.60 started its first
iteration with 5,559 violations against 7,060, and was stopped to give its
cores to the others. The next lane run should spread the cells over the whole core (a density
near the 53% utilization), take that padding, and thin the grid's M2 to M5
via stacks where signal wires cross them.
