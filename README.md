# Khujand-WBA

Khujand-WBA is the write-data buffer allocator and transfer-ready generator of
a 24G SAS SSD controller. It takes SSP DATA frames from eight SAS lanes (two x4
wide ports), checks their CRC-32 and T10 guard, and writes the payload into a
32 KB buffer of 128-byte segments, from which the back end reads each command's
data in order over a 256-bit AXI4-Stream. Its transfer-ready generator asks the
host only for data that already has buffer space. The block is built in ASAP7
at 800 MHz with OpenROAD-flow-scripts in two levels: the lane partition
`wba_lane`, hardened once and placed eight times, and the top `wba_top` with 21
SRAM macros.

![Routed top level](runs/wba_top_final.png)

The lane is signed off: `signoff run signoff/wba_lane.toml --record` gives
SIGNOFF PASS (27 checks) on the lane routed with ffa1285's flow, whose ECO
stage swaps cells between threshold-voltage flavours of the same footprint
on the routed database, so that no wire moves. The top is not signed off.
It was built again from its synthesis database with c8320ad's flow (the
routed lane's abstract, shift-mode hold budgets in the flow, repair margins,
split clock leaves, four M9 straps a pad column) and the same ECO. Its whole
sign-off with `--record` is SIGNOFF OPEN: 26 checks pass, DRC, LVS, IR,
clocks, macros and levels among them, and three are open: size, slack (setup -0.4 ps on one endpoint;
output hold of five scan outputs in shift mode, up to -76.4 ps) and
electrical (`scan_mode` and the test clock distribution's slew). Its open
items are below and in `signoff/pending`.
The RTL is frozen at 249020d (see the plan's section RTL freeze).

![Routed lane](runs/wba_lane_final.png)

## Targets and results

Each figure names the run that made it; runs are recorded in `runs/`.
Figures that rest on the SRAM macros' typical-only views are estimates.
The lane of this pass was routed with 19b09a7's constraints and 07e8b87's
ECO (the flow of ffa1285); the top with c8320ad's flow from its synthesis
database to GDS, both by the flow's own steps run without their dependency
checks (`runs/lane_route.rst`, `runs/top_route.rst`). Own checks ran on
those databases.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Line throughput, `FIGURE line_bytes_per_cycle` | 23.9 or more | 23.93 | `signoff run --record`, lane, ffa1285 | met |
| Testbench, twelve runs | all pass, under 40 s | 12 of 12 at both levels | `signoff run --record`, both levels, ffa1285 | met |
| Gate simulation, synthesized and final netlists | every run passes, from random starts and all ones | lane 24 of 24 items, top 24 of 24 | same runs | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | `signoff run --record`, top, ffa1285 | met |
| Mutants, lane | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | `signoff run --record`, lane, ffa1285 | met |
| Coverage, lines and branches | 90% | lane 99.6% and 99.5%; top 99.2% and 98.8% | `signoff run --record`, both levels | met, in CI |
| Four-state reset check (own) | no control output unknown | pass; a removed reset fails it | `make reset-xcheck`, CI | met, in CI |
| Four-state reset check on the final netlists (own) | no control output unknown | RESET XCHECK PASS | `make reset-xcheck-netlist`, final netlists of this pass | met |
| Scan shift simulation (own) | every chain shifts | 41 of 41 chains of the final netlists (SCAN PASS); a broken chain fails it | `make scan-sim`, final netlists of this pass | met |
| Protocol models | no error, under 5 min | no error, 74 s and 142 s | `make model`, e5065d7 | met |
| Lane cells (plan) | about 20,000 | 15,893 at `EB_DEPTH` 48 | `make lane-synth`, 249020d | under the estimate |
| Lane utilization | 53% | 52.9% at placement; 58.6% routed (3,106 um2 in 5,296 um2 of rows) | `make check-layout`, this pass | missed, in `signoff/pending` |
| Top channels (own) | 12 um at most | macro row 0.01 to 10.01 um, lanes 9.88 um | `make check-layout`, this pass | met |
| Routing layers (own) | lane M1 to M5, top to M7 | no signal net above M5 (lane) or M7 (top), no supply above M9 | `make check-layout`, this pass | met |
| Shift-mode hold false paths (own proof) | every endpoint proved | PROOF PASS on both final levels | `make check-shift-paths`, this pass | met |
| SLVT share (own) | 32% at most | lane 4.9%, top 6.5%, whole block 5.5% | `make check-slvt`, final netlists of this pass | met |
| rx_clk skew at each lane's capture flops (own, flat) | 40 ps | 5.6 ps in all eight lanes at SS, 5.7 ps at FF | `make check-flat`, this pass | met |
| core_clk insertion and skew (own, flat) | 595 ps, 100 ps skew at SS | 502.0 to 616.0 ps, 114.0 ps skew (top registers 502.0 to 616.0 ps, lanes' flops 521.0 to 607.9 ps) | same run | missed, in `signoff/pending` |
| Flat timing, both modes, SS and FF (own) | no miss | core_clk setup -0.4 ps, hold -9.2 ps at SS and -19.1 ps at FF; shift mode setup -1,287.0 ps, hold -146.0 ps at SS and -101.7 ps at FF | same run | missed, in `signoff/pending` |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/wba_lane.toml --record`, ffa1285's lane | met |
| Lane timing after routing and the ECO | setup and hold 0 or more at every corner, both modes | setup +265.9 ps (SS), hold +2.2 ps | same run | met |
| Lane power at TT, workload | | 10.96 mW | same run | estimate |
| Top own cells (plan) | about 18,000 | 60,080 (54,840 without buffers and ties) | `signoff run --record`, top | over the estimate and the size bar, in `signoff/pending` |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS, IR, clocks, macros, levels, routing, equivalence, gate simulation, bench, mutants, coverage, power and crossings among them); size, slack and electrical open | `signoff run signoff/wba_top.toml --record`, this pass's top (c8320ad), pending rows of 56c0ab2 | open, in `signoff/pending` |
| Top timing after routing and the ECO | 0 or more | setup -0.4 ps at SS (1 endpoint); function-mode hold +2.3 ps (FF); in shift mode input hold passes and five scan outputs miss output hold by up to 76.4 ps (SS) | same run | missed, in `signoff/pending` |
| IR drop, static, at TT | top 2.6%, lane 0.4% | top VDD 1.74% (12.1 mV), VSS 1.36%; lane VDD 0.12%, VSS 0.12% | the two recorded sign-off runs | met |
| Clock slew at TT (sign-off) | 60 ps | top 54.8 ps | top's recorded run | met |
| Block power at TT, workload | | 253.2 mW, of it 225.7 mW in the memories and lanes (the second top's 165.2 mW was read while the lane's report was being rewritten) | top's recorded run | estimate |

`signoff/pending` lists every miss with its figure. Open items:

- Top timing. With repair margins of 40 ps (setup) and 10 ps (hold) after
  the tree and at global route, and the ECO, the third routed top misses
  setup by 0.4 ps on one endpoint (from -41.3 ps on ten) and passes
  function-mode hold at every corner. The flow's shift-mode hold budgets
  (c8320ad) cured the APB outputs (-289 ps before) and the inputs
  (-42.8 ps), but five scan outputs still miss output hold in shift mode:
  `scan_out[8]`, the APB chain's (-76.4 ps at SS), whose registers clock
  about 330 ps ahead of the scan clock's mean, and the rx chains of lanes 2
  to 5 (up to -74.9 ps), whose rx_clk flops sit ahead of it too. The flow's
  shift budget moved neither in this build; since 77f0731 it moves both
  (the APB chain's output with the APB outputs, the rx-chain outputs by the
  core_clk mean arrival), which has run through the tree stage only (8,281
  hold buffers against 8,105), not routed.
- Electrical. The clock muxes' inverted `scan_mode` select now has its
  buffer tree and has left the list. `scan_mode` itself leads it: buffer_ports
  skips an input under case analysis, so the port drives its net unbuffered
  (886 ps at SS). The inputs of the `scan_clk` and select distributions'
  group buffers follow (up to 731 ps at SS, the only pins over at TT and
  FF), and about 200 data pins at 321 to 412 ps at SS, left after the flow's
  repairs. Since 77f0731, `flow/wba_top/pre_cts.tcl` buffers `scan_mode`
  at its port and gives it the same tree as the distributions, and every
  distribution group gets a repeater halfway from its root; that has run
  through the tree stage only, not routed. A slew margin for the repairs is
  still to try.
- core_clk insertion (flat): 502.0 to 616.0 ps with 114.0 ps of skew; the
  split clock leaves cured the clock slew check but added a stage behind the
  read engine's and the write path's gates, which now hold the latest
  registers (616.0 ps, against 601.1 ps before).
- A routing ECO in a session of its own still either stalls or leaves
  corner-spacing and via-enclosure errors that the router does not report
  (`runs/lane_route.rst`); the ECO stage therefore swaps flavours only.
- Lane detailed routing takes 60 to 115 minutes on four threads; the grid's
  M2 to M5 via stacks (straps every 2.976 um) remain the likely cause, not
  yet tested. The top's took 2 h 00 min on fourteen threads (2 h 28 min on
  eleven).
- The bench's three loosened checks are stated in `tb/wba_tb.sv`: STATUS may
  read 1 for 40 ns after a core reset, since it is a synchronized copy; an
  overflow run may count one more CRC or drop error when a flood ends inside
  a frame; and the overflow interrupt is checked to set but not timed, since
  the moment of an overflow is not visible at the ports.
- xrdy_port and be_axis_tlast are unknown after reset until the first
  transfer of their interface; the reset check counts them with the data
  fields, which their valids qualify.
- The locked limits give planned cells of 40,000 (lane) and 36,000 (top),
  twice the 20,000 and 18,000 of the statement of work; they were kept
  unchanged.
- `make signoff` has not yet been run whole from a clean checkout. Both
  levels of this pass were built by the flow's own steps run without their
  dependency checks, and the sign-off and own-check steps ran on the
  resulting databases. From empty, the run takes longer than one working
  session (the lane about 2 h, its detailed routing 62 to 115 min on four
  threads; the top 3 h 14 min with detailed routing 2 h
  00 min on 14 threads, the two sign-offs about 1 h 20 min, the own checks
  about 40 min). `scripts/signoff_all.sh` therefore keeps a level whose
  folder holds the key of its inputs' content from its last whole rebuild;
  the levels of this pass carry no such key and would be rebuilt.

## Tools

The project needs the machine's `signoff` command (sign-off of every level;
`signoff help`), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with its built-in `read_slang`, Verilator, Icarus Verilog
13 (the reset check), KLayout (layout pictures), Python 3, and rumur for the
protocol models (`apt-get install rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks with mutants at both levels, the lane through placement with its flow checks and floorplan check, and early sign-off of both levels. |
| `make model` | Both protocol models under rumur (about 4 minutes; not in CI). |
| `make lane-place`, `make lane-report` | The lane from RTL through detailed placement, and its timing and utilization. |
| `make top-views`, `make top-place`, `make top-place-report`, `make top-ir`, `make top-image` | The lane's abstract, the top through placement, its timing, IR drop and picture. |
| `make lane-final`, `make top-final` | Each level to GDS, the ECO stage included; the top is built with the routed lane's views (`LANE_VIEW_STAGE=3_place` gives the placed lane's, for early checks). |
| `make lane-eco`, `make top-eco` | The ECO stage on a routed level: threshold-voltage swaps that move no wire, into `5_4_eco.odb`, which the final stage then reads. |
| `make signoff` | Both levels to GDS, `signoff run` at each level, and the project's own checks; hours. A level is rebuilt from an empty folder unless its folder holds the key of its inputs' content that the last whole rebuild by `scripts/signoff_all.sh` wrote (sources, constraints, flow files, tool versions), so a checkout laid anew over a kept `build/` does not rebuild unchanged levels; a level without that key is rebuilt, and its old folder removed. |
| `make check-flat`, `make check-slvt`, `make check-layout`, `make check-shift-paths` | Flat timing of the whole block in both modes at SS and FF with rx_clk capture skew and core_clk insertion, SLVT share, utilization, channels and layers, and the proof of the shift-mode hold false paths. Each has a `-selftest` target that must fail its check. |
| `make scan-sim`, `make reset-xcheck` | Scan shift through all 41 chains of the flat netlist; four-state reset check of the RTL. Each has a `-selftest` target that must fail its check. |
| `tests/lane/run.sh`, `tests/core/run.sh`, `tests/shell/run.sh` | Unit tests of the lane, the top's core and its shell. |
| `python3 tests/model/test_wba_ref.py` | Self-test of the reference model. |

`build/` holds every result and is never committed; `make` rebuilds each one
from the committed files.

## Documents

- `doc/interface.rst`: ports, protocols, resets and registers, the
  specification that the testbench is written from.
- `doc/plan.rst`: units, memories, budgets, clocking and floorplan.
- `doc/design_review.rst`: the findings of the plan's reviews and the test or
  run that covers each.
- `doc/models.rst`: the two protocol models, their findings and what they
  leave out.
