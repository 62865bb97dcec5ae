==================================================================
r33: layout of the RTL with H.266's fC and counted ROW_NEXT writes
==================================================================

Commit ``b529293`` changes the RTL twice since release 1.0's layout. The
lane phase table takes H.266's fC, whose rows the specification had
printed with the outer taps of phases 5, 6, 7, 13, 19 to 23, 27 and 29
swapped. The fabric counts ``ROW_NEXT`` writes (two bits, held three ahead
of the taken count), the snapshot carries the count, and the core returns
the count that its last row took, with its first-row flag, at each snapshot
load (``taken_sent``, read by the fabric only in the ``hclk`` cycle in which
the request leaves its synchronizer). A second write that misses a row's
snapshot now stays pending for the next row, and ``hresetn`` cancels an
untaken write instead of making one. Both need a new layout, so this run
builds the block from a clean clone of that commit in an empty build folder
under ``/var/cache``, with ``make gds`` at the Makefile's thread counts, on
a machine of the slower kind of runs r29 to r32 (15 cores, AMD EPYC,
47 GB), from 16:57 UTC beside the unit and bench work and one CI run.

The shift-mode constraints, which the layout stages do not read, changed
after this commit (``bd9c200``): ``test_mode`` is no longer held, so the
clock passes the open clock gate in that mode.

Before the layout
=================

``signoff`` checks that need no route ran on this run's netlist and global
placement, from a copy of the checkout whose ``rtl/`` and
``signoff/cpe.toml`` equal the commit's, with ``files.odb`` pointed at
``3_3_gpl.odb``::

    PASS  crossings    7 of 7 items passed, 136 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 155 s

The crossings check takes the core's taken count as a qualified crossing
gated by the request synchronizer, and found that structure in the
netlist. ``make clock-coverage`` in CI found a clock at every one of the
24,307 register clock pins of CI's global placement in both modes (clk
24,119, hclk 188), and 11,649 pins without one with the former shift file.

Stages
======

========================== ======== ======== ==========================================
stage                      time, s  peak, GB result
========================== ======== ======== ==========================================
synthesis (ORFS)           912      0.8      153,966 cells
floorplan to scan          142      1.1      15 ``clk`` chains of 1,607 to 1,608, one ``hclk`` chain of 188; 1,649 scan enable buffers
global placement           1,327    1.6
placement and repair       1,500    3.4      53.92%, SLVT 2.2%, setup +2.3 ps
clock tree                 581      2.9
repair after the tree      1,022    4.8      chains by the tree: 9,128 leaf crossings before, 1,642 after
global routing and repair  3,564    7.1      overflow 0, 1,338,113 um; 572 hold cells sized; setup +4.7 ps, hold 0.0 and -0.1 ps
detailed routing           3,396    27.1     0 router violations, 1,071,853 um, 1,820,418 vias
fill, extraction           416      5.0      on this extraction: setup -3.7 ps, hold -19.3 and -14.9 ps, handoff spread 14.2 ps
ECO                        1,141    9.3      983 cells added, 236 resized; handoff spread 14.2 to 3.4 ps; setup -3.1 ps, hold +14.3 and +3.2 ps
ECO detailed routing       3,652    27.5     0 router violations, 1,072,396 um, 1,828,664 vias
ECO fill, extraction       454      5.0      on this extraction: setup -8.6 ps (TNS -9.2 ps), hold -2.0 and +1.5 ps
last ECO round, try 1      505      7.6      stopped in its slew repair on RSZ-0074
last ECO round, try 6      872      9.2      2 port paths expanded; 91 cells added, 8 resized, 10 removed; setup +5.3 ps, hold +2.2 and +2.4 ps
last round's route         1,964    29.8     incremental (158,909 wires kept); 0 router violations, 1,073,518 um, 1,830,399 vias
fill                       350      5.0
final stage                745      7.2      on its extraction: setup +3.5 ps, hold +2.3 and +2.5 ps
GDS                        about 300
========================== ======== ======== ==========================================

The ``hclk`` chain holds 8 flops more than release 1.0's (180), the
fabric's write and taken counts, its alignment state, the first-row flags
and two more holding bits, less the former pending bit and the former taken
bit's synchronizer. Synthesis gives 68 cells
fewer than the same machine's synthesis of the former RTL.

Slacks are the stages' own, setup at SS and hold at SS and FF. Run r30's
global routing, of the former RTL on the same flow, gave setup +16.5 ps
and hold +0.6 and -2.8 ps with 1,344,525 um of global routes; the stages
here ran up to 40% longer than r30's (the clock tree repair 1,022 s
against 712 s) beside the bench work and CI.

The ECO left one setup miss, on the port path from ``s_luma_tvalid`` to
``u_front.u_ingress.u_luma.in_ready``, whose register sits on an early
leaf (248.8 ps against the 301.0 ps of the budget's mean arrival at SS).
The ECO's setup repair made it worse before it gave up::

    0* | ... |   -3.724 |   -27824.8 |       -3.7 |      1 | u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D
   10* | ... |   -8.998 |   -27830.1 |       -9.0 |      1 | u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

At global routing the same path had +4.7 ps. From the port, after the
``s_luma_tready`` and ``s_luma_tvalid`` NAND, it passes seven levels of
``OR3x1`` and ``OR2x2`` cells and four wire buffers before the register.
The register's fan-in on the synthesized netlist (``get_fanin
-startpoints_only``) holds ``s_luma_tvalid`` and 39 registers, among them
the new pending test's ``cfg_row_count``, ``cfg_row_align`` and
``row_taken``. The OR chain is not that test: the path to ``in_ctu[7]``
shares its first five levels, which are the row position's increment and
row-end compare with the push folded in. The former RTL's netlist,
synthesized on this machine from commit ``95fa33f``, has the same path with
ideal clocks (arrival 765.7 ps there, 759.6 ps here, both from the port's
400 ps), so the RTL change did not lengthen it. What moved is the layout:
the register's early leaf costs 52 ps against the budget's mean arrival.
A scripted ECO on the routed database, or a row-end flag registered a beat
early in the downsampler (an RTL change with its own layout), are the ways
left. Neither was tried in this run.

The last ECO round
==================

The round read the extraction of the ECO's route, found hold misses, and
stopped in its first command, the slew and capacitance repair, on a net
whose global route does not reach both pins::

    on the extraction of the ECO's route, worst hold -2.0 ps, 0 slew and 0 capacitance violations: repaired
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core.u_reference.iss_dy\[44\]$_DFF_P_/QN' and net '_013472_' at grid (49305, 174135): found route to 1 pins, expected 2
    Error: eco.tcl, 324 RSZ-0074
    make: *** [Makefile:139: .../build/cpe/6_5_hold.odb] Error 1

``make gds`` ended there at 22:09 UTC, 5.2 h after its start. The next
session took the round up again on the same build folder, with the flow
of commit ``1a8ad89`` copied into the run's checkout (``flow/eco.tcl``
and the new ``flow/port_eco.tcl``), and ``make -o 6_2_eco.odb`` so that
the first round, whose script had changed only in steps that it does not
take, was not run again.

The broken global routes
------------------------

The stopped round's estimate had printed EST-0026 ("missing route to
pin") for 16 nets, ``_013472_`` among them, each on a hold cell of the
first round. Tries on this database, each a new session of the stage:

=== =============================================================== ====================================================
try what the round did with a net that the repair stopped on         result
=== =============================================================== ====================================================
1   nothing (the flow of ``b529293``)                                 RSZ-0074 on ``_013472_``
2   EST-0026 nets and the port step's nets routed again globally     stopped on a net that the port step had removed (fixed)
3   as 2, then a net with RSZ-0074 routed again                      EST-0026 gone; RSZ-0074 on ``net30718``, again after its reroute
4   as 3, the net's load taken off and put back first                 the same route, RSZ-0074 on ``net30718`` again
5   as 4, then the net left as routed (dont_touch)                    23 nets in three minutes, stopped by hand
6   estimate on placement, SPEF read over it                          passed
=== =============================================================== ====================================================

``net30718`` has three pins within 1.4 um, and each pin's shape crosses
a gcell boundary (the driver's from y 129.897 to 130.113 um across
129.960, the loads' across x 189.810 and 190.950); its guides reach
one of each pin's gcells, not the driver's upper one. Routed again, it
got the same route. Why the repair does not follow it was not found. The
nets of try 5 include nets of the main route's repairs (``load_slew*``,
``fanout*``) that the first round had not changed, and the first round
had repaired on the main route's guides without one such stop. Why the
guides that the first round's incremental route writes back are not
followed by the repair was not found; the last round now estimates on
placement, as it changes few nets and reads the SPEF over every net that
it does not change.

The setup miss
--------------

``s_luma_tvalid`` enters at the west edge 222 um up the core, next to the
ready register, and the path ran 170 um south through four wire buffers
to the downsampler's row-end chain (``OR3x1``, placed at 43 to 55 um
beside its position counters) and 170 um back through four more. The
round now expands such port paths (``flow/port_eco.tcl``): for each
endpoint whose worst setup path starts at an input port and misses, it
builds the register's next value once for each value of the port's
buffered net, each copy from the cone's cells at their places with the
fixed value carried through the cells' Liberty functions, and selects
between the two with that net beside the register (``INVx2`` and
``AO22x1``). The former cone cells that drive nothing then are removed.
A simulation of the new cone against the former one on 1,024 random
values of its inputs stops the stage on any difference; with
``PORT_ECO_PLANT=swap`` (the selector's data inputs swapped) it stopped,
as it should, on 80 of the 1,024 values::

    port ECO: s_luma_tvalid to u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_ misses setup by 8.6 ps
    port ECO: u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D, 24 cells between s_luma_tvalid's buffered net net21768 and D
    port ECO: u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D: 40 cells added, 8 former cone cells removed
    port ECO: u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D equals the former cone on 1024 random values of its 19 inputs
    port ECO: s_luma_tvalid to u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_ misses setup by 0.6 ps
    port ECO: u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_/D, 20 cells between s_luma_tvalid's buffered net net21768 and D
    port ECO: u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_/D: 28 cells added, 2 former cone cells removed
    port ECO: u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_/D equals the former cone on 1024 random values of its 22 inputs

That simulation covers the cone alone; ``signoff``'s equivalence check
of the final netlist against the RTL is the sign-off of the change.

On the extraction with the new cells estimated, the round then read
setup +6.7 ps and hold -22.0 and -23.1 ps at SS and FF. Its slew repair
added 18 buffers on 17 nets (14 long wires, the copies' outputs among
them), and its new setup repair, which runs when setup misses, took
``in_ctu[6]`` from -7.9 ps to +5.3 ps (3 cells resized, 1 buffer). The
hold repair found 4 endpoints under its 2 ps margin and added 4 hold
cells. After the repairs: setup +5.3 ps, hold +2.2 and +2.4 ps at SS and
FF (extracted wires, changed nets estimated on placement). In all 91
cells were added, 8 resized and 10 removed, and the incremental global
route routed 145 nets with no overflow. The stage took 872 s.

The final database
==================

``r33_cpe_final.png`` is the final database drawn by
``scripts/layout_png.py`` (cells, not wires; flops orange, other cells
blue, SLVT cells red, clock buffers cyan); its log counts 24,299 flops,
127,597 other cells, 5,497 SLVT cells, 1,305 clock cells, 7,978 taps and
8 macros.

Sign-off and own checks
=======================

Once the GDS stood (01:58 UTC), the run's checkout was moved to commit
``20e2227`` (its ``flow/`` then equals the copied files but for comments;
``rtl/``, ``flow/config.mk``, ``flow/settings.mk`` and the layout stages'
constraints equal ``b529293``'s), the build files were touched in their
order so that make would not rebuild them, and ``make signoff
SIGNOFF_RUN=r33 SIGNOFF_ARGS=--record`` ran from 02:01 UTC: the block's
``signoff`` run at 12 jobs beside the views, the pair's layout and the own
checks, then the pair's run.

Own checks on the final database:

======================== ======= ====================================================================
check                    result  figures
======================== ======= ====================================================================
``clock-report``         FAIL    skew at SS 85.1 ps against 80 (TT 56.6, FF 49.1); insertion 348.9 ps at SS against 350; handoff spread 9.5, 8.4, 8.6 ps
``clock-coverage-final`` pass    all 24,307 register clock pins clocked in func and shift (clk 24,119, hclk 188)
``pin-offsets``          pass    all 66 pairs on M5 at equal x
``utilization``          pass    54.98% (cells, taps and macros over the core), within 54 +- 1
``scan-sim``             pass    all 16 chains shift with their length and parity (15 ``clk`` of 1,607 to 1,608, ``hclk`` 188)
``reset-sim``, netlist   pass    all 11 control outputs known for 200 cycles after reset, on the RTL and on the routed netlist
``liberty-check``        pass    the views match the block within 5.0 ps on 730 ports at SS and FF (largest difference 0.0 ps)
``handoff-sdc-check``    pass    func: 2,634 figures of 735 ports within 0.05 ps
======================== ======= ====================================================================

The skew is the gated tree's: the registers' clock arrivals at SS (a
probe on the final database and SPEF) run from 263.7 ps
(``u_front.u_region_store.rr_dy[261]``) to 348.9 ps
(``u_datapath.g_two_lanes.kept_coefficient[170]``), with the median at
303.3 ps; 736 registers arrive before 270 ps and 657 after 340 ps, and
the eight latest leaves are all ``clknet_leaf_*_clk_gated`` (338.4 to
348.9 ps) while the earliest are ``clk_root`` leaves (263.7 to 271.4 ps).
Release 1.0's tree spread 64.4 ps at SS (run r14). The ECO does not touch
the tree's buffers, so this comes from the tree stage; it was not mended.

The block's ``signoff`` run ended at 04:18 UTC, about 8,210 s in (``routing``
last, its tiles checked one at a time from 03:03 UTC)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 104 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  bench        16 of 16 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  mutants      2 of 2 items passed, 317 s
    PASS  gatesim      24 of 24 items passed, 830 s
    PASS  drc          3 of 3 items passed, 1670 s
    PASS  lvs          7 of 7 items passed, 2080 s
    PASS  placement    4 of 4 items passed, 2104 s
    FAIL  rtl          4 of 6 items passed, 2123 s
    PASS  power        4 of 4 items passed, 2745 s
    PASS  crossings    7 of 7 items passed, 2824 s
    PASS  grid         7 of 7 items passed, 3841 s
    PASS  parasitics   3 of 3 items passed, 4211 s
    PASS  electrical   13 of 13 items passed, 4211 s
    FAIL  slack        35 of 36 items passed, 4219 s
    PASS  corners      11 of 11 items passed, 4219 s
    PASS  exceptions   3 of 3 items passed, 6996 s
    PASS  constrained  19 of 19 items passed, 6997 s
    PASS  clocks       16 of 16 items passed, 6997 s
    PASS  sdc          21 of 21 items passed, 6998 s
    PASS  ir           2 of 2 items passed, 7330 s
    PASS  macros       19 of 19 items passed, 7538 s
    PASS  routing      6 of 6 items passed, 8208 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL cpe (not signed off): 26 passed; failed: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures include hold +1.1 ps, power 128.11 mW and 23,437 um2 of
cell area. It wrote
``runs/signoff.csv`` in the run's checkout; that file is not committed,
so the record stays release 1.0's (run r14) for its release runs.

The pair's ``signoff`` run (``--record``, 14 jobs, from 04:19 UTC) ended
at 05:19 UTC::

    SIGNOFF FAIL cpe_pair (not signed off): 27 passed; failed: levels; not applicable: frozen, antenna, rebuilt, goals, faults, record

``levels`` fails only because the block's report says FAIL; the pair's
slack, DRC, LVS, routing, IR and the rest pass.

``slack`` misses on one endpoint by 2.7 ps, a port path of
``s_luma_tvalid`` that the last ECO round had not expanded, since it met
setup then; the two expansions had put two more loads on the port's
buffered net, one of them 170 um away beside ``in_ctu[7]``, and the
round's setup repair had taken it from -7.9 to +5.3 ps on its estimate,
which the final stage's extraction read as +3.5 ps. Commit ``50bf5df``
makes the round expand every such port path under the ECO's setup margin
(10 ps). Run again on this run's ``6_4_eco_fill.odb`` in a build folder
of its own (run r33b below), it expanded the same two endpoints and no
more: ``in_ctu[6]`` had more than 10 ps before the expansions and fell
only after them.

Run r33b took this run's ``6_4_eco_fill.odb`` and SPEF through the last
round again in a build folder of its own, with commit ``8a96c5a``, which
made the round's setup repair run whenever setup fell under the ECO's
10 ps margin and repair to it. The repair found 3 endpoints and ended at
+4.2 ps on its estimate (this run's repair to 0 ps: 2 endpoints, +5.3 ps),
hold as here. Its incremental route, at 8 threads and ``nice 5`` beside
the pair's ``signoff`` run and CI, was killed by the kernel for memory
after 2,389 s (27.3 GB resident), in iteration 1 with 696 violations at
40%; the stage's fallback full route was stopped by hand, since it could
not end within the session. Commit ``8a96c5a`` was reverted by
commit ``d2432a1``.

``rtl`` compares the final netlist with the RTL register by register and
fails on 4,352 registers' next states and 18 macro inputs (the write
address and enable of ``u_front.u_hist0.macro`` and write data bits 30
to 39 of ``u_front.u_ctx1.macro``); 1,174 of the RTL's registers have no
partner, most of them in the datapath (``reference_s0`` and the
lanes' ``base_s2``, ``level``, ``offset_s2``, ``offset_s3``, ``sum_s3``),
and 183 of the netlist's. ``signoff run --only rtl`` with ``files.odb``
pointed at ``2_1_floorplan.odb`` (the synthesized netlist before scan)
fails with the same counts, so the layout and the ECO did not bring it.
The same check on the former RTL (commit ``95fa33f``), synthesized on
this machine the day before and taken to ``2_1_floorplan.odb``, fails too
(5,130 registers, 18 macro inputs, 1,170 RTL registers without a
partner), where run r30's ``signoff`` run passed ``rtl`` on that RTL's
layout. ``equiv`` (final against synthesized netlist) passes, and so
does ``gatesim``, the 24 bench items on the routed netlist. Why the
registers find no partner was not found: the signoff version of run r30
was not recorded, and no netlist of r30 is left to run the check on.

Not run
=======

The final stage, the GDS, the views, the pair's layout, both ``signoff``
runs, the shift-mode timing with ``test_mode`` free on a layout, and the
own checks on the new layout (clock report, clock coverage, pin offsets,
utilization, scan flush, reset simulation of the netlist, Liberty and
hand-off SDC checks, the pair's flat timing). The build folder of this run
is under ``/var/cache`` and is not committed.
