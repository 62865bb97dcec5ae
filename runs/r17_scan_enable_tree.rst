=========================================================================
r17: scan enable tree within the fanout limit (stopped at global routing)
=========================================================================

Run r14's global routing stage found 771 fanout violations and put 1,915
buffers on 811 nets, 0.6% of the cell area::

    [INFO RSZ-0034] Found 77 slew violations.
    [INFO RSZ-0035] Found 771 fanout violations.
    [INFO RSZ-0038] Inserted 1915 buffers in 811 nets.

A census of nets over 16 loads on r14's placed, tree and repaired
databases names their drivers: 756 are the leaf buffers of the scan enable
tree, which ``flow/scan.tcl`` gives 32 flops each, and 15 are its chain
buffers. The placement's repair leaves them alone, since ``scan_en`` is
held at 0 by case analysis there; global routing frees it for hold repair
of the chains, and its repair then splits every one of them against the
fanout limit of 16 (``MAX_FANOUT``).

This run built the tree within the limit instead: a ``BUFx2`` leaf for
every 16 consecutive flops of a chain, a ``BUFx4`` branch for every 16
leaves and a ``BUFx4`` for each chain, 1,649 buffers in place of 772. It
took run r14's power grid database (``2_4_pdn.odb`` and the synthesized
netlist, copied into a separate checkout with this change alone) through
scan, placement, the tree, repair and global routing at 4 threads, beside
run r14, whose same stages ran at 8. The thread count differs, so small
differences in the repairs are not all the tree's.

=================================== ============= ===============
stage, figure                       run r14       run r17
=================================== ============= ===============
placement: cells and taps, um2      23,128.5      23,179.8
placement: utilization              53.96%        54.06%
global routing: fanout violations   771           0
global routing: buffers of repair   1,915         151
global routing: hold delay cells    1,171 (119.5) 999 (102.0 um2)
global routing: cells and taps, um2 23,784.9      23,685.0
global routing: utilization         55.20%        55.01%
setup at SS, global-route estimate  +20.3 ps      +17.2 ps
hold at FF, global-route estimate   -1.4 ps       -1.5 ps
wire length, global routes          1,318,909 um  1,329,454 um
overflow                            0             0
=================================== ============= ===============

The tree costs 0.10 points at placement and saves 0.29 at global
routing, 0.19 points in all, against 0.51 over: the class misses. The
ECO on extracted wires added 0.31 points after r14's global routing
(1,052 hold delay cells and 265 long-wire buffers), which this run did
not reach. The change was not taken into the flow; it is kept as
``runs/r17_scan_enable_tree.patch``, against commit ``83fc3f8``. The census figures
come from the databases, as in run r16.
