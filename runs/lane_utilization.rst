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

Routing adds no cell, and the finished lane of the last column holds the
same 53.4% (3,024 um2 in 5,668 um2). Its detailed routing went from 8,417
markers to none in eight iterations (paused and run at low priority beside
the top's routing, so its time says nothing), and its ECO swapped 202 cells
for 24 hold misses of up to -4.01 ps at FF::

  eco before: 0 setup misses (worst none ps at SS), 24 hold misses (worst -4.01 ps at FF)
  eco after: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF)

The hold buffers' area fell from 104 to 23 um2; the clock cells did not
change (835 against 848).

``make check-layout`` with the lane's results pointed at this run
(``CHECK_LANE_RESULTS``) passes::

  pass  utilization            53.4% (3024 um2 of cells in 5668 um2 of rows, 2643 um2 of filler and decap left out), 53% wanted (3 points allowed)
  LAYOUT PASS

Sign-off of this lane, not recorded (``signoff run signoff/wba_lane.toml
--out``, in a checkout of bae7a52 whose ``build/lane`` is this run, outside
the project's folder, so the lock was not compared)::

  PASS  slack        42 of 42 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  goals        1 of 1 items passed
  FAIL  record       12 of 16 items passed
        fail die_area_um2: 7025.2, recorded as 6636.4 (within 133)
        fail wire_length_um: 1.1945e+05, recorded as 89039 (within 1.78e+03)
  SIGNOFF FAIL wba_lane (not signed off): 27 passed; failed: record

Every check but the record passes; the record holds ffa1285's lane, which
the recorded top still uses. Setup +246.6 ps and hold +3.7 ps, 16,872 placed
cells against 17,990, power 10.97 mW, IR drop 0.15%. The wire length grew by
a third (89,039 to 119,453 um): chains ordered by clock gate jump between the
gates' groups, and the outline is taller. Not checked: whether the longer
scan links cost anything but wire.

Built by make signoff and recorded
----------------------------------

``make signoff`` on 2474b29 built the lane from an empty folder (1 h 49 min;
detailed routing 8,417 markers at the first iteration, none at the eighth,
the same counts as the scratch run) and wrote its inputs' key. Routed
utilization 53.4% (3,024 um2 of cells in 5,668 um2 of rows), 835 clock
cells, 312 hold buffers: the scratch run's figures exactly. ``signoff run
signoff/wba_lane.toml --record`` on it::

  SIGNOFF PASS wba_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +246.6 ps at SS, hold +3.7 ps at FF, power 10.97 mW at TT, die
7,025.2 um2, wire length 119,453 um. The record in ``runs/signoff.csv`` now
holds this lane. The recorded top still holds a20b5fd's lane; no top has
been routed with this one yet.
