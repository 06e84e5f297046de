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

**The RTL was repaired after release 1.1 (8adaccf, then 99a4375, then
d3aa68d and cfd76d4). The lane of the current RTL is laid out and reads
SIGNOFF PASS (28 checks; `make signoff` at cfd76d4 and `signoff run` at
cb5ef1d). The top of the current RTL is not laid out yet: its layout was
started by that `make signoff` and had not finished when this status was
written. The last top that reached GDS is the one built by `make signoff`
at a035835, of 99a4375's RTL, which holds neither of the last two mends (a
read request taken at the same edge as a command for its tag, and short
receive resets). It reads SIGNOFF FAIL (27 checks pass in the plain
sign-off): timing is met at every corner (setup +0.9 ps at SS, hold
+5.2 ps at FF), but 9 to 30 signal pins are over the 320 ps slew limit by
up to 20 ps, and one clock pin is over the 60 ps clock slew at TT. Nothing
at the top is signed off.** The repairs: transfer-ready fairness, line
throughput (the read engine's read-ahead and twelve open bursts a port),
three abort faults, offsets past 2^24 (one more lane pin), snapshot reads
at a core reset, freed segments shared by the two ports, read requests that
serve only the command open at their handshake, also when a command for
their tag is taken at the same edge, and a lane's elastic buffer that waits
for its reset read pointer after a short reset (run record Design repairs
after release 1.1, which also holds the new layouts). Release 1.1 (flow of
0e39a72, RTL of 249020d) is the last top that a sign-off judged before the
repairs: SIGNOFF OPEN on the core_clk port skew, which the repaired top
meets.

![Routed top level of 99a4375's RTL, make signoff at a035835](runs/wba_top_repaired.png)

## Targets and results

Figures that rest on the SRAM macros' typical-only views are estimates. The
top's rows come from the top of 99a4375's RTL, which holds every repair but
the last two, each from the run that it names: `make signoff` at acf6372
(run record Design repairs after release 1.1, section Repair stage and
sign-off of 39fbc1d's top), or the build of `make signoff` at e27996e and
its rebuild at a035835, which differ from it only by the last stage's swaps
(section Last swaps and wire ECO on 39fbc1d's top). The lane's rows come
from the lane of the current RTL, built by `make signoff` at cfd76d4 and
signed off by `signoff run` at cb5ef1d on the bench of the current RTL
(section Requests taken with a command, and short receive resets).
`runs/signoff.csv` holds the lane's figures of `signoff run --record` at
cb5ef1d and the top's of `signoff run --record` at a035835. The line
throughput and bench rows come from `signoff run --only bench` on the
current RTL.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks pass (26 and the record not compared with `--record`); fails electrical and clocks (below) | `signoff run` on the top of `make signoff` at e27996e; `signoff run --record` on the same top rebuilt by `make signoff` at a035835 | missed |
| Top timing, both modes, every corner | 0 or more | setup +0.9 ps at SS (`u_lane0/beat_valid` to `u_merge_pair0`'s tail register), hold +5.2 ps at FF | both | met |
| Top clock port skew | 62.5 ps | core_clk 31.95 ps at SS, 26.3 ps at TT, 23.5 ps at FF | `signoff run --record` on the top of `make signoff` at acf6372 | met |
| Top slew | 320 ps | 9 pins over at SS (worst 324.3 ps), 19 at TT, 30 at FF (worst 340.4 ps); clock slew 74.6 ps at TT on one pin against 60 ps | both runs of the top sign-off row | missed (signal slew pending) |
| Top size | 110,000 cells planned | 62,537 cells at synthesis in the sign-off (60,080 at release 1.1); 74,895 cells routed, fill, tap and decap left out; the current RTL synthesizes to 62,782 cells (`make signoff` at cfd76d4) | sign-off at acf6372; `make check-slvt` | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, record 16 of 16; setup +263.6 ps, hold +2.16 ps; 29 of 30 and 18 of 20 mutants; SIGNOFF PASS at the release bars | `signoff run --record`, `signoff run` and `signoff run --release` at cb5ef1d on the lane of `make signoff` at cfd76d4 | met |
| Line throughput | 23.9 bytes a cycle | 23.995 in the workload window and in each of three 20,000-cycle windows with a back end that reads burst by burst (23.808 on release 1.1's RTL) | `signoff run --only bench` at 64cffea | met (RTL) |
| Testbench, gate simulation, mutants, coverage | every run, 26/30 and 14/20 mutants, 90% | every run passes; gate simulation 24 of 24 at both levels; mutants top 26 of 30 and 18 of 20, lane 29 of 30 and 18 of 20; coverage top 99.4% of lines and 99.1% of branches, lane 99.6% and 99.5% | top: sign-off at acf6372, and mutants and coverage again on the current RTL and bench in the CI dry run at 64cffea (same survivors); lane: sign-off at cb5ef1d | met |
| Flat timing, both modes, SS and FF (own) | no miss | function mode at SS setup -6.2 ps (6 endpoints of `u_merge_pair0`'s tail register, seen through the lane's netlist; sign-off reads +0.9 ps there with the lane's views), hold +18.1 ps; at FF +228.7 and +1.8 ps; shift mode passes at SS and FF | `make check-flat` in `make signoff` at e27996e | missed |
| core_clk insertion and skew, flat (own) | 595 ps, 100 ps at SS | 520.4 to 651.5 ps, skew 131.1 ps (late end: the read engine's skid registers; lanes' flops 546.3 to 590.6 ps; best so far 121.3 ps, a20b5fd's tree) | same | missed |
| rx_clk capture skew per lane (own) | 40 ps | 6.9 ps in every lane at SS | same | met |
| Lane utilization, routed (own) | 53%, 3 points | 53.7% (3,044 um2 in 5,668 um2 of rows) | `make check-layout CHECK_TOP_DB=` on the lane of `make signoff` at cfd76d4 | met |
| Die area | lane 7,300 um2, top 116,500 um2 | lane 7,025, top 113,706 | sign-off figures | met |
| SLVT share (own) | 32% | lane 6.7%, top 9.3%, block 7.6% | `make check-slvt` in `make signoff` at acf6372 | met |
| IR drop, static, TT | top 2.6%, lane 0.4% | top VSS 2.27% (15.9 mV), VDD 1.74% (12.1 mV); lane VSS 0.226% (1.58 mV), VDD 0.180% | top's sign-off at acf6372; lane's `signoff run --record` at cb5ef1d | met |
| Power at TT, workload | | 257.31 mW block (with the lanes of 99a4375's RTL), 11.09 mW a lane | top's `signoff run --record` at a035835; lane's at cb5ef1d | estimate |
| Scan shift, four-state reset, shift-path proof (own) | pass | SCAN PASS (41 chains), RESET XCHECK PASS on RTL and netlist, PROOF PASS | `make signoff` at acf6372 | met |
| Protocol models | no error | no error | `make model`, e5065d7 | met |

## Closed and open

Closed on the repaired RTL (table above): the lane's sign-off; at the top,
the core_clk port skew, die area, IR, gate simulation, equivalence, DRC on
its sampled windows and LVS by trace; the function checks at both levels;
utilization, SLVT share, rx_clk skew, scan shift, reset checks and the
shift-path proof. On the build of `make signoff` at a035835, `make views`
and `make views-check` wrote and read back both levels' views (517 and
193 s), `make clock-report` wrote `runs/clock_report.txt` (692 s), and
`make check-flat-selftest` failed as it must in all four planted cases, the
late memory write clock among them (1,320 s).

Open on the top:

- The top of the current RTL has not reached GDS. `make signoff` at cfd76d4
  built the lane and then started the top, whose layout takes several hours
  (synthesis, placement and the tree took 26 minutes, then come global and
  detailed routing, the swap stages and the repair stage). It had not
  finished when this status was written. The items below are those of the
  last top that did, of 99a4375's RTL (make signoff at e27996e; run record
  Design repairs after release 1.1, sections Repair stage and sign-off of
  39fbc1d's top and Last swaps and wire ECO on 39fbc1d's top), which holds
  neither of the last two mends.

- Slew: 9 signal pins over 320 ps at SS (worst 324.3 ps), 19 at TT and 30
  at FF (worst 340.4 ps), on two nets whose long wires reach clusters of 19
  and 37 loads. One clock pin, in the read engine's skid registers, is at
  74.6 ps at TT against 60 ps: its leaf buffer also drives a dummy load
  50 um away. A wire ECO (`flow/wba_top/eco_wires.tcl`) buffers the two
  nets and takes the dummy load off, routing only the changed nets and
  their neighbours among the kept wires. In `make signoff` at c597e38 its
  detailed routing did not converge (4,582 markers after the first
  iteration, 3,655 after the second, 860 M1 and about 2,000 M2 spacing
  markers not reduced, 30 minutes an iteration) and was stopped; the flow
  runs it only with `WBA_ECO_WIRES=1`. The signal slew has missed three
  attempts (driver swaps, the repair stage's buffering and reroute, this
  wire ECO) and is a row of `signoff/pending`; the clock pin is not. Swaps
  alone bring the clock pin to 68.0 ps at TT at best (a scratch timing run:
  its leaf buffer and that buffer's parent SLVT, the dummy RVT).
- Setup is met by +0.9 ps at SS, after two capture-clock swaps in the last
  swap stage: `u_lane0/beat_valid` still reaches `u_merge_pair0`'s tail
  register through 25 SLVT buffers in series (728 ps).
- The top's repair stage routes the whole top again whenever the swaps
  leave a miss (3 h 48 min in the run at acf6372, 1 h 23 min to over 5 h
  before), and the routing itself leaves new small misses, since the
  repair sees estimated wires for the nets that it changes. Since f268c37
  it also routes globally from empty, after an incremental global route
  restored from the detailed wires stopped it on the mended top
  (GRT-0703).
- The flat check (`make check-flat`) reads setup -6.2 ps at SS on the same
  endpoints (6 of them) through the lane's netlist, and core_clk at 520.4
  to 651.5 ps, skew 131.1 ps, against 595 and 100 ps (rows of
  `signoff/pending`).
- The bench's runs take 45 s together (`signoff run --only bench` at
  64cffea; 77 s in the top's sign-off at e27996e, 92 to 113 s in earlier
  runs), more than the 40 s that gate simulation and mutant testing are
  meant to repeat; the workload run alone takes about 24 s with its second
  measurement.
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

Open since release 1.1, each a row of `signoff/pending` where a check
stands for it:

- core_clk over the whole block (flat), above. Four routed trees missed;
  the fifth attempt, clock-cell swaps in the top's last swap stage
  (f2e2286), brought the lanes' flops within 590.6 ps on this build, but
  reaches only the lanes' branches (run record core_clk over the whole
  block in the top's last swap stage).
- `scan_en` reaches the lanes' SE pins about 4.5 ns after the port at SS;
  no mode times the change between shift and capture.
- The bench's two loosened checks and the two outputs unknown after reset
  until their first transfer (integration guide, section Open items).
- A whole `make signoff` from an empty build on one commit has not been
  run in one piece: the top alone takes about 10 h, more than a working
  session, and each pass was resumed.

## Build, check and sign off

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: function checks with mutants and coverage at both levels, the reset check, the lane through placement with its checks, and early sign-off of both levels | 16 min |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, and the own checks. A level whose inputs' key matches its folder is not rebuilt; one that a stopped run left unfinished is resumed; one whose only changed inputs are its last stage's files is resumed at that stage | about 14 h from empty (lane 3 h 44 min, then the top about 10 h); resumed across sessions |
| `make lane-final`, `make top-final` | Each level to GDS with its ECO stages | lane 3 h 44 min (4dcad99); top about 10 h, of which detailed routing 4 h 10 min on 14 threads (c4f2a36) and the repair stage, which routes the whole top again when the swaps leave a miss, up to as long (3 h 48 min of routing at acf6372; the stages from the repair to the GDS 4 h 26 min) |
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
