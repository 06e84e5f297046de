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
It was built again from its floorplan with repair at global route, a
buffered `scan_clk` distribution, smaller clock leaves, denser supply straps
over the memories and the same ECO, and its whole sign-off with `--record`
is SIGNOFF FAIL: 21 checks pass, DRC among them; size, macros, ir, lvs, slack, clocks and electrical are open; and levels failed because the top's run started while the lane's own run was rewriting its report (`signoff run --only levels` afterwards passes). Its open items are below and in `signoff/pending`.
The RTL is frozen at 249020d (see the plan's section RTL freeze).

![Routed lane](runs/wba_lane_final.png)

## Targets and results

Each figure names the run that made it; runs are recorded in `runs/`.
Figures that rest on the SRAM macros' typical-only views are estimates.
The lane of this pass was routed with 19b09a7's constraints and 07e8b87's
ECO (the flow of ffa1285); the top with bdb54ee's flow from its floorplan
through detailed routing and 07e8b87's ECO, both by the flow's own steps
run without their dependency checks (`runs/lane_route.rst`,
`runs/top_route.rst`). Own checks ran on those databases.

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
| SLVT share (own) | 32% at most | lane 4.9%, top 7.3%, whole block 5.7% | `make check-slvt`, final netlists of this pass | met |
| rx_clk skew at each lane's capture flops (own, flat) | 40 ps | 5.6 ps in all eight lanes at SS, 5.7 ps at FF | `make check-flat`, this pass | met |
| core_clk insertion and skew (own, flat) | 595 ps, 100 ps skew at SS | 486.3 to 602.0 ps, 115.7 ps skew (top registers 486.3 to 601.1 ps, lanes' flops 512.0 to 602.0 ps) | same run | missed, in `signoff/pending` |
| Flat timing, both modes, SS and FF (own) | no miss | core_clk setup -41.3 ps, hold -16.7 ps at SS and -33.5 ps at FF; shift mode setup -1,273.7 ps and hold -265.2 ps at SS | same run | missed, in `signoff/pending` |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/wba_lane.toml --record`, ffa1285's lane | met |
| Lane timing after routing and the ECO | setup and hold 0 or more at every corner, both modes | setup +265.9 ps (SS), hold +2.2 ps | same run | met |
| Lane power at TT, workload | | 10.96 mW | same run | estimate |
| Top own cells (plan) | about 18,000 | 60,080 (54,840 without buffers and ties) | `signoff run --record`, top | over the estimate and the size bar, in `signoff/pending` |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass (DRC, routing, equivalence, gate simulation, bench, mutants, coverage, power, crossings among them); size, macros, ir (VDD 3.05%), lvs (one short), slack, clocks and electrical open; levels failed on a run-order fault, and passes alone (`--only levels`) | `signoff run signoff/wba_top.toml --record`, this pass's top with ffa1285's configuration | open, in `signoff/pending` |
| Top timing after routing and the ECO | 0 or more | setup -41.3 ps at SS (10 endpoints); hold -6.1 ps at FF in function mode (38); in shift mode hold -42.8 ps and APB output hold -289.1 ps at SS | same run | missed, in `signoff/pending` |
| Block power at TT, workload | | 165.2 mW as reported (the first routed top's 251.8 mW counted the lanes' 88.1 mW; whether this run counted them was not checked, since it started before the lane's own run had written its report) | same run | estimate |

`signoff/pending` lists every miss with its figure. Open items:

- Top timing. Repair at global route and the ECO took setup from -267.7 ps
  (1,394 endpoints) on the first routed top to -41.3 ps (10), all from the
  write path's segment registers into the read engine, and function-mode
  hold from -43.9 ps at SS to passing at SS and TT, with -6.1 ps left at FF
  (38 endpoints). Shift mode is not repaired by the flow at the top: the
  APB outputs miss output hold by up to 289 ps, since the APB registers'
  clock lies far ahead of the scan clock's mean arrival, and scan inputs
  miss hold by up to 43 ps. The lane's fix (moving the flow's hold budget
  by the difference of mean arrivals) has not been carried to the top.
- The ECO's first top run, which still swapped clock buffers and kept only
  10 ps of hold slack at a cell swapped for setup, left 314 hold misses
  (-24.3 ps) from 640 (-12.6 ps). With clock cells left alone and a 20 ps
  guard, 37 remained (-6.1 ps), and its last round found no cell to swap:
  every cell on those paths is RVT already or lies on a path with under
  50 ps of setup slack. Those misses need placed buffers, that is, a
  routing ECO, which is still not available (below).
- The clock muxes' inverted `scan_mode` select runs across the die from one
  INVx1 (2.31 ns of slew at SS, the electrical check). 07e8b87 gives it the
  same buffer tree as `scan_clk`; that tree was run through the tree stage
  but not yet routed.
- The top's database carries the lane abstract that its synthesis step
  read, from the lane's placement: the development run restarted the top at
  its floorplan, which reads no LEF. Its obstructions stop 0.8 and 0.4 um
  short of the lane's sides on M1 to M5, and 127 top wire segments lie in
  those strips. The macros check fails on it. `make signoff` writes the
  lane's views before the top's first step (`scripts/signoff_all.sh`), so
  its synthesis step reads the routed lane's abstract; that has not been
  run whole.
- LVS finds one short, between net1374 (lane 4's `scan_out[0]` to its
  output buffer) and two merge-pair-2 nets. The router reported no
  violation, and the short is not located yet; the same net was in one of
  the first routed top's three shorts.
- IR drop: with M5 straps over every memory, VSS passes; VDD reads
  3.05% (21.4 mV at a memory clock buffer beside bank 2's link memory) against 2.6% in the macro row.
- Clock slew at TT: 73.9 ps against 60 ps at ten register clock pins of the read engine's output registers, down from 77.6 ps at 102 pins with leaf clusters of 20 sinks within 40 um.
- A routing ECO in a session of its own still either stalls or leaves
  corner-spacing and via-enclosure errors that the router does not report
  (`runs/lane_route.rst`); the ECO stage therefore swaps flavours only.
- Lane detailed routing takes 60 to 115 minutes on four threads; the grid's
  M2 to M5 via stacks (straps every 2.976 um) remain the likely cause, not
  yet tested. The top's takes 2 h 28 min on eleven threads.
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
- The top's recorded run started a minute after the lane's, whose report
  it reads for levels (and, it seems, for the lanes' power), so its levels
  check failed; the top's sign-off is to be run again after the lane's.
- `make signoff` has not yet been run whole from a clean checkout. Both
  levels of this pass were built by the flow's own steps run without their
  dependency checks, and the sign-off and own-check steps ran on the
  resulting databases.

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
