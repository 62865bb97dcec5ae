==========================================================================
r32: the ECO rounds' detailed routes with the wires of unchanged nets kept
==========================================================================

Each ECO round removed every signal wire and routed the whole block again
in detail along the guides, since an incremental detailed route in a new
session had broken untouched nets in run r07. In run r30 the last ECO
round changed 12 cells and its route took 2,364 s of the 5.4 h to the GDS.
This run tried routes that keep the wires of the nets that a round leaves
alone, on run r30's databases (``6_1_fill.odb`` and ``6_4_eco_fill.odb``
with their SPEF, copied from its build folder), on the machine of run
r30, with the flow of commit ``597ff77`` changed as described below.
Trials A to C ran beside release run r31 or each other at ``nice -n 19``;
trials D and E ran alone but for CI at ``nice -n 19``.

What keeps the wires
====================

``flow/eco.tcl`` records each routed net's pins before its edits. In
the last round it now removes, after the incremental global route, only
the wires of the nets whose pins differ from before or that reach a new,
resized or moved cell. It found none left in every trial: the incremental
global route had already removed the wires of each net that it rerouted
(14 in the last round, about 620 in the first). ``flow/detail_route.tcl``
routes the nets without wires and keeps the rest.

Trials
======

=== ================================= ======= ========= ======== ================== =====================
    round, nets routed again          threads time, s   result   after iteration 0  final stage, setup,
                                                                                    hold SS, hold FF, ps
=== ================================= ======= ========= ======== ================== =====================
A1  last, changed nets only (26)      7       1,872     stopped  94 violations      not run
A2  last, and macro pins (1,216)      9       1,721     0 viol.  505 violations     +21.6, +5.3, +2.0
B   first, changed nets only (2,361)  12      875       stopped  not reached        not run
C   last, 8 um bins (31,745)          12      stopped   not run  14,922 violations  not run
D   last, macro pins and 4 um (9,273) 12      1,558     0 viol.  7,289 violations   +17.5, +0.9, -1.1
E   last, macro pins (1,216)          12      1,466     0 viol.  505 violations     +21.6, +5.3, +2.0
r30 last, every net (158,420)         12      2,364     0 viol.  38,660 violations  +22.0, +6.6, +2.1
=== ================================= ======= ========= ======== ================== =====================

- A1 stopped in iteration 1 with ``[ERROR DRT-1231] Pin
  u_front.u_ctx0.macro/we_in does not have access point``, on the net
  ``u_front.ctx0_write``, which the round had not touched and whose wire
  was kept: the router had ripped it up next to new routes and found no
  access point at the SRAM pin. This is the trap that ``signoff help
  closing`` gives for ECO routes (asap7 at size).
- A2 routes the nets on macro pins again as well. Pin access took 609 s,
  iterations 0 and 1 478 s and 481 s, the rest 18 s, with 1,079,140 um of
  wire and 1,821,204 vias (r30: 1,079,181 um, 1,821,542). The final stage
  (``6_7_hold_fill`` and ``6_final``, run at 3 threads) read setup
  +21.6 ps and hold +5.3 and +2.0 ps at SS and FF on its extraction.
- B kept the wires in the first round (557 cells added, 37 resized, the
  same as r30's ECO). Its route stopped in iteration 0, after 875 s, with
  DRT-1231 on
  ``u_core.u_reference.ref_cb_q[38]$_DFF_P_/SE``, a scan enable net of 17
  pins whose wire was kept, 3.0 um in y from two new hold cells. The
  stage's fallback then began the full route, which was stopped by hand,
  since with every wire removed it is r30's route.
- C also routed again every net on a cell in the 8 um bin of a changed
  net's pin or the eight bins around it. On the first round's change that
  took 155,800 of 158,408 nets, so kept wires cannot save time there. On
  the last round's it took 31,745, and its 14,922 violations after
  iteration 0 promised no saving; it was stopped.
- D routed again the nets on cells within 4 um, in x and in y, of a
  changed net's pin, which would have covered trial B's stop. It ended
  clean in 1,558 s (pin access 473 s, iterations 0 to 4 452, 440, 36, 12
  and 2 s), 1,079,182 um and 1,822,569 vias, but the final stage read
  hold -1.1 ps at FF, where the round had repaired to its margin of
  +2 ps: the 9,273 rerouted nets moved hold by 3 ps. It went no further.

Trial E is the flow as committed in ``b1d1240`` (``ECO_ROUTE =
incremental``, ``ECO_CLEAR_UM = 0``): the last round's changed nets and
the nets on macro pins, at the flow's 12 threads. It took 1,466 s against
the full route's 2,364 s (pin access 470 s, iterations 0 and 1 420 s and
416 s, the rest 19 s), and its database equals trial A2's byte for byte,
made at 9 threads. The router still visits the whole block in iterations
0 and 1 and computes every pin's access, which is most of the time left.

What the flow does now
======================

- The first ECO round removes every signal wire, as before, and its
  route routes the whole block.
- The last round keeps the wires of the nets that it leaves alone; its
  route also routes the nets on macro pins again, and, with
  ``ECO_CLEAR_UM`` above 0, those near the change.
- Should that route stop, the stage (``ECO_ROUTE_STAGE`` in the
  Makefile) routes every signal net again from the same database in a new
  session, with a warning, into ``logs/6_6_hold_route_full.log``.
  ``tests/stage_env_check.sh`` makes its stand-in stop that route and
  expects the full route after it; CI checks that the test fails on a
  Makefile without the fallback.
- ``ECO_ROUTE = full`` gives the route of run r30.

Whether a stop of the kept-wire route recurs on other routes is not
known: two of the five routes above stopped on DRT-1231, one on a macro
pin, which the flow now reroutes, and one in the first round, which the
flow now routes in full. A stop costs the time until it, 10 to 30
minutes here, on top of the full route.

Trial E through the final stage
===============================

The fill, final stage and GDS of trial E ran as ``make gds`` with the
Makefile of commit ``b1d1240``; the own checks ran on its final database
(``make utilization``, ``pin-offsets``, ``clock-report``, ``census``).

=================================== ============= =============
figure                              run r30       trial E
=================================== ============= =============
last round's route, time            2,364 s       1,466 s
wire, vias                          1,079,181 um, 1,079,140 um,
                                    1,821,542     1,821,204
final stage, setup at SS            +22.0 ps      +21.6 ps
final stage, hold at SS, FF         +6.6, +2.1 ps +5.3, +2.0 ps
utilization (``make utilization``)  54.77%, pass  54.77%, pass
SLVT share                          5.1%          5.1%
clock insertion at SS, TT, FF       311.8, 253.8, 312.0, 252.5,
                                    226.1 ps      225.0 ps
clock skew at SS, TT, FF            46.7, 47.0,   48.0, 46.6,
                                    50.0 ps       48.2 ps
handoff spread at SS, TT, FF        3.7, 3.0,     3.9, 2.8,
                                    4.1 ps        3.8 ps
``make pin-offsets``                66 pairs      66 pairs
=================================== ============= =============

The census (``make census STAGE_DB=6_final``) equals run r30's: 40 hold
cells on scan-in paths (3.0 um2), 702 on functional paths (55.8 um2),
5,558 fanout, 1,075 slew and 1,919 wire repair buffers, 23,556.2 um2 of
cells and taps, since the two databases hold the same cells. For the
same reason the layout picture (``scripts/layout_png.py``, which draws
cells, not wires) equals ``r30_cpe_final.png`` byte for byte, and no new
picture is kept. ``make utilization`` failed on both of its bad inputs,
as it should.

``signoff`` on trial E
======================

``signoff run signoff/cpe.toml --only routing,drc,lvs,slack,electrical,clocks
-j 12 --out build/signoff_r32`` on trial E's final database and GDS,
started at 04:07 UTC:

=========== ======== ========= ==============================================
check       verdict  ended, s  figures
=========== ======== ========= ==============================================
lvs         PASS     474       7 of 7 items
drc         PASS     913       3 of 3 items, on 114 of the die's 567 windows
electrical  PASS     2,852     13 of 13 items
slack       PASS     2,854     36 of 36 items; setup +17.5 ps at SS in
                               ``func``, hold +5.3, +4.8 and +2.0 ps at SS,
                               TT and FF in both modes
routing     PASS     5,473     6 of 6 items; signal wire 1.0791e+06 um
clocks      PASS     4,945     16 of 16 items
=========== ======== ========= ==============================================

The slack figures are the worst of ``signoff``'s own reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). Setup at SS reads
4.1 ps less than the flow's final stage (+21.6 ps).

A bare ``drt::check_drc`` over the first of the routing check's strips
(x below 34.6 um, at its gcell step) gave 59 markers on trial E's final
database and 81 on run r30's, most of them ``Lef58EolKeepOut``; the
routing check leaves out the markers at its tiles' edges, and passed.
Its strips (17 um tiles, then 21 um) and the timing audits that the
clocks check reads ran one at a time, so these two checks ended 35 and
44 minutes after the others. The run ended with ``SIGNOFF PARTIAL cpe
(not signed off): 6 passed``, as a run with ``--only`` does.
