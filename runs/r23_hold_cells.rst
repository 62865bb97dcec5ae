===============================================================
r23: hold on the global-route estimate, and delay cells by need
===============================================================

The ECO of run r19 found 426 endpoints short of its hold margin on
extracted wires that global routing had left alone. This record finds
why, from run r19's own databases, and tries one change, delay cells
sized to the need, on r19's global routes (a probe) and through the ECO
on r19's route (a stage run).

Why the ECO finds hold misses
=============================

An OpenROAD session a corner read every register and macro input of run
r19 twice: on ``5_1_grt.odb`` with the global-route estimate, as global
routing times it, and on ``6_1_fill.odb`` with ``6_1_fill.spef``, as the
ECO does. At FF (73,705 endpoints in both)::

    functional D pins:  mean change of hold slack, extraction less estimate, -1.45 ps (p10 -5.14)
    scan inputs (SI):   mean -0.64 ps (p10 -1.84)
    macro inputs:       mean -4.74 ps (p10 -10.98)
    register clock pins, late arrival: mean -4.84 ps (p10 -8.96, p90 -0.96); at SS -8.63 ps

Of the 434 endpoints under the ECO's 6 ps margin on the extraction (251
D, 116 SI, 67 macro inputs; the ECO's own count was 426), 247 already lay
between 0 and 6 ps on the estimate and 187 at 6 ps or more; none was
under 0. Two causes share them:

- **The margins.** Global routing repairs hold to 0 ps
  (``GRT_HOLD_MARGIN``) and the ECO to 6 ps (``HOLD_MARGIN``), so every
  endpoint that the estimate puts between 0 and 6 ps is left to the ECO
  by design. That is 57% of them.
- **The estimate's wire capacitance.** On one net in 40 (3,921 signal
  nets, 24 clock nets), the extraction gives 86% of the estimate's wire
  capacitance in sum, but only 57% on the nets that the estimate puts
  under 1 fF (2,840 of them; median ratio 0.63), 88% from 1 to 3 fF,
  92% from 3 to 10 fF and 103% above; clock nets 79%. Global routing
  knows a short net only to its gcells, and hold paths are short: on the
  187 endpoints that only the extraction puts under the margin, the data
  arrives 7.1 ps (D) and 5.7 ps (SI) earlier and the capture clock 3.0
  and 2.8 ps earlier than estimated. At SS only 37 endpoints fall under
  the margin, none under 0.

The corner adds nothing of its own: the estimate and the extraction use
the same wires at both corners, and FF has the larger share because its
cell delays are smaller against the same wire difference.

The estimate was not changed. It reads hold better than the extraction,
so the cells that global routing adds are all wanted later too; a
corrected estimate or a larger margin there would move the ECO's repairs
into global routing without saving a cell. What can be saved is the size
of each cell.

The cells that repair puts in
=============================

``repair_timing -hold`` takes one delay cell size for a whole run, the
one with the most delay for its area among ``HOLD_CELLS``: every hold
cell of r19 (966 after the ECO) is an ``HB4xp67`` (0.102 um2; about 30
ps at FF, 55 ps at SS with a light load). The misses it repairs are
small: on the extraction, 192 of the 251 D endpoints lack less than 6
ps. ``HB1xp67`` (0.058 um2) gives about 11 ps at FF, ``HB2xp67`` (0.073)
16 ps, ``HB3xp67`` (0.087) 23 ps. The repair puts one cell before all the
failing loads of a driver; after r19's ECO its 921 chains of one or two
cells hang on 903 driver nets, and 907 of their first cells drive a
single load, so the failing endpoints seldom share a driver.

A new file, ``flow/hold_cells.tcl``, gives each hold cell of a list the
smallest size that leaves the hold slack through its output at the
margin at both corners, without taking setup through it under the setup
margin. Global routing sizes its new cells after its hold repair, to the
ECO's 6 ps margin on its estimate. The ECO first lets a global-routing
cell that falls short on the extraction grow, then sizes the cells that
its own repairs add. The check reads slack after each swap while the
swapped cell's nets wait for new parasitics; in a probe that was 2 to 4
ps pessimistic for the cell itself. It is not so for the other loads of
the cell's driver: in run r25 the sizing of five new cells took the
block's worst hold from +2.2 to -1.2 ps, on an endpoint with no hold
cell, while each cell's own check had passed. After these runs the
sizing also checks hold at the driver of each cell's input (which left
-0.3 ps there), and every stage that sizes runs ``repair_timing -hold``
once more afterwards; the runs in this record had neither. In the ECO
below, the repair that follows the setup repair found 19 endpoints (r19:
1), which is where that second look paid.

Results
=======

**Probe on run r19's global routes** (``5_1_grt.odb``, both corners):
576 cells, 382 made smaller, 58.8 um2 to 47.8 um2, in 36 s. After a new
estimate the worst hold was -0.0 ps at SS (+0.3 before) and 0.0 at FF
(0.0 before).

**ECO stage on run r19's route** (the ECO of commit ``785890e`` with this
change, 4 threads, ``6_1_fill.odb`` and its SPEF of run r19)::

    hold cells sized: 576 cells, 0 smaller, 0 larger, 34 short of the margin, 58.8 um2 before, 58.8 after
    [INFO RSZ-0046] Found 426 endpoints with hold violations.
    hold cells sized: 390 cells, 388 smaller, 0 larger, 0 short of the margin, 39.8 um2 before, 24.0 after
    [INFO RSZ-0046] Found 19 endpoints with hold violations.
    ECO cells: added 672 resized 3 moved 0 removed 0, clock sinks moved: 1
    [INFO GRT-0009] rerouting 713 nets.

r19's cells of global routing were all ``HB4xp67`` already, the largest
size, so the 34 that fall short could not grow; the ECO's 390 new cells
became 315 ``HB1xp67``, 68 ``HB2xp67``, 6 ``HB3xp67`` and 1 ``HB4xp67``.

=================================== ============= =============
ECO on run r19's route              run r19       this run
=================================== ============= =============
hold cells added by the ECO         390 (39.8)    391 (24.1 um2)
hold cells on scan-in paths         252 (25.7)    252 (20.9 um2)
hold cells on functional paths      714 (72.9)    715 (61.9 um2)
cells and taps, um2                 23,743.5      23,727.8
utilization, cells, taps and macros 55.12%        55.09%
after repair, setup at SS           not recorded  +33.5 ps
after repair, hold at SS, FF        not recorded  +6.0, +3.5 ps
after its route, setup at SS        -11.4 ps      +22.7 ps
after its route, hold at SS, FF     +0.3, +0.5 ps +0.3, +0.5 ps
=================================== ============= =============

The ECO's hold cells cost 15.7 um2 less, and global routing's would cost
11.0 um2 less (the probe), 0.05 points of the core together: the class
misses by far on its own. The setup estimate after the ECO's route reads
+22.7 ps where r19's read -11.4 ps, since the smaller cells delay the
setup paths through them less. This ECO was not taken through detailed
routing, so its final hold at FF, where r19 missed by 1.9 ps on a path
without a hold cell, is not known. Smaller cells leave more endpoints
near the margin than ``HB4xp67`` did (19 endpoints in the second round
against 1), so a final stage that reads hold worse than the ECO's
estimate finds more of them.

The change is part of ``runs/r24_candidate.patch``. The census classes
hold cells by their master and by whether their output reaches a scan
input through buffers and delay cells.
