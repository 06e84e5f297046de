# Khujand-WBA

Khujand-WBA is the write-data buffer allocator and transfer-ready generator of
a 24G SAS SSD controller. It takes SSP DATA frames from eight SAS lanes (two x4
wide ports), checks their CRC-32 and T10 guard, and writes the payload into a
32 KB buffer of 128-byte segments, from which the back end reads each command's
data in order over a 256-bit AXI4-Stream. Its transfer-ready generator asks the
host only for data that already has buffer space. It is built in ASAP7 at
800 MHz with OpenROAD-flow-scripts in two levels: the lane partition
`wba_lane`, hardened once and placed eight times, and the top `wba_top` with 21
SRAM macros.

**The RTL was repaired after release 1.1 (8adaccf, then 99a4375). The lane of
the repaired RTL is laid out again (make signoff at 9c3e48d; SIGNOFF PASS, 28
checks, also at the release bars); the top of the repaired RTL is routed and
its swaps are done, but its repair stage and sign-off have not finished, so
nothing at the top is signed off.** The repairs: transfer-ready
fairness, line throughput (the read engine's read-ahead and twelve open
bursts a port), three abort faults, offsets past 2^24 (one more lane pin),
snapshot reads at a core reset, freed segments shared by the two ports, and
read requests that serve only the command open at their handshake (run record
Design repairs after release 1.1, which also holds the lane's new layout).
The last two repairs change only the top's RTL, so the lane's layout stands.
Release 1.1 (flow of 0e39a72, RTL of 249020d) is the last laid-out top: its
lane read SIGNOFF PASS at the release bars, its top SIGNOFF OPEN (the
core_clk skew over the registers that face a port), and it misses the flat
core_clk insertion and skew. The top's layout rows of the table below are
release 1.1's; the lane sign-off row and the function rows are the repaired
RTL's.

![Routed top level](runs/wba_top_small.png)

## Targets and results

Figures that rest on the SRAM macros' typical-only views are estimates. The lane
sign-off row comes from the lane of the repaired RTL (run record Design
repairs after release 1.1, section Layout of the repaired design). The other
layout figures come from the release 1.1 build: the top's sign-off figures
from the `wba_top` rows of `runs/signoff.csv` (written by `signoff run
--record` on it) and the own
checks run on it (run record Last swaps on the routed top); the lane's from
release 1.0's build. The line throughput and bench rows come from `signoff
run --only bench` on the repaired RTL.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; clocks open; SIGNOFF FAIL at the release bars (28 pass) | `signoff run --record` and `--release` on the release 1.1 build | open |
| Top timing, both modes, every corner | 0 or more | setup +0.18 ps at SS, hold +4.0 ps at FF | same | met |
| Top clock port skew | 62.5 ps | core_clk 80.1 ps at SS, 63.8 ps at TT, 53.7 ps at FF | same | missed |
| Top slew | 320 ps | passes at SS, TT and FF | same | met |
| Top size | 110,000 cells planned | 62,558 cells at synthesis (repaired RTL of 39fbc1d; 62,566 on the same RTL in the dry run at c8be700; 60,080 at release 1.1) | CI dry run at 589ace0 | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (record written by the first run); setup +268.8 ps, hold +0.87 ps; 29 of 30 and 18 of 20 mutants; SIGNOFF PASS at the release bars | `signoff run --record` on the lane of 9c3e48d (`make signoff`); `signoff run --release` on it at c81e157 | met |
| Line throughput | 23.9 bytes a cycle | 23.995 in the workload window and in each of three 20,000-cycle windows with a back end that reads burst by burst (23.808 on release 1.1's RTL) | `signoff run --only bench` at 39fbc1d | met (RTL) |
| Testbench, gate simulation, mutants, coverage | every run, 26/30 and 14/20 mutants, 90% | repaired RTL: every run passes; mutants top 26 of 30 and 18 of 20, lane 29 of 30 and 18 of 20; coverage passes at both levels; lane gate simulation 24 of 24; the top's gate simulation not yet run | CI dry run at 589ace0 (9 of 9 steps, 3,994 s beside the top's routing); lane `signoff run --release` at c81e157 | open |
| Flat timing, both modes, SS and FF (own) | no miss | every mode and corner passes its slack (function mode at SS setup +0.2 ps, hold +22.3 ps); `make check-flat` fails on core_clk insertion and skew alone | `make check-flat` on the release 1.1 build | met (slack) |
| core_clk insertion and skew, flat (own) | 595 ps, 100 ps at SS | 478.3 to 623.7 ps, skew 145.4 ps (best so far 121.3 ps, a20b5fd's tree) | `make clock-report`, `runs/clock_report.txt` | missed |
| rx_clk capture skew per lane (own) | 40 ps | 7.5 ps in every lane at SS | same | met |
| Lane utilization, routed (own) | 53%, 3 points | 53.4% (3,024 um2 in 5,668 um2 of rows) | `make check-layout` in `make signoff` | met |
| Die area | lane 7,300 um2, top 116,500 um2 | lane 7,025, top 113,706 | sign-off figures | met |
| SLVT share (own) | 32% | lane 5.2%, top 7.9%, block 6.1% | `make check-slvt` in `make signoff` | met |
| IR drop, static, TT | top 2.6%, lane 0.4% | top VDD 1.75% (12.3 mV), VSS 1.52% (10.6 mV); lane VDD 0.152%, VSS 0.151% | release runs | met |
| Power at TT, workload | | 253.98 mW block, 10.97 mW a lane | records | estimate |
| Scan shift, four-state reset, shift-path proof (own) | pass | SCAN PASS (41 chains), RESET XCHECK PASS, PROOF PASS | `make signoff` | met |
| Protocol models | no error | no error | `make model`, e5065d7 | met |

## Closed and open

Closed at release 1.1: the lane's sign-off, the top's timing in both modes
at every corner, slew, size, die areas, IR, utilization, SLVT share, rx_clk
skew, scan shift, reset checks and the shift-path proof (table above).

Open after the design repairs (run record Design repairs after release 1.1):

- Layout and sign-off of the repaired top. Its tree stage on the RTL of
  b2b0859 failed setup by 202.8 ps (be_axis_tready into the stream's
  clock-gate enables), which 39fbc1d removed from the RTL; the layout of
  39fbc1d's top ended its tree stage at -30.9 ps (the stage's own repair
  report, 33 endpoints; port inputs into the read engine, the event queue
  and the transfer-ready queue's clock gates in a timing run on its
  database), and its global route at +23.7 ps setup and +10.0 ps hold with
  no overflow. Its detailed routing ended with no marker after 4 h 10 min
  on 14 threads (make signoff at c4f2a36). After the swaps, 100 endpoints
  missed setup by up to 33.9 ps at SS (the allocators' `next_q` and the
  statistics counters, no port input) and 2 missed hold by up to 8.0 ps at
  FF. The repair stage mended them in its own estimate (+8.3 ps setup, +5.1
  ps hold, 271 cells new, moved or resized) and began to route the top
  again, which had not finished at the end of the working session. The
  next `make signoff` on the same inputs runs the repair stage again from
  the swapped database (run record Design repairs after release 1.1,
  section Detailed routing of 39fbc1d's top).
- Gate simulation of the repaired top in its sign-off (the lane's passed in
  its sign-off run). A scratch `signoff run --only gatesim` that took the
  swapped database `5_4_eco.odb` as the final one passed 24 of 24 runs
  (run record Design repairs after release 1.1, section Scratch checks on
  the swapped top).
- The bench's runs take 92 to 113 s together (runs at 39fbc1d and c8be700), more than the 40 s that gate
  simulation and mutant testing are meant to repeat; the workload run alone
  takes about 24 s with its second measurement.
- `make check-flat-selftest`'s new case (a late memory write clock must fail
  the core_clk insertion) needs a routed build and has not run through
  `make`. Run by hand on the swapped database, it failed at the planted pin
  as it must (same section).
- Found and not repaired: a configuration write in flight when `apb_rst_n`
  is released 15 to 25 ns after its assertion can reach the core side mixed;
  an abort waits for the back end to take the tag's beats, so a back end that
  holds `be_axis_tready` at 0 until ABORTED never gets it; a steady stream of
  first bursts on one port is not counted against the 128-burst bound; a
  first burst that waited for a segment leaves its port's pointer where it
  was, so that tag also takes the port's next turn, and with a full buffer
  the third of three waiting first bursts came at the 17th freed segment in
  one order of commands (run record Design repairs after release 1.1,
  section Freed segments and stale read requests).

Open at release 1.1, each a row of `signoff/pending` with its figure and
reason:

- core_clk over the whole block (flat): 478.3 to 623.7 ps, skew 145.4 ps on
  release 1.1, against 595 and 100 ps. Four routed trees missed. The fifth
  attempt, clock-cell swaps in the top's last swap stage (f2e2286), read
  510.2 to 590.1 ps, skew 80.0 ps, in a scratch flat check before the
  repair stage; the flow's own final database is not yet checked (run record
  core_clk over the whole block in the top's last swap stage).
- core_clk port skew at the top: 80.1 ps at SS against 62.5 ps on release
  1.1; 47.9 ps on the committed flow's routed top in a scratch probe, not
  yet signed off (run record Leaf balance in the top's clock tree).
- `scan_en` reaches the lanes' SE pins about 4.5 ns after the port at SS;
  no mode times the change between shift and capture.
- The bench's two loosened checks and the two outputs unknown after reset
  until their first transfer (integration guide, section Open items).
- The top's repair stage routes the whole top again whenever the swaps
  leave a miss (1 h 23 min to over 5 h in earlier runs). A routing ECO that
  keeps the routed wires stopped on a pin without an access point on the
  top, and on the lane its first iteration went no faster than a full
  route. A top that the swaps leave with no miss is now written as it
  stands.
- A whole `make signoff` from an empty build on one commit has not been
  run in one piece: the top alone takes about 10 h, more than a working
  session, and each pass was resumed.

## Build, check and sign off

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: function checks with mutants and coverage at both levels, the reset check, the lane through placement with its checks, and early sign-off of both levels | 16 min |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, and the own checks. A level whose inputs' key matches its folder is not rebuilt; one that a stopped run left unfinished is resumed; one whose only changed inputs are its last stage's files is resumed at that stage | about 14 h from empty (lane 3 h 44 min, then the top about 10 h); resumed across sessions |
| `make lane-final`, `make top-final` | Each level to GDS with its ECO stages | lane 3 h 44 min (4dcad99); top about 10 h, of which detailed routing 4 h 10 min on 14 threads (c4f2a36) and the repair stage, which routes the whole top again when the swaps leave a miss, up to as long |
| `make check-flat`, `make check-layout`, `make check-slvt`, `make check-shift-paths` | Flat timing with clock insertion and skew, utilization and channels, SLVT share, shift-path proof; each has a `-selftest` that must fail | 11 min for check-flat |
| `make clock-report` | Per-lane rx_clk and core_clk arrivals at SS and FF (`runs/clock_report.txt`) | 7 min |
| `make views`, `make views-check` | Hand-off views of both levels in `build/views/`, read back | 6 and 2.5 min |
| `make scan-sim`, `make reset-xcheck` | Scan shift through all 41 chains; four-state reset check | minutes |
| `make model` | Both protocol models under rumur | 4 min |

`build/` is never committed; `make` rebuilds every result from the committed
files.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
`signoff help`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog
13, KLayout, Python 3, and rumur for the protocol models
(`apt-get install rumur`).

## Documents

- `doc/interface.rst`: ports, protocols, resets and registers.
- `doc/plan.rst`: units, memories, budgets, clocking and floorplan.
- `doc/integration.rst`: what chip integration needs: pins, clocks, scan,
  port budgets, power, views.
- `doc/design_review.rst`: the plan's review findings and the test or run for
  each.
- `doc/models.rst`: the protocol models.
- `runs/`: a record of each run that decided something, with `runs/index.rst`
  as the table and `runs/signoff.csv` as the recorded sign-off figures.
