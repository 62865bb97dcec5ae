=========================================================
r13: power and area recovery in the ECO (stopped, failed)
=========================================================

The routed block of run r12 fills 55.51% of the fixed core against 54%
within a point: 0.51 points, about 270 um2, are over. This run tried to
win them back by downsizing in the ECO. It took r12's input (run r09's
filled route, hard-linked into ``build/cpe_r13``) through a copy of the
ECO of commit ``c90d9a6`` with three lines added after the last hold
repair:

    repair_timing -recover_power 100 -setup_margin $::env(ECO_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5   (HOLD_CELLS freed)

It ran at 8 threads beside the pair's ``signoff`` run, and was stopped in
the ECO, before any route, once the recovery had reported.

The recovery's own lines::

    Iteration |   Area    |  Resized |   WNS    | Endpt
            0 |     +0.0% |        0 |   11.521 | u_core.u_reference.iss_dy[24]$_DFF_P_/D
    [INFO RSZ-0142] 500 successive tries yielded negative slack. Ending power recovery
        final |     -0.1% |     6521 |    4.411 | u_datapath.g_row[0].g_component[0].u_lane.base_s2[17]$_DFF_P_/D
    [INFO RSZ-0141] Resized 6521 instances.
    [INFO RSZ-0032] Inserted 31 hold buffers.

============================== ============= =================
ECO estimate                   r12           r13
============================== ============= =================
setup at SS after the repairs  +11.5 ps      +4.4 ps
hold at SS and FF              +6.1, +6.0 ps +6.1, +6.0 ps
area recovered                               0.1% (about 30 um2)
============================== ============= =================

It resized 6,521 cells, mostly between threshold flavours of one size,
which leaves their area unchanged, and gave back about a tenth of what is
over, for 7 ps of setup slack and 31 more hold buffers. The platform keeps
the fractional-drive cells (``*xp*``) out of use, so most logic already
stands at its smallest allowed size. The idea was dropped and the flow is
unchanged. The area over the limit is mostly the 2,223 hold delay cells
(226.9 um2) and the ECO's 265 long-wire buffers (the buffers' area grew
by 44 um2 from r11b to r12), which the block needs for hold and slew.
