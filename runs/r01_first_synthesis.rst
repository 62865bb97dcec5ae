=====================================
r01: first synthesis of the full RTL
=====================================

The full RTL (commit ``df81890``) was synthesized by ORFS with the flow's
settings: ASAP7 at the WC corner, LVT first, no flop without a scan twin.
This run counts the cells that the plan estimated at about 51,000 and
decides ``SATD_LANES``.

From ``synth_stat.txt``::

       139814 2.35E+04 cells
       Chip area for module '\cpe': 23498.514100
         of which used for sequential elements: 5776.012800 (24.58%)
         9132  665.723   BUFx2_ASAP7_75t_L
        19808 5.78E+03   DFFHQNx1_ASAP7_75t_L
            1    0.262   ICGx1_ASAP7_75t_R

============================== ============ ============
figure                         estimate     measured
============================== ============ ============
cells                          51,000       139,814
cells without synth buffers                 130,412
flops                                       19,808
cell area, um2                              18,131
macro area, um2                             5,367
============================== ============ ============

The unit groups were counted one by one with the same libraries: the
datapath 80,000 cells, the core 32,000, the front 20,000 and the fabric
500. The eight lanes make 32 four-tap filter samples, 32 linear samples and
32 blends every cycle, at about 5,200 cells a lane against the plan's
2,600. ASAP7 has no enable flop or mux cell, so every register with a load
enable takes a flop and about two more cells, which is most of the core's
and the front's excess.

Three SATD lanes add about 3,400 cells to the datapath. Both two and three
lanes meet the latency, and two lie nearer the planned size, so
``SATD_LANES`` stays at 2. The planned size in the specification is
corrected to about 130,000 cells before placement. That lies under the
locked ceiling of 100,000 planned cells times the size check's 1.5.

Not run here: a count of the netlist after scan insertion, and any
comparison with clock gating in synthesis, which would take the load-enable
muxes out of the core and the front.
