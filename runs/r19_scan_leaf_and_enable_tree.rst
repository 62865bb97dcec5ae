=========================================================================
r19: scan chains by clock leaf and a scan enable tree, together (ECO)
=========================================================================

Runs r16 and r17 each took one change to global routing: the chains
reordered by clock leaf after the tree (0.09 points less) and a scan
enable tree of 16-flop leaves (0.19 points less). This run applied both
kept patches, ``runs/r16_scan_by_leaf.patch`` and
``runs/r17_scan_enable_tree.patch``, to commit ``9f3ed95`` in a separate
checkout, and took run r14's power grid database (``2_4_pdn.odb`` and the
synthesized netlist) through scan, placement, the tree, repair and global
routing at the Makefile's thread counts, beside run r18, then through
detailed routing, fill, extraction and the ECO of commit ``c51e898``, the
flow of run r18, its detailed route, fill and the final stage. No
``signoff`` run was made on it.

The stages' own lines::

    scan_en: 1649 buffers, 16 on the port
    scan chains by clock leaf: 9201 leaf crossings before, 1662 after; 0 unloaded buffer nets removed
    [INFO RSZ-0038] Inserted 170 buffers in 96 nets.
    [INFO RSZ-0032] Inserted 272 hold buffers.

Census of the global-routed databases by class, from the instances'
names and masters (hold delay cells ``HB*``, split by whether their
output reaches a scan input through buffers and delay cells):

===================================== ============= =============
global routing                        run r14       run r19
===================================== ============= =============
hold delay cells on scan-in paths     622 (63.5)    136 (13.9 um2)
hold delay cells on functional paths  549 (56.0)    440 (44.9 um2)
fanout repair buffers (``fanout*``)   7,274 (560.1) 5,558 (435.8 um2)
slew repair buffers (``load_slew*``)  1,108 (213.0) 1,072 (206.0 um2)
wire repair buffers (``wire*``)       1,580 (303.6) 1,591 (310.3 um2)
cells and taps, um2                   23,784.9      23,641.8
utilization, cells, taps and macros   55.20%        54.93%
setup at SS, global-route estimate    +20.3 ps      +31.5 ps
hold at SS, FF, global-route estimate -0.2, -1.4 ps +0.3, 0.0 ps
wire length, global routes            1,318,909 um  1,326,380 um
===================================== ============= =============

Together the two changes take 0.27 points off at global routing, about
the sum of r16's and r17's. The ECO then adds half as many cells as in
r14 (671 and 3 resized, against 1,324 and 6), since the chains now cross
fewer clock leaves::

    ECO cells: added 671 resized 3 moved 0 removed 0, clock sinks moved: 1
    [INFO RSZ-0038] Inserted 274 buffers in 258 nets.
    [INFO GRT-0009] rerouting 794 nets.

===================================== ============= =============
after the ECO                         run r14       run r19
===================================== ============= =============
hold delay cells on scan-in paths     1,266 (129.2) 252 (25.7 um2)
hold delay cells on functional paths  957 (97.7)    714 (72.9 um2)
wire repair buffers (``wire*``)       1,844 (358.0) 1,859 (368.8 um2)
cells and taps, um2                   23,947.9      23,743.5
utilization, cells, taps and macros   55.51%        55.12%
ECO estimate, setup at SS             +8.0 ps       -11.4 ps
ECO estimate, hold at SS, FF          -0.1, +1.0 ps +0.3, +0.5 ps
ECO route, wire, vias, violations     1,074,065 um, 1,061,579 um,
                                      1,836,355, 0  1,817,720, 0
final stage, setup at SS              +9.9 ps       +20.8 ps
final stage, hold at SS, FF           +3.1, +1.4 ps +4.6, -1.9 ps
final stage, pins over the slew limit none          2 (333.3 ps)
===================================== ============= =============

The two changes take 0.39 points off the routed block, and leave it 0.12
points over the check's window (55%) and 0.22 over the 54.9% aimed at.
The class still misses. The ECO's estimate on the new global routes read
-11.4 ps of setup, but the final stage's extraction gives +20.8 ps, 10.9
ps more than r14. Hold at FF, though, misses by 1.9 ps in the final
stage, where the ECO's repair had left +3.5 ps on its estimate, so the
routed block of this run is not a candidate as it stands: the hold miss
would need an ECO round of its own. The final stage also reports two
pins over the 320 ps slew limit at SS, ``u_datapath.source_s4[36]`` (D,
333.3 ps) and ``_201300_/Y`` (324.2 ps), which this record left out when
it was first written; they too would need that round. The long-wire
buffers and the
functional hold cells are now the largest classes that the ECO adds.
The layout picture is ``r19_cpe_final.png``.
