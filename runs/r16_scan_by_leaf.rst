==================================================================
r16: scan chains ordered by clock leaf (stopped at global routing)
==================================================================

The routed block of run r12 fills 55.51% of the fixed core against 54%
within a point. Of its 2,223 hold delay cells, 1,266 sit on paths into
scan inputs (SI), and 1,405 of the 1,853 scan connections behind hold cells
join flops on different clock leaf nets: ``flow/scan.tcl`` stitches the
chains by rough placement before the tree exists, so that a chain's
consecutive flops often hang on different leaves, and the QN-to-SI path
then carries the skew between the two leaves.

This run reordered the chains once the tree stood. A new file,
``flow/scan_reorder.tcl``, sourced by ``flow/cts_repair.tcl`` before its
repair, keeps each chain's flops and its first and last flop, visits the
chain's leaf groups nearest first (the first flop's leaf first, the last
flop's leaf last), walks each group nearest neighbour first, stitches
each SI to the QN net of the flop before it and writes the chain list
again. It took run r14's clock tree database (``4_1_cts.odb``, hard-linked
into ``build/cpe_r16``) through the repair and global routing stages at
6 threads, beside run r14, whose same stages ran at 8 threads. The thread
count differs, so small differences in the repairs are not all the
reorder's.

The stage's own line::

    scan chains by clock leaf: 9659 leaf crossings before, 1721 after; 0 unloaded buffer nets removed

=================================== ============= ==============
global routing, SS and FF           run r14       run r16
=================================== ============= ==============
connections across clock leaves     9,659         1,721
hold delay cells (HB*)              1,171 (119.5) 718 (73.3 um2)
cells and taps, um2                 23,784.9      23,740.6
utilization, cells, taps and macros 55.20%        55.11%
setup at SS, global-route estimate  +20.3 ps      +0.9 ps
hold at FF, global-route estimate   -1.4 ps       -2.1 ps
wire length, global routes          1,318,909 um  1,312,065 um
overflow                            0             0
=================================== ============= ==============

The reorder took 453 hold cells (46 um2, 0.09 points) off the global
routes: the class misses by far, since 0.51 points are over. The ECO adds
about as many hold cells again on extracted wires (r12: 2,223 at the end),
so the whole gain may be near twice this, which this run did not reach.
Setup on the global-route estimate fell to +0.9 ps, on the input port path
``m_cand_tready`` to ``u_core.u_egress.cand_free[2]``, which carries a hold
cell (``HB4xp67``, 78.6 ps) that r14's global routing did not put there;
r14's worst was ``south_ready`` at +20.3 ps. The change was not taken into
the flow; it is kept as ``runs/r16_scan_by_leaf.patch``, against commit
``83fc3f8``.

The census figures come from the databases by an OpenROAD session that
sums every non-filler instance's master area (taps included) and the
macros over the core.
