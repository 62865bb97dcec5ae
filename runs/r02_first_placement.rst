=================================
r02: first placement of the block
=================================

The full RTL (commit ``df81890``, 139,814 synthesized cells) was taken
through the project's own stages to a legal placement: floorplan from the
committed outline (187.272 x 244.080 um core), pins by query, the eight
macros against the north and south edges, the grid, taps, sixteen scan
chains stitched by location, timing-driven global placement, repair of
slew and capacitance in LVT, detailed placement and setup repair with SLVT
allowed on the worst 5% of the violating endpoints. Timing is at SS with
the ``func`` SDC, 5% derates, 30 ps uncertainty and estimated wires.

The first attempt on this netlist kept the 9,402 synthesis buffers. They
formed chains of ten-fanout BUFx2 cells, 10 to 13 deep, which alone took
800 to 1000 ps on the worst paths, and global placement ran for 50 minutes
with a worst slack of -529 ps. The floorplan stage now removes them and
lets repair build the trees, and timing-driven global placement reweights
nets once, at 30% overflow.

From the stage log::

    worst slack max -227.0
    tns max -239648.0
    cells: 134052 (without buffers 129515), SLVT: 2873 (2.1%)
    utilization: 56.15% (cells, taps and macros over the core)

================================== ================ ================
figure                             first attempt    this run
================================== ================ ================
worst setup slack at SS, ps        -529 (global)    -227
total negative slack, ns           -497 (global)    -240
placed cells                                          134,052
utilization (cells, taps, macros)                     56.15%
SLVT share                                            2.1%
scan chains                                           15 x 1,319-1,320 clk, 1 x 180 hclk
global placement time              50 min           19 min
================================== ================ ================

Worst endpoints by unit, after repair:

========================================== ========== ==========
endpoint group                             worst, ps  endpoints
========================================== ========== ==========
``u_datapath.u_fusion.prediction``         -227       187
``u_datapath`` SATD lanes                  -226       175
``u_datapath`` prediction lanes            -225       817
``u_core.u_egress.u_pred_fifo``            -221       234
``u_front.u_gradient`` top-two tracking    -204       38 
``u_front.u_region_store`` D1 and D2       -201       126
``u_core.u_cost``                          -201       179
``u_core.u_reference.u_linear_model``      -187       9
========================================== ========== ==========

The datapath's worst stages hold 20 to 25 cells of logic: the fusion
weight decode fans out from ``sub_y_s3`` into the blend adder, the SATD
lane adds a whole Hadamard row and its carry in one stage, and the lane
stage after the filter phase decode holds a three-operand sum with a ripple
of MAJ cells. These need another pipeline stage each, which the latency
budget allows (80 of 84 cycles). The egress prediction FIFO writes its
whole store from the wide ``pred_*`` bus through one select, and the cost
unit adds the rate product and compares in one cycle. Repair worked on only
5% of the endpoints, so the paths between -100 and -200 ps may partly yield
to a full repair, and the rest to the same kind of RTL split.

The placement is 2 points over the 54% of the floorplan because repair
added 4,500 buffers and resized cells. The placement target, a worst slack
no worse than -50 ps (5% of the period), is not met. Not run here: clock
tree, routing and any sign-off check beyond the early run.

.. image:: r02_first_placement.png
   :width: 400
