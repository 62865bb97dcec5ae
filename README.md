# yuhina-cpe

yuhina-cpe is the chroma prediction and mode-ranking engine of a beyond-VVC
8K encoder, hardened in ASAP7 as a hard macro for 1.0 GHz at SS (0.63 V,
100 C). The encoder die places four copies in a column, one per CTU row.
For every 16x16 luma region the engine scores the 8x8 chroma area in four
passes (8x8, 8x4, 4x8 and 4x4 blocks), ranks ten candidate modes per block
(two gradient-derived angular modes, vertical, horizontal, three linear
models and three fused predictions) by Hadamard SATD plus lambda times
rate, and returns the best four of every block with the winning prediction.
It holds eight SRAM macros and about 160,000 placed cells.

<img src="runs/r37_cpe_final.png" width="300" alt="routed cpe, run r37">

The routed block of run r37 at the fixed outline without its fillers
(HIST and LINE macros on the north edge, CTX and SRC on the south edge,
clock buffers cyan, SLVT red).

Main's RTL and flow are laid out in run r37 (`runs/r37_held_write.rst`):
`make gds` from a clean clone of commit `9c50364`, whose RTL and flow are
main's, in an empty build folder, and both `signoff` runs with the
configuration of commit `e3cbb50`. On its final database the block's
`signoff` run with `--record` gives **SIGNOFF PASS** (28 checks), and the
pair's gives **SIGNOFF PASS** (28 checks, its levels check on the block's
PASS). Main's design is signed off at both levels. The project's
own checks pass on the same database: clock skew 48.2 ps at SS against 80,
utilization 54.83% of the fixed core against 54% within a point, SLVT
4.5%, the handoff spread, pin offsets, scan flush, both reset simulations,
the Liberty views, the stand-alone SDC and the pair's flat timing.
`signoff/pending` is empty. The results table below is run r37's. No
`signoff run --release` has been made of this design, so main is not a
release.

The RTL on main has four changes that release 1.0 lacks, each with its
reason in `doc/plan.rst` (RTL freeze). The prediction filter takes
H.266's fC, whose rows the specification had printed with the outer taps
of eleven phases swapped (bench case `filter_phases`). The fabric counts
`ROW_NEXT` writes and the core returns the count that each row took, so a
second write near a row start is kept for the next row and `hresetn` no
longer acts as a write (bench tests `row_next_reset` and
`row_next_twice`). A write that would bring the count four ahead of the
fabric's copy of the taken count is held until a row start shows whether
that row's snapshot held it, so a write just after a row took three
writes, or near the first row after a core reset, is no longer lost
(bench tests `row_next_core_reset` and `row_next_stale`). The clock gate
is the SLVT cell `ICGx1_ASAP7_75t_SL`, since behind the RVT gate the
gated registers' clocks arrived about 48 ps after the free ones. The
shift-mode constraints leave `test_mode` free, because with it held the
clock gate passed no clock and the gated half of the `clk` registers went
untimed in that mode; `make clock-coverage` fails on any register
without a clock.

Release 1.0 is commit `83fc3f8` (`doc/release.rst`), of the former RTL.
Its release run, run r14 (`runs/r14_release.rst`), gave **SIGNOFF PASS**
at both levels with `--record` and with `--release`, but missed the own
utilization check (55.51% of the core), so release 1.0 is not signed off.
`runs/signoff.csv` holds run r37's figures of both levels, written by its
`--record` runs; release 1.0's are in that commit. Releases 1.0.1 (a flow
that builds release 1.0 on other machines) and 1.1 (a flow that recovers
area) are described in `doc/release.rst`; neither has a release run, and
main's flow is release 1.1's with the port path expansion of run r33
added.

## Targets and results

Figures come from run r37 (`runs/r37_held_write.rst`): main's RTL and
flow, built by `make gds` from a clean clone of commit `9c50364`, its own
checks run by `make signoff` on the final database, and both `signoff`
runs with `--record` made after `signoff/pending` was emptied (commit
`8754efd`). Bench, coverage and mutant figures are those of r37's
block `signoff` run, whose RTL and benches are main's.

| target | specification | measured | source |
|---|---|---|---|
| setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +24.4 ps in `func` (`s_luma_tvalid` to `u_front.u_ingress.u_luma.in_ready`), +383.4 ps in `shift`, with the gated registers clocked | r37 signoff slack |
| hold | met at SS, TT and FF | +9.5 ps at SS, +6.4 at TT, +0.8 at FF (`scan_in[4]` to `u_front.u_ingress.nbr_open`), in both modes | r37 signoff slack |
| slew, capacitance | 320 ps, Liberty's | no pin over at any corner (worst 286.1 ps at SS) | r37 signoff electrical |
| throughput | one pass every 64 cycles | 64 | bench `workload` |
| latency, last source beat to last record | at most 84 cycles | 83 | bench `workload`, `latency_jit` |
| bit-exact function | against the C model | 16 bench items at RTL, 24 gate-level items on the routed netlist | r37 signoff bench, gatesim |
| column of four | no copy stalls, 308 cycles a region | 308.0 for every copy, 110,592 records matched | `make column-sim` on main's RTL (commit `8754efd`) |
| coverage | 90% lines and branches | 100% of 1,580 lines, 99.4% of 665 branches (4 points uncovered) | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 | r37 signoff mutants |
| cells | ceiling 290,000 | 153,763 synthesized (144,069 in sign-off's size count); routed 150,807 cells and 7,978 taps, 23,358 um2 without macros | r37 signoff size, layout picture |
| utilization | 54% of the fixed core | 54.83% routed (53.86% placed) | r37 `make utilization` |
| outline | die 55,070 to 55,085 um2 | die 205.632 x 267.84 um (55,076 um2), core 201.312 x 263.52 um | `flow/settings.mk`, floorplan check |
| SLVT share | at most 25% | 4.5% (7,043 cells) | r37 `make utilization` |
| power | on the sustained workload | 127.8 mW at TT (an estimate for the SRAM macros) | r37 signoff power |
| scan | 16 chains | 15 `clk` chains of 1,607 to 1,608 flops and 1 `hclk` chain of 193, all shift with their length and parity | r37 `make scan-sim` |
| clocks in every mode | every register clocked | `clk` reaches 24,119 register clock pins and `hclk` 193, none without a clock, in `func` and `shift` | r37 `make clock-coverage-final` |
| clock insertion, skew | at most 350 ps and 80 ps | insertion 315.8 ps at SS, 252.5 at TT, 224.4 at FF; skew 48.2, 43.2 and 48.3 ps | r37 `make clock-report` |
| handoff register spread | 10 ps at every corner | 4.8 ps at SS, 3.9 at TT, 3.6 at FF | r37 `make clock-report` |
| port registers' clock | within 50 ps of the mean | within the limit (16 of 16 clock items pass) | r37 signoff clocks |
| handoff pins | equal offsets and layers north and south | all 66 pairs on M5 at equal x | r37 `make pin-offsets` |
| static IR | 2.0% in the block | 1.27% on VSS, 1.12% on VDD | r37 signoff ir |
| DRC, LVS | clean | no deck or router marker, LVS passes | r37 signoff drc, routing, lvs |
| equivalence, RTL, crossings | pass | pass | r37 signoff equiv, rtl, crossings |
| Liberty views | within 5 ps of the block's timing at SS and FF | every port's setup and hold within 0.1 ps at SS and FF, with the early views for min analysis | r37 `make liberty-check` |
| stand-alone SDC | equal to the block's own | both modes within 0.05 ps on 2,634 and 2,638 figures | r37 `make handoff-sdc-check` |
| pair, flat | setup and hold with the lower copy's clock 80 ps early and late | met at SS and FF (setup +37.3 ps, hold +2.7 ps at FF); handoff hold +30.8 ps at FF with the lower clock 80 ps late | r37 `make pair-flat-timing` |
| reset | no control output unknown after reset | all 11 known on the RTL and on the routed netlist | r37 `make reset-sim`, `reset-sim-netlist` |
| pair | signed off | SIGNOFF PASS, 28 checks: IR 0.36% on VDD and 0.16% on VSS against 1.0%, setup +44.3 ps and hold +22.5 ps through the views, the level check on the block's PASS; the three corners name the SLVT sequential Liberty, since the copies' RTL instantiates the SLVT clock gate | r37 signoff of `cpe_pair` |

## What is open

- **No release run of main.** Run r37's `signoff` runs are made with
  `--record`, not `--release`, and were run apart from the rest of
  `make signoff`: the first `make signoff` ran the own checks and the
  views, but its block `signoff` run still had the three former rows in
  `signoff/pending` and failed `rtl` on the item that asks for the
  `cpe:rtl` row to be removed, since nothing failed under it. That run
  was stopped, the rows were removed, and both levels' runs were made
  again on the same database. A release of main needs one `make signoff`
  with `SIGNOFF_RELEASE=1` from a clean clone; on this machine the layout
  took 5.8 h and the block's `signoff` run 2.6 h, longer together than a
  session lasts, so the release run must start from a kept build folder.
- **Hold at FF is thin.** The block's hold at FF is +0.8 ps at sign-off
  (`scan_in[4]` to `u_front.u_ingress.nbr_open`), and inside the pair's
  flat timing +2.7 ps; the flow's final stage read +2.1 ps there. A
  later layout that loses a few ps of hold at FF needs an ECO before
  sign-off.
- **Release 1.0.1's and release 1.1's release runs** have not been made
  (`doc/release.rst`). Run r20, the first attempt at 1.0.1, failed the
  clock check and was stopped; the fix is commit `3dba6fd`, shown on
  r20's route in run r26. Runs r27, r29 and r31 were cut off or stopped
  before the end, on machines where the whole `make signoff` takes about
  9 h (`runs/r29_release_attempt.rst`).
- **A clean build on another machine** left run r14 at global routing
  (hold at FF -1.5 ps against -1.4) for a cause that was not found: this
  machine repeats r14 at every stage from r14's inputs (run r18). When
  the ECO's incremental route leaves congestion, the stage routes every
  net again and goes on, but those new guides cost timing that the
  repairs did not see (setup -8.5 ps on the global-route estimate, with
  the failure forced on r14's route), so such a build can miss setup at
  sign-off. The recovery's route was not taken through detailed routing.
- The `rtl` check failed on the netlists of runs r33 to r36 (4,352 of
  24,882 registers' next states differing), and of the former RTL
  synthesized on this machine, and passes on run r37's. A lock-step
  simulation of r36's netlists against the RTL, not a proof, had paired
  the differences with flops that synthesis kept under names one bit off
  the RTL bit that they hold (`error_carry_s4`, `carry_s3`) and with
  merged copies; why r37's synthesis names them so that the check pairs
  them is not known, so a later synthesis of other RTL may fail `rtl`
  again.
- The stages from placement to global routing still read the constraints
  before their wire estimate, so their port budgets count from a register
  up to 17 ps off the mean. Their 60 ps setup margin covers it, and the
  ECO and final stage read them after the SPEF.
- The pair's IR figure rests on the abstract giving each M7 supply strap as
  5.4 um segments, one for each M6 crossing: OpenROAD's grid solver, which
  `signoff` runs, takes a macro's pin shape as one node at its centre, and
  with whole straps the same grid read 1.48% (`runs/r12_signoff.rst`).
- `signoff` takes one Liberty view per corner for a hard block, so the
  pair's sign-off times hold at the copies' outputs on the late view, up to
  25 ps optimistic there. The pair's flat timing covers those paths.

## Building and testing

The tools are those of the machine: `signoff` (the project's sign-off
command, which judges every check; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `/opt/orfs/flow` (synthesis only), OpenROAD,
Yosys with its `read_slang` front end, Verilator, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), gcc and Python 3.

The test command, which CI runs through `.ci/run`:

    make -j 3 ci

It runs the reference model's self-check and compares the committed cases
with a fresh generation, `signoff run --only lock,design,bench,mutants,coverage`
on `cpe`, `lock,design,bench,mutants` on `cpe_pair` and `--early` on the
pair's netlist, the flow of `cpe` through global placement with its own
checks, the floorplan, scan and pin-offset checks (each also on a bad
input), the clock coverage check on the placed database (also on the
former shift file, where it must fail), `signoff run --early` on the
placed database, the reset
simulation of the RTL with the bad inputs of both its modes, the test
of the abstract's strap segments, and the settings that make gives each
stage from the global routes to the final database, with a stand-in for
OpenROAD (`tests/stage_env_check.sh`, also on a Makefile whose stage
settings reach other stages and on one whose last ECO round has no full
route to fall back on, where it must fail). It took 33 minutes in a
clean clone with an empty HOME at `nice -n 19` beside the pair's 14-job
`signoff` run (commit `e3cbb50`).

`make signoff` rebuilds both levels to GDS, ECO included, and runs
`signoff` on each and the project's own checks (`SIGNOFF_RUN=r14` names
the run in the views' manifest, and `SIGNOFF_ARGS=--record` reaches both
`signoff` runs; `signoff` takes `--release` only in a run of its own, after
the record, and `SIGNOFF_RELEASE=1` adds each level's release run into
`build/release` once that level's own run has ended). With the release
runs it took 6.4 hours on 15 cores in run r14, 4.9 of them to the
end of the block's `signoff` run; on the slower machines of runs r20 and
r29 it would take about 9 hours (`runs/r29_release_attempt.rst`). In run
r37, on this machine, the layout took 5.8 hours and the block's
`signoff` run 2.5 hours without the release run. Once the block's GDS stands, its `signoff` run (12 jobs) goes on beside the views, the pair's
layout and the checks that read only the block; the pair's `signoff` run
(14 jobs) starts when the block's has ended, since its levels check reads
the block's report. Logs are in `build/logs`. Its parts:

| target | what it does |
|---|---|
| `make place`, `cts`, `repair`, `grt`, `route`, `fill` | the block's stages, each saving a database in `build/cpe` |
| `make eco` | extraction of the routed block in a session of its own, the constraints read after the SPEF, a stray clock sink moved to a leaf and the handoff leaves balanced, repair of slew (with no buffer driving more than 100 um of wire), setup and hold on those wires (changed nets estimated on their new global routes), a global route of the changed nets on the tracks that the kept wires leave free (should it leave congestion, the congested gcells are printed and every net is routed again, with a warning), a detailed route of every signal net along the guides, and fill; then a last round on the extraction of that route, which repairs hold, slew and capacitance misses if there are any and routes them, or passes the database on (`6_1_fill.spef`, `6_2_eco` to `6_7_hold_fill`). The last round's detailed route keeps the wires of unchanged nets and routes again the changed nets and the nets on macro pins (`ECO_ROUTE`; `ECO_CLEAR_UM` adds the nets near the change); should it stop, the stage routes every signal net again and says so in its log |
| `make final`, `gds` | final database, DEF, netlists and SPEF from the ECO, timed on its own extraction; GDS |
| `make views` | abstract LEF (each M7 supply strap as 5.4 um segments), Liberty at SS, TT and FF with an early view of each for min analysis (one session a corner, operating conditions named for the corner), netlist, SPEF, GDS, stand-alone SDC of each mode and a manifest in `build/views` |
| `make pair-gds` | the pair's stages in `build/cpe_pair`, on the block's views |
| `make clock-report` | insertion, skew and handoff register spread at every corner and mode |
| `make liberty-check` | each view's port setup and hold (the early view for min analysis) against the block's own timing at SS and FF (5 ps), then the check's own test |
| `make handoff-sdc-check` | the stand-alone SDC against the block's own, port by port at SS (1 ps) |
| `make clock-coverage` | the registers that each clock reaches in each mode, on the netlist or a database (`COVERAGE_INPUT`); fails on any register clock pin without both edges; `clock-coverage-final` runs it on the final database |
| `make pin-offsets`, `make utilization` | north and south pin pairs; utilization of the fixed core and SLVT share of the routed block |
| `make scan-sim` | flush of all 16 scan chains on the layout netlist |
| `make reset-sim`, `reset-sim-netlist` | four-state reset simulation in Icarus, on the RTL and on the final netlist with the kit's cell models |
| `make pair-flat-timing` | both copies' netlists and parasitics with the pair's, timed flat at SS and FF, with the copies' crossing constraints and the lower copy's clock 80 ps early and late |
| `make column-sim` | four RTL copies and a wrap store, 8 rows of 24 CTUs, outside CI |
| `make census STAGE_DB=5_1_grt` | a report, not a check: hold delay cells on scan-in and on functional paths, repair buffers by kind, cells and taps and the utilization of a stage database (`scripts/census.tcl`) |

The Vt swap stage `flow/vt_swap.tcl` and its list `runs/r36_hold_swaps.txt`
are outside `make` and CI. They run at commit `9c50364` on run r35's
`6_7_hold_fill.odb` (`make tcl SCRIPT=flow/vt_swap.tcl` with
`VT_SWAP_FROM`, `VT_SWAP_TO`, `VT_SWAP_LIST` and `VT_SWAP_SPEF`, then
the final stage and GDS with `FINAL_FROM=6_8_vt`), and a new layout of main's RTL does not
need them.

The own checks each have a test that is seen to fail on a bad input
(`tests/*_check.sh`, `tests/liberty_check.sh`, `make test-scan-sim`,
`test-reset-sim`, `test-reset-sim-netlist`, `test-column-sim`,
`pair-test-flat-timing`). Detailed routing runs at 12 threads
(`ROUTE_CORES`) and the other stages at 8 (`NUM_CORES`). On one machine
every stage from synthesis to global routing gave run r14's database again
from r14's input, and detailed routing gave r14's route at 8 threads as
at 12 (run r18); the last ECO round's route with the unchanged wires kept
gave the same database at 9 threads as at 12 (run r32). A clean build on another machine of the same kind left
r14 at global routing, for a cause that was not found, so a run is not
promised to repeat on another machine. `make digest` hashes each stage
database of a build folder, so that two builds show the first stage where
they part.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, unit buses, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `cpe` and `cpe_pair` are the two levels |
| `tb/` | self-checking testbench of both levels, the scan, reset and column benches, memory and clock-gate models |
| `model/` | C reference model, case and column generators and their checks |
| `tests/` | bench cases, unit benches of the four unit groups, the own checks' tests and bad inputs |
| `flow/` | synthesis settings, the layout stages of both levels, constraints by mode |
| `scripts/` | the own checks and the layout picture |
| `signoff/`, `designs/` | sign-off configuration of both levels; the limits files are locked copies |
| `runs/` | run table and run records |
