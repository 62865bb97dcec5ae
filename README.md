# yuhina-cpe

yuhina-cpe is the chroma prediction and mode-ranking engine of a beyond-VVC
8K encoder, hardened in ASAP7 as a hard macro for 1.0 GHz at SS (0.63 V,
100 C). The encoder die places four copies in a column, one per CTU row.
For every 16x16 luma region the engine scores the 8x8 chroma area in four
passes (8x8, 8x4, 4x8 and 4x4 blocks), ranks ten candidate modes per block
(two gradient-derived angular modes, vertical, horizontal, three linear
models and three fused predictions) by Hadamard SATD plus lambda times
rate, and returns the best four of every block with the winning prediction.
It holds eight SRAM macros and about 140,000 placed cells.

<img src="runs/r03_split_datapath.png" width="300" alt="cpe after placement, run r03">

Placement of run r03: HIST and LINE macros on the north edge, CTX and SRC on
the south edge, SLVT cells in red.

The block is **not signed off**. The RTL, testbench, constraints and the
flow through placement exist. Clock tree, routing, GDS, views and the full
`signoff run` are not built yet.

## Targets and results

Figures come from commit `413dad7` (RTL of `59669aa`) unless the run says
otherwise. Bench
figures are from `signoff run signoff/cpe.toml --only bench`, layout
figures from the runs in `runs/`.

| target | specification | measured | source |
|---|---|---|---|
| clock at SS | 1.0 GHz, 30 ps setup uncertainty, 5% OCV; placed slack within 5% of the period | placed worst slack -25 ps, TNS -1.6 ns (estimated wires) | r03 |
| throughput | one pass every 64 cycles | 64 | bench `workload` |
| latency, last source beat to last record | at most 84 cycles | 83 | bench `workload`, `latency_jit` |
| bit-exact function | against the C model | 16 cases, every record and prediction | bench, all runs |
| coverage | 90% lines and branches | 100% lines, 99.5% branches | signoff coverage |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20; the pair's bench 25 of 30, 13 of 20 (open) | signoff mutants |
| cells | about 50,000 (locked ceiling 100,000, size check 150,000) | 139,814 synthesized at r01, 139,831 placed | r01, r03 |
| utilization | 54% | 53.8% at the floorplan, 56.1% after repair | floorplan check, r03 |
| outline | height 1.3 times width | core 192.456 x 250.560 um (1.302) | `flow/settings.mk` |
| SLVT share | at most 25% | 1.4% after placement | r03 |
| scan | 16 chains | 15 clk chains of 1,520 to 1,521 flops, 1 hclk chain of 180 | floorplan check |
| port budgets | west 400 ps, east 500 ps, handoff 550 ps, AHB 40% | in the SDC; `--early` passes | CI |
| handoff pins | equal offsets and layers north and south | M5, equal x for every bit | floorplan check |
| insertion, skew | at most 350 ps and 80 ps | not built | |
| static IR | 2.0% in the block | not run | |
| Liberty views | within 5 ps of the block's timing | not built | |
| DRC, LVS | clean | not run | |

## What is open

- Placed timing is 25 ps short at SS with estimated wires (run r03), within
  5% of the period. The worst endpoints (ranker entries, ingress, SATD lanes,
  cost) are each about 20 ps short. Hold and routed timing are not run.
- The design is 2.7 times the planned 50,000 cells. The specification's size
  section gives the split by unit and the reason.
- Clock tree, routing, GDS, hand-off views (LEF, Liberty at SS, TT and FF,
  netlist, SPEF), the pair's layout and every check of a whole `signoff run`
  are not built or run. So are the clock, Liberty, pin-offset, scan-flush,
  four-state and flat-timing scripts and the column-of-four simulation.
- The pair's own bench catches too few mutants (25 of 30, 13 of 20 in control
  logic) and stands in `signoff/pending`, so its CI run is SIGNOFF OPEN.
- The joint Cb-Cr distortion rewards predictions whose Cb and Cr errors are
  alike. `doc/design_review.rst` lists it as an open finding.
- The clock-gate wrapper uses the kit's RVT gate `ICGx1_ASAP7_75t_R`, while
  the base flavour is LVT.

## Building and testing

The tools are those of the machine: `signoff` (the project's sign-off
command, which judges every check; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenROAD, Yosys with its
`read_slang` front end, Verilator, gcc and Python 3.

The test command, which CI runs through `.ci/run`:

    make -j 3 ci

It runs the reference model's self-check and compares the committed cases
with a fresh generation, `signoff run --only lock,design,bench,mutants,coverage`
on `cpe`, `lock,design,bench,mutants` on `cpe_pair` and `--early` on the
pair's netlist, the flow of `cpe` through global placement with its own
checks, the floorplan and scan check (and its failure on a bad settings
file), and `signoff run --early` on the placed database. It took 25 minutes in a
clean clone. The pair's mutant miss stands in `signoff/pending`, so that
run ends SIGNOFF OPEN.

Other targets: `make synth`, `make floorplan`, `make place` (the whole flow
through detailed placement with timing repair, about 40 minutes),
`make cases` (regenerate the bench cases from the C model) and
`make pictures`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, unit buses, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `cpe` and `cpe_pair` are the two levels |
| `tb/` | self-checking testbench of both levels, memory and clock-gate models |
| `model/` | C reference model, case generator and its checks |
| `tests/` | bench cases, unit benches of the four unit groups, floorplan-check inputs |
| `flow/` | synthesis settings, the layout stages, constraints by mode |
| `signoff/`, `designs/` | sign-off configuration of both levels; the limits files are locked copies |
| `runs/` | run table and run records |
