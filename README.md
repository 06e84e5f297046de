# Khujand-WBA

Khujand-WBA is the write-data buffer allocator and transfer-ready generator of
a 24G SAS SSD controller. It takes SSP DATA frames from eight SAS lanes (two x4
wide ports), checks their CRC-32 and T10 guard, and writes the payload into a
32 KB buffer of 128-byte segments, from which the back end reads each command's
data in order over a 256-bit AXI4-Stream. Its transfer-ready generator asks the
host only for data that already has buffer space. It is built in ASAP7 at
800 MHz with OpenROAD-flow-scripts in two levels: the lane partition
`wba_lane`, hardened once and placed eight times, and the top `wba_top` with 21
SRAM macros. Release 1.1 (flow of commit 0e39a72): the lane is signed off;
**the top is not signed off** (SIGNOFF OPEN with one check open, the core_clk
skew over the registers that face a port; SIGNOFF FAIL at the release bars).

Release 1.1 is release 1.0's build with the top's last swap stage (8
threshold-voltage swaps, run record Last swaps on the routed top) and its
GDS written again; release 1.0 was made at de27a37 from the `make signoff`
build of the committed flow (the lane built at 2474b29, the top at 09dd27d;
run record Release 1.0). For the top, `signoff run signoff/wba_top.toml`
gives SIGNOFF OPEN: 27 checks pass, setup (+0.18 ps at SS), hold (+4.0 ps at
FF), slew, DRC, LVS, IR and size among them, and one is open: the core_clk
skew over the registers that face a port (80.1 ps at SS and 63.8 ps at TT
against 62.5 ps). At the release bars, where an open item fails, the top
reads SIGNOFF FAIL (28 checks pass; clocks fails). The lane is signed off:
SIGNOFF PASS at the release bars. A whole `make signoff` at 0e39a72 has not
been run; the stages before the new one read the same inputs as release
1.0's. The RTL is frozen at 249020d (the plan's section RTL freeze).

![Routed top level](runs/wba_top_small.png)

## Targets and results

Figures that rest on the SRAM macros' typical-only views are estimates. All
figures come from the release 1.1 build: sign-off figures from `runs/signoff.csv`
(written by `signoff run --record` on it) and the own checks run on it (run
record Last swaps on the routed top); the lane's from release 1.0's build.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; clocks open; SIGNOFF FAIL at the release bars (28 pass) | `signoff run --record` and `--release` on the release 1.1 build | open |
| Top timing, both modes, every corner | 0 or more | setup +0.18 ps at SS, hold +4.0 ps at FF | same | met |
| Top clock port skew | 62.5 ps | core_clk 80.1 ps at SS, 63.8 ps at TT, 53.7 ps at FF | same | missed |
| Top slew | 320 ps | passes at SS, TT and FF | same | met |
| Top size | 110,000 cells planned | 60,080 cells at synthesis | same | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks at the release bars; setup +246.6 ps, hold +3.7 ps | `signoff run --release` on the release build | met |
| Line throughput | 23.9 bytes a cycle | 23.93 | both records | met |
| Testbench, gate simulation, mutants, coverage | every run, 26/30 and 14/20 mutants, 90% | pass at both levels | both records | met |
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

Open items, each with its figure and reason, are in `signoff/pending`:

- The block's core_clk skew, which the top's setup and port-skew misses come
  down to:
  the lanes' pins arrive up to 59 ps apart and the top's registers span
  478.3 to 623.7 ps at SS. Read at global route, the tree already showed
  both (lane pins 318.0 to 376.0 ps: the inner pair nets routed 140 to 149
  um against 86 to 96 um around the band's most congested stretch). A
  global route at 10% layer derating instead of 18% brought the lane pins
  to 311.8 to 328.5 ps and the top's registers to 508.2 to 587.6 ps (run
  record Top clock tree).
- The core_clk skew over the registers that face a port (80.1 ps at SS):
  the read engine's `be_axis_tdata` registers, behind its gated trees, are
  clocked at 445.2 ps against a mean of 525.3 ps. The cause is inside the
  gate's tree: its leaves came up to 92 ps apart at the tree stage.
- The committed flow (4dcad99 and d340161) balances the leaves inside each
  tap's and each clock gate's tree, reports the port registers' skew at the
  tree stage, hangs the memories above the leaf delays, and derates layers
  by 10% at global route (run record Leaf balance in the top's clock tree).
  Its top has not been routed: the figures in the table above come from
  release 1.1's flow. `make signoff` at d340161 rebuilt nothing of the lane
  (same inputs as the lane rebuilt from empty at 4dcad99, SIGNOFF PASS with
  its record equal) and was resumed at global route in the next session (tree stage: port registers within 19.7 ps of the mean at SS in its estimate, memories 559.9 to 597.5 ps against a target of 578.6 ps). Global route had no overflow, and its repair left setup +40.0 ps and hold +10.0 ps in the flow's estimate; read there with global-route parasitics (a scratch probe), the port registers lay within 32.5 ps of the mean at SS, the top's registers spread 60.4 ps and the lanes' pins 21.7 ps. Detailed routing (8 threads) ended with no marker after 4 h 57 min, and the first swap stage left setup at -10.2 ps on 8 endpoints and no hold miss; read there with the routed extraction (scratch probe), the port registers lay within 47.9 ps of the mean at SS (bar 62.5 ps), the top's registers spread 457.3 to 543.4 ps and the lanes' pins 25.3 ps, which with the lane's own insertion puts the block's core_clk skew at about 130 ps, over the 100 ps target (estimate; the early end is the read engine's output-register gate). The repair stage was stopped with the session; no signed-off figure of this flow exists yet (run record Leaf balance in the top's clock tree).
- `scan_en` reaches the lanes' SE pins about 4.5 ns after the port at SS, and
  no mode times the change between shift and capture; a tester must allow it.
- The bench's three loosened checks, and the two outputs that are unknown
  after reset until their first transfer, are listed in the integration
  guide's section Open items.
- The repair stage routes the whole top again (1 h 28 min), since a routing
  ECO that keeps the routed wires stops on a pin without an access point.

## Build, check and sign off

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: function checks with mutants and coverage at both levels, the reset check, the lane through placement with its checks, and early sign-off of both levels | 16 min |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, and the own checks; a level whose inputs' key matches its folder is not rebuilt, and one that a stopped run left unfinished is resumed | about 7 to 10 h from empty; more than one working session, so it is resumed |
| `make lane-final`, `make top-final` | Each level to GDS with its ECO stages | lane 1 h 49 min (2474b29) and 3 h 44 min (4dcad99) on inputs of the same content; top about 3 h 50 min to 5 h 40 min |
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
