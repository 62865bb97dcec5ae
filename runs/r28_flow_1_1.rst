===========================================================
r28: the flow of release 1.1 from run r24's filled route
===========================================================

Commit ``de4c815`` with ``runs/r25_candidate.patch`` applied is the flow
of release 1.1 on main. This run checks the one part of it that run r24
did not run: the handoff balancing of commit ``3dba6fd``, merged into the
ECO. The flow's files up to the filled route (``6_1_fill.spef``) are those
of run r24's checkout to the byte, so this run took r24's build folder up
to that stage and ran the rest at the Makefile's thread counts, beside
release run r27 (``nice -n 10``): the ECO, its route, the last ECO round,
the final stage, the GDS and the block's own checks, then a whole
``signoff run signoff/cpe.toml -j 6`` with its own ``--out``.

The ECO
=======

The stage's own lines::

    handoff spread before balancing: 5.7 ps
    handoff balancing pass 1: spread 3.4 ps
    handoff balancing pass 2: spread 2.2 ps
    handoff balancing pass 3: spread 2.2 ps
    [INFO RSZ-0038] Inserted 281 buffers in 268 nets.
    hold cells sized: 459 cells, 0 smaller, 35 larger, 29 short of the margin, 40.0 um2 before, 40.5 after
    [INFO RSZ-0046] Found 318 endpoints with hold violations.
    hold cells sized: 291 cells, 279 smaller, 0 larger, 12 short of the margin, 29.7 um2 before, 18.2 after
    ECO cells: added 577 resized 40 moved 0 removed 0, clock sinks moved: 1
    [INFO GRT-0009] rerouting 587 nets.

Run r24's ECO gave the same lines but for 39 resized cells: the balancing
resized one more leaf buffer. The ECO's detailed route (12 threads,
1,760 s, 27.6 GB) ended with 0 router violations (1,821,884 vias; r24:
1,821,926). The last ECO round read its extraction and changed nothing::

    on the extraction of the ECO's route, worst hold 0.6 ps, 0 slew and 0 capacitance violations: the database goes on unchanged
    every signal net has its wires: nothing to route

Final stage and own checks
==========================

=================================== ============= ============= =============
figure                              run r14       run r24       this run
=================================== ============= ============= =============
final stage, setup at SS            +9.9 ps       +32.1 ps      +32.2 ps
final stage, hold at SS, FF         +3.1, +1.4 ps +7.6, +0.9 ps +7.9, +0.6 ps
cells and taps, um2                 23,947.6      23,555.5      23,555.6
utilization (``make utilization``)  55.51%, miss  54.77%, pass  54.77%, pass
SLVT share                          4.7%          5.1%          5.1%
clock insertion at SS, TT, FF       331.0, 269.8, not run       312.9, 252.7,
                                    241.2 ps                    224.9 ps
clock skew at SS, TT, FF            64.4, 63.2,   not run       48.3, 46.2,
                                    65.0 ps                     49.8 ps
handoff spread at SS, TT, FF        8.3, 6.2,     not run       4.4, 3.0,
                                    4.6 ps                      3.8 ps
``make pin-offsets``                66 pairs      not run       66 pairs
=================================== ============= ============= =============

``make clock-report``, ``make utilization`` (with both of its bad
inputs failing as they should) and ``make pin-offsets`` passed. The
census of the final database by class equals run r24's: 38 hold delay
cells on scan-in paths (2.9 um2), 712 on functional paths (55.9 um2),
1,914 wire repair buffers (275.3 um2), 1,075 load-slew buffers
(154.7 um2) and 5,558 fanout buffers (433.8 um2). The layout picture of
the final database is byte for byte ``r24_cpe_final.png``.

Hold at FF in the final stage, +0.6 ps, is the flow's own timing on its
extraction; it stands 0.8 ps under release 1.0's figure at sign-off.

``signoff``
===========

``signoff run signoff/cpe.toml -j 6`` with its own ``--out`` ran beside
release run r27 and was cut off with it when the machine was shut down,
2 h 30 min in. Its checks that had ended passed: lock, size, structure,
bench, design, placement, coverage, equiv, crossings, lvs, gatesim,
mutants, drc (1,344 s), power, rtl, grid, electrical, parasitics, slack
(2,402 s) and corners. The checks constrained, exceptions, clocks, sdc,
macros, routing, ir and goals had not ended, gave no verdict, and count
as not run. The run wrote no summary, so the block has no SIGNOFF PASS
from this run. The build folder went with the machine.

Not run
=======

The own scan and reset simulations of the netlist (``make scan-sim``,
``make reset-sim-netlist``) were not run on this block. The views, the Liberty, stand-alone SDC and pair checks, the pair's
layout and ``signoff`` of ``cpe_pair`` were not run on this block; release
1.1's release run, one ``make signoff`` from a clean checkout, makes them. This run's
synthesis, floorplan and global placement are run r19's, made by the
flow of release 1.0 with the two scan patches, so a clean build may part
from it at any stage.
