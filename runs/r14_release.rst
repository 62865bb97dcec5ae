================================================
r14: release run of release 1.0 (commit 83fc3f8)
================================================

Release 1.0 is commit ``83fc3f8``. This run is its release run: a clean
clone of that commit, an empty build folder, and one

    make signoff SIGNOFF_RUN=r14 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1

started at 13:25 UTC on 15 cores and 47 GB. It built the block from
synthesis to GDS with the ECO at the flow's thread counts (8, and 12 for
detailed routing), then ran the block's ``signoff`` run with ``--record``
at 12 jobs beside the views, the pair's layout and the own checks, then
the block's ``signoff run --release`` at 8 jobs beside the pair's
``signoff`` run with ``--record`` at 7 jobs, and last the pair's release
run. Other runs (r15 to r17) used spare cores beside it.

Stages
======

========================== ========= ======== ====================================
stage                      time, s   peak, GB result
========================== ========= ======== ====================================
synthesis (ORFS)           340       0.8      154,034 cells (``signoff``'s count)
floorplan to scan          75        1.1      15 ``clk`` chains of 1,606 to 1,607, one ``hclk`` chain of 180
global placement           774       1.6
placement and repair       892       3.4      53.96%, SLVT 2.4%
clock tree                 317       3.0      handoff spread 12.8 ps, balanced to 7.1 ps
repair after the tree      556       4.9      setup +13.8 ps on the placement estimate
global routing and repair  3,764     7.2      overflow 0, 1,171 hold cells, setup +20.3 ps
detailed routing           1,662     26.9     0 router violations
fill, extraction           294       5.0
ECO                        699       9.2      1,324 cells added, 6 resized, setup +11.5 ps
ECO detailed routing       1,897     27.2     0 router violations
ECO fill, final, GDS       782       7.2
block ``signoff --record`` 5,382              SIGNOFF PASS, 28 checks
========================== ========= ======== ====================================

The final database gives run r12's figures to the last digit: the
record wrote ``runs/signoff.csv`` again with no difference from the one
committed after run r12, the ECO's counts (1,324 cells added, 6 resized,
2,223 hold delay cells in all) are r12's, and the layout picture
``r14_cpe_final.png`` is byte for byte r12's. Run r12 took run r09's
route, made by the same stages, so this run repeats both.

Block
=====

``signoff run signoff/cpe.toml --record``: **SIGNOFF PASS cpe: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record.**

=================================== ===================================================
figure                              run r14
=================================== ===================================================
setup at SS, ``func``               +9.9 ps (``u_core.u_sequencer.triple[2]`` to ``u_core.u_reference.iss_dy[24]``)
setup at SS, ``shift``              +451.2 ps
hold at SS, TT, FF                  +3.1, +3.5, +1.4 ps in both modes
slew and capacitance                no pin over at any corner; worst slew 299.9 ps at SS
clock pin slew at TT                35.2 ps (at most 60)
IR drop                             1.27% on VSS, 1.11% on VDD (at most 2.0%)
power on the workload, TT           128.33 mW (macros 51.94 mW, an estimate)
coverage                            100% of 1,541 lines, 99.5% of 633 branches
mutants                             30 of 30, control 20 of 20
cells, cell area                    154,034 synthesized; 23,715 um2 routed without macros
wire length                         1,074,065 um
DRC, LVS, router                    no marker, LVS passes, 0 of 161,066 nets open
=================================== ===================================================

Own checks (``make signoff``, same figures as r12):

=========================== ======= ==============================================
check                       verdict figures
=========================== ======= ==============================================
clock report                pass    insertion 331.0, 269.8, 241.2 ps; skew 64.4, 63.2, 65.0 ps; handoff spread 8.3, 6.2, 4.6 ps (SS, TT, FF)
pin offsets                 pass    all 66 pairs on M5 at equal x, 87.228 to 118.428 um
utilization                 FAIL    55.51% against 54% within a point; SLVT 4.7%
scan flush                  pass    16 chains of 24,281 flops, lengths and parities as listed
reset, RTL and netlist      pass    all 11 control outputs known for 200 cycles
Liberty views               pass    every port within 0.0 ps at SS and FF (730 ports)
stand-alone SDC             pass    2,634 and 2,606 figures within 0.05 ps
pair, flat                  pass    setup +9.9 ps, hold +1.4 ps; handoff hold +33.7 ps at FF with the lower clock 80 ps late
=========================== ======= ==============================================

Each check's test on a bad input failed, as it should, in the same run.

Pair and release runs
=====================

``signoff run signoff/cpe_pair.toml --record`` (7 jobs, 2,610 s, after
the block's run): **SIGNOFF PASS cpe_pair: 28 passed; not applicable:
frozen, antenna, rebuilt, goals, faults, record.** IR drop 0.36% on VDD
and 0.16% on VSS (at most 1.0%), setup +37.0 ps (``m_pred_tready_b`` to
``u_row1``), hold +14.5 ps, power 256.79 mW, mutants of the pair's bench
30 of 30 and 19 of 20 in control, the levels check on the block's PASS.
These are run r12's figures; the picture ``r14_pair_final.png`` is byte
for byte r12's.

The release runs, ``signoff run signoff/cpe.toml --release -j 8 --out
build/release/cpe`` (beside the pair's record) and ``signoff run
signoff/cpe_pair.toml --release -j 7 --out build/release/cpe_pair``,
ended as follows:

==================== ======== ===================================================================
run                  time, s  last line
==================== ======== ===================================================================
``cpe`` release      5,487    SIGNOFF PASS cpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
``cpe_pair`` release 2,430    SIGNOFF PASS cpe_pair: 29 passed; not applicable: frozen, antenna, rebuilt, goals, faults
==================== ======== ===================================================================

The release runs add the record check, which compared 17 figures of the
block and 15 of the pair with ``runs/signoff.csv`` and passed.
``signoff`` judges its own checks alone: the one row of
``signoff/pending``, ``utilization``, is the project's own check, so it
does not bar the release there. The whole ``make signoff`` took 382.7
minutes (13:24:51 to 19:47:35 UTC) and ended with::

    FAIL: utilization
    make: *** [Makefile:300: signoff] Error 1

exit status 2, on the utilization check alone (55.51% against 54% within
a point). The block is not signed off.
