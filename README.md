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

`make signoff` has run whole from an empty build on a20b5fd
(`runs/signoff_all.rst`): both levels rebuilt from RTL to GDS, `signoff run`
at each level (both modes), and the project's own checks. The lane is signed
off: SIGNOFF PASS (28 checks), the same layout as ffa1285's recorded run. The
top is not signed off: SIGNOFF FAIL in make signoff's run, on its record check alone, since that run was not recorded; repeated on the same GDS with `--record`, SIGNOFF OPEN (26 checks pass), with size, slack (setup -10.0 ps on
one endpoint; hold -12.3 ps at FF on four memory inputs) and electrical (10
pins up to 348.5 ps against 320 ps at SS) open; DRC, LVS, IR, clocks, macros
and levels among the checks that pass. Its open items are below and in
`signoff/pending`.
The RTL is frozen at 249020d (see the plan's section RTL freeze).

![Routed lane](runs/wba_lane_final.png)

## Targets and results

Each figure names the run that made it; runs are recorded in `runs/`.
Figures that rest on the SRAM macros' typical-only views are estimates.
Unless a row names another run, the figures come from `make signoff` on
a20b5fd, which rebuilt both levels from RTL (`runs/signoff_all.rst`); the
own checks ran on its databases as its last steps. The lane's sign-off in
that run was not recorded; its figures equal ffa1285's recorded run.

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
| Lane utilization | 53% | 52.9% at placement; 58.6% routed (3,106 um2 in 5,296 um2 of rows; clock and hold buffers 302 um2) | `make check-layout`, make signoff on a20b5fd | missed, in `signoff/pending` |
| Top channels (own) | 12 um at most | macro row 0.01 to 10.01 um, lanes 9.88 um | `make check-layout`, this pass | met |
| Routing layers (own) | lane M1 to M5, top to M7 | no signal net above M5 (lane) or M7 (top), no supply above M9 | `make check-layout`, this pass | met |
| Shift-mode hold false paths (own proof) | every endpoint proved | PROOF PASS on both final levels | `make check-shift-paths`, this pass | met |
| SLVT share (own) | 32% at most | lane 4.9%, top 6.9%, whole block 5.6% | `make check-slvt`, make signoff on a20b5fd | met |
| rx_clk skew at each lane's capture flops (own, flat) | 40 ps | 5.6 ps in all eight lanes at SS, 5.7 ps at FF | `make check-flat`, make signoff on a20b5fd | met |
| core_clk insertion and skew (own, flat) | 595 ps, 100 ps skew at SS | 486.3 to 603.6 ps, 117.3 ps skew (top registers 486.3 to 603.6 ps, lanes' flops 512.4 to 591.8 ps) | same run | missed, in `signoff/pending` |
| Flat timing, both modes, SS and FF (own) | no miss | core_clk setup -10.0 ps, hold -20.3 ps at SS and -28.8 ps at FF; shift mode setup -918.1 ps, hold -20.3 ps at SS and -37.9 ps at FF | same run | missed, in `signoff/pending` |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF PASS, 28 checks (27 in ffa1285's recorded run) | make signoff on a20b5fd; `signoff run signoff/wba_lane.toml --record`, ffa1285 | met |
| Lane timing after routing and the ECO | setup and hold 0 or more at every corner, both modes | setup +265.9 ps (SS), hold +2.2 ps | same run | met |
| Lane power at TT, workload | | 10.96 mW | same run | estimate |
| Top own cells (plan) | about 18,000 | 54,840 without buffers and ties | make signoff on a20b5fd | over the estimate and the size bar, in `signoff/pending` |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN with `--record`: 26 checks pass (make signoff's own, unrecorded run: FAIL on its record check only) (DRC, LVS, IR, clocks, macros, levels, routing, equivalence, gate simulation, bench, mutants, coverage, power and crossings among them); size, slack and electrical open | `signoff run signoff/wba_top.toml --record` on make signoff's GDS (a20b5fd) | open, in `signoff/pending` |
| Top timing after routing and the ECO | 0 or more | setup -10.0 ps at SS (1 endpoint); hold -12.3 ps at FF (4 endpoints, both modes); shift-mode input and output hold pass, the scan outputs included | same run | missed, in `signoff/pending` |
| Top slew | 320 ps | 10 pins over at SS, up to 348.5 ps (a scan_clk distribution repeater's input), nine data pins at 321.8 to 336.0 ps; 1 pin at TT and FF | same run | missed, in `signoff/pending` |
| IR drop, static, at TT | top 2.6%, lane 0.4% | top VDD 1.74% (12.2 mV), VSS 1.62% (11.3 mV); lane VDD 0.12%, VSS 0.12% | make signoff on a20b5fd; lane as ffa1285's recorded run | met |
| Clock slew at TT (sign-off) | 60 ps | clocks check passes at the top | make signoff on a20b5fd | met |
| Block power at TT, workload | | 253.6 mW, each lane counted with its own run's 10.95 mW | make signoff on a20b5fd | estimate |

`signoff/pending` lists every miss with its figure. Open items:

- Top timing. With repair margins of 40 ps (setup) and 10 ps (hold) after
  the tree and at global route, a 20% slew margin, and the ECO, the top of
  a20b5fd misses setup by 10.0 ps on one endpoint (the write path's
  `s3_fwd1` to `ev_err`, the third top's endpoint too) and hold at FF by
  12.3 ps on four inputs of bank 2's memories, in both modes. The flow's
  shift-mode budgets for the APB chain's and the rx chains' scan outputs
  (77f0731) cured the five scan-output hold misses (-76.4 ps before).
  Routing took setup from +37.2 ps at global route to -102.0 ps before the
  ECO (-32.2 ps on the third top); the ECO left the misses above.
- Electrical. `scan_mode` buffered at its port with a fan-out tree and a
  halfway repeater on each distribution group (77f0731), and the slew
  margin, took the slew misses from 215 pins (up to 886 ps) to 10 at SS: one
  repeater's input (`scan_clk_mid2/A`, 348.5 ps, the only pin over at TT
  and FF) and nine data pins at 321.8 to 336.0 ps.
- core_clk insertion (flat): 486.3 to 603.6 ps with 117.3 ps of skew. The
  latest registers sit behind the read engine's output-register and skid
  gates, whose gated trees are deeper than the rest. Two changes to the
  tree hooks, tried at the tree stage on this placement, did not cure it:
  splitting wide leaves without an added stage, and feeding the large
  gates from the half nodes, which made the whole trunk later
  (`runs/signoff_all.rst`).
- A routing ECO in a session of its own still either stalls or leaves
  corner-spacing and via-enclosure errors that the router does not report
  (`runs/lane_route.rst`); the ECO stage therefore swaps flavours only.
- Lane detailed routing takes 58 minutes on fourteen threads (1 h 54 min on
  four, with the same result); the top's 2 h 14 min on fourteen.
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
- `make signoff` ran whole on a20b5fd from an empty build in 5 h 12 min (18,721 s): lane
  74 min, top 3 h 20 min, the lane's sign-off beside the top's layout, the
  top's sign-off beside the own checks. Its steps that fail are the top's
  sign-off (its record check, and the open checks above), the lane's utilization in `make check-layout`
  and `make check-flat`, each a listed miss. A level whose folder holds the
  key of its inputs' content from its last whole rebuild is not rebuilt;
  a20b5fd's keys no longer match the checkout after 0d506f8 (a comment in
  the top's config), so the next `make signoff` rebuilds the top.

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
| `make views`, `make views-check` | The hand-off views of both levels in `build/views/`, from their final databases: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, and a self-contained SDC for each mode (about 6 minutes, two sessions at a time); then each read back by openroad, sta and KLayout (run record Hand-off views). |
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
