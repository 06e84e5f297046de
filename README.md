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

The top is not signed off. `signoff run signoff/wba_top.toml --record` on
its latest layout gives SIGNOFF OPEN: 28 checks pass, DRC, LVS, IR, clocks,
electrical and size among them, and slack is open (setup -15.4 ps at SS on
three endpoints; hold passes at every corner). The lane is signed off:
SIGNOFF PASS, 28 checks, recorded on the lane that `make signoff` built at
2474b29 (outline 48.006 x 146.34 um, 53.4% routed). The recorded top still
holds the earlier lane of a20b5fd; no top has yet been routed with the
current lane and tree. Release 1.0 has not been made. The RTL is frozen at 249020d (the plan's section RTL freeze).

![Routed top level](runs/wba_top_small.png)

## Targets and results

Figures that rest on the SRAM macros' typical-only views are estimates. The
top's figures come from its latest record in `runs/signoff.csv`: the layout of
`make signoff` on a20b5fd taken through the ECO stages of 66aacbb (run record
Top ECO), with a20b5fd's lane. The own checks ran on the same databases.

| Target | Limit | Result | Run | State |
|---|---|---|---|---|
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks pass, slack open | `signoff run --record`, top ECO layout | open |
| Top timing, both modes, every corner | 0 or more | setup -15.4 ps at SS (3 endpoints: `be_axis_tready` to `skid_count[0]`, `cmd_valid` to `cmd_ready`, `s3_fwd1` to `ev_err`); hold passes | same | missed |
| Top slew and size | 320 ps; 110,000 cells planned | no pin over; 54,840 logic cells | same | met |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +246.6 ps, hold +3.7 ps | `signoff run --record`, lane of `make signoff` at 2474b29 | met |
| Line throughput | 23.9 bytes a cycle | 23.93 | same | met |
| Testbench, gate simulation, mutants, coverage | every run, 26/30 and 14/20 mutants, 90% | pass at both levels | both records | met |
| Flat timing, both modes, SS and FF (own) | no miss | function mode at SS: setup -18.2 ps (the top's three endpoints), rx_clk7 hold -0.4 ps; FF and shift mode pass | `make check-flat`, top ECO layout | missed |
| core_clk insertion and skew, flat (own) | 595 ps, 100 ps at SS | 486.9 to 608.2 ps, skew 121.3 ps | same | missed |
| rx_clk capture skew per lane (own) | 40 ps | 5.6 ps in every lane at SS | same | met |
| Lane utilization, routed (own) | 53%, 3 points | 53.4% (3,024 um2 in 5,668 um2 of rows) | `make check-layout CHECK_TOP_DB=` on the recorded lane of 2474b29 (the top's part waits for its build) | met |
| Die area | lane 7,300 um2, top 116,500 um2 | lane 7,025, top 109,645 (113,706 committed) | sign-off placement figures | met |
| SLVT share (own) | 32% | lane 4.9%, top 6.9%, block 5.6% | `make check-slvt` | met |
| IR drop, static, TT | top 2.6%, lane 0.4% | top VDD 1.74% (12.2 mV), VSS 1.61% (11.3 mV); lane 0.12% | top record; lane ffa1285 | met |
| Power at TT, workload | | 253.6 mW block, 10.95 mW a lane | top record | estimate |
| Scan shift, four-state reset, shift-path proof (own) | pass | SCAN PASS (41 chains), RESET XCHECK PASS, PROOF PASS | final netlists of the top ECO layout | met |
| Protocol models | no error | no error | `make model`, e5065d7 | met |

Open items, each with its figure and reason, are in `signoff/pending`:

- Top setup and the block's core_clk skew. The top's registers span 486.9 to
  606.5 ps of core_clk insertion at SS, and every remaining setup miss has its
  capture register early. The committed tree hooks give the lanes a trunk of
  their own and space the scan clock's repeaters at 50 um; they have not yet
  run.
- The top with the current lane, tree and routing settings. Its tree
  balances large clock gates and memories by moving late ones up the trunk
  (b6779aa), timing is repaired a second time at global route, and routing
  layers are derated by 18% (09dd27d); at 25% the new outline's global
  route took 29 rip-up rounds and left setup at -319.9 ps and hold at
  -138.6 ps before repair (run record Top correlation). `make signoff` at
  09dd27d routed this top in 1 h 23 min (setup -52.8 ps, then -3.3 ps after
  the swaps) and was stopped in its repair stage; it resumes there (run
  record Top of the committed flow). On that unrepaired database the
  block's core_clk came 477.2 to 627.8 ps at SS (150.6 ps of skew): the
  lane pins, 1.7 ps apart at the tree stage, ended up to 63 ps apart after
  routing.
- `scan_en` reaches the lanes' SE pins about 4.5 ns after the port at SS, and
  no mode times the change between shift and capture; a tester must allow it.
- Flat timing on lane 7's PHY input hold (-0.4 ps): the lane's hold budget is
  now 150 ps, effective when the lane is built again.
- The top's ECO left 82 `HB4xp67` hold buffers, which the flow's list bars;
  the stage reads the list now.
- The bench's three loosened checks, and the two outputs that are unknown
  after reset until their first transfer, are listed in the integration
  guide's section Open items.
- `make signoff` with the repair stage's second routing of the top takes
  about 7 h, more than a working session. It resumes a level that a stopped
  run left unfinished (the inputs' key is written before the rebuild), so it
  can span two sessions when `build/` is kept.
- Release 1.0 waits for one whole `make signoff` with the committed flow.

## Build, check and sign off

| Command | What it does | Time |
|---|---|---|
| `make ci` | The test command: function checks with mutants and coverage at both levels, the reset check, the lane through placement with its checks, and early sign-off of both levels | 16 min |
| `make signoff` | Both levels from RTL to GDS, `signoff run` at each level, and the own checks; a level whose inputs' key matches its folder is not rebuilt | about 7 h |
| `make lane-final`, `make top-final` | Each level to GDS with its ECO stages | 1 h 49 min, about 5 h 40 min |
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
