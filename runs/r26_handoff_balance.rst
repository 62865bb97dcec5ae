======================================================
r26: run r20's route through the ECO of commit 3dba6fd
======================================================

Run r20, the first release run of release 1.0.1, failed the own clock
check: its ECO's balancing left the handoff register spread at 11.0 ps
at SS against 10. Commit ``3dba6fd`` balances the four handoff leaves in
passes until a pass changes nothing, with ``BUFx6f`` and ``BUFx4f``
among the sizes. This run took run r20's filled route and its
extraction (``6_1_fill.odb``, ``6_1_fill.spef``, hard-linked from r20's
build folder) through the ECO, its detailed route, fill, the final stage
and GDS of that commit, at the Makefile's thread counts, in a separate
checkout; then ``make clock-report``, ``make utilization`` and
``signoff run signoff/cpe.toml --only clocks,slack,electrical,routing``
at 12 jobs with its own ``--out``.

The ECO's lines::

    handoff spread before balancing: 11.5 ps
    handoff balancing pass 1: spread 10.4 ps
    handoff balancing pass 2: spread 9.2 ps
    handoff balancing pass 3: spread 6.6 ps
    handoff balancing pass 4: spread 5.0 ps
    handoff balancing pass 5: spread 5.0 ps
    clk_handoff_leaf_north_0: BUFx12_ASAP7_75t_SL
    clk_handoff_leaf_north_1: BUFx10_ASAP7_75t_L
    clk_handoff_leaf_south_0: BUFx6f_ASAP7_75t_SL
    clk_handoff_leaf_south_1: BUFx12f_ASAP7_75t_SL
    ECO cells: added 1317 resized 6 moved 0 removed 1, clock sinks moved: 1
    [INFO GRT-0009] rerouting 1545 nets.

================================== ==================== ====================
figure                             run r20 (785890e)    run r26 (3dba6fd)
================================== ==================== ====================
ECO: cells added, resized          1,311, 4             1,317, 6
ECO route: wire, vias, violations  1,073,948 um,        1,073,993 um,
                                   1,836,345, 0         1,836,677, 0
final stage, setup at SS           +11.0 ps             +13.9 ps
final stage, hold at SS, FF        +4.6, +0.9 ps        +3.3, +0.8 ps
final stage, pins over the slew    none                 none
limit
handoff spread, SS, TT, FF         11.0 (FAIL), 8.6,    7.3, 5.3, 4.5 ps
                                   6.8 ps
insertion at SS, TT, FF            331.8, 270.7, 242.4  329.7, 268.5, 240.0 ps
skew at SS, TT, FF                 67.1, 65.6, 67.3     63.9, 62.0, 64.0 ps
utilization                        55.50%               55.50%
================================== ==================== ====================

``make clock-report`` passes at every corner and in both modes. The
utilization check fails as in runs r14 and r20; it is the row of
``signoff/pending``.

The ``signoff`` run's verdicts as they had come out when this record was
written, 73 minutes after it started::

    PASS  electrical   13 of 13 items passed, 2278 s
    PASS  slack        36 of 36 items passed, 2281 s
    PASS  clocks       16 of 16 items passed, 4305 s

with hold at FF +0.3 ps and at SS +3.3 ps in its reports, in both
modes. Its ``routing`` check had not ended; its verdict is not known to
this record.
