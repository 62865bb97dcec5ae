======================================================
r22: scan chains ordered by a walk over the clock tree
======================================================

Run r16 reordered each chain leaf by leaf once the tree stood, visiting
the leaf groups nearest first. Where a chain still crosses from one leaf
to another, the two leaves may share only a distant parent, and the
capturing flop's clock may arrive later than the launching one's; both
cost hold on the ``QN`` to ``SI`` path. This change orders the leaf groups
by a walk over the tree instead.

The change
==========

``flow/scan_reorder.tcl`` finds each leaf net's path up the tree, through
clock buffers, inverters and the clock gate's ``CLK`` pin, to the clock
port. A chain's leaf groups are visited depth first: all groups below one
clock net follow each other, so that consecutive groups share the deepest
common parent the chain allows. Among the subtrees below one net, the one
holding the chain's first flop's leaf comes first, the one holding its
last flop's leaf last, and the others follow by falling mean clock
arrival (the late arrival at SS of one flop of each leaf, on the
placement estimate), so that the chain crosses from the later arriving
subtree to the earlier. Inside a group the flops keep r16's
nearest-neighbour walk. ``flow/cts_repair.tcl`` now calls the reorder
after it has set the clocks propagated and estimated the wires. The
stage prints the crossings by the number of levels from the two leaves
up to their deepest common net (1: two leaf nets driven from one net)
and the crossings whose capturing leaf arrives later than the launching
one.

Crossings
=========

On run r19's clock tree (``4_1_cts.odb``), with the chains of
``flow/scan.tcl`` (run r19's list before its reorder, and the list that
r16's reorder wrote in r19), counted by the new stage's procedures:

=============================== ========== ============== ==============
chain order                     crossings  by levels up   capture later
                                           1 / 2 / 3+     than launch
=============================== ========== ============== ==============
by placement (``scan.tcl``)     9,201      5,729 / 1,366  4,657
                                           / 2,106        (17,147 ps)
by clock leaf, nearest first    1,662      956 / 239      841
(run r16)                                  / 467          (3,701 ps)
by a walk over the tree         1,667      1,372 / 138    220
(this run)                                 / 157          (1,930 ps)
=============================== ========== ============== ==============

The walk keeps r16's number of crossings and moves them down the tree:
crossings whose leaves share only a parent two or more levels up fall
from 706 to 295, and crossings into a later clock from 841 to 220.
Crossings whose leaves meet 8 levels up, at the top of the tree,
fall from 167 to 17.

Global routing
==============

The change ran once, with the hold cell sizing of run r23 and the repair
buffer bar of run r24, from run r24's placement: see
``runs/r24_candidate.rst`` for the global-routing census. The other two changes
alter the placement (r24) and the delay cells' sizes (r23), not the
chain order, so the number of hold cells on scan-in paths there is the
nearest measure of this change, though not its alone.

The change is part of ``runs/r24_candidate.patch``.
