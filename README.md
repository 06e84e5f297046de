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

The design is not signed off. Both levels have been routed to GDS and run
through a whole sign-off once. The lane passes every check but slack: hold at
FF misses by 7.6 ps (function mode) and 14.1 ps (shift mode). Its ECO stage
mends most of that, but the stage's routing breaks corner-spacing and
via-enclosure rules, so it is kept out of the chain to GDS. The top, routed
with no repair after global routing and no ECO yet, misses timing, slew, IR
drop and LVS (three shorts), among others (below and in `signoff/pending`).
The RTL is frozen at 249020d (see the plan's section RTL freeze).

![Routed lane](runs/wba_lane_final.png)

## Targets and results

Each figure names the run that made it; runs are recorded in `runs/`.
Figures that rest on the SRAM macros' typical-only views are estimates.
The layouts of this pass come from 1f14df9's flow (the lane, whose chain to
GDS is the same in the final commit), and from 1f14df9's tree and routing on
the placement of 9041732 (the top). Own checks ran on those databases.

| Target | Limit | Result | Run, commit | State |
|---|---|---|---|---|
| Line throughput, `FIGURE line_bytes_per_cycle` | 23.9 or more | 23.93 | `signoff run`, lane, 1f14df9 | met |
| Testbench, twelve runs | all pass, under 40 s | 12 of 12 at both levels | `signoff run`, both levels, 1f14df9 | met |
| Gate simulation, synthesized and final netlists | every run passes, from random starts and all ones | lane 24 of 24 items, top 24 of 24 (the bench's resets now fall at 100 ps, 2cb77db) | `signoff run`, both levels, 1f14df9 | met |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | `signoff run --only bench,mutants`, top, 13a29e3 | met |
| Mutants, lane | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | CI dry run of 7c171af | met |
| Coverage, lines and branches | 90% | top 98.9% and 98.4% (3fb8654's bench); lane 99.6% and 99.5% (7c171af) | `signoff run --only coverage` | met, in CI |
| Four-state reset check (own) | no control output unknown | pass; a removed reset fails it | `make reset-xcheck`, CI dry run of 7c171af | met, in CI |
| Four-state reset check on the final netlists (own) | no control output unknown | RESET XCHECK PASS | `make reset-xcheck-netlist`, final netlists of 1f14df9 | met |
| Scan shift simulation (own) | every chain shifts | 41 of 41 chains of the final netlists (SCAN PASS); a broken chain fails it | `make scan-sim`, final netlists, 1f14df9 | met |
| Protocol models | no error, under 5 min | no error, 74 s and 142 s | `make model`, e5065d7 | met |
| Lane cells (plan) | about 20,000 | 15,893 at `EB_DEPTH` 48 | `make lane-synth`, 249020d | under the estimate |
| Lane utilization | 53% | 52.9% at placement; 58.6% routed | `make check-layout`, 1f14df9 | missed, in `signoff/pending` |
| Top channels (own) | 12 um at most | macro row 0.01 to 10.01 um, lanes 9.88 um | `make check-layout`, final top, 1f14df9 | met |
| Routing layers (own) | lane M1 to M5, top to M7 | no signal net above M5 (lane) or M7 (top), no supply above M9 | `make check-layout`, 1f14df9 | met |
| Shift-mode hold false paths (own proof) | every endpoint proved | PROOF PASS on both final levels | `make check-shift-paths`, 1f14df9 | met |
| SLVT share (own) | 32% at most | lane 4.9%, top 6.5%, whole block 5.4% | `make check-slvt`, final netlists, 1f14df9 | met |
| rx_clk skew at each lane's capture flops (own, flat) | 40 ps | 5.5 ps in all eight lanes, SS | `make check-flat`, final databases of 1f14df9 | met |
| core_clk insertion and skew (own, flat) | 595 ps, 100 ps skew at SS | 499.9 to 604.3 ps, 104.4 ps skew | same run | missed, in `signoff/pending` |
| Flat timing, both modes, SS and FF (own) | no miss | core_clk setup -267.7 ps, hold -53.2 ps; shift -564.0 ps | same run | missed, in `signoff/pending` |
| Lane sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS, routing, IR, power, equivalence, gate simulation, electrical among them); slack open (hold -14.1 ps at FF, shift mode) | `signoff run signoff/wba_lane.toml --record`, 1f14df9's lane | open, in `signoff/pending` |
| Lane setup after routing, SS | 0 or more | +291.5 ps | same run | met |
| Lane hold after the ECO stage, FF | 0 or more | -2.2 ps (function), -5.8 ps (shift), with routing and deck errors (767 M3 corner-spacing, 8,282 V1 enclosure among them) | `signoff run`, `make lane-eco` of bf3d095 | not used, see open items |
| Lane power at TT, workload | | 11.0 mW | same run | estimate |
| Top own cells (plan) | about 18,000 | 60,080 (54,840 without buffers and ties) | `signoff run --only size`, top, f32c201 | over the estimate and the size bar, in `signoff/pending` |
| Top sign-off, whole | SIGNOFF PASS | SIGNOFF OPEN: 21 checks pass (DRC on 231 of 1,152 windows, routing, structure, crossings, equivalence, gate simulation among them); size, macros, ir (3.59%), lvs (three shorts), slack, clocks, electrical and levels open | `signoff run signoff/wba_top.toml --record`, 1f14df9's top with 3f15975's configuration | open, in `signoff/pending` |
| Block power at TT, workload | | 251.8 mW, the eight lanes' 88.1 mW included | same run | estimate |

`signoff/pending` lists every miss with its figure. Open items:

- The top has had no timing repair since its tree: repair at global route
  was skipped for time, and the ECO stage now routes the whole level again
  (about three hours at the top), so it was not run. Its worst setup path
  (merge queue) and the `be_cred_ready` input path are the ECO's first work;
  `flow/wba_top/register_moves.tcl` moves `be_cred_ready`'s register to its
  D cone (+141 ps on that path at the tree stage, not yet in a routed top).
- `scan_clk` reaches the top's clock muxes on one unbuffered net (2.5 ns of
  slew), which is behind the shift-mode setup and hold misses and the slew
  failures. It needs its own buffer tree.
- The router does not take up a routed database in a session of its own: the
  ECO stage's detailed routing counted hundreds of thousands of markers when
  only the changed nets were unrouted. The stage now routes the whole level
  again; on the lane that left hold at -2.2 and -5.8 ps, but also corner-
  spacing errors in the routing check (767 on M3 alone) and deck errors (8,282
  of V1 enclosure among them) that the router did not report. The stage is
  kept out of the chain to GDS (`make lane-eco` runs it alone) until that is
  understood.
- Lane detailed routing takes 90 minutes on four threads with 5,657 markers
  after the first iteration. The grid's M2 to M5 via stacks (straps every
  2.976 um) are the likely cause, not yet tested.
- The top's three LVS shorts, IR drop at the macro row (3.6% against 2.6%)
  and clock slew in the read engine have not been looked into.
- The top was floorplanned with the lane's abstract from its placement, so
  the routed lane's abstract differs from the one in the top's database
  (sign-off's macros check). The top is to be built again from its
  floorplan with the final abstract, as `make signoff` does.
- The lane takes 177 to 223 ps of the core_clk insertion (its view at SS)
  against the plan's 180 ps share.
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
- `make signoff` has not yet been run whole from a clean checkout. The top
  of this pass was built by the flow's own steps run without their
  dependency checks (its floorplan and placement are older than the final
  lane abstract), and the sign-off and own-check steps ran on the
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
| `make lane-final`, `make top-final` | Each level to GDS (`LANE_VIEW_STAGE=6_final` builds the top with the routed lane's views). |
| `make lane-eco`, `make top-eco` | The ECO stage on a routed level, into `5_4_eco.odb`; not in the chain to GDS (see the open items). |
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
