Release 1.0
===========

Release 1.0 is made from commit de27a37. Its build is the one ``make
signoff`` made on the committed flow: the lane built at 2474b29 and the top
at 09dd27d, finished by a second ``make signoff`` that resumed the top at
its repair stage (run record Top of the committed flow). No input of either
level changed between 09dd27d and de27a37; the commits between them hold
run records, documents, pending rows and the IR feed points of the top's
sign-off configuration.

``signoff run --release`` applies the release bars, under which an open
item fails. Each level was run on de27a37, the lane first, since the top's
levels check reads the lane's run. The last lines of each run::

  wba_lane
  SIGNOFF PASS wba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  wba_top
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst u_core.u_read_engine.g_skid[1].entry[142]$_DFF_P_/SI 0.3222 ns (at most 0.32)
        fail slew/shift/SS: the same pin
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.002139 ns (at least 0), u_rstsync_core.rst_n$_DFF_P_/QN to
        u_stats.drop_count[43]$_SDFFE_PN0P_/D; 5 of 28488 endpoints miss, by 0.007639 ns in all
  FAIL  clocks       11 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.080119 ns (at most 0.0625); 96 of 791 port registers over
        fail port_skew/func/TT/core_clk: 0.063836 ns (at most 0.0625); 20 of 791 port registers over
  SIGNOFF FAIL wba_top (not signed off): 27 passed; failed: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults

The three failing checks of the top are the three rows of
``signoff/pending`` under ``wba_top``; without the release bars the same
build reads SIGNOFF OPEN (``signoff run --record``, run record Top of the
committed flow). The top's levels and record checks pass at the release
bars: its figures lie within the record's bar of ``runs/signoff.csv``.

A first pair of release runs, on 2a09442, started both levels at once. The
top's levels check then found no finished run of the lane (its folder was
being rewritten) and counted each lane at no power (166.25 mW against the
recorded 253.98 mW), so that top run also failed its levels and record
checks; it was run again after the lane's and is not the release. Those
runs also fed the top's IR check at the earlier outline's pad rows (see run
record Top of the committed flow, section IR feed points); on de27a37 the
top reads VDD 1.75% (12.3 mV) and VSS 1.52% (10.6 mV).

What the release holds, and what it leaves open:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - outlines
     - lane 48.006 x 146.34 um (7,025.2 um2), top 470.016 x 241.92 um
       (113,706 um2)
   * - lane routed utilization
     - 53.4% (``make check-layout``)
   * - verdicts at the release bars
     - lane SIGNOFF PASS (29 checks), top SIGNOFF FAIL (27 pass; slack,
       clocks, electrical)
   * - top setup, hold
     - -2.1 ps at SS (5 endpoints, 7.6 ps in all), +4.0 ps at FF
   * - flat timing, function mode
     - SS setup -2.1 ps (TNS -7.6 ps), hold +22.3 ps; FF setup +229.3 ps,
       hold +2.9 ps
   * - flat timing, shift mode
     - SS setup +708.8 ps, hold +22.3 ps; FF setup +983.0 ps, hold +2.9 ps
   * - core_clk, flat, SS
     - 478.3 to 623.7 ps, skew 145.4 ps, against 595 and 100 ps (open)
   * - rx_clk capture skew
     - 7.5 ps in the worst lane (every lane) at SS
   * - static IR at TT
     - top VDD 1.75%, VSS 1.52%; lane VDD 0.152%, VSS 0.151%
   * - SLVT share
     - lane 5.2%, top 7.9%, block 6.1%
   * - cells
     - 60,080 in the top and 15,892 in a lane at synthesis; 71,919 and
       16,872 placed (fill, tap and decap left out)
   * - views
     - ``make views`` and ``make views-check`` on this build (run record
       Hand-off views)

Release 1.1
-----------

Release 1.1 is made from the commit that records this section's runs, on
the flow of 0e39a72: release 1.0's top with the last swap stage and the
flow's ``finish`` run again (run record Last swaps on the routed top), and
release 1.0's lane. ``signoff run --release`` was run in a checkout of
0e39a72 holding the recorded ``runs/signoff.csv`` and the pending rows of
the top's slack and slew removed, as committed; the lane first, then the
top::

  wba_lane
  SIGNOFF PASS wba_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  wba_top
  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  FAIL  clocks       11 of 13 items passed
        fail port_skew/func/SS/core_clk: 0.080119 ns (at most 0.0625), u_core.u_read_engine.be_axis_tdata[44]$_DFF_P_/CLK at 0.4452, mean 0.5253; 96 of 791 port registers over
        fail port_skew/func/TT/core_clk: 0.063836 ns (at most 0.0625), u_core.u_read_engine.be_axis_tdata[44]$_DFF_P_/CLK at 0.3342, mean 0.3981; 20 of 791 port registers over
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF FAIL wba_top (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The checkout lay outside the project's folder, where the lock check finds
no locked limits to compare and reads N/A; in the project's folder it
passes (29 checks for the lane at release 1.0). The top's one failing
check is the pending row ``wba_top:clocks:port_skew``; without the release
bars the same layout reads SIGNOFF OPEN with 27 checks passing.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - outlines, utilization, IR, cells, power
     - as release 1.0 (the swaps change no outline, wire or cell count;
       253.98 mW at TT)
   * - verdicts at the release bars
     - lane SIGNOFF PASS (28 checks, lock N/A), top SIGNOFF FAIL (28 pass;
       clocks)
   * - top setup, hold
     - +0.18 ps at SS, +4.0 ps at FF (function and shift mode)
   * - flat timing
     - every mode and corner passes its slack: function mode SS setup
       +0.2 ps, hold +22.3 ps; FF +229.3 ps, +2.9 ps; shift mode SS
       +708.8 ps, +22.3 ps; FF +983.0 ps, +2.9 ps
   * - core_clk, flat, SS
     - 478.3 to 623.7 ps, skew 145.4 ps (open, unchanged)
   * - port skew, core_clk
     - 80.1 ps at SS, 63.8 ps at TT against 62.5 ps (open)
