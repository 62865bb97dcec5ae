==========================================================================
r31: release run of commit de4c815, stopped after global placement
==========================================================================

The third start of release 1.0.1's release run (run r29 is the second):
a clean clone of commit ``de4c815`` in an empty build folder under
``/var/cache``, on a machine of the same kind (15 cores, AMD EPYC,
47 GB), and

    make signoff SIGNOFF_RUN=r31 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1

started at 00:32 UTC. ``signoff lock`` passed in the clone before the
start. Beside it ran the trials of run r32 at ``nice -n 19`` (one ECO
stage at 6 threads, then a detailed route at 7).

========================== ======== ======== ======== ========
stage                      r14, s   r29, s   r30, s   this, s
========================== ======== ======== ======== ========
synthesis (ORFS)           340      490      551      441
floorplan to scan          75       140      112      101
global placement           774      1,286    1,353    1,144
========================== ======== ======== ======== ========

Global placement took 1.48 times run r14's time, so this machine is of
the slower kind of runs r20, r29 and r30 (``runs/r29_release_attempt.rst``),
on which the whole ``make signoff`` takes about 9 h or more, longer than
a session lasts. The run was stopped at 01:06 UTC, during placement, and
gave no figure beyond those above. Release 1.0.1 was not made.
