======================================================
r36: two Vt swaps on r35's routed block for a hold miss
======================================================

Run r35 (``runs/r35_port_eco.rst``) missed hold at FF by 1.0 ps in
``signoff`` on the port path from ``s_luma_tvalid`` to the luma ready
register, whose port path the last ECO round had expanded. The flow read
+4.2 ps there. ``signoff`` takes the input delay from a register that it
clocks 5.3 ps earlier, so the flow's 2 ps hold margin did not cover it.

The path is short and already routed, so a repair that keeps the wires
was chosen: two cells that lie on this path alone take a slower flavour
of the same size and pin shapes. ``flow/vt_swap.tcl`` (commit ``9c50364``)
reads the list ``runs/r36_hold_swaps.txt``, refuses a master whose size
or pin shapes differ, and writes ``6_8_vt.odb``; the final stage then
reads it (``FINAL_FROM=6_8_vt``).

============================ ======================= =====================
instance                     r35                     r36
============================ ======================= =====================
``port_eco_select_39``       ``AO22x1_ASAP7_75t_SL`` ``AO22x1_ASAP7_75t_L``
``hold32755``                ``HB1xp67_ASAP7_75t_L`` ``HB1xp67_ASAP7_75t_R``
============================ ======================= =====================

Before the run, the stage was given ``AO22x2_ASAP7_75t_L`` for the first
cell and stopped as it should::

    FAIL: vt swap: AO22x2_ASAP7_75t_L differs from AO22x1_ASAP7_75t_SL in size or pin shapes

Run
===

The run used r35's build folder, with a checkout of commit ``325c54b`` and
the stage and list of ``9c50364`` added, on the machine of r35 (15 cores,
47 GB). The RTL and the flow before the swap are r35's (RTL of commit
``b529293``), so the block has neither the held ``ROW_NEXT`` write nor the
SLVT clock gate of later commits.

=================== ======= ======== =========================================
stage               time, s peak, GB result
=================== ======= ======== =========================================
Vt swap             342     --       2 instances; setup +8.4 ps, hold +2.3 and +2.4 ps on r35's extraction
final stage         876     7.2      on its extraction: setup +8.4 ps, hold +2.3 and +2.4 ps
=================== ======= ======== =========================================

Slacks are the stages' own, setup at SS and hold at SS and FF.

Sign-off and own checks
=======================

``make signoff SIGNOFF_RUN=r36 SIGNOFF_ARGS=--record`` started at 10:37
UTC. The block's run ended after 9,342 s::

    FAIL  slack        36 of 37 items passed, 4216 s
            fail pending/setup/func/SS: nothing fails under the pending row cpe:slack:setup/func/SS: remove the row
    SIGNOFF FAIL cpe (not signed off): 26 passed; failed: slack; open: rtl;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every timing item passes. The one failed item asks for the removal of
r33's setup row from ``signoff/pending``, which this commit makes.

======================== ========================= =========================
figure                   r35 (``signoff``)         r36 (``signoff``)
======================== ========================= =========================
setup at SS              passes                    +2.2 ps, ``s_luma_tvalid`` to ``in_ctu[5]``
hold at FF               -1.0 ps, to the ready     +1.1 ps, ``m_cand_tready`` to ``u_core.u_egress.cand_data[21]``
                         register
cell area                23,436 um2                23,436 um2
power at TT              --                        128.1 mW
======================== ========================= =========================

``signoff`` times setup at SS 6.2 ps tighter than the flow on this
endpoint. ``rtl`` stays open as for r33 (4,352 of 24,882 registers' next
states and 18 macro inputs differ, 1,174 of the RTL's registers without a
partner). ``--record`` wrote the block's figures to ``runs/signoff.csv``
in the run's checkout; that file is not committed, because it holds
release 1.0's record.

The own checks gave r35's results: ``clock-report`` fails on skew at SS
(85.1 ps against 80), and ``clock-coverage-final``, ``pin-offsets``,
``utilization`` (54.98%, SLVT 4.2%), ``scan-sim``, both reset
simulations, ``liberty-check``, ``handoff-sdc-check`` and
``pair-flat-timing`` (SS setup +36.0 ps) pass.

The pair's ``signoff`` run was stopped by the end of the session after
25 checks had passed (420 s). ``levels`` and the remaining checks had
not ended, and ``levels`` would fail on the block's FAIL.

Not run
=======

The RTL of commits ``a74a114`` and ``b138cdb`` has no layout here. Its
layout is run r37. The build folder of this run is under ``/var/cache``
and is not committed.
