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

<img src="runs/r14_cpe_final.png" width="300" alt="routed cpe, run r14">

The routed block of run r14 at the fixed outline without its fillers
(HIST and LINE macros on the north edge, CTX and SRC on the south edge,
clock buffers cyan, SLVT red).

Release 1.0 is commit `83fc3f8` (`doc/release.rst`). Its release run, run
r14 (`runs/r14_release.rst`), was one `make signoff` from a clean clone of
that commit in an empty build folder: both `signoff` runs with `--record`
give **SIGNOFF PASS**, the block (28 checks) and the pair of two abutted
copies (28 checks), and each level's `signoff run --release`
then gave **SIGNOFF PASS** too (29 checks each, the record check
comparing every recorded figure with `runs/signoff.csv`). The design is
still **not signed off**, because one of the project's own checks misses:
the routed block fills 55.51% of the fixed core against 54% within a
point, and that row stands in `signoff/pending` after four attempts, each
with its run record (r13, r15, r16, r17). Every other own check passes on
r14's final database. The RTL of commit `f0ca5a9` is frozen, with five
changes since, each with its reason (`doc/plan.rst`, RTL freeze).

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
without a clock. The last two RTL changes (commits `a74a114` and
`b138cdb`) have no finished layout yet.

The newest routed blocks are of the RTL before those two changes. Run r35
(`runs/r35_port_eco.rst`) took run r33's route through the last ECO round
of commit `325c54b`, which expands a port path by the net nearest the
register: setup +8.4 ps at SS in the final stage (r33: +3.5 ps), and its
block `signoff` run, stopped after 2 h 10 min, passed setup but missed
hold at FF by 1.0 ps on the port path to the luma ready register. Run r36
(`runs/r36_vt_swap.rst`) gave two cells of that path slower flavours of
the same footprint (`flow/vt_swap.tcl`). Its block `signoff` run passes
every timing item (setup +2.2 ps at SS, hold +1.1 ps at FF) and ends
**SIGNOFF FAIL** on one item alone, which asked for r33's setup row to be
removed from `signoff/pending`, with `rtl` open. The pair's run was
stopped by the end of the session after 25 checks had passed. The own
clock check fails on skew (85.1 ps at SS against 80) on r33's tree, and
the other own checks pass. Run r37 (`runs/r37_held_write.rst`) builds
main's RTL from a clean checkout of commit `9c50364`. Its three detailed
routes have no router violations, and its last ECO round
expanded no port path and read setup +26.0 ps and hold +2.1 ps at FF on
the extraction of the ECO's route. Its final stage read setup +26.0 ps
and hold +2.1 ps at FF, and its GDS is written. Its own checks and
`signoff` runs have not been run yet.

The figures below are release 1.0's, of the former RTL.

Release 1.0.1 is in preparation (`doc/release.rst`). A clean build of
release 1.0 on another machine stopped in the ECO's incremental global
route, so commits `b2838cf` to `c51e898` change the flow: the ECO's
incremental route now uses the tracks that the kept wires leave free,
recovers from congestion instead of stopping, and the handoff registers
are sorted by name (run r18, `runs/r18_eco_route.rst`). On run r14's
global routes these commits gave setup +9.1 ps and hold +3.0 and +1.1 ps
at SS and FF in the final stage, and `signoff`'s routing, DRC, LVS, slack
(setup +9.1 ps, hold +1.1 ps) and electrical checks passed. The first
release run of 1.0.1, run r20 on commit `785890e`
(`runs/r20_release_attempt.rst`), built the block to GDS but failed the
own clock check, which release 1.0 passed: with the handoff registers
sorted by name, two of them changed leaves, and the ECO's balancing left
the handoff spread at 11.0 ps at SS against 10. The run was stopped.
Commit `3dba6fd` balances the leaves in passes over a wider set of
sizes; on run r20's route it gave 7.3, 5.3 and 4.5 ps at SS, TT and FF,
setup +13.9 ps and hold +0.8 ps at FF in the final stage (run r26,
`runs/r26_handoff_balance.rst`). Release 1.0.1 has no release run yet,
so the table below still gives release 1.0's figures. Its release run was
started three times from a clean clone of commit `de4c815`: run r27 was
cut off in the ECO when its machine was shut down, run r29 was stopped
after global routing, whose figures repeat run r20's, because on its
machine the whole `make signoff` would take about 9 h, longer than a
session on this kind of machine lasts (`runs/r29_release_attempt.rst`),
and run r31 was stopped during placement, once global placement had shown
its machine to be of that slower kind (`runs/r31_release_attempt.rst`).

The flow on main is release 1.1's, which has no release run yet
(`doc/release.rst`): the two scan patches of runs r16 and r17, the chains
ordered by a walk over the clock tree (r22), hold delay cells sized to
the need (r23), `repair_design` barred from buffers above `BUFx8` (r24)
and a last ECO round on the extraction of the ECO's route (r25), on top
of release 1.0.1's flow. Run r28 (`runs/r28_flow_1_1.rst`) took run r24's
filled route through this flow's ECO to the final stage: 54.77% of the
core, where `make utilization` passes, setup +32.2 ps and hold +0.6 ps at
FF in the final stage, and the clock report (handoff spread 4.4 ps at SS)
and pin-offset check pass. Run r30 (`runs/r30_flow_1_1_clean.rst`) built
this flow from a clean checkout. It first stopped in the ECO, where make
had handed the last ECO round's setting to the first round; commit
`1872d73` keeps each stage's settings to its own target, and CI now checks
them. From there it reached the GDS: 54.77%, setup +22.0 ps and hold
+2.1 ps at FF in the final stage, and the clock report, pin offsets and
utilization pass, as do the scan flush, the reset simulations and the
Liberty check. Its block `signoff` run had passed 20 checks (slack,
electrical, DRC and LVS among them) when it was last read, 73 minutes
in, with 8 still running; the end of the session stopped it, so it has
no verdict. Since run r32 (`runs/r32_incremental_route.rst`) the last
ECO round's detailed route keeps the wires of the nets that the round
leaves alone and routes again only the changed nets and the nets on
macro pins, with a full route of every net as its fallback: on run r30's
last round it took 1,466 s against the full route's 2,364 s, and the
final stage read setup +21.6 ps and hold +5.3 and +2.0 ps at SS and FF
(r30: +22.0, +6.6, +2.1). On that database `signoff run --only
routing,drc,lvs,slack,electrical,clocks` passed all six (setup +17.5 ps,
hold +2.0 ps at FF), as did the utilization, clock and pin-offset
checks.

## Targets and results

Figures come from run r14 (`runs/r14_release.rst`), the release run of
commit `83fc3f8`, made from synthesis to both `signoff` runs in one
`make signoff`; its final database gives run r12's figures to the last
digit. Bench, coverage and mutant figures are those of main's RTL and
benches (CI).

| target | specification | measured | source |
|---|---|---|---|
| setup at SS | 1.0 GHz, 30 ps uncertainty, 5% OCV | +9.9 ps in `func` (`u_core.u_sequencer` to `u_core.u_reference`), +451.2 ps in `shift` (with `test_mode` held, so without the gated registers); r10: +15.9 ps | r14 signoff slack |
| hold | met at SS, TT and FF | +3.1 ps at SS, +3.5 at TT, +1.4 at FF, in both modes | r14 signoff slack |
| slew, capacitance | 320 ps, Liberty's | no pin over at any corner (worst 299.9 ps at SS); r11b: 6 pins over | r14 signoff electrical |
| throughput | one pass every 64 cycles | 64 | bench `workload` |
| latency, last source beat to last record | at most 84 cycles | 83 | bench `workload`, `latency_jit` |
| bit-exact function | against the C model | 16 bench items at RTL pass on main (CI); r14: 24 gate-level items on its routed netlist | signoff bench (CI), r14 gatesim |
| column of four | no copy stalls, 308 cycles a region | 308.0 for every copy, 110,592 records matched | `make column-sim` |
| coverage | 90% lines and branches | 100% of 1,580 lines, 99.4% of 665 branches (r14: 1,541 and 99.5% of 633) | signoff coverage (CI) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20, the pair's bench 30 of 30 and 20 of 20 (earlier runs of the pair: 19 of 20, and 29 and 18 with seed 7) | signoff mutants (CI) |
| cells | ceiling 290,000 | 154,034 synthesized (sign-off's count), 160,365 routed (23,715 um2 without macros) | r14 |
| utilization | 54% of the fixed core | 55.51% routed (53.96% placed), a miss of the own check's one-point window | r14 `make utilization` |
| outline | die 55,070 to 55,085 um2 | die 205.632 x 267.84 um (55,076 um2), core 201.312 x 263.52 um | `flow/settings.mk`, floorplan check |
| SLVT share | at most 25% | 4.7% | r14 `make utilization` |
| power | on the sustained workload | 128.3 mW at TT (an estimate for the SRAM macros) | r14 signoff power |
| scan | 16 chains | 15 `clk` chains of 1,606 to 1,607 flops and 1 `hclk` chain of 180, all shift with their length and parity | r14 `make scan-sim` |
| clock insertion, skew | at most 350 ps and 80 ps | insertion 331.0 ps at SS, 269.8 at TT, 241.2 at FF; skew 64.4, 63.2 and 65.0 ps; r10: 81.9 ps at SS | r14 `make clock-report` |
| handoff register spread | 10 ps at every corner | 8.3 ps at SS, 6.2 at TT, 4.6 at FF; r10: 12.3 at SS | r14 `make clock-report` |
| port registers' clock | within 50 ps of the mean | 39.3 ps at SS; r10: 46.4 ps | r14 signoff clocks |
| handoff pins | equal offsets and layers north and south | all 66 pairs on M5 at equal x | r14 `make pin-offsets` |
| static IR | 2.0% in the block | 1.27% on VSS, 1.11% on VDD | r14 signoff ir |
| DRC, LVS | clean | no deck or router marker, LVS passes | r14 signoff drc, routing, lvs |
| equivalence, crossings | pass | pass | r14 signoff equiv, crossings |
| Liberty views | within 5 ps of the block's timing at SS and FF | every port's setup and hold within 0.0 ps at SS and FF, with the early views for min analysis | r14 `make liberty-check` |
| stand-alone SDC | equal to the block's own | both modes within 0.05 ps on 2,634 and 2,606 figures | r14 `make handoff-sdc-check` |
| pair, flat | setup and hold with the lower copy's clock 80 ps early and late | met at SS and FF (setup +9.9 ps, hold +1.4 ps); handoff hold +33.7 ps at FF with the lower clock 80 ps late | r14 `make pair-flat-timing` |
| reset | no control output unknown after reset | all 11 known on the RTL and on the routed netlist | r14 `make reset-sim`, `reset-sim-netlist` |
| pair | signed off | SIGNOFF PASS, 28 checks: IR 0.36% on VDD and 0.16% on VSS against 1.0% with segmented supply pins, setup +37.0 ps and hold +14.5 ps through the views, the level check on the block's PASS; r10: FAIL on IR (2.77%) | r14 signoff of `cpe_pair` |

## What is open

- **The current RTL's layout and sign-off.** Main's RTL (commits
  `a74a114` and `b138cdb`) has no finished block yet. Run r37 has
  reached the GDS (final stage setup +26.0 ps, hold +2.1 ps at FF); both `signoff`
  runs and the own checks are still to be run. A layout and its sign-off take about 9 h on this
  machine, longer than one session. `rtl` fails on every netlist
  synthesized on this machine, the former RTL's included, though run
  r30's `signoff` run passed it (`signoff/pending`). A lock-step
  simulation of r36's netlists against the RTL, not a proof, found the
  check's unpaired registers to be merged copies (893, such as 320 bits
  of `reference_s0`), constant or unread registers (87) and flops kept
  under other names (185). Some flops carry a name one bit off the RTL
  bit that they hold (`error_carry_s4`, `carry_s3`), and the check pairs
  them by that name; 630 of its 632 differing registers follow from such
  pairs. How synthesis comes to those names is not found. The
  clock skew of runs r33 to r36 (85.1 ps at SS) comes from the RVT clock
  gate, which main's RTL replaces; a probe with the SLVT gate on r35's
  final database read 55.7 ps, and hold at FF -1.1 ps there, which the
  new layout's ECO must repair. In r36, `signoff` timed setup 6.2 ps
  tighter than the flow on the port path to `in_ctu[5]` (+2.2 ps against
  +8.4 ps), so the ECO's 10 ps port margin is thin.
- **Release 1.0.1's release run** has not been made: one `make signoff`
  with `--record` and `--release` at both levels from a clean checkout of
  commit `de4c815`. The first attempt, run r20, failed the clock check and
  was stopped; the fix is commit `3dba6fd`, shown on r20's route in run
  r26. Run r27 was cut off by its machine's shutdown, run r29 was
  stopped after global routing and run r31 during placement: on machines
  as slow as r20's, r29's and r31's, the whole `make signoff` takes about
  9 h (run r14 took 6.4 h), more than a session on such a machine lasts.
- **A clean build on another machine** left run r14 at global routing
  (hold at FF -1.5 ps against -1.4) for a cause that was not found: this
  machine repeats r14 at every stage from r14's inputs (run r18). When
  the ECO's incremental route leaves congestion, the stage now routes
  every net again and goes on, but those new guides cost timing that the
  repairs did not see (setup -8.5 ps on the global-route estimate, with
  the failure forced on r14's route), so such a build can miss setup at
  sign-off. The recovery's route was not taken through detailed routing.

Run r12 closed slew after the ECO's route, the clock report and the
pair's IR drop, and run r14, the release run, repeated it from an empty
build folder. Both `signoff` runs pass, and both wrote their rows of
`runs/signoff.csv` again. These remain:

- **Utilization** of the fixed core is 55.51% against 54% within a point
  (`signoff/pending`). Placement gives 53.96%; the repairs of global
  routing bring 55.20%, 1,915 of their buffers splitting the scan enable
  tree's 32-flop leaves against the fanout limit of 16; the ECO brings
  55.51% with 2,223 hold delay cells in all (1,266 of them on paths into
  scan inputs) and 265 long-wire buffers. Four attempts missed, each with
  its record and its change kept as a patch: power recovery in the ECO
  (r13, 0.1% of the cell area back), the fractional-drive cells freed for
  that recovery (r15, 20 um2 more once the slew and hold repairs it
  called for were done), scan chains ordered by clock leaf after the tree
  (r16, 0.09 points less at global routing) and a scan enable tree within
  the fanout limit (r17, 0.19 points less at global routing). r16 and r17
  together reach 54.93% at global routing and 55.12% routed, 0.39
  points less than r14, but that block misses hold at FF by 1.9 ps and
  the slew limit at two pins (333.3 ps against 320) in the final stage
  (run r19, not taken through `signoff`). A fanout limit
  of 32 grew the placed block by 0.34 points and was dropped (r21). A
  candidate of more changes, kept with r16 and r17 as
  `runs/r25_candidate.patch`, fills 54.65% at global routing and 54.77%
  routed, where `make utilization` passes (run r24; r19: 54.93% and
  55.12%), with setup +32.1 ps and hold +0.9 ps at FF in its final stage:
  the chains ordered by a walk over the clock tree (r22, 38 hold cells
  on scan-in paths after the ECO against 252), hold delay cells sized to
  the need instead of all `HB4xp67` (r23), `repair_design` barred from
  buffers above `BUFx8` (r24, 0.24 points at placement), and a last ECO
  round that repairs what the extraction of the ECO's route shows over
  the limits (r25, which on r19's route mended its -1.9 ps at FF and its
  two slew pins, and on r24's route found nothing to repair). These
  changes are now main's flow; run r28 took r24's route through it with
  the handoff balancing of release 1.0.1 (54.77%, clock report and
  pin offsets pass), and run r30 built it from a clean checkout to
  54.77% again (20 `signoff` checks passed, 8 had not ended). Release
  1.1 needs its release run from a clean checkout. On the machine of runs
  r29 to r32 the build took 5.4 h to the GDS (r30), of which the last ECO
  round's route now takes 15 minutes less (r32), so its release run would
  not end within a session there. Scaled from run r14's stage times, it
  would take about 6.5 h on a machine as fast as r14's (3.5 h to the GDS
  and 3.0 h of `signoff` runs), an estimate, not a measured run.
- **`make signoff` ends with an error** (exit status 2 in run r14) on the
  utilization check alone. `signoff run --release` passed at both levels,
  since `signoff` judges only its own checks, and the utilization row of
  `signoff/pending` is the project's own.
- Setup at SS fell from r10's +15.9 ps to +9.9 ps: a long-wire buffer of
  the ECO, placed early on a long net, added 38 ps to a path that had
  +43.4 ps in r11b, and the ECO's setup repair stops at its 10 ps margin.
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
- The layouts of runs r33 to r36 have the RVT clock gate
  `ICGx1_ASAP7_75t_R`; main's RTL has the SLVT gate `ICGx1_ASAP7_75t_SL`.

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
route to fall back on, where it must fail). It took 26 minutes in a
clean clone with an empty HOME at `nice -n 19` beside a layout run
(commit `969a38a`).

`make signoff` rebuilds both levels to GDS, ECO included, and runs
`signoff` on each and the project's own checks (`SIGNOFF_RUN=r14` names
the run in the views' manifest, and `SIGNOFF_ARGS=--record` reaches both
`signoff` runs; `signoff` takes `--release` only in a run of its own, after
the record, and `SIGNOFF_RELEASE=1` adds each level's release run into
`build/release` once that level's own run has ended). With the release
runs it took 6.4 hours on 15 cores in run r14, 4.9 of them to the
end of the block's `signoff` run; on the slower machines of runs r20 and
r29 it would take about 9 hours (`runs/r29_release_attempt.rst`). Once the block's GDS stands, its `signoff` run (12 jobs) goes on beside the views, the pair's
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
