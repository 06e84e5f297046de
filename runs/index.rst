Runs
====

Each row is a run that decided something. Slack figures are at placement with
ideal clocks, SS with 5% OCV and the specified uncertainty for setup, FF for
hold; they rest on the memories' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 8 8 16

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - lane, ``EB_DEPTH`` 32, 418c305
     - detailed placement
     - +280.9
     - 0
     - -12.8
     - not routed
     - not run
     - 6,066 die
     - ``lane_place.rst``
   * - lane, ``EB_DEPTH`` 48, 249020d
     - detailed placement
     - +260.9
     - 0
     - -12.8
     - not routed
     - not run
     - 6,636 die
     - ``lane_place.rst``
   * - top, earlier RTL and lane, ``run_0600``
     - detailed placement
     - -524.7
     - -1,880.7
     - -15.2
     - not routed
     - not run
     - 103,554 die
     - ``top_place.rst``
   * - top, final RTL, lane of ``EB_DEPTH`` 48
     - detailed placement
     - -529.1
     - -11,642.9
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, same database re-timed with the scan budgets of 80b9bb2
     - detailed placement
     - -74.7
     - -1,470.5
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, committed scripts end to end, ff3f0f5, timed with 80b9bb2's SDC
     - detailed placement
     - -39.2
     - -266.5
     - -594.1
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - lane, clock tree variants on the placed lane, scratch runs
     - clock tree
     - +236.6 to +257.2
     - 0
     - -58.1 to -112.5 before repair
     - not routed
     - not run
     - 6,636 die
     - ``lane_cts.rst``
   * - lane, north ports over the frame store, f7fa889
     - global route
     - no setup miss after the tree
     - 0
     - 0 after repair (1,040 hold buffers)
     - 16 gcells, one net
     - not run
     - 6,636 die
     - ``lane_route.rst``
   * - lane, every north port west of the frame store, 9041732
     - GDS, before the ECO; sign-off FAIL (3 checks)
     - +260.1
     - 0
     - -10.8 (FF, shift)
     - 0
     - 7,060 at the first iteration, 0 at the tenth; sign-off DRC passes
     - 6,636 die
     - ``lane_route.rst``
   * - top, lane views from the lane's placement, 9041732
     - detailed placement
     - -25.3
     - -25.3
     - -9.3
     - not routed
     - not run
     - 109,640 die
     - ``top_place.rst``
   * - top, own trunk, lane views from the lane's tree stage, a434306
     - clock tree
     - -77.7 after repair
     - -77.7
     - 0 after repair (6,071 hold buffers)
     - not routed
     - not run
     - 109,640 die
     - ``top_cts.rst``
   * - top, global route with repair, a434306
     - global route, stopped in the metrics report
     - -24.9
     - -3,106.7
     - not read
     - 0
     - not run
     - 109,640 die
     - ``top_cts.rst``
   * - top, global route without repair, 7c171af
     - detailed route, stopped in its first iteration
     - not read
     - not read
     - not read
     - 0
     - 6,943 at 40% of iteration 0
     - 109,640 die
     - ``top_cts.rst``
