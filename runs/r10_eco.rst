======================================================
r10: port budgets read after the SPEF, and early views
======================================================

The ECO, final stage and views of run r09, run again on r09's filled
route (``6_1_fill.odb`` and its SPEF, unchanged) with the flow of commit
``a3cee1b`` and the views of ``7ef1f78``. Both ``signoff`` runs were made
with ``--record``.

Cause of r09's setup miss
=========================

r09 missed setup by 4.8 ps at SS on 17 endpoints from the ``m_cand_tready``
port, where its ECO and final stage had read +14.1 ps. The port budgets
count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks when the SDC is read. The flow read the SDC as
each session started, before the SPEF, so the pick was made on a clock
tree without wires. Timed on r09's final database and SPEF:

================================ ===================================== ============ ============
session                          register picked                       off the SS   off the FF
                                                                        mean, ps     mean, ps
================================ ===================================== ============ ============
slow corner, SDC before SPEF     ``u_lane.base_s2[10]`` (row 3)        +8.9         -3.6
slow and fast, SDC before SPEF   ``u_region_store.build_dy[119]``      -16.8        -4.9
slow and fast, SDC after SPEF    nearest at both corners               -2.9         +2.8
================================ ===================================== ============ ============

The figures are the registers' mid-point latencies against the mean of all
24,101 ``clk`` registers (273.2 ps at SS, 178.1 ps at FF), from sessions of
one corner each with the SPEF. The last row is the best that any register
offers at both corners (``u_front.u_region_store.rr_left[144]`` among
others); the register that the rule picked in that session was not
printed by name. The second row is
the ECO's and the final stage's session: with the reference 16.8 ps early,
the ``m_cand_tready`` paths read 17 ps better than in sign-off, which picks
after reading the SPEF, one corner at a time. The hold buffers that the
ECO put on that input at FF therefore looked free. The first row explains
r09's -14.3 ps with the slow corner alone.

The ECO and the final stage now read the SDC after the SPEF. The earlier
stages still read it before their wire estimate; their pick is off by the
same order, which their 60 ps setup margin covers.

ECO
===

========================== ============ ============ ============
figure, ps                 extracted    after ECO    final stage
========================== ============ ============ ============
setup at SS                +20.3        +17.9        +19.5
hold at SS                 -8.1         +6.1         +2.1
hold at FF                 -9.0         +6.0         +2.1
pins over the slew limit   22 (361.5)   0            0
========================== ============ ============ ============

All three columns are the flow's own figures with the SDC read after the
SPEF. The ECO added 1,073 cells (18 buffers of the slew repair, the rest
delay buffers for 1,104 hold endpoints within the 6 ps margin) and resized
5. The last slew repair, after the second hold pass, found nothing left on
the estimate. The detailed route along the kept guides took 34 minutes at
12 threads with no violation, on 1,073,833 um of wire.

Sign-off of the block
=====================

``signoff run signoff/cpe.toml -j 8 --record`` on the final database took
1 hour 52 minutes beside the views, the own checks and a CI run, and
ended ``SIGNOFF PASS cpe: 28 passed``. It renewed the block's rows of
``runs/signoff.csv``, which had held r06's figures.

============================ ================= =======================
figure                       r09               r10
============================ ================= =======================
setup at SS, ``func``        -4.8 ps           +15.9 ps
worst setup path from        ``m_cand_tready`` ``m_pred_tready``
hold at SS and FF            +1.8, +1.2 ps     +2.1, +2.1 ps (TT +3.0)
pins over the slew limit, SS 5 (353.3 ps)      0 (worst 311.2 ps)
port registers' clock, SS    not read          46.4 ps (at most 50)
cells, routed                160,122           160,114
power at TT, workload        128.3 mW          128.3 mW
IR drop, VSS and VDD         passed            1.27%, 1.11%
verdict                      FAIL              PASS
============================ ================= =======================

The flow's final stage read +19.5 ps of setup and +2.1 ps of hold at SS
and FF, so with the budgets picked after the SPEF the flow and sign-off
now agree within 3.6 ps on setup. The register that sets the port skew
figure, ``u_core.u_egress.m_pred_tdata[123]``, is the one that the clock
report finds 20 ps ahead of all others (run r11).

Own checks
==========

=========================== ====================================================
check                       result
=========================== ====================================================
``make liberty-check``      pass: every port within 0.0 ps at SS and FF, with
                            the early views read for min analysis; its test
                            fails, as it should, with the late view read for
                            both (308 checks over at SS)
``make handoff-sdc-check``  pass: ``func`` within 0.04 ps on 2,634 figures,
                            ``shift`` within 0.04 ps on 2,606
``make pair-flat-timing``   pass at SS and FF; handoff hold +165.0 ps at SS and
                            +40.7 ps at FF with the lower copy's clock 80 ps late
``make pin-offsets``        pass: 66 pairs on M5
``make scan-sim``           pass: 16 chains
``make reset-sim``,         pass on the RTL and the routed netlist
``reset-sim-netlist``
``make utilization``        FAIL: 55.41% against 54 within 1; SLVT 4.7%
``make clock-report``       FAIL: skew 81.9 ps at SS; handoff spread 12.3 ps at SS
                            and 10.4 at TT (9.0 at FF)
=========================== ====================================================

Sign-off of the pair
====================

The views were written again (``make views VIEW_RUN=r10``) and the pair
laid out on them (``make pair-gds``). Its ``signoff run
signoff/cpe_pair.toml -j 8 --record`` started once the block had passed,
took 59 minutes, and ended ``SIGNOFF FAIL cpe_pair: 27 passed; failed:
ir``. The level check passed on the block's passing run of the same GDS.
Setup through the views is +60.9 ps and hold +15.8 ps (r09: +36.9 and
+15.5), and the run renewed the pair's rows of ``runs/signoff.csv``::

    FAIL  ir           0 of 2 items passed, 226 s
            fail drop/VDD: 2.7726 % (at most 1), 19.4 mV at u_row1 (105.248, 136.224)
            fail drop/VSS: 2.6131 % (at most 1), 18.3 mV at u_row0 (105.248, 404.064)

r09's run had read 0.26%, because the copies then drew no power: the
block's own run had not passed. Now each copy draws the block's 128.3 mW,
and the pair's M8 pairs (0.48 um every 2.4 um) and 1.6 um M9 straps spread
it from the 40 um checkerboard of bumps. A pair laid out with M8 pairs
every 1.44 um and 3 um M9 straps (the widest that the wide-metal spacing
of 1 um allows at an 8 um pitch; a wider M8 pair no longer fits the north
and south strips) read 1.48% on VDD and 1.49% on VSS in ``signoff run
--only ir``, and passed placement, grid, routing, LVS and DRC in a run of
those checks alone. The flow now builds that grid. Its full sign-off run
is still to be made. The pending row was added while the pair's run was going, so
that run counts the miss as a failure, not as open.

Views and the Liberty check
===========================

The model's clock-to-output arcs come from the latest arrival. The block's
earliest arrival at an output is about 5% shorter beyond the derates,
because min analysis takes the cells' smaller pin capacitance on the clock
tree and the data path::

    m_cand_tdata[10], SS, no derates   max    min
    clock network delay                278.9  260.9 ps
    cand_data[10] CLK to QN             82.2   79.9
    arrival at the port                431.1  407.4

A second, equal arc in the same view does not help, since OpenSTA keeps
only one of two equal timing groups (the first attempt of this run left
the Liberty check unchanged). The views now include an early view at each
corner whose clock-to-output tables are moved to the earliest arrival.

Pictures
========

``r10_cpe_final.png``: the routed block without its fillers (macros
magenta, flops orange, other cells blue, SLVT red, clock buffers cyan).
