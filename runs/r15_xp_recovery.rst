=======================================================================
r15: area recovery with the fractional-drive cells in the ECO (stopped)
=======================================================================

The routed block fills 55.51% of the fixed core against 54% within a
point (runs r12 and r14). Power recovery in the ECO gave back 0.1% of the
cell area in run r13, and most logic stands at its smallest allowed size:
the layout bars every fractional-drive cell (``*xp*``, ``*x1p*``), as the
platform does. Those cells are much smaller: ``NAND2xp5`` is 0.216 um wide
against 0.324 for ``NAND2x1``, ``AOI21xp5`` 0.270 against 0.432,
``NAND3xp33`` 0.270 against 0.594.

A probe on run r14's repaired placement (``4_2_repair.odb``, placement
estimate, SS and FF) freed the LVT and SLVT ``*xp*`` cells, the delay cells
still barred, for ``repair_timing -recover_power 100 -setup_margin 10``::

    Iteration |   Area    |  Resized |   WNS    | Endpt
            0 |     +0.0% |        0 |   13.820 | u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D
        final |     -1.5% |    17819 |    6.911 | u_core.u_reference.slot_cr[0][9]$_DFFE_PP_/D

It took 434 um2 of cells (23,252 to 22,818 um2, 0.82 points of the core),
mostly to ``INVxp33`` (5,415), ``AOI21xp33`` (4,359), ``NAND2xp33``
(1,855), ``NOR2xp33`` (922) and the ``xp5`` XOR and XNOR cells. The same
probe with ``-setup_margin 60`` gave the same lines to the digit, so the
margin did not bind there.

This run put the same step into the ECO, where the wires are extracted:
after the ECO's last hold repair of commit ``83fc3f8``, the ``*xp*`` LVT
and SLVT cells freed (``AREA_CELLS``), the delay cells barred,
``repair_timing -recover_power 100 -setup_margin 10``, then a hold repair
and the ECO's last slew repair as before. It ran on run r14's filled route
and SPEF (hard-linked into ``build/cpe_r15``) at 7 threads, and was
stopped after the ECO stage, before its route.

The recovery's own lines::

    Iteration |   Area    |  Resized |   WNS    | Endpt
            0 |     +0.0% |        0 |   11.521 | u_core.u_reference.iss_dy[24]$_DFF_P_/D
    [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
        final |     -0.1% |     6966 |    4.463 | u_datapath.g_row[0].g_component[0].u_lane.base_s2[17]$_DFF_P_/D

and after it::

    [INFO RSZ-0046] Found 32 endpoints with hold violations.
    [INFO RSZ-0039] Resized 356 instances.
    [INFO RSZ-0038] Inserted 459 buffers in 393 nets.

=================================== ============= =================
ECO, extracted and estimated wires  run r14       run r15
=================================== ============= =================
cells and taps, um2                 23,947.9      23,967.8
hold delay cells (HB*)              2,223 (226.9) 2,856 (277.7 um2)
utilization, cells, taps and macros 55.51%        55.54%
setup at SS                         +11.5 ps      +4.4 ps
hold at SS and FF                   +6.1, +6.0 ps +6.4, +1.8 ps
ECO cells added, resized            1,324, 6      1,813, 6,052
=================================== ============= =================

On the routed block the slack is too thin for the recovery: it stopped
after 500 tries in a row yielded negative slack, and the cells it did
shrink drove nets that the last slew repair then buffered (459 buffers)
and paths that took 633 more delay cells. The ECO came out 20 um2 larger
than r14's, with 7 ps less setup slack and hold at FF under the 6 ps
margin. The class misses. The ECO and ``flow/settings.mk`` are unchanged;
the change is kept as ``runs/r15_xp_recovery.patch``, against commit
``83fc3f8``.
Whether the placement's 0.82 points survive to the routed block, with
the slew and hold repairs that the weaker cells call for, was not run.
