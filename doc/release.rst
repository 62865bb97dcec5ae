===========
Release 1.1
===========

Release 1.1 recovers area, so that the routed block fills the fixed core
within the specification's 54% within a point (``make utilization``),
with every other result of release 1.0.1 held. It is in preparation: the
flow on main is its flow, and no commit is named for it until its release
run passes. The RTL, testbench, constraints, outline, scan architecture
and limits are those of release 1.0. The changes, each with its run
record:

- Scan chains are stitched before the tree exists, so hold cells stood
  wherever a chain crossed from one clock leaf to another. After the tree
  each chain is ordered by a walk over the clock tree, so that
  consecutive flops share the deepest common parent and a chain crosses
  from the later leaf to the earlier one where it can
  (``flow/scan_reorder.tcl``; runs r16 and r22).
- The scan enable tree keeps every buffer within the fanout limit of 16
  (leaves of 16 flops, branches of 16 leaves), where global routing's
  repair had split the 756 leaves of 32 flops with 1,915 buffers (run
  r17).
- Hold delay cells are sized to the need instead of all ``HB4xp67``, the
  sizing checks each driver's other loads, and each stage repairs hold
  once more afterwards (``flow/hold_cells.tcl``; run r23).
- ``repair_design`` is barred from ``BUFx10``, ``BUFx12``, ``BUFx12f``,
  ``BUFx16f`` and ``BUFx24`` (``flow/repeaters.tcl``); timing repair keeps
  every size (run r24).
- A last ECO round reads the extraction of the ECO's route and repairs
  hold, slew and capacitance misses there, or passes the database on
  (stages ``6_4_eco_fill.spef`` to ``6_7_hold_fill``; run r25).
- The last ECO round's detailed route keeps the wires of the nets that
  the round leaves alone and routes again only the changed nets and the
  nets on macro pins; should it stop, the stage routes every signal net
  (``ECO_ROUTE``; run r32). This changes no repair, only the time and the
  wires of that route.
- The last ECO round expands each input port path that misses setup:
  the register's next value is built once for each value of the port's
  buffered net and selected with it beside the register, and the new cone
  is simulated against the former one (``flow/port_eco.tcl``). It also
  repairs setup when setup misses, and estimates the nets that it changes
  on placement, since on the first round's incremental guides its repairs
  stopped on RSZ-0074 (run r33).

=================================== ============= ============= ============= ============= =============
figure                              release 1.0   run r24       run r28       run r30       run r32
                                    (run r14)
=================================== ============= ============= ============= ============= =============
hold delay cells, scan-in paths     1,266 (129.2) 38 (2.9 um2)  38 (2.9 um2)  40 (3.0 um2)  40 (3.0 um2)
hold delay cells, functional paths  957 (97.7)    712 (55.9)    712 (55.9)    702 (55.8)    702 (55.8)
fanout repair buffers               7,274 (560.1) 5,558 (433.8) 5,558 (433.8) 5,558 (433.8) 5,558 (433.8)
wire repair buffers                 1,844 (358.0) 1,914 (275.3) 1,914 (275.3) 1,919 (275.9) 1,919 (275.9)
cells and taps, um2                 23,947.9      23,555.5      23,555.6      23,556.2      23,556.2
utilization, routed                 55.51%, miss  54.77%, pass  54.77%, pass  54.77%, pass  54.77%, pass
final stage, setup at SS            +9.9 ps       +32.1 ps      +32.2 ps      +22.0 ps      +21.6 ps
final stage, hold at SS, FF         +3.1, +1.4 ps +7.6, +0.9 ps +7.9, +0.6 ps +6.6, +2.1 ps +5.3, +2.0 ps
handoff spread at SS                8.3 ps        not run       4.4 ps        3.7 ps        3.9 ps
=================================== ============= ============= ============= ============= =============

Run r24 took run r19's global placement through the changes to the final
stage; run r28 took r24's filled route through the flow on main, whose
ECO also holds release 1.0.1's handoff balancing
(``runs/r28_flow_1_1.rst``). Release 1.0's census is that of run r14's
database after the ECO, from run r19's record (areas in um2; its fanout
buffers as counted at global routing). Neither run r24 nor r28 made the
views, the pair or its checks. Run r30 (``runs/r30_flow_1_1_clean.rst``)
built the flow from a clean checkout: it stopped in the ECO on a fault of
the Makefile (the last ECO round's ``ECO_MODE`` reached the first round),
which commit ``1872d73`` fixes, and from there reached the GDS; there the
last ECO round repaired a hold miss of 0.5 ps and one slew pin, where on
run r24's route it had found nothing. The own checks that had ended passed, and its
block ``signoff`` run had passed 20 checks with 8 still running when it
was last read. On that machine the build took 5.4 hours to the GDS, so
the release run of release 1.1 needs a faster machine or a shorter flow
(the ECO's two full detailed routes took 1.3 hours of it). Run r32
(``runs/r32_incremental_route.rst``) took run r30's last ECO round
through the route that keeps the wires of unchanged nets: it took 1,466 s
against 2,364 s, routed clean, and the final stage read setup +21.6 ps
and hold +5.3 and +2.0 ps at SS and FF; ``signoff``'s routing, DRC, LVS,
slack, electrical and clocks checks passed on it (``--only``).

=============
Release 1.0.1
=============

Release 1.0.1 changes the flow so that the ECO recovers from a congested
global route instead of stopping. The RTL, constraints, floorplan and
limits are those of release 1.0. A clean build of release 1.0 on
another machine stopped in the ECO's incremental global route
(``GRT-0116``). That build's route differed a little from run r14's, and
what overflowed there was not recorded. The changes, described in
``runs/r18_eco_route.rst`` and ``runs/r20_release_attempt.rst``:

- The ECO's incremental global route keeps no reserve on top of the kept
  nets' detailed wires (``ECO_GRT_ADJUSTMENT = 0``). With the main route's
  reserve of 0.25 it had withheld 30% of the free M2 tracks a second time.
- Should that route still leave congestion, the ECO prints every congested
  gcell with what lies in it, routes every signal net again with the main
  route's settings and goes on with a warning, since the next stage routes
  every net in detail anyway. Timing is then judged by the final stage and
  ``signoff``.
- The clock tree stage sorts the handoff registers by name, where their
  order had followed the objects' addresses and changed from run to run.
- ``make digest`` hashes each stage database, so that two builds show the
  first stage where they part.
- The ECO balances the four handoff leaves in passes until a pass changes
  nothing, with ``BUFx6f`` and ``BUFx4f`` among the sizes (commit
  ``3dba6fd``). With the registers sorted by name, two north handoff
  registers sit in each other's leaf compared with run r14, and on that
  tree one pass over sizes from ``BUFx8`` up left the handoff spread at
  11.0 ps at SS against 10 (run r20).

Release 1.0.1 is in preparation, and no commit is named for it yet. Its
first release run, run r20 (``runs/r20_release_attempt.rst``), was
``make signoff SIGNOFF_RUN=r20 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of commit ``785890e`` in an empty build folder. It
built the block to GDS (55.50%, setup +11.0 ps and hold +0.9 ps at FF in
the final stage), but the own clock check failed on the handoff spread,
a check that release 1.0 passed, and the run was stopped during the
block's ``signoff`` run. Commit ``3dba6fd`` balances the leaves anew; its
run on run r20's route is run r26 (``runs/r26_handoff_balance.rst``).
The release run is to be made again from a clean checkout, so the
figures below are still those of release 1.0. Two release runs of commit
``de4c815`` did not end: run r27 was cut off in the ECO when its machine
was shut down, and run r29 (``runs/r29_release_attempt.rst``) was
stopped after global routing, which repeated run r20's figures, because
on its machine the whole ``make signoff`` would have taken about 9 hours,
more than a session on such a machine lasts. A third start, run r31
(``runs/r31_release_attempt.rst``), was stopped during placement on a
machine of the same slower kind. The new ECO's run on run
r14's global routes, through ``signoff``'s routing, DRC, LVS, slack and
electrical checks, is in ``runs/r18_eco_route.rst``.

===========
Release 1.0
===========

Release 1.0 of ``cpe`` is the hand-off of the chroma prediction and
mode-ranking engine as an ASAP7 hard macro for 1.0 GHz at SS, for four
copies in a column. The block is **not signed off**: the items under
`Open items`_ stand in ``signoff/pending`` with their figures and causes.

Release 1.0 is commit ``83fc3f8``. Its release run, run r14
(``runs/r14_release.rst``), was
``make signoff SIGNOFF_RUN=r14 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean clone of that commit in an empty build folder, started at
13:25 UTC on 15 cores. The commits after it change only records and
documents.

The release run's ``make signoff`` builds both levels, runs every own
check and both ``signoff`` runs with ``--record``, and then each level's
``signoff run --release`` into ``build/release``, since ``signoff`` takes
``--release`` only in a run of its own and compares its figures with the
record just written. In run r14 it took 6.4 hours: 3.3 hours to
the block's GDS, 90 minutes for the block's ``signoff`` run at 12 jobs,
then the block's release run beside the pair's two runs. Both records
wrote ``runs/signoff.csv`` again with no difference from the file
committed after run r12.

Views
=====

``make signoff`` builds both levels from an empty build folder and writes
the views into ``build/views``. On a build folder that holds the final
database, ``make views VIEW_RUN=<run>`` writes them again. The views and
how to read them are in the integration guide (``doc/integration.rst``).

======================= =====================================================
file                    contents
======================= =====================================================
``cpe.gds``             layout, with the SRAM macros as empty cells
``cpe.lef``             abstract, each M7 supply strap as 5.4 um segments
``cpe_ss.lib``          timing at SS for max analysis, and ``_tt``, ``_ff``
``cpe_ss_early.lib``    timing at SS for min analysis, and ``_tt``, ``_ff``
``cpe.v``               netlist of the routed block
``cpe.spef``            parasitics of the routed block
``cpe_func.sdc``        stand-alone constraints of the functional mode
``cpe_shift.sdc``       stand-alone constraints of the scan shift mode
``MANIFEST``            size and SHA-256 of every view, run and commit
======================= =====================================================

Nothing in the views is committed. Build them from the release commit with
the machine's tools: OpenROAD, Yosys, OpenROAD-flow-scripts (synthesis),
KLayout, Verilator, Icarus Verilog and ``signoff``. A whole ``make signoff``
took 6.4 hours on 15 cores in run r14.

Figures
=======

The figures of run r14, the release run. Its final database gives run
r12's figures to the last digit (``runs/r12_signoff.rst``).

=================================== ===============================
target                              release run r14
=================================== ===============================
``signoff`` of ``cpe``              PASS, 28 checks
``signoff`` of ``cpe_pair``         PASS, 28 checks
``signoff --release``, ``cpe``      PASS, 29 checks
``signoff --release``, ``cpe_pair`` PASS, 29 checks
setup at SS                         +9.9 ps
hold at SS, TT and FF               +3.1, +3.5, +1.4 ps
slew at SS                          no pin over, worst 299.9 ps
IR drop, block                      1.27% (VSS), 1.11% (VDD)
IR drop, pair grid                  0.36% (VDD), 0.16% (VSS)
power on the workload, TT           128.3 mW
clock skew at SS, TT and FF         64.4, 63.2, 65.0 ps (limit 80)
handoff register spread at SS       8.3 ps (limit 10)
utilization of the core             55.51% (54 within 1), a miss
SLVT share                          4.7%
Liberty views against the block     within 0.0 ps at SS and FF
pin offsets                         all 66 pairs on M5 at equal x
=================================== ===============================

Open items
==========

One row of ``signoff/pending`` is open in this release, ``utilization``:
the routed block fills 55.51% of the fixed core (cells, taps and macros)
against 54% within a point. Placement gives 53.96%, the repairs of
global routing 55.20% and the ECO 55.51%, with 2,223 hold delay cells and
265 long-wire buffers. Four attempts missed, each with its run record:
r13 (power recovery in the ECO), r15 (the fractional-drive cells freed
for that recovery), r16 (scan chains ordered by clock leaf) and r17 (a
scan enable tree within the fanout limit). The row in the release commit
names r13; the rows after it name all four.

The release bars of ``signoff run --release`` passed at both levels
(``SIGNOFF PASS cpe: 29 passed`` and ``SIGNOFF PASS cpe_pair: 29
passed``, the record check comparing 17 and 15 figures with
``runs/signoff.csv``): ``signoff`` judges its own checks alone, and the
utilization row is the project's own. The release run's ``make signoff``
itself ended with exit status 2, on the utilization check alone, so the
block is not signed off.

Known limitations
=================

- The SRAM macros are modelled at the typical corner only, with a 10%
  derate at every corner. Their power and timing are estimates, and their
  layout is an abstract with no contents in the GDS.
- ``signoff`` takes one Liberty view per corner for a hard block, so the
  sign-off of ``cpe_pair`` times hold at the copies' outputs with the late
  view, which is up to 25 ps optimistic there. The flat timing of the pair
  (``make pair-flat-timing``) times the copies' own netlists and covers it.
- The column of four was simulated at RTL and never laid out.
- The clock gate is the RVT cell ``ICGx1_ASAP7_75t_R`` in an LVT base.
