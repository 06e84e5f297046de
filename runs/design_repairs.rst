Design repairs after release 1.1
================================

Simulation of the RTL at e7f9cc1 and a reading of the flat timing script
found seven faults in the design and one in a check. Each was repaired at its
cause, and each design fault has a bench run that fails on e7f9cc1 and passes
after the repair. The runs below are ``signoff run signoff/wba_top.toml
--only bench`` on the merged RTL (8adaccf) unless a line names another run;
the figures marked scratch come from copies of the bench that are not
committed.

The checks were first written as seven runs of their own, whose names the
sections below keep. Since the design check allows at most 12 bench runs,
they were then folded into the twelve runs as parts that start from a
drained bench and a seed of their own (34b8b2a): the three abort parts into
``errors``, ``offsetwrap`` into ``lanes``, ``snapreset`` into ``apb``,
``fairness`` into ``latency`` and ``throughput`` into ``workload``. On the
RTL of e7f9cc1 with the folded bench, exactly those five runs fail, each at
its folded part, and the other seven pass.

Transfer-ready fairness
-----------------------

The generator scanned eight tags a cycle in rotation. While no tag was
eligible, which is most of the time on a port holding its open bursts, the
scan kept moving and started each group at its lowest tag, so a port that
dropped below its limit served whichever tag the scan happened to reach. It
also moved past a candidate when the write path took its operation, even when
the write path then issued nothing. Tags 12 to 15 of sixteen 64 KB commands
on one port got nothing after their first burst.

Each port now has its own pointer, held at the tag after the last one given a
next burst, and it moves only when a next burst is issued. The ready bits of
one port a cycle are registered, and a tree of 8- and 16-bit lowest-bit
finders picks the first ready tag at or after the pointer (5c8a9a0).

========================================= ======================= ==============
Case (bursts of other tags while waiting) e7f9cc1                 after
========================================= ======================= ==============
16 x 64 KB, MAX_BURST 8 (scratch)         324                     11
24 x 3 KB, MAX_BURST 1 (scratch)          407                     19
``fairness +seed=7``, 1 KB bursts          fails: 129 at tag 12    longest 4
``fairness +seed=7``, 128-byte bursts      over 128 at tags 44-55  longest 12
========================================= ======================= ==============

First bursts are still issued at once and are not counted, so a steady stream
of new commands on one port can still delay a waiting tag.

Line throughput
---------------

With a back end that asks for every ready segment of a tag at each READY or
DONE, three windows of 20,000 cycles read 23.931, 23.808 and 23.488 bytes a
cycle on e7f9cc1 (``throughput +seed=8``), with the segments held rising from
171 to 239 on average. Two causes: a burst stays open until its last byte is
written, one frame read-out (224 to 256 cycles) after its last dword, so two
open bursts a lane left no transfer-ready waiting after a short burst; and the
read engine spent about six cycles on each request's set-up, so it streamed
more slowly than the payload arrived.

The read engine now reads the next request's tag while the current one
streams, and a request of the same tag goes on without a tag read (5a5cee4).
The open-burst limit is twelve a port, three a lane, derived in the plan's
section Buffer space (01286a7).

============================ =========== =========== =========== ===========
Run                          window 1    window 2    window 3    held (avg)
============================ =========== =========== =========== ===========
e7f9cc1                      23.931      23.808      23.488      171 to 239
read-ahead only (scratch)    23.915      23.813      23.810      137 to 143
read-ahead and limit twelve  23.995      23.995      23.995      197 to 207
============================ =========== =========== =========== ===========

With requests of a random number of the ready segments, the scratch figures
were 16.88, 14.98 and 14.99 on e7f9cc1 and 23.995 after. ``workload +seed=1``
reads 23.995 (23.930 before). Bank conflicts with the write path still cost
the read engine about 14% of its cycles.

Aborts
------

Three faults let ABORTED come while the aborted command still had something
in flight:

- A transfer-ready of the tag offered or queued behind the output register:
  the ABORTED came 17 cycles after the abort with the transfer-ready still
  offered, and a command that reused the tag took it. Queued transfer-readies
  of the tag are now voided, and the flush's last step waits until an offered
  one is taken (d723bb8).
- Beats of the tag's request still in the stream's output register and skid
  entries: 26 beats in 11 of 24 aborts came after their ABORTED. The last
  step now waits for them, and an abort of a tag closed by its last read
  flushes an empty chain while that read still streams. A request taken
  before the abort but waiting behind another is served before the flush, so
  it cannot stream a later command of the tag (5131568).
- A second abort of an aborting tag gave no ABORTED. The tag's reservation
  count, unused while it aborts, now counts further aborts, and each gets its
  own flush and ABORTED (4961cca).

``xrdyabort``, ``abortstream +seed=7`` and ``aborttwice`` fail on e7f9cc1
(ABORTED with the transfer-ready offered; 26 beats after ABORTED; one ABORTED
for two aborts) and pass after.

Offsets past 2^24
-----------------

The frame store's word index and the lane's beat block wrapped at 2^24 bytes,
and the write path computed a beat's end block in the same 19 bits, so bytes
of a frame at ``FFFFE0`` were written as bytes 0 to 31 of the command. The
index, the block (``beat_block[19:0]``, a lane pin more), the merge tree and
the write path's offsets carry one more bit (c3684ea). ``offsetwrap`` fails
on e7f9cc1 (byte 0 is 81, expected 17; OFFSET_ERR 0 and 1, expected 2 and 2)
and passes after.

Snapshot reads at a core reset
------------------------------

The snapshot registers cleared at the third core_clk edge after the core
reset's assertion, while the APB side learned of the reset only through the
core's ready flag and its synchronizer, and read them meanwhile. Reads with
their setup edge 3.5 to 23 ns after the assertion returned 0 without an error.
The core reset now also has a synchronizer on apb_clk that refuses core
registers from its third edge, and the snapshot registers keep their values
until the APB side drops ``snap_hold``, one apb_clk cycle after its last
possible read of them (aa10f3d). ``snapreset`` fails on e7f9cc1 at d = 3.5 to
23 ns and passes after: reads give the whole value up to d = 20 ns and 0 with
``apb_pslverr`` from 20.5 ns. STATUS now reads 1 for at most 20 ns after the
assertion (the bench's bound is 30 ns at the access's end).

Flat core_clk check
-------------------

``scripts/flat_timing.tcl`` took its clock pins from ``all_registers
-clock_pins``, which names only the read clock of a two-port memory, so the
write clocks of the link tables and the tag table were outside the binding
insertion and skew figures. It now adds every clock pin of every memory's
Liberty cell, and ``check-flat-selftest`` has a case that puts sixteen
buffers before one memory's write clock and must fail on insertion at that
pin (3ff85fe). The selftest needs a routed build, and has not yet run.

Freed segments and stale read requests
--------------------------------------

Simulation of the RTL at 0beca60 found two more faults, repaired at 99a4375.
Their bench parts (``latency`` part 2 and ``errors`` part 4) were written on
the repaired RTL and run on it and, in scratch builds, on the old units.

While segments were freed one at a time, every freed segment went to bursts
of one port. A candidate's burst operation was offered while ``burst_limit``
still showed a segment that the operation before it was about to take, six
cycles after its take, so the write path refused it; the refused port's
search was then held while the other port loaded a candidate in the empty
time, and that candidate took the next freed segment. With fewer than 16
segments available, a candidate's operation now waits until the one taken in
the last eight cycles has reached the update stage.

========================================= ======================= ==============
Case (full buffer, MAX_BURST 1, 40 freed) 0beca60 (scratch)       99a4375
========================================= ======================= ==============
freed segments to port 0 / port 1         0 / 40                  20 / 20
longest run to one port, other waiting    40                      1
first bursts of tags 10, 12, 14 (port 0)  none in 40              at 2, 6, 10
========================================= ======================= ==============

``latency +seed=6`` fails on the old generator with four lines (port 1 took
three freed segments in a row while tag 5 of port 0 waited; tags 10, 12 and 14
had no first transfer-ready in 40 freed segments) and passes after; seeds 1,
2, 3 and 7 give the same figures. The order in which the eight long commands
are sent decides which port the old generator favours. With port 0's sent
first, the repaired generator gives tag 14 its first burst at freed segment
17: each short tag takes two of its port's turns in a row, since a first
burst leaves the port's pointer where it was (specification, section
Transfer-ready generator). The part sends port 1's first.

A read request taken while its tag was not open streamed the data of the
command that opened on the tag next, because the engine decided whether the
tag was open only when it read the tag. The engine now counts the commands
taken up to the request's handshake that have not reached the update stage,
passes over their OPEN updates, and ends a request, or the rest of one, whose
tag an OPEN of a later command opens. ``errors`` fails on the read engine,
write path and core of 0beca60 with exactly three lines, on seeds 1 to 9:

- tag 41, a request of 2 segments taken while the tag was not open: 8 beats
  of the next command, one with ``be_axis_tlast``;
- tag 42, a request offered before the abort and taken after ABORTED, the
  tag used again at once: 16 beats of the next command;
- tag 44, the rest of a request of 4 segments for a 2-segment command while a
  new command opened the tag: 8 beats of the new command.

It passes on seeds 1 to 9 after the repair. The tag-44 case asks for more
segments than the command has, which the specification's back end does not
do; it checks the robustness rule of section Reads and stream.

With both parts the twelve runs pass (``signoff run --only bench`` at
2ad77d8: 25 of 25 items, line figure 23.995, the runs 99 s in all); the parts
add about 4 s to ``latency`` and 1 s to ``errors``.

The CI dry run at 5c41072 (a clean clone, an empty environment) passed 9 of
9 steps in 1,930 s on a machine shared with the top's layout. The top
synthesizes to 61,860 cells (61,478 at 6b78ddf). Mutants: the top
caught 26 of 30 over all modules and 18 of 20 in control logic, its six
survivors those of section Synthesis and CI; the lane 29 of 30 and 18 of 20
(survivors 9, 102 and 107). The lane's RTL is unchanged by the two repairs,
and ``signoff run signoff/wba_lane.toml --release`` on the lane of 9c3e48d,
with the bench and top RTL of c81e157, read SIGNOFF PASS with 28 checks
(gate simulation 24 of 24, the same timing, area and wire figures, 11.118 mW).

Stream and segment flags
------------------------

Two paths from ``be_axis_tready`` could not be timed at the top (section
Layout of the repaired design). At 39fbc1d the read engine's skid gates open
whenever a beat is pending, since the entry at ``skid_wr`` is free then and
one written without a push is never read, and the output register's gate
opens whenever a beat is available, with ``be_axis_tready`` choosing hold or
load at the flops. The release registers the last beat's handshake before it
sets the segment's out flag, and its lookup also matches the registered
copy, so that a credit in the cycle after the last beat still finds the
segment out and one in the same cycle still does not. The top bench passes
25 of 25 (``signoff run --only bench`` at 39fbc1d, 23.995, runs 92 s) and
the core bench 647 of 647. The CI dry run at c8be700 (a clean clone, an
empty environment) passed 9 of 9 steps in 2,156 s; the top synthesizes to
62,566 cells (61,860 at 5c41072), and the mutant runs caught 26 of 30 and 18 of 20 at the top and 29 of 30
and 18 of 20 in the lane, with the same survivors as before.

Bench and other benches
-----------------------

- A passing run could also print ``BENCH FAIL: 0 errors`` when the main
  process passed at a core_clk edge (seen on ``offsetwrap``); the exit check is
  now turned off before ``$finish`` (1cc5b35).
- The core bench's tail-race sweep lost its append-at-commit case when the
  next burst came sooner, and now also asks for the first segment as soon as
  its transfer-ready is out (643 of 643 checks, 082f98e).
- Core bench after every merge: 647 of 647. Lane bench, ``tests/lane``
  (843) and ``tests/shell`` (24) pass with the 20-bit block.

Synthesis and CI
----------------

The top synthesizes to 61,478 cells (60,080 at release 1.1) in the CI run of
6b78ddf on a clean clone with an empty environment, which passed 9 of 9
steps in 1,387 s; the lane's early sign-off times 20,548 endpoints (20,506
before). Mutant testing of the top first caught 25 of 30 mutants over all modules,
under the bar of 26. The apb run now raises the command-error and
offset-error interrupts a second time after their bits are cleared, which
catches the mutant that stops the event synchronizer's bit 2 after its first
toggle (c21378f), and the top then caught 26 of 30 and passed both bars
(6b78ddf, ``signoff run --only mutants``). Of its survivors, two more are now
caught by the mutated bench of that run, rebuilt with the new bench:

- ``view_empty`` held at 1 in the read engine's read-ahead: the models run
  asks for one segment more than is written while the last written segment
  is held on the stream, and the request must go on to it (3bbfc29);
- tag 111's guard CRC clock-gate enable inverted: the guard run sends one
  protected interval on every tag (b171b2f).

The others survive, each for a reason read from the RTL and not proved:

- the snapshot copy made a cycle late and again while its request is high
  (``wba_stats.sv``): its last copy still holds only counts of events before
  ``apb_pready``, and the specification fixes no earlier point;
- the guard checker's request age and ``frame_open`` (lanes 4 and 1): the
  acknowledge and the last beat come at least 4 cycles later, where the
  changed values no longer matter;
- lane 6's descriptor-queue entry 4 written on every push: only a full queue
  of 24 holds a live descriptor there, and the framer stalls at 22;
- the merge queue's sender order: it changes only the round robin between
  senders, for which the specification gives no bound;
- a flushed segment lost when a credit enters the same bank's release queue
  in the same cycle (``wba_release.sv``): FREE_SEGS still reads 256, and no
  bench part tried so far refills all 256 segments at that moment.

On the final bench (the CI run of e3c475b on a clean clone with an empty
environment, 9 of 9 steps in 1,591 s), the top caught 26 of 30 mutants over
all modules (bar 26) and 18 of 20 in control logic (bar 14); its six
survivors are the six above.

Layout of the repaired design
-----------------------------

``make signoff`` on the lane's RTL of a4e9e6e rebuilt the lane from an empty
folder (first run). Its detailed routing ended with no marker after
twelve iterations (8,803 / 1,615 / 1,160 / 170 / 119 / 76 / 51 / 47 / 47 /
1 / 1 / 0 violations, 4 h 2 min on 14 threads on a machine shared with
bench and CI runs). The lane's sign-off then read SIGNOFF FAIL, 25 checks
passing, with three misses:

- clocks: slew at TT 104.14 ps against 60 ps at
  ``u_elastic_buffer.g_entry[45].value[22]$_DFF_P_/CLK``, 2 of 4,892 clock
  pins, in both modes;
- electrical: capacitance at FF on ``_21741_/Y``, 23.2 fF against 23.04 fF,
  in both modes;
- record: wire length 123,830 um against the recorded 119,450 um.

Figures of that run: setup +243.1 ps, hold +0.6 ps, 20,548 timed
endpoints, 11.116 mW.

The clock pin's net, read from the routed database and its DEF, is one of
the four leaf nets under entry 45's clock gate: a BUFx16f driving 12 flops
whose cell origins lie within 31.7 um of half perimeter, with 20.4 fF of
wire. Its wire runs 112.1 um on M2 and M3, and reaches y = 46 um while the
flops lie between y = 6 and 24 um: a detour that detailed routing made in
its last iterations. The tree gave the leaf no such wire; the slew comes
from the detour. ``flow/scripts/detours.py``, written for this reading,
lists the clock nets of a routed DEF whose length exceeds 1.5 times the
pins' half perimeter plus 20 um; on that lane it listed six, entry 45's leaf
first and entry 36's leaf (89.7 um over 33.3 um) second.

The capacitance miss is the output of an AOI21x1 (already the largest
AOI21) driving 17 pins through 68 um of wire. The placement-stage repair
had kept it under the limit from estimated wires; the routed extraction put
it 0.7% over. The cell's limit is the same in all three threshold-voltage
flavours, and swapping the loads' flavours changes their pin capacitance by
under 0.1 fF in all, so no swap that keeps the routing can mend it.

Two attempts to reroute on the routed lane instead of routing it again:

- the leaf nets of entries 45 and 36 had their wires removed from
  ``5_3_fillcell.odb`` (fillers removed) and from ``5_2_route.odb``, and
  the detailed router was run on the rest as initial routing. Both stopped
  in the first iteration on ``[ERROR DRT-1231] Pin
  u_elastic_buffer.g_entry[20].value[30]$_DFF_P_/SE does not have access
  point``, a pin of another net, with and without ``-no_pin_access``. This
  is the same router stop that keeps the top's repair stage a whole reroute.
- the same removal and reroute inside the router's own session, tried on
  the flow's small example design (gcd): the removed clock net and two
  signal nets were routed again with no marker. On the lane, a second call
  in the same session starts with pin access again, as it did on gcd, so
  the same stop is expected; it was not added to the flow.

So the lane was routed again (second run, ``make signoff`` at c3a8fc9), with
one flow change: buffering and sizing keep 10% of each capacitance and slew
limit free (``CAP_MARGIN`` and ``SLEW_MARGIN``; the placement-stage repair
then buffered one net more). Against the detour itself the flow has no
remedy that was tried here; the finished lane lists its detoured clock nets
in ``clock_detours.txt`` beside its reports.

Second run: placement to global route 18 min; detailed routing 2 h 40 min on
14 threads, with no other job on the machine, 8,754 / 1,584 / 1,136 / 137 /
18 / 5 / 5 / 0 violations; 124,418 um of wire. Its swap stage left one hold
miss (-0.94 ps at FF), and its sign-off read SIGNOFF FAIL, 25 checks
passing, with the clock slew, the capacitance and the detour gone and three
other misses:

- slack: hold at FF -0.94 ps, ``u_framer.decode_value[31]$_DFF_P_/QN`` to
  ``u_framer.decode_value[27]$_DFF_P_/SI``, one of 9,904 endpoints, in both
  modes. The data path is the scan connection alone, the launching flop is
  already RVT, the slowest flavour, and the capturing clock pin hangs 18.8 ps
  behind its leaf buffer at FF; the capturing flop in SLVT or RVT reads
  -0.71 or -2.80 ps.
- electrical: slew at SS on 17 pins, up to 324.7 ps against 320 ps, all
  loads of one net: a BUFx5 (LVT) driving 43 pins through 163 um over a
  pin span of 69.4 um.
- record: wire length 124,420 um against the recorded 119,450 um.

Its figures: setup +268.5 ps, 3,006.1 um2 of cells, 11.121 mW.
``clock_detours.txt`` lists four clock nets, the longest the root net of
entry 32's gate, 111.2 um over 36.1 um; no clock pin was over its limit.

The two misses are mended on the routed database by two swaps that
``flow/scripts/eco.tcl`` now makes after its data-path rounds (9c3e48d),
each kept only if it leaves no more setup or hold misses and no worse a
miss: the driver of a pin over its slew limit at SS takes the faster
flavour (the BUFx5 in SLVT: no pin left over), and for a hold miss that no
data-path swap reaches, the capturing flop's leaf clock buffer takes the
faster flavour (``clkbuf_leaf_17_core_clk_regs`` in SLVT: no hold miss
left, no setup miss). A scratch trial of the other leaf, the launching
flop's in RVT, also cleared the miss. ``make signoff`` resumes the lane from
its fill stage when ``eco.tcl`` alone changed, and the new swap stage read::

  eco after: 0 setup misses (worst none ps at SS), 1 hold misses (worst -0.94 ps at FF)
  eco: place1184 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL for the slew at _18637_/C; kept (0 none 1 -0.94 -> 0 none 1 -0.94)
  eco: 1 swaps for slew; 0 pins over their slew limit at SS left
  eco: clkbuf_leaf_17_core_clk_regs BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL for the hold miss at u_framer.decode_value[27]$_DFF_P_/SI; kept (0 none 1 -0.94 -> 0 none 0 none)
  eco final: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF)

The wire length is re-recorded (``signoff run --record``): the lane's RTL
gained a pin and a wider block offset in the repairs, and its wire length
moved with it.

The lane resumed from its fill stage with these swaps (``make signoff`` at
9c3e48d, 6 min to the finished lane) and ``signoff run
signoff/wba_lane.toml --record`` on it read SIGNOFF PASS, 28 checks passing
(record written, not compared, by that run; frozen, antenna, rebuilt, levels
and faults not applicable). Its figures: setup +268.8 ps at SS, hold
+0.87 ps at FF, 20,548 timed endpoints, 3,006.1 um2 of cells, 124,419 um of
wire, 11.12 mW; gate simulation 24 of 24; mutants 29 of 30 over all modules
and 18 of 20 in control logic (survivors 9 and 102, as before); the bench's
runs took 110 s on a loaded machine. ``signoff run --release`` has not been
run on this lane.

The top's layout with this lane's views started at 9c3e48d and was stopped
in placement at the end of a working session. It started again on the RTL of
b2b0859 (``make signoff``; the lane's key matched and it was not rebuilt)
and reached the tree stage, whose repair left setup at -202.8 ps at SS with
600 endpoints inside its 40 ps margin. A timing run on the saved tree
database (placement parasitics, SS) read 443 failing endpoints, TNS
-13,855 ps::

  -198.9 be_axis_tready -> u_core.u_read_engine.g_skid[1].u_gate.u_icg (gating check)
  -194.5 be_axis_tready -> u_core.u_read_engine.u_out_gate.u_icg
  -186.4 be_axis_tready -> u_core.u_read_engine.g_skid[0].u_gate.u_icg
   -62.3 be_axis_tready -> u_core.u_release.seg_out[223]  (256 such endpoints)
   -59.5 u_merge_center.u_queue.in_grant[0] -> u_merge_center.u_queue.out_beat
   -46.6 u_lane2 -> u_merge_pair1.u_queue.out_beat

The output-register and skid gates each drive about 300 flops spread over
280 um (the output register's bits sit by the memory slices their data comes
from, x = 183 to 466 um, with the port at the right edge). Their trees ended
705 ps deep on their trunk node, so the tree stage moved their taps up to
the root, and each gate's clock pin then sees the clock at 272 ps, about
320 ps before the registers. be_axis_tready arrives 625 ps after the
registers' clock and needs about 380 ps to reach the gates, so no sizing
can close the check; the repair spent its passes on these three endpoints
and left the rest, which the trees of earlier runs of the flow (release 1.1's
RTL) had repaired to +8 ps at this stage.

The RTL was changed at 39fbc1d (section Stream and segment flags below)
and the top's layout started again from synthesis (``make signoff`` at
c8be700). The output-register and skid gates' taps again moved up to the
root, and the tree stage's repair ended at -30.9 ps with 33 endpoints
failing (its own report; hold +10.0 ps after 3,807 buffers). A timing run on
the saved tree database (placement parasitics, SS) read 66 failing
endpoints, worst -65.2 ps, TNS -1,546 ps, all behind ports that arrive
half a cycle after the registers' clock: ``xrdy_ready`` into the enables of
the transfer-ready queue's entry gates (-65.2 and -60.5 ps), ``be_rd_valid``
into the read engine's request registers (-60.5 ps), and ``be_evt_ready``
into the event queue (-44.6 ps and 30 more). Each input path carries hold
buffers (five on ``xrdy_ready``, about 190 ps). Global routing then ended
with no overflow (14.2% of the routing resources, 940,427 um), and its two
repairs on global-route parasitics took setup from -115.3 ps to +18.1 ps and
then +23.7 ps at SS, with hold at +10.0 ps (74,854 cells). Detailed routing
started at 02:49 on 14 threads; its first iteration ended with 40,680
violations after about 45 minutes, and the run was stopped in its second
iteration at the end of the working session; ``make signoff`` on the same inputs resumes the top from the saved
global-route database.

Detailed routing of 39fbc1d's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at c4f2a36 (the top's inputs as at c8be700) resumed the top
from ``5_1_grt.odb`` and routed it again from the start on 14 threads. It
took 4 h 10 min, with the CI's dry run sharing the machine for its first
hour. Markers by iteration::

  40680  7402  6285  703  139  68  68  16  16  1  0

The first three iterations took 60, about 60 and 36 minutes; from the sixth
on, each took 6 to 15 minutes on a few tiles. The markers left after the
fifth iteration (the router's report of it: 27 end-of-line keep-out, 20
shorts, 13 metal spacing, 6 end-of-line spacing, 2 cut spacing) lay in two
spots, at x = 152.4 um and x = 303.6 um, where the M5 straps' via stacks
to the M2 rails meet dense signal routing (the write path's tag-table clock
nets, and ``u_merge_pair2``'s data). No antenna violation was reported.

The swaps on the routed database (``5_4_eco``)::

  eco before: 281 setup misses (worst -38.37 ps at SS), 9 hold misses (worst -18.21 ps at FF)
  eco: 562 swaps for setup and 26 for hold in all
  eco final: 100 setup misses (worst -33.91 ps at SS), 2 hold misses (worst -8.01 ps at FF)

A timing run on ``5_4_eco.odb`` with its extraction listed the 100 setup
misses at SS by register group:

============================================== ========= ==========
Endpoints                                      Count     Worst (ps)
============================================== ========= ==========
``u_core.g_bank[*].u_alloc.next_q``            5         -33.9
``u_stats.crc_count``                          55        -30.0
``u_stats.ovf_count``                          24        -27.9
``u_core.g_bank[*].u_alloc.count``             1         -24.4
``u_merge_pair3.u_queue.tail_q``               12        -23.9
``u_core.u_write_path.s2_e``                   2         -19.8
``u_stats.drop_count``                         1         -16.8
============================================== ========= ==========

None of them is a port input: the input paths that the tree stage's timing
run listed (``xrdy_ready``, ``be_rd_valid``, ``be_evt_ready``) were mended by
the repairs at global route and held through routing. The change to the
transfer-ready queue's entry-gate enables was therefore left out.

``wba_top_swapped.png`` draws the cell outlines of ``5_4_eco.odb`` with the
top's picture scripts (``flow/wba_top/image.tcl`` and ``image.py``, as
``make top-image`` runs them on the placed top); fillers fill the rows. It
is the latest layout of the repaired top.

The repair stage (``5_5_eco_repair``) read the same database::

  eco repair before: 100 setup misses (worst -33.91 ps at SS), 2 hold misses (worst -8.01 ps at FF), 16 slew violations
  [INFO RSZ-0038] Inserted 13 buffers in 15 nets.
  [INFO RSZ-0045] Inserted 25 buffers, 4 to split loads.
  [INFO RSZ-0051] Resized 8 instances: 5 up, 0 up match, 0 down, 3 VT
  [INFO RSZ-0032] Inserted 4 hold buffers.
  eco repair: 271 cells new, moved or resized; 78710 nets to route again

In the resizer's own estimate, setup went from -33.9 ps to +8.3 ps, with 5
endpoints left inside the margin, and hold to +5.1 ps. The stage then began
to route the whole top again at 08:36. The working session ended before that
routing did, so the repair stage writes nothing and is run again in full by
the next ``make signoff``.

Before this run the repair stage routed the top again after any change. It
now first reads the routed database at zero margin and writes it as it
stands when setup at SS, hold at FF, slew and capacitance all pass (589ace0).
On this top the swaps left misses, so the stage repaired and rerouted as
before. The path was tried on the lane's swapped database of its release
run, which has no miss, and wrote it with the same 29,649 fillers.

A routing ECO that keeps the unchanged wires was tried once more, on the
lane's swapped database with 203 hold buffers (hold margin 8 ps) and the
wires of the 413 nets that they touched removed, in the same session as the
incremental global route. The router's first iteration went no faster than
a full route of the lane (10% in 7 minutes on 4 threads, against 33 s on
14 threads for the lane's own routing), and the trial was stopped there.

Scratch checks on the swapped top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the repair stage of ``make signoff`` at acf6372 routed the top again,
two checks ran on the swapped database ``5_4_eco.odb`` of the same build. Both
are scratch figures: that database is not the top's final one.

``signoff run signoff/wba_top.toml --only gatesim`` in a scratch checkout at
c14e510, whose build named ``5_4_eco.odb`` as the final database and the
build's own ``1_2_yosys.v`` as the synthesised netlist, on one core::

  PASS  gatesim      24 of 24 items passed, 3149 s

So the bench passes on the repaired top's synthesised netlist and on its
routed and swapped one, from three random starts and from all ones. The
top's gate simulation in its sign-off, on the final netlist, has not run.

``scripts/flat_timing.tcl`` in function mode at SS, on a netlist written from
``5_4_eco.odb`` (physical-only cells left out, as the final report does),
``5_4_eco.spef`` and the lane's final netlist and SPEF. With
``FLAT_SELFTEST=wclk`` it failed at the planted pin, on the line that
``make check-flat-selftest`` looks for::

  selftest: u_core.g_bank[0].u_link.u_macro/wclk behind 16 BUFx2
  FAIL: core_clk insertion 1018.8 ps, over 595 ps, at u_core.g_bank[0].u_link.u_macro/wclk
  FAIL: core_clk skew 496.7 ps, over 100 ps
  FLAT FAIL (func, slow)

Without the fault the same run read::

  FAIL: core_clk setup worst slack -33.9 ps at u_core.g_bank[0].u_alloc.next_q[5]$_SDFFE_PN0P_/D
  FAIL: core_clk insertion 651.2 ps, over 595 ps, at u_core.u_read_engine.g_skid[1].entry[61]$_DFF_P_/CLK
  FAIL: core_clk skew 129.0 ps, over 100 ps

with the top's own clock pins at 522.2 to 651.2 ps and the lanes' at 546.3
to 605.6 ps. The setup miss is the one that the repair stage mends; the
insertion and skew are before the last swap stage, whose clock-cell swaps
are meant for them. The case's own run by ``make check-flat-selftest`` on the
final build is still to come.

Repair stage and sign-off of 39fbc1d's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at acf6372 (key inputs as at 589ace0) skipped the lane,
whose key matched, and ran its sign-off again beside the top: SIGNOFF PASS,
28 checks, record 16 of 16, in 1,272 s. It resumed the top at the repair
stage, from ``5_4_eco.odb``, which made the same edits as in the session
before (13 and 25 buffers, 8 cells resized, 4 hold buffers; 271 cells new,
moved or resized) and routed all 78,710 nets again on 14 threads: 3 h 48 min,
peak 30.1 GB. Markers by iteration::

  40814  7479  6304  648  166  47  13  9  8  8  2  2  3  0

The second round of swaps (``5_6_eco``) and the last swaps (``5_7_eco``) then
read the new routing::

  eco before: 11 setup misses (worst -17.47 ps at SS), 0 hold misses (worst none ps at FF)
  eco: 47 swaps for setup and 1 for hold in all
  eco: 2 swaps for slew; 13 pins over their slew limit at SS left
  eco_final before: 5 setup misses (worst -17.62 ps at SS), 0 hold misses (worst none ps at FF), 13 pins over 320.0 ps of slew at SS (worst 324.25 ps)
  eco_final: 9 core_clk insertion swaps
  eco_final: 0 core_clk skew swaps; block 520.4 to 651.5 ps at SS in this estimate, skew 131.1 ps
  eco_final after: 4 setup misses (worst -14.66 ps at SS), 0 hold misses (worst none ps at FF), 9 pins over 320.0 ps of slew at SS (worst 324.25 ps)

The top's layout stages took 15,985 s from the resume to the GDS.
``runs/wba_top_repaired.png`` draws its GDS (``flow/scripts/gds_image.py``,
as ``make top-final-image`` runs it).

``signoff run signoff/wba_top.toml --record`` on that build, started by hand
in place of the plain run of ``make signoff`` so that the figures are written
in the same run, took 45 minutes (DRC 2,679 s)::

  FAIL  electrical   slew/func/SS: 9 pins over; worst _081255_/A1 0.3243 ns (at most 0.32)
                     slew/func/TT: 19 pins over; worst _081255_/A1 0.328 ns
                     slew/func/FF: 30 pins over; worst _081255_/A1 0.3404 ns
                     (the same in shift mode)
  FAIL  slack        setup/func/SS: -0.014655 ns, u_lane0/beat_valid to u_merge_pair0.u_queue.tail_q[221]$_DFFE_PP_/D; 4 of 28998 endpoints miss
  FAIL  clocks       slew/func/TT: 74.557 ps (at most 60), u_core.u_read_engine.g_skid[1].entry[53]$_DFF_P_/CLK; 1 of 13460 pins over
                     (the same in shift mode)
                     pending/port_skew/func/*/core_clk: nothing fails under the pending row: remove the row
  SIGNOFF FAIL wba_top (not signed off): 25 passed; failed: slack, clocks, electrical

Every other check passed: DRC (0 violations in 240 of the die's 1,200
windows), LVS (0 shorts, 0 of 79,002 nets open), gate simulation (24 of 24),
equivalence, bench, coverage, mutants, IR (VSS 2.27%, 15.9 mV; VDD 1.74%,
12.1 mV), power (257.3 mW at TT), routing, grid, macros and the constraint
checks. The core_clk port skew, pending since release 1.1, passes at every
corner: 31.95 ps at SS, 26.3 ps at TT and 23.5 ps at FF over 546 port
registers, against 62.5 ps; its row is taken off ``signoff/pending``. The
figures went to ``runs/signoff.csv`` (synthesis 62,537 cells, setup -14.7
ps, hold +5.2 ps, 811,521 um of wire).

The own checks of the same ``make signoff`` passed (scan shift, the reset
checks, SLVT share 9.3% at the top and 7.6% over the block, layout,
shift-path proof) but for ``make check-flat``: function mode at SS reads
setup -21.8 ps on the same endpoints (8 endpoints) and core_clk 520.4 to
651.5 ps at the top's registers, skew 131.1 ps; the lanes' flops are at
546.3 to 590.6 ps after the insertion swaps. Function mode at FF and shift
mode pass.

The four setup misses share one cause: ``u_lane0/beat_valid`` reaches the
load enable of ``u_merge_pair0``'s tail register through a chain of 25
buffers in series (24 ``load_slew`` buffers and one wire buffer), most of
them driving 10 to 14 of its flops: 728 ps of the 1,718 ps arrival. Every
cell on the path is SLVT. A scratch
timing run on ``5_7_eco.odb`` with its extraction moved the capture clock
instead: the leaf buffer of the four flops (``clkbuf_leaf_62`` of the
register tap, 21 sinks) from LVT to RVT left the four at -6.9 to -4.7 ps,
and its parent (``clkbuf_3_2__f``) to RVT as well left no setup and no hold
miss. Such swaps move no wire. The slew of the signal pins and of the one
clock pin needs a wire or a buffer changed: ``net3858`` (``load_slew3865``,
BUFx10 SLVT, 19 loads) reads 18 ps at its driver and 340 ps at its far pins,
and the clock leaf ``clk_core_leaf_delay19_1_1`` (BUFx4f, 2 skid flops)
about 100 ps at SS.

The last swap stage now makes that swap itself: for each register that
still misses setup, the clock cells above it, from its leaf up to two, one
flavour slower in turn while it misses, never a cell above a lane pin, each
kept only if the worst setup at SS and the worst hold at FF, as the path
search reads them, get no worse. Three earlier versions of it were wrong
in scratch runs of the stage on ``5_6_eco.odb``: the first held the timer's
path ends across the swaps and crashed (segmentation fault); the second
read the worst slack with ``sta::worst_slack_cmd``, which gave -1295.9 ps at
that point although the path search found no miss, so its guard could not
see a loss; the third took the first path group's worst (674.9 ps, apb_clk)
for the whole design's. The second and third ended with no setup or hold
miss, but their guards could not have seen a loss. The version committed takes the worst
over every path group. Its scratch run (``WBA_ECO_OUTPUT``
set to a scratch name, inputs of this build)::

  eco_final before: 5 setup misses (worst -17.62 ps at SS), 0 hold misses (worst none ps at FF), 13 pins over 320.0 ps of slew at SS (worst 324.25 ps)
  eco_final: clkbuf_leaf_62_clk_core_register_tap0_net BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R (capture of u_merge_pair0.u_queue.tail_q[214]$_DFFE_PP_; setup -6.9, hold 5.2 ps)
  eco_final: clkbuf_3_2__f_clk_core_register_tap0_net BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_R (capture of u_merge_pair0.u_queue.tail_q[214]$_DFFE_PP_; setup 0.9, hold 5.2 ps)
  eco_final: 2 capture clock swaps for setup
  eco_final after: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF), 9 pins over 320.0 ps of slew at SS (worst 324.25 ps)

It has not yet run inside ``make signoff`` or been signed off.

Last swaps and wire ECO on 39fbc1d's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff`` at e27996e resumed the top at its last swap stage, the only
late file that had changed, and wrote the same ``5_7_eco.odb`` as the scratch
run above (the files compare equal): two capture-clock swaps, no setup or
hold miss in the stage's own view, 9 pins over 320 ps of slew at SS. From the
resume to the GDS took 1,045 s. The top's plain sign-off (``signoff run
signoff/wba_top.toml``, 52 minutes)::

  FAIL  electrical   7 of 13 items passed (slew: 9 pins over at SS, 19 at TT, 30 at FF; worst _081255_/A1 0.3404 ns at FF)
  PASS  slack        42 of 42 items passed (setup +0.898 ps at SS, u_lane0/beat_valid to u_merge_pair0.u_queue.tail_q[221]$_DFFE_PP_/D; hold +5.2 ps at FF)
  FAIL  clocks       11 of 13 items passed (slew/func/TT and slew/shift/TT: 74.557 ps, u_core.u_read_engine.g_skid[1].entry[53]$_DFF_P_/CLK)
  PASS  record       16 of 16 items passed
  SIGNOFF FAIL wba_top (not signed off): 27 passed; failed: clocks, electrical

The lane's sign-off in the same run passed again (1,019 s). The own checks
passed but for ``make check-flat``: function mode at SS reads core_clk setup
-6.2 ps at ``u_merge_pair0.u_queue.tail_q[221]`` (6 endpoints, -22.9 ps in
all), hold +18.1 ps, and core_clk 651.5 ps of insertion and 131.1 ps of skew
as before; function mode at FF and shift mode pass.

What was left is slew on three nets, each made by its wire. In a scratch
timing session on this build's swapped database with its extraction, with
the typical corner loaded beside SS and FF:

- ``net3858`` (``load_slew3865``, BUFx10 SLVT) runs about 70 um to 19 loads
  in a cluster 20 um wide: 18 ps at the driver, 287 to 340 ps at the loads.
- ``net6751`` (a BUFx16f SLVT) reaches 37 loads the same way; 17 of its
  pins are over 320 ps at FF and none at SS.
- ``clk_core_leaf_delay19_1_1`` (BUFx4f LVT), put in by the top's leaf
  balancing at the centroid of what it drives, drives a skid register 57 um
  to one side and ``clkload48``, an INVx13 that the tree builder hung on the
  leaf as a dummy load, 50 um to the other: 97 ps at the driver's output at
  SS, 74.6 ps at the register at TT in sign-off.

None of them can be mended by a swap. The last stage now runs a wire ECO
between two swap sessions (``flow/wba_top/eco_wires.tcl``, run by
``eco_final.tcl`` in sessions of their own): data nets with pins over 304 ps
(the limit less 5%) at SS, TT or FF get a BUFx6f SLVT in the midst of their
loads over 240 ps, and register clock nets with a pin over 60 ps at its worst
corner lose their dummy loads. The new cells go to the nearest filler, the
other cells stay locked, only the changed nets lose their wires, and the
detailed router keeps every other wire; the swaps then run again on the new
wires' extraction.

Two scratch runs of the wire ECO on this build's ``5_7_eco.odb`` came first.
The first, with a margin of 8%, also buffered six nets with one to three
loads at 294 to 320 ps, where a buffer beside the loads mends nothing; the
stage now puts a buffer for fewer than four loads half way from the driver,
and the margin is 5%. Its list of nets to route again was also wrong: it took
every net of every cell whose connections changed, 298 nets in all, where
only the changed pins' nets were meant. It was started beside the top's
sign-off and was killed by the kernel for memory (21.2 GB) early in the
router's first iteration. The second, with both faults mended, stopped
before detailed routing::

  eco_wires before: 0 setup misses (worst none ps at SS), 0 hold misses (worst none ps at FF), 31 pins on 3 nets over the slew limits (320.0 ps at SS, TT and FF, 60.0 ps on registers' clock pins at their worst corner)
  eco_wires: net3858 (BUFx10_ASAP7_75t_SL), BUFx6f_ASAP7_75t_SL eco_wires_buf0 at 311.63 157.28 um for 19 of its loads
  eco_wires: net6751 (BUFx16f_ASAP7_75t_SL), BUFx6f_ASAP7_75t_SL eco_wires_buf1 at 173.04 171.04 um for 37 of its loads
  eco_wires: clk_core_leaf_delay19_1_1_net, dummy load clkload48 (INVx13_ASAP7_75t_L) removed
  eco_wires: 155 fillers taken out around 2 spots
  eco_wires: 5 nets to route; stopped before detailed routing

``make signoff`` at d65365c ran the stage in full for the first time. Its
first two sessions gave the swaps of the run above and the wire ECO's two
buffers and one dummy load taken off; detailed routing, on 14 threads, then
stopped 2 min 23 s into its first iteration::

  [ERROR DRT-1231] Pin u_core.u_read_engine.g_skid\[1\].entry\[28\]$_DFF_P_/SE does not have access point

on a net that the stage had not touched, as the routing ECO on the lane had
stopped two sessions before. The stage (c597e38) now also routes again the
nets of every cell within a micron of a new cell, and when the router stops
on a pin without an access point it takes that pin's net's wire off and
routes again, three times at most.

``make signoff`` at c597e38 ran the stage again. The wire ECO listed 134
nets to route again (the five changed nets and the nets of every cell within
a micron of the two new buffers). The router stopped twice more on a pin
without an access point, each time on a scan-enable pin of a register that
the stage had not touched, and each time the stage took that net's wire off
and routed again::

  [ERROR DRT-1231] Pin u_core.u_read_engine.g_skid\[1\].entry\[28\]$_DFF_P_/SE does not have access point
  eco_wires: router stopped on u_core.u_read_engine.g_skid\[1\].entry\[28\]$_DFF_P_/SE without an access point; net net7886 routed again
  [ERROR DRT-1231] Pin u_core.u_write_path.s2_data\[71\]$_DFF_P_/SE does not have access point  (70% into the first iteration)
  eco_wires: router stopped on u_core.u_write_path.s2_data\[71\]$_DFF_P_/SE without an access point; net net7778 routed again

The third attempt ran through its first iteration (31 min on 14 threads,
peak 32.9 GB) and the second (31 min, peak 34.2 GB)::

  Number of violations = 4582    (first iteration; the top's full reroute: 40,814)
  Number of violations = 3655    (second iteration; the full reroute: 7,479)
  after the second:  Metal Spacing M1 860, M2 1,998, M3 46; EOL 39; CutSpcTbl 41

The 860 M1 and about 2,000 M2 spacing markers stood unchanged from the first
iteration to the second (M1 860 to 860, M2 2,022 to 1,998), although the top
has no M1 wire; it is the same picture as the keep-wires routing ECO on the
top before the repair stage, which left some 1,600 M1 and M2 spacing markers
that the router could not clear. At about 30 minutes an iteration and with
that little progress the run could not end in the session, and was stopped
in the router's third iteration. The router's marker report is written only
at its end, so the markers' places were not read; that is the first thing
to read on the next attempt, from a scratch run limited to two iterations.

The wire ECO stays in the tree, but the flow runs it only with
``WBA_ECO_WIRES`` set to 1 (a035835): the last stage is again the swap
session alone, which writes the ``5_7_eco.odb`` of e27996e, and the top's
slew and clock-slew misses stay open.

``make signoff`` at a035835 then resumed the top at its last stage again,
which wrote a ``5_7_eco.odb`` equal, byte for byte, to e27996e's; from the
resume to the GDS took 931 s. ``signoff run signoff/wba_top.toml --record``
on that build (started in place of the plain run, 43 minutes, DRC 2,376 s)
read what e27996e's plain run read::

  FAIL  electrical   7 of 13 items passed (slew: 9 pins over at SS, 19 at TT, 30 at FF; worst _081255_/A1 0.3404 ns at FF)
  PASS  slack        42 of 42 items passed
  FAIL  clocks       11 of 13 items passed (slew at TT: 74.557 ps, u_core.u_read_engine.g_skid[1].entry[53]$_DFF_P_/CLK)
  figures: synth_cells=62537 wire_length_um=8.1152e+05 power_mw=257.31 setup_slack_ns=0.000898 hold_slack_ns=0.005241 timed_endpoints=58948
  SIGNOFF FAIL wba_top (not signed off): 26 passed; failed: clocks, electrical

Its figures went to ``runs/signoff.csv`` (setup from -0.014655 to +0.000898
ns; the rest as before). ``runs/wba_top_repaired.png`` now draws this
build's GDS.

The own checks of that ``make signoff`` read as at e27996e (``make
check-flat``: setup -6.2 ps at SS on 6 endpoints, core_clk 520.4 to 651.5
ps). On the same build, by hand after it: ``make views`` (517 s) and ``make
views-check`` (193 s) passed; ``make clock-report`` (692 s) wrote
``runs/clock_report.txt``, whose figures equal the flat check's; and ``make
check-flat-selftest`` (1,320 s) ended with "the check failed as it must",
each of its four planted faults (an rx_clk3 capture flop behind four
buffers, a scan input behind eight, a memory write clock behind sixteen,
the boundary nets left unjoined) found on the line that it looks for.

Whether swaps alone could bring the clock pin within its limit was read in
a scratch timing session on that build's ``5_7_eco.odb`` with its
extraction and the typical corner alone loaded, which reads the pin as
sign-off does (74.557 ps at TT, rising; 64.9 ps falling)::

  clk_core_leaf_delay19_1_1 to BUFx4f SLVT                      68.5 ps
  and the dummy clkload48 to INVx13 RVT                          68.0 ps
  and the leaf buffer's parent clk_core_leaf_delay19_1_2 to SLVT 68.0 ps

No swap reaches 60 ps: the pin needs the dummy load off its net or a buffer
of its own, which moves wires.

Found and not repaired
----------------------

- A tag closes when the read of its last segment starts, so a command for the
  tag can be taken while that segment's beats still stream. The specification
  said that the tag stays open until the segment is streamed, and now says
  what the RTL does: requests are served in order, so no beat of the new
  command can overtake them.
- If ``apb_rst_n`` is released 15 to 25 ns after its assertion while a
  configuration transfer is in flight, the core side can take the
  configuration word while the APB side resets it.
- Every abort flush now waits for the back end to take the tag's beats, so a
  back end that holds ``be_axis_tready`` at 0 until ABORTED never gets it.
