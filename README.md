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

![Top level after its clock tree](runs/wba_top_cts.png)

The design is not signed off. The lane has been routed to GDS and signed off
once, with three failing checks (below); the top has its clock tree and a
clean global route, but its detailed routing was stopped in its first
iteration, so it has no GDS and no whole sign-off run yet. The RTL is frozen
at 249020d (see the plan's section RTL freeze).

![Routed lane](runs/wba_lane_final.png)

## Targets and results

Each figure names the run that made it; runs are recorded in `runs/`.
Figures that rest on the SRAM macros' typical-only views are estimates.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Line throughput, `FIGURE line_bytes_per_cycle` | 23.9 or more | 23.93 | `signoff run --only bench,mutants`, top, 13a29e3 | met |
| Testbench, twelve runs | all pass, under 40 s | 12 of 12 at both levels; 37.4 s of simulation on a loaded machine | CI dry run of 7c171af | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only bench,mutants`, top, 13a29e3 | met |
| Mutants, lane | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | CI dry run of 7c171af | met |
| Coverage, lines and branches | 90% | top 98.9% and 98.4% (3fb8654's bench); lane 99.6% and 99.5% (7c171af) | `signoff run --only coverage` | met, in CI |
| Four-state reset check (own) | no control output unknown | pass; a removed reset fails it | `make reset-xcheck`, CI dry run of 7c171af | met, in CI |
| Scan shift simulation (own) | every chain shifts | 41 of 41 chains at placement; a broken chain fails it | `make scan-sim SCAN_STAGE=3_place`, 9041732 | met at placement, final netlists not run |
| Protocol models | no error, under 5 min | no error, 74 s and 142 s | `make model`, e5065d7 | met |
| Lane cells (plan) | about 20,000 | 15,893 at `EB_DEPTH` 48 | `make lane-synth`, 249020d | under the estimate |
| Lane utilization | 53% | 52.9% at 48.0 x 138.2 um at placement; 58.6% routed | `make lane-report`, 249020d; `make check-layout`, 83bf9e0 | missed when routed, in `signoff/pending` |
| Top channels (own) | 12 um at most | macro row 0.01 to 10.01 um, lanes 9.88 um | `make check-layout` on the top's tree stage, 83bf9e0 | met |
| Routing layers (own) | lane M1 to M5, top to M7 | lane: no signal net above M5 | `make check-layout`, 83bf9e0 | lane met, top not routed |
| Shift-mode hold false paths (own proof) | every endpoint proved | PROOF PASS, lane 48 endpoints, top 49 | `make check-shift-paths`, 83bf9e0 | met |
| Lane `core_clk` insertion (plan) | 180 ps at SS | 200.9 to 252.2 ps at SS, 127.8 to 167.2 ps at FF | lane view from the tree stage, 9041732 | over the plan's share |
| Top setup at placement, SS | within 5% of the period (-62 ps) | core_clk -25.3 ps, TNS -25.3 ps; rx_clk +794 ps; apb_clk +4,137 ps | `make top-place-report`, 9041732 | met |
| Top hold at placement, FF | | -9.3 ps (TNS -19.8 ps) | `make top-place-report`, 9041732 | repaired after the tree |
| Top `core_clk` insertion | 595 ps at SS | tap groups 580 to 607 ps, memories 596 to 623 ps, placement parasitics | `make top-cts`, a434306 | missed, in `signoff/pending` |
| Top own cells (plan) | about 18,000 | 60,080 (54,840 without buffers and ties) | `signoff run --only size`, top, f32c201 | over the estimate and the size bar, in `signoff/pending` |
| Static IR, top grid at TT | 2.6% | 2.47% VDD, 2.56% VSS | `make top-ir`, f32c201 | met, estimate |
| SLVT share (own) | 32% at most | lane 4.9% routed, top 6.4% at its tree stage, whole block 5.4% (fill, taps and decap left out) | `check_slvt.py`, 83bf9e0 | met, top not final |
| Lane sign-off, whole | SIGNOFF PASS | FAIL: 24 checks pass (DRC, LVS, routing, IR, power, equivalence, crossings, sdc, clocks among them); gatesim, slack (hold -10.8 ps at FF) and electrical fail | `signoff run signoff/wba_lane.toml --record`, configuration of af0b96b on the layout of 9041732's flow | open, in `signoff/pending` |
| Lane setup after routing, SS | 0 or more | +260.1 ps | same run | met |
| Lane power at TT, workload | | 10.97 mW | same run | estimate |
| Top routing, GDS and sign-off | SIGNOFF PASS | not reached | `runs/top_cts.rst` | open |

`signoff/pending` lists every miss with its figure. Open items:

- Lane routing took three hours: detailed routing went from 7,060
  violations to 0 in ten iterations. The cells stand in a column packed to
  the placement density of 0.70, and the last markers sat next to the grid's
  M2 to M5 via stacks. The next run spreads the cells over the core and pads
  them by a site. Its GDS comes from the routed database before the ECO
  stage, which found 202 hold endpoints and was stopped in its routing.
- Gate simulation from all-ones flops: the ports still transfer at the third
  `core_clk` edge after `core_rst_n` falls, one edge later than the reset
  section of the interface specification allows. The RTL and bench agree
  with each other only because no run offered a transfer at that edge.
- Top routing. Global routing is clean; detailed routing was stopped in its
  first iteration for memory. Repair at global route is left to the ECO stage
  (`flow/scripts/eco.tcl`, written for the lane and not yet run).
- Flat timing, rx_clk skew at the capture flops, core_clk insertion and skew
  from flat timing, final SLVT share, final lane utilization, channel widths
  and routing layers have not been run on final data; the top has none.
- The lane takes 201 to 252 ps of the flat insertion against the plan's
  180, so the top's trunk brings the lanes' pins to about 340 ps and the
  latest top registers and memories come after 595 ps.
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
| `make lane-final`, `make top-final` | Each level to GDS (`LANE_VIEW_STAGE=6_final` builds the top with the routed lane's views). |
| `make signoff` | Both levels to GDS, `signoff run` at each level, and the project's own checks; hours. |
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
