=====================================================================
r29: release run of commit de4c815, stopped after global routing
=====================================================================

Commit ``de4c815`` is the flow of release 1.0.1 (commits ``b2838cf`` to
``3dba6fd``) with records after it. This run was to be its release run:
a clean clone of that commit, an empty build folder under ``/var/cache``
on a machine new to the project (15 cores, AMD EPYC, 47 GB), and one

    make signoff SIGNOFF_RUN=r29 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1

started at 17:00 UTC with the flow's thread counts. A first attempt on
the machine before, run r27, was started the same way and was cut off
in the ECO stage when that machine was shut down, after 0 router
violations in its detailed route; its build folder went with the
machine. On that machine its global routing took 3,085 s and its
detailed routing 1,526 s, against 3,764 s and 1,662 s in run r14. Beside this run, ``nice
-n 10`` and ``nice -n 19``, ran CI on main and run r30's build of
release 1.1's flow, which held at most 8 threads and 7 GB; the load stayed
under 9 of the 15 cores. This run was stopped at 19:42 UTC, once its
global routing had ended, because it could not end within the hours
left on the machine (below), so it could not be a release run.
Release 1.0.1 was not made.

Stages
======

========================== ======== ======== ======== =================================
stage                      r14, s   r20, s   this, s  result
========================== ======== ======== ======== =================================
synthesis (ORFS)           340      446      490      154,034 cells
floorplan to scan          75       109      140      15 ``clk`` chains of 1,606 to 1,607, one ``hclk`` chain of 180
global placement           774      1,185    1,286
placement and repair       892      1,316    1,417    53.96%, SLVT 2.4%
clock tree                 317      550      515
repair after the tree      556      718      778
global routing and repair  3,764    4,249    5,087    overflow 0; 1,915 buffers in 811 nets, 98 hold cells; setup +20.3 ps, hold -0.2 and -0.1 ps
========================== ======== ======== ======== =================================

Slacks are the stage's own on its global-route estimate, at SS (setup)
and at SS and FF (hold). They equal run r20's, which was made on another
machine of this kind from commit ``785890e``, whose stages up to the
ECO are those of this commit. Run r14 read hold -0.2 and -1.4 ps here
on its tree, in which two north handoff registers sit in each other's
leaf (``runs/r20_release_attempt.rst``).

Time
====

The stages to global routing took 9,713 s here against 6,718 s in run
r14, 1.45 times as long. Run r14's whole ``make signoff`` took 22,962 s
(6.4 h). At 1.45 times r14's time for the rest (the two detailed routes,
the ECO, the final stage, the block's two ``signoff`` runs one after
the other and the pair's two beside the second), this run would have
ended about 9.2 h after its start. That is an estimate from stage times,
not a measured run. Machines of this kind stop all runs when a session
ends, at most 8 h after it starts, so on this machine one ``make
signoff`` of the whole design, as the Makefile orders it, does not end
within a session, and the release run of release 1.0.1 could not be
made. Machines of this kind differ this much: global routing took
3,085 s on run r27's machine and 5,087 s on this one, and run r20's
machine was as slow as this one (4.3 h to the GDS against run r14's
3.3 h).

What it leaves
==============

- Release 1.0.1's stages to global routing repeat run r20's figures on
  a second machine.
- The release run of release 1.0.1 is open. On a machine as fast as run
  r14's or r27's, one ``make signoff`` ends within a session; on this
  one it does not. The stage times of the first hour tell which: global
  placement took 774 s on run r14's machine and 1,286 s here.
