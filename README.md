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

<img src="runs/r10_cpe_final.png" width="300" alt="routed cpe, run r10">

The routed block of run r10 at the fixed outline without its fillers
(HIST and LINE macros on the north edge, CTX and SRC on the south edge,
clock buffers cyan, SLVT red).

The block's `signoff` run gives **SIGNOFF PASS** (run r10), but the design
is **not signed off**: the pair's `signoff` run fails on its static IR
drop, and two of the project's own checks fail on the block (clock skew
and handoff register spread, and utilization). All three stand in
`signoff/pending`. The RTL of commit `f0ca5a9` is frozen, with three
changes since, each with its reason (`doc/plan.rst`, RTL freeze). Run r10
took run r09's routed database through the ECO, final stage, views and
both `signoff` runs again, with the port budgets read after the SPEF. Its
stages before the ECO are r09's, made by one `make signoff` in an empty
build folder. Release 1.0 (`doc/release.rst`) has not been cut yet.

The flow of this commit goes beyond r10 in two places that no `signoff`
run has judged yet: the ECO moves a stray clock sink and balances the
handoff leaves (run r11, `runs/r11_clock.rst`, which passes the clock
report at every corner), and the pair's grid has denser M8 and wider M9
straps (1.48% of IR drop, `--only ir`).

## Targets and results

Figures come from run r10 (`runs/r10_eco.rst`): its ECO and final stage
ran the flow of commit `a3cee1b`, its views that of `7ef1f78`, on the
database that run r09 (`runs/r09_eco.rst`) had routed with the flow of
commits `66a9c7a` to `282aec3`. Bench, coverage and mutant figures hold
for the RTL of this commit (CI and r10).

| target | specification | measured | source |
|---|---|---|---|
| setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +15.9 ps in `func` (`m_pred_tready` to the egress), +465.7 ps in `shift`; r09: -4.8 ps | r10 signoff slack |
| hold | met at SS, TT and FF | +2.1 ps at SS, +3.0 at TT, +2.1 at FF, in both modes | r10 signoff slack |
| slew, capacitance | 320 ps, Liberty's | no pin over at any corner (worst 311.2 ps at SS); r09: 5 pins over | r10 signoff electrical |
| throughput | one pass every 64 cycles | 64 | bench `workload` |
| latency, last source beat to last record | at most 84 cycles | 83 | bench `workload`, `latency_jit` |
| bit-exact function | against the C model | 16 bench items at RTL and 24 gate-level items on the routed netlist pass | r10 signoff bench, gatesim |
| column of four | no copy stalls, 308 cycles a region | 308.0 for every copy, 110,592 records matched | `make column-sim` |
| coverage | 90% lines and branches | 99.7% lines, 98.9% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20; the pair's bench 30 of 30 and 19 of 20 (seed 7: 29 and 18) | signoff mutants |
| cells | ceiling 290,000 | 154,034 synthesized (sign-off's count), 160,114 routed (23,663 um2 without macros) | r10 |
| utilization | 54% of the fixed core | 55.41% routed (53.96% placed), a miss of the own check's one-point window | r10 `make utilization` |
| outline | die 55,070 to 55,085 um2 | die 205.632 x 267.84 um (55,076 um2), core 201.312 x 263.52 um | `flow/settings.mk`, floorplan check |
| SLVT share | at most 25% | 4.7% | r10 `make utilization` |
| power | on the sustained workload | 128.3 mW at TT (an estimate for the SRAM macros) | r10 signoff power |
| scan | 16 chains | 15 `clk` chains of 1,606 to 1,607 flops and 1 `hclk` chain of 180, all shift with their length and parity | r10 `make scan-sim` |
| clock insertion, skew | at most 350 ps and 80 ps | insertion 326.4 ps at SS, 265.1 at TT, 236.4 at FF; skew 81.9 ps at SS (a miss), 72.0 at TT, 68.7 at FF | r10 `make clock-report` |
| handoff register spread | 10 ps at every corner | 12.3 ps at SS and 10.4 at TT (misses), 9.0 at FF | r10 `make clock-report` |
| port registers' clock | within 50 ps of the mean | 46.4 ps at SS, at `m_pred_tdata[123]` | r10 signoff clocks |
| handoff pins | equal offsets and layers north and south | all 66 pairs on M5 at equal x | r10 `make pin-offsets` |
| static IR | 2.0% in the block | 1.27% on VSS, 1.11% on VDD | r10 signoff ir |
| DRC, LVS | clean | no deck or router marker, LVS passes | r10 signoff drc, routing, lvs |
| equivalence, crossings | pass | pass | r10 signoff equiv, crossings |
| Liberty views | within 5 ps of the block's timing at SS and FF | every port's setup and hold within 0.0 ps at SS and FF, with the early views for min analysis; r09: 308 output hold checks over | r10 `make liberty-check` |
| stand-alone SDC | equal to the block's own | both modes within 0.04 ps on 2,634 and 2,606 figures | r10 `make handoff-sdc-check` |
| pair, flat | setup and hold with the lower copy's clock 80 ps early and late | met at SS and FF; handoff hold +40.7 ps at FF with the lower clock 80 ps late | r10 `make pair-flat-timing` |
| reset | no control output unknown after reset | all 11 known on the RTL and on the routed netlist | r10 `make reset-sim`, `reset-sim-netlist` |
| pair | signed off | SIGNOFF FAIL on IR alone (27 checks pass): 2.77% on VDD against 1.0% with both copies drawing their power; setup +60.9 ps and hold +15.8 ps through the views, the level check passes on the block's PASS; a denser grid reads 1.48% | r10 signoff of `cpe_pair`, `--only ir` of the denser grid |

## What is open

Run r10 closed setup and slew in sign-off, and the Liberty check, the
stand-alone SDC of the shift mode and the flat timing of the pair among
the project's checks. The block's `signoff` run passes every check
(SIGNOFF PASS, 28 checks), and both runs renewed their rows of
`runs/signoff.csv`. These remain, each with its figure in
`signoff/pending`:

- **IR drop of the pair**: with both copies drawing the block's 128.3 mW,
  the pair's M8 and M9 grid drops 2.77% on VDD and 2.61% on VSS against its
  1.0% share (r09's run had given the copies no power). Denser M8 pairs and
  3 um M9 straps, the widest that the spacing rules allow at these pitches,
  bring it to 1.48% and 1.49%. With the block's 1.27% the rail stays within
  the 3% of the requirements, but the 2.0/1.0 split of the architecture is
  not met, and the 40 um bump grid is the architecture's.
- **Clock tree**: skew reaches 81.9 ps at SS against 80, because one
  register (`u_core.u_egress.m_pred_tdata[123]`) hangs on an inner tree
  net and is clocked 20 ps ahead of all others. The 83 handoff registers
  spread 12.3 ps at SS and 10.4 at TT against 10, because one of their
  four leaf buffers runs 9 ps ahead. Run r11 fixed both in the ECO (skew
  62.5 ps and spread 9.7 ps at SS), but left three pins 3.2 ps over the
  slew limit on the nets of two input port buffers, which the ECO did not
  change and its route lengthened. A 20 ps slew margin (run r11b) left six,
  so the margin stays at 10 ps, and the flow of this commit is expected to
  miss slew by about 3 ps until those nets are repaired after the route.
- **Utilization** of the fixed core is 55.41%, against 54% within a point.
  About 2,200 delay buffers for hold, at global routing and in the ECO,
  come on top of the 53.96% of placement.
- The stages from placement to global routing still read the constraints
  before their wire estimate, so their port budgets count from a register
  up to 17 ps off the mean. Their 60 ps setup margin covers it, and the
  ECO and final stage read them after the SPEF.
- `signoff` takes one Liberty view per corner for a hard block, so the
  pair's sign-off times hold at the copies' outputs on the late view, up to
  25 ps optimistic there. The pair's flat timing covers those paths.
- The clock gate uses the RVT cell `ICGx1_ASAP7_75t_R` while LVT is the
  base.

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
input), `signoff run --early` on the placed database, and the reset
simulation of the RTL with the bad inputs of both its modes. It took 25
minutes in a clean clone with an empty HOME (commit `809d1e4`), beside a
detailed route and a `signoff` run.

`make signoff` rebuilds both levels to GDS, ECO included, and runs
`signoff` on each and the project's own checks (`SIGNOFF_RUN=r10` names
the run in the views' manifest, and `SIGNOFF_ARGS=--record` or `--release`
reaches both `signoff` runs). It takes about five and a half hours on 15
cores.
Once the block's GDS stands, its `signoff` run goes on beside the views,
the pair and the checks that read only the block, with logs in
`build/logs`. Its parts:

| target | what it does |
|---|---|
| `make place`, `cts`, `repair`, `grt`, `route`, `fill` | the block's stages, each saving a database in `build/cpe` |
| `make eco` | extraction of the routed block in a session of its own, the constraints read after the SPEF, a stray clock sink moved to a leaf and the handoff leaves balanced, repair of slew, setup and hold on those wires (changed nets estimated on their new global routes), a global route of the changed nets, a detailed route of every signal net along the kept guides, and fill (`6_1_fill.spef`, `6_2_eco` to `6_4_eco_fill`) |
| `make final`, `gds` | final database, DEF, netlists and SPEF from the ECO, timed on its own extraction; GDS |
| `make views` | abstract LEF, Liberty at SS, TT and FF with an early view of each for min analysis (one session a corner, operating conditions named for the corner), netlist, SPEF, GDS, stand-alone SDC of each mode and a manifest in `build/views` |
| `make pair-gds` | the pair's stages in `build/cpe_pair`, on the block's views |
| `make clock-report` | insertion, skew and handoff register spread at every corner and mode |
| `make liberty-check` | each view's port setup and hold (the early view for min analysis) against the block's own timing at SS and FF (5 ps), then the check's own test |
| `make handoff-sdc-check` | the stand-alone SDC against the block's own, port by port at SS (1 ps) |
| `make pin-offsets`, `make utilization` | north and south pin pairs; utilization of the fixed core and SLVT share of the routed block |
| `make scan-sim` | flush of all 16 scan chains on the layout netlist |
| `make reset-sim`, `reset-sim-netlist` | four-state reset simulation in Icarus, on the RTL and on the final netlist with the kit's cell models |
| `make pair-flat-timing` | both copies' netlists and parasitics with the pair's, timed flat at SS and FF, with the copies' crossing constraints and the lower copy's clock 80 ps early and late |
| `make column-sim` | four RTL copies and a wrap store, 8 rows of 24 CTUs, outside CI |

The own checks each have a test that is seen to fail on a bad input
(`tests/*_check.sh`, `tests/liberty_check.sh`, `make test-scan-sim`,
`test-reset-sim`, `test-reset-sim-netlist`, `test-column-sim`,
`pair-test-flat-timing`). Detailed routing runs at 12 threads
(`ROUTE_CORES`) and the other stages at 8 (`NUM_CORES`); a run repeats
exactly only at the same counts.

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
