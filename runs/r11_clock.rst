==============================================
r11: clock sinks and handoff leaves in the ECO
==============================================

Run r10 left two clock misses for ``make clock-report``: skew 81.9 ps at SS
against 80, and the 83 handoff registers spread 12.3 ps at SS and 10.4 ps
at TT against 10. This run tried a fix for both in the ECO, on r10's input
(r09's filled route, hard-linked into ``build/cpe_r11``), at the flow's
thread counts. It stopped at the final stage and the own checks; no
``signoff`` run was made on it.

Cause
=====

On r10's final database and SPEF at SS, one register,
``u_core.u_egress.m_pred_tdata[123]``, hangs on
``clknet_5_30__leaf_clk_root``, a net that feeds eight leaf buffers. It
skips the leaf level and is clocked about 20 ps before the next earliest
of the 24,101 ``clk`` registers (mid-point latencies 237.6 ps against
257.4 ps). It alone makes the skew a miss, and it is also the register
that sets sign-off's port skew figure (46.4 ps against 50).

The handoff registers hang on four leaf buffers of their own tree:

============================ ========== ================= ===================
leaf                         registers  mean arrival, SS  leaf input, output
============================ ========== ================= ===================
``clk_handoff_leaf_north_0`` 21         279.3 ps          251.5, 276.1 ps
``clk_handoff_leaf_north_1`` 21         271.9 ps          248.3, 269.8 ps
``clk_handoff_leaf_south_0`` 20         280.9 ps          258.1, 278.9 ps
``clk_handoff_leaf_south_1`` 21         281.6 ps          258.1, 279.5 ps
============================ ========== ================= ===================

``north_1`` runs 9 ps ahead of the other three. Swapped for each of nine
buffers in an STA session on r10's final database (the SPEF unchanged),
the spread at SS, TT and FF was:

======================== ===== ===== =====
``north_1`` as           SS    TT    FF
======================== ===== ===== =====
``BUFx12f`` SLVT (built) 12.3  10.4  9.0
``BUFx12f`` LVT          8.0   7.7   7.3
``BUFx10`` SLVT          7.2   6.6   5.9
``BUFx8`` SLVT           6.0   4.8   3.8
``BUFx10`` LVT           5.9   4.7   4.0
``BUFx12`` SLVT          6.0   5.4   4.8
======================== ===== ===== =====

Fix
===

The ECO now, after reading the SPEF and the constraints and before any
wire estimate:

- moves each register that hangs on a clock net that also feeds a clock
  buffer to the net of the nearest leaf buffer of its tree
  (``m_pred_tdata[123]`` to ``clknet_leaf_240_clk_root``, 44.0 um away),
- gives each handoff leaf the buffer, of nine sizes and thresholds, that
  leaves the least spread at SS (``north_1`` became ``BUFx12`` SLVT, 12.8 to
  7.1 ps on the filled route),
- and only then estimates every net on its global route and reads the
  SPEF over it.

The first attempt made the edits after the estimate, and ``repair_design``
stopped with ``[ERROR EST-0104] inconsistent parasitics state``. A second
estimate after the edits did not clear it; edits made before the first
estimate do not raise it.

Results
=======

============================== =================== ===================
figure                         r10                 r11
============================== =================== ===================
ECO slew margin                10 ps               10 ps
cells added by the ECO         1,073               1,071
setup at SS, final stage       +19.5 ps            +14.9 ps
hold at SS and FF, final stage +2.1, +2.1 ps       +1.3, +2.4 ps
pins over the slew limit at SS 0                   3 (323.2 ps)
clock skew at SS, TT, FF       81.9, 72.0, 68.7 ps 62.5, 61.0, 62.7 ps
handoff spread at SS, TT, FF   12.3, 10.4, 9.0 ps  9.7, 7.7, 6.2 ps
============================== =================== ===================

r11 passes the clock report at every corner, with the handoff spread
0.3 ps inside its limit at SS: the route after the ECO took 2.6 ps of the
7.1 ps that the balance had left. Its final stage found three pins over the
slew limit by up to 3.2 ps, which the 10 ps margin of the ECO's slew repair
on the estimate did not cover.

r11b repeated the ECO with a 20 ps margin. Its slew repair found 62 nets
on the estimate and added 76 buffers (18 at 10 ps), and the ECO added
1,131 cells in all. Its first detailed route was killed by the kernel for
want of memory (27.7 GB, beside the pair's sign-off run and a deck run);
the second ran clean in 30 minutes.

=============================== ====================
figure, r11b                    value
=============================== ====================
setup at SS, final stage        +15.5 ps
hold at SS and FF, final stage  +0.0, +1.3 ps
pins over the slew limit at SS  6 (worst 323.7 ps)
clock skew at SS, TT, FF        61.3, 58.6, 60.2 ps
handoff spread at SS, TT, FF    9.4, 7.4, 5.9 ps
=============================== ====================

The wider margin did not help: the same three pins are over again, with
three more. All six are loads of two input port buffers
(``input21655`` and ``input21632``, ``BUFx4``, four or five loads each),
whose nets the ECO did not change. Their SPEF came from the route before
the ECO, and the detailed route of every net along the kept guides
lengthened them. r10, without the clock edits, left them under the limit.
The margin is back at 10 ps, and the cause is open: the next step is to
time the slew of the port buffers' nets after the ECO's route and size
those buffers in a second, scripted round.

Neither run had a ``signoff`` run. The checks that they change (slack,
electrical, clocks and the port skew) are judged next by the release run.
