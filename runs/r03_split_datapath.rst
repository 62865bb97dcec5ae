=============================================
r03: placement with the split datapath stages
=============================================

Run r02 left the fusion blend, the SATD row sum and the lane filter sum at
-227 to -225 ps, each 20 to 25 cells deep. Commit ``59669aa`` gave each of
them one more register (``PRED_LATENCY`` 5 to 7, ``SATD_LATENCY`` 11 to 14),
which keeps the latency at 83 of 84 cycles. The 3,000 added flops took the
committed core to 57% utilization, so commit ``413dad7`` sized the outline
again from the netlist (192.456 x 250.560 um, 53.8%). Global placement is
timing-driven without the extra net reweighting of r02. Everything else is
as in r02: SS, ``func`` SDC, 5% derates, 30 ps uncertainty, estimated
wires, setup repair with SLVT on the worst 5% of violating endpoints.

From the stage log::

    worst slack max -25.0
    tns max -1632.4
    cells: 139831 (without buffers 135168), SLVT: 1967 (1.4%)
    utilization: 56.13% (cells, taps and macros over the core)

============================== ============ ============
figure                         r02          r03
============================== ============ ============
worst setup slack at SS, ps    -227         -25
total negative slack, ns       -240         -1.6
placed cells                   134,052      139,831
utilization                    56.15%       56.13%
SLVT share                     2.1%         1.4%
placed cell area, um2          20,706       22,216
============================== ============ ============

The worst endpoints are now spread over the units, each about 20 ps short:
the ranker's list entries (-25 ps), the ingress's staged right column
(-21 ps), the SATD lanes (-21 ps) and the cost unit's rate product (-21 ps).
The placed worst slack is within 5% of the period. Hold, the clock tree and
routed timing are not run.

.. image:: r03_split_datapath.png
   :width: 400
