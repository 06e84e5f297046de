core_clk over the whole block in the top's last swap stage
=============================================================

The block's core_clk target is judged on the flat design (``make
check-flat``): the latest arrival at SS at every flop and memory clock pin,
the top's and the lanes' together, none after 595 ps and all within 100 ps.
Four routed trees missed it (run records Top clock tree, Top of the
committed flow and Leaf balance in the top's clock tree). This record
covers the fifth attempt: threshold-voltage swaps of clock cells in the
top's last swap stage (5_7_eco), which move no wire, made in
``flow/wba_top/eco_final.tcl`` at ae9145b and f2e2286.

The cause, read on the routed top
---------------------------------

The routed top of ``make signoff`` at d340161's flow, after its first swap
stage (``5_4_eco.odb`` with ``5_4_eco.spef``, copied to a scratch folder),
was written out as a netlist and run through ``make check-flat`` in
function mode at SS with the lane's final netlist and SPEF. This is a
scratch run, before the flow's repair stage, and not a sign-off figure::

  group          pins     min ps     max ps   skew ps
  top           13129      490.0      582.3      92.3
  u_lane0        3179      551.1      580.3      29.1
  u_lane1        3179      550.0      579.2      29.1
  u_lane2        3179      562.1      591.2      29.1
  u_lane3        3179      561.0      590.2      29.1
  u_lane4        3179      571.1      600.2      29.1
  u_lane5        3179      571.5      600.7      29.1
  u_lane6        3179      547.5      576.7      29.1
  u_lane7        3179      546.3      575.4      29.1
  all           38561      490.0      600.7     110.6

  FAIL: core_clk insertion 600.7 ps, over 595 ps
  FAIL: core_clk skew 110.6 ps, over 100 ps

Two ends, two causes:

- The early end is the top's registers on the trunk's second half
  (``clk_core_half1``): the read engine's output-register and skid gates,
  whose gated trees hang on a gate tap without the register taps' five
  delay stages, come first (``be_axis_tdata`` and ``g_skid[1]`` from
  490.0 ps). The trunk's first half, which also carries the lanes, holds no
  register before 510.2 ps (the earliest register left after the second
  half was slowed, below).
- The late end is lanes 4 and 5. Their pins arrive at 362.5 and 363.1 ps
  against 337.8 ps for lanes 6 and 7: from the output of their pair
  buffer (``clk_core_lane_pair2``) to the output of their first balance
  stage takes 52 ps, against 27 ps for lanes 0, 1, 6 and 7 and 39 ps for
  lanes 2 and 3 (the longer pair net). Each lane adds 208 to 238 ps behind
  its pin.

The lane's view gives its tree paths as 178.7 to 224.1 ps at SS. The
flat check finds 237.6 ps behind the pin at the late end: the view's paths
carry no derate, and the constraints derate late cell and net delays by
5% (224.1 x 1.05 = 235.3 ps; the other 2.3 ps is the real slew at the
pin). The scratch probe of the earlier record added the underated path and
so put the block's late end about 13 ps early; its 130 ps estimate also
took the registers' midway arrival, not the latest.

The stage
---------

``eco_final.tcl`` now first balances core_clk, before its setup and slew
swaps, so that those see the clock that stays:

- It estimates each lane's flops as the latest arrival at its ``core_clk``
  pin plus the view's tree paths times ``WBA_LANE_TREE_DERATE`` (1.05, the
  constraints' late derate), and the top's registers and memories by their
  own latest arrivals, as the flat check reads them.
- Insertion: a lane whose estimated late end is over
  ``WBA_CLOCK_INSERTION_AIM`` (588 ps, 7 ps under the target for the
  estimate's error) gets the clock cells of its own branch, those above
  lane pins only, one flavour faster, from its pin up, until it is within
  the aim.
- Skew: when the estimate's skew is over ``WBA_CLOCK_SKEW_AIM`` (85 ps),
  the highest clock cell of each branch whose every sink comes before the
  late end less the aim, and which reaches no lane pin, goes one flavour
  slower.
- Each swap is kept only if no setup or hold miss appears or grows (and,
  for the skew, if the block's late end does not move later); otherwise it
  is undone and logged.

Run on the same ``5_4_eco`` database in the scratch folder (the stage with
``WBA_ECO_INPUT=5_4_eco.odb``), the stage logged::

  eco_final: lane core_clk tree paths 178.7 to 224.1 ps from .../wba_lane_slow.lib, 187.7 to 235.3 ps derated by 1.05
  eco_final: clk_core_lane_tap2 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL (u_lane2; setup -10.2, hold 2.0 ps)
  eco_final: clk_core_lane_tap4 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL (u_lane4; setup -10.2, hold 2.0 ps)
  ...
  eco_final: u_lane5 flops end at 581.8 ps at SS in this estimate (aim 588.0)
  eco_final: 8 core_clk insertion swaps
  eco_final: core_clk round 1, block 490.0 to 588.0 ps at SS in this estimate, skew 98.0 ps (aim 85.0)
  eco_final: clk_core_half1 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R (4650 sinks; setup -10.0, hold 2.0 ps)
  eco_final: 1 core_clk skew swaps; block 510.2 to 587.9 ps at SS in this estimate, skew 77.7 ps
  eco_final: 25 swaps
  eco_final after: 9 setup misses (worst -5.7 ps at SS), 0 hold misses (worst none ps at FF), 0 pins over 320.0 ps of slew at SS (worst none ps)

Eight cells of the lanes' own branches went to SLVT (the tap of lane 2;
the tap and two balance stages of lane 4; the tap and three balance stages
of lane 5) and one trunk cell to RVT. ``make check-flat`` on the stage's
output (function mode at SS; scratch, before the repair stage)::

  group          pins     min ps     max ps   skew ps
  top           13129      510.2      582.3      72.2
  u_lane2        3179      558.4      587.6      29.1
  u_lane3        3179      561.0      590.1      29.1
  u_lane4        3179      560.9      590.0      29.1
  u_lane5        3179      554.5      583.7      29.1
  all           38561      510.2      590.1      80.0

  FAIL: core_clk setup worst slack -5.7 ps at u_core.u_gctx_server.answer_crc[0]$_SDFF_PN0_/D

The other three sessions of the same check on the same database pass:
function mode at FF (setup +230.1 ps, hold +1.7 ps; core_clk 294.6 to
375.3 ps), shift mode at SS (hold +13.7 ps) and at FF (hold +1.7 ps). The
trunk swap is made in function mode, and the shift clock runs through the
same cells, so the shift sessions were read for it: no miss.

Insertion 590.1 ps and skew 80.0 ps meet 595 and 100 ps on this database;
the estimate put the late end 2.1 ps early (lane 3, 587.8 against
590.1 ps). The setup miss is the state before the repair stage (the same
database read -14.0 ps flat without the stage); in the flow, the stage runs
on the second swap round's output, after the repair. The same scratch
probe as in the earlier record read the port registers within 35.6 ps of
the mean at SS after the first version of the stage (the ``clk_core_half1``
swap alone), against 47.9 ps before.

These figures come from one database that is not the flow's final one;
only the flow's own run of the stage and the flat check on its final
database decide.

Resuming at the changed stage
-----------------------------

``make signoff`` rebuilt a level from empty whenever any of its inputs'
content changed, and the top takes about 10 h from empty. The stage's
script is read by the 5_7 stage alone, so ``scripts/signoff_all.sh`` now
keeps each level's input manifest (a line per file's hash and the tools'
versions, whose own hash is the key, as before) beside the key. When the
files that differ are all late files of the level (for the top,
``flow/wba_top/eco_final.tcl``, whose results are ``5_7_eco.odb``, its copy
``5_route.odb`` and ``6_*``), those results are removed and the level is
resumed; the flow's rules then redo 5_7 and the finish. Any other
difference, a missing manifest, or a manifest whose hash is not the
folder's key rebuilds the level from empty as before. A test on a scratch
folder showed each case: only the late file changed (results removed,
resumed), another file changed (rebuilt), a folder key that does not match
its manifest (rebuilt).

The top folder of ``make signoff`` at d340161's flow held its key but no
manifest. The manifest was written from the run checkout at 389e665, whose
flow files are d340161's, and its hash equals the folder's key.

The lane, unchanged
-------------------

The lane's inputs have had the same content since 4dcad99. ``signoff run
signoff/wba_lane.toml --release`` on that build, from ae9145b::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS wba_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(about 20 min beside the top's detailed routing).

The repair stage of d340161's flow
----------------------------------

``make signoff`` at 389e665 (the flow of d340161) resumed the top at its
repair stage (5_5_eco_repair) at 15:21. The resizer found 42 endpoints and
11 slew violations and changed 56 cells; the stage then routes every
signal net again from the global routes (8 threads). Markers after each
detailed-routing iteration::

  41,498 / 8,465 / 6,563 / 784 / 264 / 127 / 84 / 33 / 25 / 13 / 8 / 8

The first iteration took 65 min. At 21:07, 5 h 20 min after it began, the
stage was still in its 13th stubborn-tile iteration, with 8 markers and
806,109 um of wire (the first route's to within 0.02%). The session's stop
ends it. The stage writes nothing until it ends, so the next ``make
signoff`` runs the stage again, about 5.5 h, and then 5_6 and 5_7 with
this record's stage. The folder holds the manifest of d340161's inputs, so
a later commit with the same base inputs resumes there rather than from
empty.
