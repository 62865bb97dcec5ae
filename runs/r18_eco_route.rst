==============================================================
r18: repeatability and the ECO's incremental global route
==============================================================

A clean build of commit ``9f3ed95`` (the design files of release 1.0,
commit ``83fc3f8``) on another machine of this kind (15 cores, AMD EPYC,
47 GB), with an empty build folder and the Makefile's thread counts, left
run r14 at global routing and stopped in the ECO::

    ECO cells: added 1354 resized 6 moved 0 removed 2, clock sinks moved: 1
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    FAIL: incremental global routing: GRT-0116

=============================================== ================ ================
figure                                          r14              that build
=============================================== ================ ================
synthesis, cells                                154,034          154,034
placement, utilization and SLVT                 53.96%, 2.4%     53.96%, 2.4%
repair after the tree, setup at SS              +13.8 ps         +13.8 ps
global routing, repair buffers                  1,915 in 811     1,915 in 811
global routing, setup SS, hold SS and FF        +20.3, -0.2,     +20.3, -0.2,
                                                -1.4 ps          -1.5 ps
detailed route, wire, vias, violations          1,072,860 um,    1,072,799 um,
                                                1,827,477, 0     1,824,969, 0
ECO, cells added                                1,324            1,354
ECO, setup at SS after its repairs              +11.5 ps         +19.1 ps
ECO, incremental global route                   passes           GRT-0116
=============================================== ================ ================

This run looked for where builds part and made the ECO's global route
recover from congestion. It ran on a machine of the same kind, beside
run r19, at the Makefile's thread counts unless given.

Where builds part
=================

Each stage was run again here from run r14's own input database (kept in
the build cache of r14), and its output compared with r14's by ``make
digest``, which hashes each DEF section and the global-route guides of a
stage database.

======================== ==================================================
stage, from r14's input  output against r14's
======================== ==================================================
synthesis                equal but for the source paths in the attributes
floorplan to scan        ``2_5_scan.odb`` and the chain list equal
global placement         equal
detailed placement       equal
clock tree               cells and places equal; one net,
                         ``clk_handoff_north_1``, has its pins in another
                         order
repair after the tree    equal (from r14's tree); from this run's tree,
                         the same pin order difference alone
global routing           equal (from r14's repair); from this run's tree,
                         the same figures (setup +20.3, hold -0.2 and -1.4
                         ps) and the same guides in another order on that
                         net
detailed routing         at 8 threads, r14's route at 12 to the last via
======================== ==================================================

The pin order came from the project's own ``handoff_registers`` in
``flow/load.tcl``, which sorted the handoff registers by their Tcl
strings. Those strings hold the objects' addresses, which change from one
run to the next, so registers that share an x coordinate fell into the
handoff leaves in another order. The list is now sorted by instance name.
No other walk over an unordered set, and no time limit, was found in the
flow's scripts: they iterate database lists, sorted lists and dictionaries
in insertion order, and every OpenROAD stage above gave r14's database
from r14's input at the same thread count.

The other build's departure at global routing (hold -1.5 against -1.4 ps
at FF) was not reproduced here: this machine repeats r14 at every stage.
Its intermediate databases are not at hand, so whether a tool gave other
results on that machine, or the pin order changed its global route, is
not known. Runs are therefore not promised to repeat across machines,
only the checks that the flow makes on each run. Detailed routing gave
the same route at 8 threads as at 12, so the thread count did not decide
the route either.

The ECO's incremental global route
==================================

The ECO keeps the main route's guides and routes only the nets that its
repairs create or change. From a database that still holds its detailed
wires, OpenROAD's incremental router takes every kept net's wires as
blockages and then withholds the layer adjustment from the tracks that
they leave. The resources that it reported on r14's filled route, with no
net changed:

========================= ========== ========== ========== ==========
layer adjustment, wires   M2         M3         M2 to M7   run
========================= ========== ========== ========== ==========
0.25, main route          1,225,770  1,712,335  7,376,721  r14 global route
0.25, wires kept          699,771    929,970    5,084,881  r14's ECO grid
0.00, wires kept          997,249    1,303,270  not read   this run
0.50, wires kept          468,849    619,891    not read   this run
========================= ========== ========== ========== ==========

At 0.25 the ECO's router held back 30% of the free M2 tracks on top of
wires that already carry the detailed router's own overhead, which is
what the main route's reserve stands for. In a gcell that the kept wires
nearly fill, this leaves no track for a new hold or long-wire buffer's
nets. The ECO now sets ``ECO_GRT_ADJUSTMENT = 0`` for its incremental
route. The reserve alone did not make r14's route overflow, though: with
the wires kept and 400 buffers moved by 5 um, the 591 nets that changed
routed without overflow even at an adjustment of 0.9, since the upper
layers stay nearly free. What overflowed in the other build is therefore
not known, and the adjustment is a cause that was measured, not the one
that was seen. Destroying the wires before the incremental route was tried first
and dropped: the router then counts neither the kept wires nor the kept
guides, so the changed nets were routed as if the block were empty (no
overflow at an adjustment of 0.9).

Should the incremental route still fail, the stage no longer stops. It
reads the router's congestion report, prints each congested gcell with
its capacity and usage, the ECO's new or resized cells in it, a moved
clock sink, a macro and the clock nets that cross it, then destroys every
signal wire and routes every net again with the main route's settings,
with a warning. The report reader was run on a real report (a full route
at an adjustment of 0.7 with ``-allow_congestion``, 50 gcells read). The
recovery was run on r14's route with the incremental route's failure
forced in a copy of the stage: every net routed again without overflow
(25.06% of the resources), 0 nets without a guide, and the stage wrote
its database. The new guides cost timing that the repairs did not see:

======================================= ============= ===============
global-route estimate after the ECO     kept guides   every net again
======================================= ============= ===============
setup at SS                             +8.1 ps       -8.5 ps
hold at SS, FF                          -0.1, +1.0 ps -6.3, -2.1 ps
======================================= ============= ===============

The recovery therefore keeps the build going, and the final stage and
``signoff`` judge its timing, which may miss. The cause in the other
build could not be read, since its congestion report is not at hand, so
the stage now prints it whenever the route fails.

Other routes
============

Run r14's global-routed database was taken through detailed routing at 8
threads (r14: 12), fill, extraction, the ECO of commit ``c51e898`` and
its detailed route at 8 threads, the final stage and the GDS, and then
through ``signoff run signoff/cpe.toml --only
routing,drc,lvs,slack,electrical -j 6`` with its own ``--out``. The
ECO was an earlier state of the stage of commit ``c51e898``: the later
edits changed only comments and what the stage prints when the
incremental route fails, which this run did not meet, so the two give
the same database. The detailed route at 8 threads gave r14's route to the last via, so this is
r14's route under another thread count, not another route. The ECO on the
same route with the old adjustment was also run, and stopped before its
detailed route.

========================================== ================ ================ ================
figure                                     r14              this run, 0.25   this run, 0
========================================== ================ ================ ================
detailed route, wire, vias                 1,072,864 um,    same             same
                                           1,827,482
ECO cells added, resized                   1,324, 6         1,324, 6         1,324, 6
ECO grid, M2 resources                     not logged       719,105          1,016,583
ECO incremental route, nets, overflow      not logged       1,556, 0         1,553, 0
ECO estimate, setup SS, hold SS and FF     +8.0, -0.1,      +8.0, -0.1,      +8.1, -0.1,
                                           +1.0 ps          +1.0 ps          +1.0 ps
ECO detailed route, wire, vias, violations 1,074,065 um,    not run          1,074,061 um,
                                           1,836,355, 0                      1,837,036, 0
final stage, setup SS, hold SS and FF      +9.9, +3.1,      not run          +9.1, +3.0,
                                           +1.4 ps                           +1.1 ps
utilization (own check)                    55.51%           not run          55.50%
========================================== ================ ================ ================

``signoff run --only routing,drc,lvs,slack,electrical`` on this run's
final database (6 jobs)::

    PASS  lvs          7 of 7 items passed, 436 s
    PASS  drc          3 of 3 items passed, 1755 s
    PASS  electrical   13 of 13 items passed, 2847 s
    PASS  slack        36 of 36 items passed, 2850 s
    PASS  routing      6 of 6 items passed, 3932 s
    SIGNOFF PARTIAL cpe (not signed off): 5 passed; not run: lock, design, ...

=================================== ================ ================
``signoff``                         r14              this run
=================================== ================ ================
setup at SS, ``func``, ``shift``    +9.9, +451.2 ps  +9.1, +455.6 ps
hold at SS, TT, FF                  +3.1, +3.5,      +3.0, +2.9,
                                    +1.4 ps          +1.1 ps
worst slew at SS (limit 320 ps)     299.9 ps         303.9 ps
=================================== ================ ================

The census of the final database by class equals r14's but for 0.2 um2
of wire repair buffers: 2,223 hold delay cells (1,266 on scan-in paths),
1,844 wire repair buffers, 23,947.6 um2 of cells and taps.

A route other than r14's is that of run r19 (both scan patches): the
ECO of this flow routed its 794 changed nets without overflow (M2
resources 1,018,341), and the ECO's detailed route ended with 0 router
violations. That run was not taken through ``signoff``.

Not run
=======

- The other machine's build was not repeated there, and its congestion
  report and databases were not read.
- Detailed routing at 12 threads was not run again here on r14's input;
  the route at 8 threads equalled r14's.
- The recovery's route was not taken through detailed routing.
- On this run's final database, ``signoff``'s other checks, the pair and
  the own checks other than utilization were not run; the release run of
  1.0.1 is to run them all.
