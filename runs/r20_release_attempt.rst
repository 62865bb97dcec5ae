===========================================================
r20: release run of commit 785890e, stopped on a clock miss
===========================================================

This run was to be the release run of release 1.0.1: a clean clone of
main at commit ``785890e`` (the flow of commits ``b2838cf`` to
``c51e898``), an empty build folder, and one

    make signoff SIGNOFF_RUN=r20 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1

started at 06:23 UTC on 15 cores and 47 GB, with the flow's thread
counts. Runs r21 to r25 used cores beside it, so its stages took longer
than run r14's. It built the block to GDS; the first own check,
``clock-report``, then failed on the handoff register spread at SS, a
check that release 1.0 passed. The run was stopped at 10:55 UTC, during
the block's ``signoff`` run, since it could no longer be the release
run. Release 1.0.1 was not made.

Stages
======

========================== ========= ======== ====================================
stage                      time, s   peak, GB result
========================== ========= ======== ====================================
synthesis (ORFS)           446       0.8
floorplan to scan          109       1.1
global placement           1,185     1.6
placement and repair       1,316     3.4      53.96%, SLVT 2.4% (r14's figures)
clock tree                 550       3.0
repair after the tree      718       4.9
global routing and repair  4,249     7.2      overflow 0; setup +20.3, hold -0.2 and -0.1 ps
detailed routing           2,239     27.1     0 router violations, 1,078,233 um
fill, extraction           395       5.0
ECO                        887       9.2      1,311 cells added, 4 resized, 1 removed
ECO detailed routing       2,332     27.3     0 router violations
ECO fill, final, GDS       987       7.2      setup +11.0, hold +4.6 and +0.9 ps
========================== ========= ======== ====================================

Slacks are at SS (setup) and at SS and FF (hold) in the stages' own
timing: global routing on its estimate, the final stage on its
extraction. Run r14's global routing read hold at FF -1.4 ps and its
ECO added 1,324 cells.

Where it departs from run r14
=============================

The stage databases were compared by ``make digest`` with run r14's.
Synthesis, the floorplan, scan and placement equal r14's. The clock tree
stage differs in two nets, ``clk_handoff_north_0`` and
``clk_handoff_north_1``, and in the places of 11 cells, among them the
two north handoff leaf buffers: the stage cuts each group of handoff
registers into leaves by x, and registers of equal x now come in the
order of their names (commit ``b2838cf``), where r14 had them in the
order of their objects' addresses: ``u_front.u_context.u_north.port_data[19]``
and ``[26]`` changed leaves. Every later stage follows from that.
This is the change that release 1.0.1 makes on purpose, so that a build
repeats.

The handoff spread
==================

The ECO balances the four handoff leaves by their buffer's size. On this
route it met a spread of 11.5 ps at SS and, with one pass over sizes
from ``BUFx8`` to ``BUFx16f``, left 10.6 ps (r14: 12.8 ps to 7.1 ps). The
final extraction then read::

    slow   func  handoff_spread        11.0 ps  limit    10  FAIL  83 registers
    typical func  handoff_spread         8.6 ps  limit    10  pass
    fast   func  handoff_spread         6.8 ps  limit    10  pass

the same in the ``shift`` mode. Insertion (331.8, 270.7, 242.4 ps) and
skew (67.1, 65.6, 67.3 ps) at SS, TT and FF pass. On this route's ECO
input, the south leaves arrive 278 to 283 ps and the north ones 271 to
276 ps, and one pass over sizes from ``BUFx8`` up did not bring them
together. A probe on that
input with ``BUFx6f`` and ``BUFx4f`` added and the leaves taken again
in passes brought the spread from 11.5 ps to 10.4, 9.2, 6.6 and 5.0 ps
in four passes (south leaf 0 at ``BUFx6f``). That is commit ``3dba6fd``;
its run on this route is run r26.

What else ran
=============

================ ======= ===========================================================
check            verdict figures
================ ======= ===========================================================
clock report     FAIL    handoff spread 11.0 ps at SS against 10; the rest passes
pin offsets      pass    all 66 pairs match
utilization      FAIL    55.50% against 54% within a point (r14: 55.51%)
================ ======= ===========================================================

The block's ``signoff run`` had passed lock, size, structure, design,
bench, coverage, placement, equiv, mutants, crossings, gatesim and lvs
when it was stopped; the other checks did not run, and neither did the
views, the pair, the other own checks or the release runs.
``runs/signoff.csv`` was not written again.
