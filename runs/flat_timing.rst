Flat timing across the hierarchy
================================

``make check-flat`` times the whole block in OpenSTA, both final netlists
with each instance's SPEF, one mode and corner a session. On the databases
of ``make signoff`` on a20b5fd it failed in all four sessions, although each
level alone passed its own sign-off timing but for the top's known misses
(run record Whole make signoff). Two faults of the check itself caused the
new misses. Both are fixed, and the check now reads the same worst figures
as the levels' sign-off.

Boundary nets lost their wire inside the lanes
----------------------------------------------

OpenSTA keeps the parasitics of a net under its top-level name. A net that
crosses a lane pin therefore got only the top SPEF's piece, and the lane's
wire and its driver or loads had none. ``report_parasitic_annotation`` listed
all 3,320 such nets as partly annotated. A lane output such as
``u_lane5/output410/Y`` drove 0.5 fF in the check against about 28 fF in the
layout (4.2 fF inside the lane, 23.3 fF of top wire), so data left the lanes
early and the top's captures missed hold by up to 28.8 ps at FF.

The check now joins each crossing net from both files into one network, the
lane's piece hung from the pin as a junction, and reads it after the others
(``scripts/flat_boundary.tcl``, also read by ``make clock-report``). Coupling
capacitance is grounded, as ``read_spef`` does by default. The check fails if
any loaded driver is left without its whole network.

The lanes' core_clk pins are among these nets, so the lanes' clock arrivals
moved 12 to 14 ps later, and the block's core_clk insertion and skew grew to
606.2 ps and 119.9 ps.

scan_en in shift mode
---------------------

Both levels hold ``scan_en`` at 1 by case analysis in shift mode. OpenSTA
passes no clock edge through a clock gate whose test enable is held at 1, so
the check frees the port, and its paths to every SE pin were then timed
against the top's 6 ns shift input budget. No level sets that bound, and the
3,112 setup misses of -918.1 ps at SS were these paths. The flat shift
constraints cut the paths from ``scan_en`` (``constraints/wba_flat.shift.sdc``),
which restores what the levels' case analysis states. It cuts one port, not
a clock.

This leaves the shift to capture transition untimed in every mode. Through
the top's chain of 22 repeaters and a lane's 17, ``scan_en`` reaches the
lanes' SE pins about 4.5 ns after the port at SS, which the tester must allow
between a change of ``scan_en`` and the next ``scan_clk`` edge. It is listed
as an open item.

Results
-------

Worst slack in ps, same databases, before (a20b5fd's check) and after
(this check):

================ ========================================== ==============================================
Session          Before                                     After
================ ========================================== ==============================================
func, SS         setup -10.0 (1), hold -20.3 (6)            setup -10.0 (1), hold +10.4 on core_clk,
                                                            -0.4 (1) on rx_clk7
func, FF         hold -28.8 (12)                            hold -12.3 (4)
shift, SS        setup -918.1 (3,112), hold -20.3           setup +728.2, hold +10.4, FLAT PASS
shift, FF        hold -37.9 (50)                            hold -12.3 (4)
core_clk         486.3 to 603.6, skew 117.3                 486.3 to 606.2, skew 119.9
rx_clk skew      5.6 in every lane                          5.6 in every lane
================ ========================================== ==============================================

What remains belongs to the levels:

* setup -10.0 ps at SS, ``s3_fwd1`` to ``ev_err``, and hold -12.3 ps at FF
  on four inputs of bank 2's memories from the write path's ``s4_data``:
  the top's own sign-off misses, top-internal paths;
* hold -0.4 ps at SS on ``u_lane7/u_capture.capture_data[11]``: the top's
  ``rx_clk`` mux puts the lane's clock pin about 46 ps behind the PHY's edge
  at the block pin, and the data only one buffer (22 ps), so the window at
  the lane pin is 175.8 ps against the lane's 200 ps hold budget. Lanes 0
  to 6 pass by 0.7 to 1.2 ps. The lane's budget is lowered to 150 ps
  (``constraints/wba_lane.func.sdc``), which takes effect when the lane is
  built again.

The lane's timing view gives ``phy_data[11]`` a hold value of 142.9 ps where
flat timing needs 166.2 ps, 23.3 ps optimistic; the cause was not found.

Planted faults
--------------

``make check-flat-selftest`` runs each of these and requires the check to
fail as shown:

=========================== ================================================================
Fault                       Check's line
=========================== ================================================================
four BUFx2 on a lane 3      ``FAIL: u_lane3: rx_clk3 skew 100.4 ps``
capture flop's clock
eight BUFx2 on another,     ``FAIL: scan_clk hold worst slack -144.6 ps at
shift mode, SS              u_lane3/u_capture.capture_data[10]$_DFF_P_/SI``, with the
                            ``scan_en`` cut in place
boundary nets not joined,   ``FAIL: 3320 drivers with part of their net annotated``, and
function mode, FF           the -28.8 ps hold miss back
=========================== ================================================================

Not checked: the joined nets against a flat extraction (there is none; the
nets' totals add up and annotation is complete), and the TT corner.
