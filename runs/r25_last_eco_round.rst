===================================================
r25: a last ECO round on the ECO route's extraction
===================================================

Run r19's final stage, on the extraction of the ECO's route, read hold at
FF -1.9 ps on ``u_datapath.luma_s0[45]``, which the ECO's own extraction
had put at +6.9 ps, over its 6 ps margin, and two pins over the 320 ps
slew limit at SS (333.3 and 324.2 ps). The ECO's route moved that
endpoint's capture clock 4.2 ps later and its data 3.8 ps earlier. The
ECO repairs on the main route's extraction and estimates only what it
changes, so nothing in the flow looked at the ECO route's own wires
before the final stage. The smaller hold cells of run r23 leave more
endpoints near the margin, which makes such a miss likelier.

The change
==========

The ECO stage (``flow/eco.tcl``) gets a second mode, ``ECO_MODE =
hold``, and the flow four more stages between the ECO's filled route and
the final stage:

- ``6_4_eco_fill.spef``: the extraction of the ECO's filled route
  (``flow/extract.tcl``, whose input is now ``EXTRACT_FROM``).
- ``6_5_hold``: the ECO in its last round. It reads that extraction as
  the first round reads the main route's, and counts the worst hold slack
  at both corners and the slew and capacitance violations. With none, it
  writes the database with its wires and changes nothing. Otherwise it
  repairs slew and capacitance with the first round's rules, lets a hold
  cell that falls short of ``HOLD_FIX_MARGIN`` (2 ps) grow, repairs hold
  to that margin, sizes the new hold cells and repairs hold once more,
  and routes the changed nets as the first round does. It moves no clock
  sink and leaves the handoff leaves as they are.
- ``6_6_hold_route``: the detailed route (``flow/detail_route.tcl``),
  which now writes its input unchanged when every signal net has its
  wires.
- ``6_7_hold_fill``: the fillers; the final stage reads this database.

What it did on run r19's route
==============================

Run r19's ``6_4_eco_fill.odb`` through the new extraction and the last
round, at 2 threads, beside release run r20::

    on the extraction of the ECO's route, worst hold -1.9 ps, 2 slew and 0 capacitance violations: repaired
    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    hold cells sized: 966 cells, 0 smaller, 0 larger, 0 short of the margin, 98.6 um2 before, 98.6 after
    [INFO RSZ-0046] Found 6 endpoints with hold violations.
    hold cells sized: 5 cells, 4 smaller, 0 larger, 1 short of the margin, 0.5 um2 before, 0.3 after
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    ECO cells: added 15 resized 1 moved 0 removed 0, clock sinks moved: 0
    [INFO GRT-0009] rerouting 12 nets.
    6_5_hold: written in 837 s

=================================== ================= =================
on the ECO route's extraction       before the round  after its repairs
=================================== ================= =================
setup at SS                         +20.8 ps          +20.8 ps
hold at SS, FF                      +4.6, -1.9 ps     +4.7, +2.2 ps
pins over the slew limit at SS      2                 0
=================================== ================= =================

The figures after the repairs time the unchanged nets on the extraction
and the 12 changed ones on their global routes. After the round's
global route the stage estimates every net on its global route, which
reads setup at SS -10.7 ps; that estimate read -11.4 ps after run r19's
first round, whose final extraction gave +20.8 ps, so it says little.

The round's detailed route, fill and final stage were not run: the
release run's detailed routes took 27 GB of the 47 at the time. The
path where every net keeps its wires ran on run r14's ECO route, whose
final stage had read hold +1.4 ps at FF and no slew violation (see
below).

Sizing the new cells
====================

The first try of this round sized the five new cells by the check of
``flow/hold_cells.tcl`` as it stood in runs r23 and r24, hold and setup
through each cell's output. Each cell passed, yet the block's worst hold
then read -1.2 ps, on ``u_core.u_egress.u_pred_fifo.store[0][230]``, an
endpoint with no hold cell on its path. Checking hold at the driver of
each cell's input as well, so that the driver's other loads count, kept
one cell at ``HB4xp67`` and left -0.3 ps; checking the block's worst
hold after each swap changed nothing, so the slacks read between swaps
are not the last word. Every stage that sizes hold cells now runs
``repair_timing -hold`` once more afterwards, which in this round found
the one endpoint left and mended it (+2.2 ps above).

The candidate as it stands, the kept patches of runs r16 and r17 with
the changes of runs r22 to r25, is ``runs/r25_candidate.patch``, against
commit ``3dba6fd`` (release 1.0.1's flow with the handoff balancing of
run r20's record). It was made by applying the same commits there; only
the handoff balancing of ``flow/eco.tcl`` needed a hand merge, where the
last round leaves the balancing out.
