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
