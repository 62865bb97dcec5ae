==================================================================
r30: release 1.1's flow from a clean checkout, to GDS and sign-off
==================================================================

Run r28 took run r24's filled route through the flow on main; no build of
that flow had started from an empty build folder. This run did: a clean
clone of commit ``90193e7`` in an empty build folder under ``/var/cache``,
on the machine of run r29 (15 cores, AMD EPYC, 47 GB), at the Makefile's
thread counts (8, and 12 for detailed routing). It ran ``make grt`` at
``nice -n 19`` beside release run r29 from 17:01 UTC, and ``make signoff
SIGNOFF_RUN=r30`` alone once r29 had been stopped, at 19:42.

That ``make signoff`` stopped in the ECO after 15 s: the first ECO round
read ``6_4_eco_fill.odb``, the input of the last round, which did not
exist yet. make gives a target's exported variables to the prerequisites
that it builds on the way, so ``6_2_eco.odb``, built as a prerequisite of
``6_5_hold.odb``, ran with that target's ``ECO_MODE = hold``. Runs r24
and r28 had run the stages one target at a time and never met it, and
CI builds only to global placement. Commit ``1872d73`` makes every
stage's settings private to its target and gives the first round its own
``ECO_MODE``; ``tests/stage_env_check.sh`` builds the stages from the
global routes to the final database with a stand-in for OpenROAD, checks
each stage's settings, and fails, as it should, on a Makefile whose
settings are not private (in CI). With that Makefile in the checkout
(the flow's other files are those of ``90193e7``, to the byte), ``make
signoff SIGNOFF_RUN=r30 SIGNOFF_ARGS=--record`` went on from the filled
route at 20:52.

Stages
======

========================== ======== ======== ==========================================
stage                      time, s  peak, GB result
========================== ======== ======== ==========================================
synthesis (ORFS)           551      0.8      154,034 cells
floorplan to scan          112      1.1      15 ``clk`` chains of 1,606 to 1,607, one ``hclk`` chain of 180; 1,649 scan enable buffers
global placement           1,353    1.6
placement and repair       1,342    3.5      53.82%, SLVT 2.0%
clock tree                 517      3.0
repair after the tree      712      4.9      chains by the tree: 9,201 leaf crossings before, 1,667 after
global routing and repair  3,321    7.0      overflow 0, 1,344,525 um; setup +16.5 ps, hold +0.6 and -2.8 ps
detailed routing           2,478    27.2     0 router violations, 1,078,795 um, 1,815,250 vias
fill, extraction           390      5.0
ECO                        851      9.2      557 cells added, 37 resized; handoff spread 5.8 to 2.2 ps
ECO detailed routing       2,379    27.7     0 router violations, 1,079,082 um, 1,820,577 vias
ECO fill, extraction       402      5.0
last ECO round             679      9.1      worst hold -0.5 ps, 1 slew pin: 7 hold cells, 5 buffers
last round's route         2,364    28.0     0 router violations, 1,079,181 um, 1,821,542 vias
ECO fill, final stage, GDS 936      7.2      setup +22.0 ps, hold +6.6 and +2.1 ps
========================== ======== ======== ==========================================

The stages to global routing ran beside run r29 and CI; the rest ran
alone but for CI (``nice -n 19``) and a repeat of the global routing
stage (below). Slacks are the stages' own: setup at SS and hold at SS
and FF.

Against run r24
===============

Run r24 took run r19's global placement, made by release 1.0's flow with
the two scan patches, through the same changes on another machine. This
run's placement, clock tree and global routes give r24's figures:
53.82% placed, 9,201 and 1,667 leaf crossings, 1,344,525 um of global
routes, 471 hold endpoints found at global routing. The builds part in
the sizing of the hold cells that followed (``flow/hold_cells.tcl``):

    r24:  hold cells sized: 459 cells, 249 smaller, 0 larger, 48 short of the margin, 46.8 um2 before, 40.0 after
    r30:  hold cells sized: 459 cells, 242 smaller, 0 larger, 56 short of the margin, 46.8 um2 before, 40.2 after

The sizing tries each size in turn and keeps the first that leaves the
hold slack at its output at the margin or more, so any difference in the
slacks that it reads, however small, can change a choice and all that
follow. Which of its inputs differ between the two machines was not
found, since run r24's databases went with its machine. On this machine
the stage repeats: the global routing stage run
again from this run's ``4_2_repair.odb`` (``nice -n 19``, beside this
run's detailed routing) gave the same lines and the same ``make digest``
hashes of every section.

Census by class (``make census``), areas in um2:

===================================== ============= ============= =============
census                                r24, grt      r30, grt      r30, ECO
===================================== ============= ============= =============
hold delay cells on scan-in paths     20 (1.8)      20 (1.8)      40 (3.0)
hold delay cells on functional paths  439 (38.2)    444 (39.0)    695 (55.2)
hold delay cells, HB1 to HB4          48, 126, 75,  44, 123, 75,  252, 149, 97,
                                      210           222           237
fanout repair buffers                 5,558 (433.8) 5,558 (433.8) 5,558 (433.8)
slew repair buffers                   1,073 (154.4) 1,073 (154.4) 1,075 (154.7)
wire repair buffers                   1,638 (235.6) 1,638 (235.6) 1,914 (275.2)
cells and taps                        23,495.5      23,496.3      23,555.0
utilization                           54.65%        54.65%        54.76%
===================================== ============= ============= =============

Run r24's ECO gave 38 and 712 hold cells and 54.77%. The final database
holds 40 hold cells on scan-in paths (3.0 um2), 702 on functional paths
(55.8 um2), 5,558 fanout, 1,075 slew and 1,919 wire repair buffers, and
23,556.2 um2 of cells and taps: 54.77%, as in runs r24 and r28.

The last ECO round
==================

On r24's route the last round found nothing to repair. On this one it
read a hold miss of 0.5 ps at FF and one pin over the slew limit on the
extraction of the ECO's route, and repaired them::

    on the extraction of the ECO's route, worst hold -0.5 ps, 0 slew and 0 capacitance violations: repaired
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0037] Found 4 long wires.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    hold cells sized: 7 cells, 4 smaller, 0 larger, 3 short of the margin, 0.7 um2 before, 0.5 after

after which its estimate read hold +5.3 and +2.0 ps at SS and FF. This
is the first run of the round's repair through its detailed route
(run r25 stopped at its global routes). Its route, like the ECO's,
routes every signal net again in detail, which took 39 minutes for 12
new cells.

Final stage and own checks
==========================

=================================== ============= ============= =============
figure                              run r14       run r28       this run
=================================== ============= ============= =============
final stage, setup at SS            +9.9 ps       +32.2 ps      +22.0 ps
final stage, hold at SS, FF         +3.1, +1.4 ps +7.9, +0.6 ps +6.6, +2.1 ps
utilization (``make utilization``)  55.51%, miss  54.77%, pass  54.77%, pass
SLVT share                          4.7%          5.1%          5.1%
clock insertion at SS, TT, FF       331.0, 269.8, 312.9, 252.7, 311.8, 253.8,
                                    241.2 ps      224.9 ps      226.1 ps
clock skew at SS, TT, FF            64.4, 63.2,   48.3, 46.2,   46.7, 47.0,
                                    65.0 ps       49.8 ps       50.0 ps
handoff spread at SS, TT, FF        8.3, 6.2,     4.4, 3.0,     3.7, 3.0,
                                    4.6 ps        3.8 ps        4.1 ps
``make pin-offsets``                66 pairs      66 pairs      66 pairs
=================================== ============= ============= =============

``make clock-report`` (both modes), ``make pin-offsets`` and ``make
utilization`` passed, the last with both of its bad inputs failing as
they should. The figures of the final stage are its own timing on its
extraction. The picture of the final database is ``r30_cpe_final.png``
(``scripts/layout_png.py``); the file differs from run r24's, as the two
databases do from the hold sizing of global routing on.

``signoff``
===========

Once the GDS stood, ``make signoff`` ran ``signoff run signoff/cpe.toml
-j 12 --record`` from 22:52 UTC beside the views, the pair's layout and
the own checks. This record was written at 00:05 UTC, 73 minutes in,
before that run had ended, and the end of the session stops it, so the
run gives no verdict and writes no ``runs/signoff.csv``. Its checks that had
ended all passed, with these times from the run's start:

================================================ =========
check                                            ended, s
================================================ =========
lock, size, structure, bench, design, coverage   0 to 188
equiv, mutants, crossings, gatesim, grid         266 to 582
drc                                              1,157
rtl, placement                                   1,410, 1,521
lvs                                              1,956
power                                            2,901
parasitics, electrical, slack, corners           3,227 to 3,235
================================================ =========

frozen, rebuilt and antenna had nothing to judge. constrained,
exceptions, clocks, sdc, macros, routing, ir and goals had not ended and
count as not run; they are the eight that run r28's ``signoff`` run had
not ended either. Most of the run's time went to timing: ``signoff``
times each mode at each corner in an OpenROAD session of one thread,
about 7 minutes each here, one after the other, so more jobs do not
shorten it.

Of the own checks that read the views, ``make liberty-check`` passed
(every port within 0.1 ps at SS and 0.0 ps at FF, with its bad inputs
failing as they should) and the stand-alone SDC of ``func`` matched
within 1 ps; the ``shift`` comparison and ``make pair-flat-timing`` had
not ended, nor had the pair's ``signoff`` run begun. The scan flush
(16 chains) and the reset simulations of the RTL and the netlist
passed.

Time
====

The stages to global routing took 7,908 s beside run r29, and the rest
to the GDS 11,479 s, 5.4 h in all, of which the three detailed routes
(the main route, the ECO's and its last round's) took 2.0 h: each ECO
round removes every signal wire and routes the whole block again along
the guides, since an incremental detailed route in a new session broke
untouched nets in run r07. With the block's ``signoff`` run and the
release runs after it, a release run of this flow on this machine would
take well over 8 h, more than a session on this kind of machine lasts
(``runs/r29_release_attempt.rst``). The ECO's routes are where a release
run can lose the most time without a change to the design: the last
round changed 12 cells and took 39 minutes to route.
