==========================================================================
r24: repair buffers up to BUFx8, with r22, r23 and r25, to the final stage
==========================================================================

Run r21 showed where the placement's repair area goes: ``repair_design``
drives long wires and heavy loads with large buffers. In run r19's
placement, 1,379 wire and load-slew buffers of ``BUFx10`` to ``BUFx16f``
took 320 um2, a third of the repair's area (905 um2 with the fanout
class), and at a fanout limit of 32 the same sizing took the gain back.
Why the repair picks those sizes was not traced in its source; the slew
limit (320 ps, repaired with a fifth in hand) allows smaller ones, as
this run shows.

The change
==========

A new file, ``flow/repeaters.tcl``, runs ``repair_design`` with
``BUFx10``, ``BUFx12``, ``BUFx12f``, ``BUFx16f`` and ``BUFx24`` barred
(``REPAIR_DESIGN_DONT_USE`` in ``flow/settings.mk``) and sets the stage's
bars again afterwards; placement, global routing and both of the ECO's
slew repairs use it. Timing repair keeps every size. This run applied the
two kept patches of runs r16 and r17, this change, the chain order of run
r22 and the hold cell sizing of run r23 to commit ``785890e`` in a
separate checkout (together ``runs/r24_candidate.patch``), and took run
r19's global placement (``3_3_gpl.odb``) through placement, the tree, the
repair after it and global routing at 4 threads, beside release run r20,
and later through detailed routing and the ECO (below).

Placement
=========

=============================================== =============== ===============
placement (``3_4_place``)                       run r19         run r24
=============================================== =============== ===============
``repair_design``: buffers, nets, cell area     8,059 in 1,482, 8,054 in 1,482,
                                                +3.2%           +2.8%
wire buffers (``wire*``)                        1,488 (285.6)   1,484 (212.2 um2)
load-slew buffers (``load_slew*``)              1,013 (194.6)   1,012 (145.4 um2)
fanout buffers (``fanout*``)                    5,558 (424.8)   5,558 (423.6 um2)
setup repair: resized (up), buffers             4,134 (985),    4,528 (945),
                                                195             183
setup at SS, placement estimate                 +3.3 ps         +4.4 ps
SLVT share                                      1.8%            2.0%
cells and taps, um2                             23,179.8        23,054.2
utilization, cells, taps and macros             54.06%          53.82%
=============================================== =============== ===============

The repair inserted as many buffers in the same nets, nearly all
``BUFx6f`` in place of ``BUFx10`` to ``BUFx16f``, and setup on the
placement estimate came out 1.1 ps better: 0.24 points less at
placement, the largest gain of any attempt so far.

Global routing
==============

The stages' own lines::

    scan chains by clock tree: 9201 leaf crossings before, 1667 after; 0 unloaded buffer nets removed
    [INFO RSZ-0038] Inserted 223 buffers in 124 nets.
    [INFO RSZ-0046] Found 471 endpoints with hold violations.
    hold cells sized: 459 cells, 249 smaller, 0 larger, 48 short of the margin, 46.8 um2 before, 40.0 after

Census of the global-routed databases by class, as in run r19's record:

===================================== ============= =============
global routing                        run r19       run r24
===================================== ============= =============
hold delay cells on scan-in paths     136 (13.9)    20 (1.8 um2)
hold delay cells on functional paths  440 (44.9)    439 (38.2 um2)
hold delay cells by size, HB1 to HB4  0, 0, 0, 576  48, 126, 75, 210
fanout repair buffers (``fanout*``)   5,558 (435.8) 5,558 (433.8 um2)
slew repair buffers (``load_slew*``)  1,072 (206.0) 1,073 (154.4 um2)
wire repair buffers (``wire*``)       1,591 (310.3) 1,638 (235.6 um2)
cells and taps, um2                   23,641.8      23,495.5
utilization, cells, taps and macros   54.93%        54.65%
setup at SS, global-route estimate    +31.5 ps      +16.5 ps
hold at SS, FF, global-route estimate +0.3, 0.0 ps  +0.6, -2.2 ps
wire length, global routes            1,326,380 um  1,344,525 um
overflow                              0             0
===================================== ============= =============

Run r14 read 55.20% here. Together the three changes take 0.28 points
off run r19 at global routing and 0.55 off run r14. The chain order
leaves 20 hold cells on scan-in paths where r19 had 136 (run r22), the
sizing saves 6.8 um2 of the hold cells at this stage (run r23), and the
smaller repair buffers 126 um2 (this change). If the ECO and its route
add what they added in r19 (0.19 points), the routed block would fill
about 54.8%, inside the check's window; that is an estimate, not a
result.

Setup on the global-route estimate fell from +31.5 to +16.5 ps (r14:
+20.3 ps, which the ECO and its route turned into +9.9 ps at sign-off),
and hold at FF reads -2.2 ps, which the ECO repairs on extracted wires.
The worst setup paths were not read yet.

Through the ECO
===============

Once the release run had stopped, this run's global routes went through
detailed routing at 12 threads (2,254 s, 27.3 GB), fill, extraction and
the ECO, on the flow of ``runs/r25_candidate.patch`` as it stood before
the handoff balancing of run r20's record: the hold sizing there checks
each cell's driver too and is followed by one more hold repair (run
r25). The ECO's own lines::

    [INFO RSZ-0038] Inserted 281 buffers in 268 nets.
    hold cells sized: 459 cells, 0 smaller, 35 larger, 29 short of the margin, 40.0 um2 before, 40.5 after
    [INFO RSZ-0046] Found 318 endpoints with hold violations.
    hold cells sized: 291 cells, 279 smaller, 0 larger, 12 short of the margin, 29.7 um2 before, 18.2 after
    ECO cells: added 577 resized 39 moved 0 removed 0, clock sinks moved: 1
    [INFO GRT-0009] rerouting 587 nets.

===================================== ============= =============
after the ECO                         run r19       run r24
===================================== ============= =============
hold delay cells on scan-in paths     252 (25.7)    38 (2.9 um2)
hold delay cells on functional paths  714 (72.9)    712 (55.9 um2)
hold delay cells by size, HB1 to HB4  0, 0, 0, 966  270, 158, 96, 226
wire repair buffers (``wire*``)       1,859 (368.8) 1,914 (275.3 um2)
slew repair buffers (``load_slew*``)  1,073 (206.3) 1,075 (154.7 um2)
fanout repair buffers (``fanout*``)   5,558 (435.8) 5,558 (433.8 um2)
ECO: cells added, resized             671, 3        577, 39
ECO: nets routed again                794           587
cells and taps, um2                   23,743.5      23,555.5
utilization, cells, taps and macros   55.12%        54.77%
after repair, setup at SS             not recorded  +15.7 ps
after repair, hold at SS, FF          not recorded  +7.6, +6.0 ps
after its route, setup at SS          -11.4 ps      +8.5 ps
after its route, hold at SS, FF       +0.3, +0.5 ps +4.3, +3.0 ps
===================================== ============= =============

The ECO took the block to 54.77% of the core, inside the check's window
(55%) and under the 54.9% aimed at, 0.35 points under run r19 and 0.74
under run r14's 55.51%. The ECO's route adds no cells; the last round
of run r25 adds some only where the route's extraction misses hold or
slew. 35 hold cells of global routing that fell short on the extraction
took a larger size instead of a new cell beside them.

The ECO's route, the last round and the final stage
===================================================

The ECO's detailed route (8 threads, 3,253 s, 26.8 GB) ended with 0
router violations (1,079,144 um, 1,821,926 vias). The last ECO round of
run r25 read its extraction and changed nothing::

    on the extraction of the ECO's route, worst hold 0.9 ps, 0 slew and 0 capacitance violations: the database goes on unchanged
    every signal net has its wires: nothing to route

=================================== ============= =============
final stage                         run r19       run r24
=================================== ============= =============
setup at SS                         +20.8 ps      +32.1 ps
hold at SS, FF                      +4.6, -1.9 ps +7.6, +0.9 ps
pins over the slew limit at SS      2             none
cells and taps, um2                 23,743.5      23,555.5
utilization (``make utilization``)  55.12%        54.77%, pass
=================================== ============= =============

``make utilization`` on this run's ``6_final.odb`` passes: 54.77%
against 54% within a point, SLVT 5.1%, and both of its bad inputs failed
as they should. The picture of the routed block is ``r24_cpe_final.png``.
No ``signoff`` run, clock report, views or pair were made on this block:
what it does to the clock report, the Liberty and pin-offset checks and
the pair's flat timing is not known. The setup margin
(60 ps) was kept: on run r19, the global-route estimate read the 122
endpoints under 60 ps on the extraction 1.4 ps better on average, but up
to 38.3 ps better (p5 12.1 ps), and the worst 20 by 2.2 to 17.0 ps.

The layout picture of the global-routed block is ``r24_cpe_grt.png``
(flops orange, other cells blue, SLVT red, clock cells cyan, macros
purple). The change set is ``runs/r24_candidate.patch``, against commit
``785890e``: the flow of this run, with comments added and one unused
procedure of the chain reorder dropped after it. The census figures come
from OpenROAD sessions that class every instance by its name and master
and sum the masters' areas (taps included) and the macros over the core.
