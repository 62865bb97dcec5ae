===========================================================
r37: main's RTL, with the held ROW_NEXT write and SLVT gate
===========================================================

Run r37 builds the RTL of commits ``a74a114`` (a ``ROW_NEXT`` write at
the count's limit is held until a row start shows whether its snapshot
held it) and ``b138cdb`` (the clock gate is ``ICGx1_ASAP7_75t_SL``), with
the flow of commit ``325c54b``, from a clean clone of commit ``9c50364``
in an empty build folder under ``/var/cache``. ``make gds`` started at
14:26 UTC on a machine of 15 cores and 47 GB, the kind of runs r29 to
r36.

Stages
======

========================== ======= ======== ======================================== ==============
stage                      time, s peak, GB result                                   r33
========================== ======= ======== ======================================== ==============
synthesis                  478     0.7      153,763 cells; the clock gate is
                                            ``ICGx1_ASAP7_75t_SL``
floorplan to scan          94      1.1      16 chains
global placement           1,401   1.6
detailed placement         1,206   3.5      53.86% of the core
clock tree                 581     2.9
repair after the tree      1,033   4.9      setup -13.3 ps, hold -83.8 ps            -20.0, -96.1
global route               3,390   7.1      no overflow; setup +14.4 ps, hold 0.0 ps +4.7, -0.1
detailed route             3,246   27.4     0 violations, 1,083,398 um
fill, extraction           493     5.0
ECO                        1,019   9.3      608 cells added, 223 resized; setup
                                            +14.7 ps, hold +2.6 ps
ECO route                  3,691   28.1     0 violations, 1,083,807 um
fill, extraction           436     5.0
last ECO round             733     9.3      no port path under the 10 ps margin;
                                            17 buffers for 5 slew misses; setup
                                            +26.0 ps, hold +2.1 ps
last round's route         1,736   28.0     incremental; 0 violations, 1,083,855
                                            um
fill                       --      --
final stage                673     --       on its extraction: setup +26.0 ps, hold
                                            +9.5 ps at SS and +2.1 ps at FF
GDS                        --      --       written at 20:13 UTC
========================== ======= ======== ======================================== ==============

Slacks are the stages' own, setup at SS and hold at FF, in ``func``.
Run r33, the last full build, is given for comparison.

The SLVT clock gate shows from the repair after the tree on: setup and
hold both start closer than r33's, and global routing ends with 9.7 ps
more setup slack. The last ECO round found no input port path under its
10 ps setup margin, so it expanded none (r33 and r35: two and three
paths), and only its slew repair changed the block. Its figures are on
the extraction of the ECO's route, with the changed nets estimated.

``r37_cpe_last_eco.png`` is the last ECO round's database
(``6_5_hold.odb``) drawn by ``scripts/layout_png.py``: 24,304 flops,
126,503 other cells, 5,926 SLVT cells, 1,312 clock cells, 7,978 taps and
8 macros.

The run was started from ``9c50364``; the later commits on main change
the bench, the documents and the run records, not the RTL or the flow.

Not run
=======

The run reached the GDS at 20:13 UTC. The own checks and both
``signoff`` runs have not been run, so the RTL of
``a74a114`` and ``b138cdb`` has no signed-off layout yet and the clock
skew of this tree is not measured. The build folder is under
``/var/cache`` and is not committed; the own checks and ``make
signoff`` can start from its final database in the same checkout.
