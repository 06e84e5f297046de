Lane utilization
================

The routed lane of ``make signoff`` on a20b5fd held 3,106 um2 of cells and
taps in 5,296 um2 of rows, 58.6% against the 53% of the plan (3 points
allowed), although its outline had been sized to 52.9% at placement. The
cells added after placement were the cause: 1,420 hold buffers (104 um2) and
833 clock tree cells (198 um2).

Hold buffers on scan inputs
---------------------------

Each hold buffer of that lane was followed to the pin that its chain ends
on. Of the 1,420, 1,197 sat in front of a scan flop's SI pin:

================ ===================
Unit             buffers before SI
================ ===================
frame store      544
elastic buffer   378
beat packer      193
guard check      51
capture          20
header parser    11
================ ===================

The stitch script chained the flops in serpentine order of their places
alone, so consecutive flops of a chain often sat under different clock
gates, and each such link took the skew between two gated branches as a
hold miss (a QN to SI link has no logic to absorb it). The elastic buffer has
48 entries and the frame store's queue 24, each behind a gate of its own.

The chains now keep the registers of one clock gate together, in serpentine
order, and the groups follow each other in the serpentine order of their
centres (``flow/scripts/scan.tcl``). The top uses the same ordering.

Clock tree
----------

The tree builder split each gate's branch of 33 or 38 registers into leaves
of at most 15 sinks (``CTS-0032 Stop criterion found. Max number of sinks is
15``), five buffers a branch, and the lane allowed only BUFx12f and BUFx16f.
Leaf clusters of 40 and a BUFx6f on the list changed little: 551 buffers
from the tree builder before, 535 after. The leaf limit does not follow the
clustering setting, and a leaner tree is still open.

Outline
-------

With the tree and repair that the new chains leave, the placed lane grows by
8% to the routed one (2,801 to 3,025 um2). The outline grows by 30 rows to
48.006 x 146.34 um (7,025 um2, within the 7,300 um2 goal), with 5,668 um2 of
rows. The top's outline follows it to 470.016 x 241.92 um (113,706 um2,
within 116,500 um2), with the logic band 0.54 um taller. The placement check
now holds the placed lane between 46% and 50.5%, the window that the 8 to
11% growth maps onto 53% routed with its 3 points.

The PHY inputs' hold budget went from 200 ps to 150 ps in the same run (run
record Flat timing across the hierarchy).

Runs
----

Scratch runs of the lane alone, from an empty folder, on the committed lane
flow (bae7a52). The top was not built with this lane in this pass.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - a20b5fd (make signoff)
     - 143.64 um, 200 ps
     - 146.34 um, 200 ps
     - 146.34 um, 150 ps (bae7a52)
   * - hold buffers at the tree and at global route
     - 1,120 and 300
     - 186 and 59
     - 174 and 75
     - 242 and 70
   * - clock buffers from the tree builder
     - 551
     - 535
     - 535
     - 535
   * - design area at global route (memory included)
     - 3,808 um2
     - 3,717 um2
     - 3,722 um2
     - 3,727 um2
   * - placed utilization (check-floorplan)
     - 52.9%
     - not run
     - not run
     - 49.4%
   * - utilization at global route
     - 58.6% routed
     - not read
     - not read
     - 53.4% (3,024 um2 in 5,668 um2)

The first two scratch runs stopped after global routing.

Routing adds no cell, so the last column's 53.4% is the routed lane's. Its
detailed routing went from 8,417 markers to 10 in five iterations and held
at 10 through the sixth, when this pass closed; its sign-off has not run.
The hold buffers' area fell from 104 to 23 um2; the clock cells did not
change (835 against 848).
