====================================================================
r35: the last ECO round again on r33's route, with the port step mended
====================================================================

Run r33 (``runs/r33_new_rtl.rst``) missed setup in ``signoff`` by 2.7 ps
at SS on ``s_luma_tvalid`` to ``u_front.u_downsampler.in_ctu[6]``. Its
last ECO round had expanded two port paths by the port's buffered net,
and the selector beside ``in_ctu[7]`` hung a 170 um branch on that net
next to the port. Commit ``325c54b`` selects instead by the net nearest
the register that every path from the port to it passes through, and runs
the step again on the round's estimate for endpoints that the first
expansions moved under the ECO's 10 ps margin.

This run took r33's ``6_4_eco_fill.odb`` and its SPEF, with r33's stage
databases before it, into a build folder of its own under ``/var/cache``,
on the machine of r33 (15 cores, AMD EPYC, 47 GB), and ran ``make gds``
from a clean clone of ``a96d7ae`` with the change applied (the flow files
of ``325c54b``) at 07:23 UTC. The build files were touched in their order
and the first round's script older than its output, so that make began
at the last round: the change touches only steps of the last round
(``ECO_MODE = hold``), and the first round keeps r33's result. The RTL
and the flow before the last round are r33's (commit ``b529293``), so
this layout has neither the held ``ROW_NEXT`` write nor the SLVT clock
gate of later commits.

Stages
======

========================== ======== ======== ==========================================
stage                      time, s  peak, GB result
========================== ======== ======== ==========================================
last ECO round             900      9.6      3 port paths expanded; 100 cells added, 7 resized, 14 removed; setup +14.8 ps, hold +2.2 and +2.4 ps
last round's route         1,648    27.7     incremental (158,904 wires kept, 156 nets routed again); 0 router violations, 1,073,162 um, 1,830,360 vias
fill                       299      5.0
final stage                666      7.2      on its extraction: setup +8.4 ps, hold +2.3 and +2.4 ps
GDS                        38       1.6
========================== ======== ======== ==========================================

Slacks are the stages' own, setup at SS and hold at SS and FF.

The port step
=============

The first pass ran on the extraction of the first round's route, as in
r33, and found the same two endpoints. It now selects by the nearest net
that dominates the port's paths to the register::

    port ECO: s_luma_tvalid to u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_, setup slack -8.6 ps
    port ECO: u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D selects by net21768, whose driver stands 7.2 um from the register
    port ECO: s_luma_tvalid to u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_, setup slack -0.6 ps
    port ECO: u_front.u_downsampler.in_ctu\[7\]$_SDFFE_PP0P_/D selects by _062232_, whose driver stands 4.3 um from the register
    port ECO, pass 2, on the estimate
    port ECO: s_luma_tvalid to u_front.u_downsampler.in_ctu\[6\]$_SDFFE_PP0P_, setup slack 6.0 ps
    port ECO: u_front.u_downsampler.in_ctu\[6\]$_SDFFE_PP0P_/D selects by _062232_, whose driver stands 4.3 um from the register
    port ECO, pass 3, on the estimate
    port ECO: 0 endpoints expanded

``_062232_`` is the downsampler's push chain after the wire buffers, so
the selectors at ``in_ctu[7]`` and ``in_ctu[6]`` hang on a local net and
the port's buffered net keeps the load it had. Each new cone equalled the
former on 1,024 random values of its inputs. Setup stood at +13.2 ps after
the expansions, so the round's setup repair did not run; its slew repair
added 17 buffers and its hold repair 5 hold cells, for -12.5 ps at the
ready register, whose port path the expansion had shortened.

=========================== ========== ==========
final stage                 r33        r35
=========================== ========== ==========
setup at SS                 +3.5 ps    +8.4 ps
worst setup endpoint        in_ctu[6]  in_ctu[5]
hold at SS, FF              +2.3, +2.5 +2.3, +2.4
=========================== ========== ==========

The next port paths of the same chain are ``in_ctu[5]`` (+8.4 ps),
``in_ctu[4]`` (+12.5 ps) and ``in_ctu[3]`` (+19.9 ps) on the final stage's
extraction.

``r35_cpe_final.png`` is the final database drawn by
``scripts/layout_png.py``: 24,299 flops, 127,604 other cells, 5,495 SLVT
cells, 1,305 clock cells, 7,978 taps and 8 macros.

Sign-off and own checks
=======================

``make signoff SIGNOFF_RUN=r35 SIGNOFF_ARGS=--record`` ran from the run's
checkout moved to commit ``325c54b`` (the same files as the run, touched
so that make rebuilt nothing) at 08:27 UTC: the block's ``signoff`` run at
12 jobs beside the views, the pair's layout and the own checks, then the
pair's run.

The block's run was stopped at 10:37 UTC, 2 h 10 min in, once run r36
(``runs/r36_vt_swap.rst``) had taken its place. Its checks that had ended::

    PASS  lock, size, design, structure, coverage, bench, mutants, equiv,
          placement, gatesim, lvs, grid, drc, power, crossings, electrical,
          parasitics, corners (0 to 4,856 s)
    FAIL  slack        34 of 37 items passed, 4856 s
            fail hold/func/FF: -0.001025 ns (at least 0), s_luma_tvalid to u_front.u_ingress.u_luma.in_ready$_SDFF_PP0_/D
            fail hold/shift/FF: -0.001025 ns (at least 0), the same path
            fail pending/setup/func/SS: nothing fails under the pending row cpe:slack:setup/func/SS: remove the row

Setup now passes at every corner (r33: -2.7 ps at SS on ``in_ctu[6]``).
The hold miss is on the ready register's port path, which the expansion
had shortened and the round's hold repair had brought to its 2 ps margin
on the flow's timing (+4.2 ps at FF there, with both corners in one
session). ``signoff`` takes the input's delay from a register clocked
5.3 ps earlier at FF (``u_datapath.g_row[2].g_component[1].u_lane.base_s2[28]``,
168.2 ps) and reads -1.0 ps. ``rtl``, ``routing``, ``macros``, ``ir``,
``clocks``, ``sdc``, ``constrained`` and ``exceptions`` had not ended; the
pair's run did not start.

Own checks on the final database:

======================== ======= ====================================================================
check                    result  figures
======================== ======= ====================================================================
``clock-report``         FAIL    skew at SS 85.1 ps against 80 (TT 56.6, FF 49.1); insertion 348.8 ps at SS against 350; handoff spread 9.5, 8.4, 8.6 ps
``clock-coverage-final`` pass    all 24,307 register clock pins clocked in func and shift (clk 24,119, hclk 188)
``pin-offsets``          pass    all 66 pairs on M5 at equal x
``utilization``          pass    54.98% (cells, taps and macros over the core), within 54 +- 1
``scan-sim``             pass    all 16 chains shift with their length and parity
``reset-sim``, netlist   pass    all 11 control outputs known for 200 cycles after reset, on the RTL and on the routed netlist
``liberty-check``        pass    the views match the block within 5.0 ps on 730 ports at SS and FF (largest difference 0.0 ps)
``handoff-sdc-check``    pass    func: 2,634 figures of 735 ports within 0.05 ps
``pair-flat-timing``     pass    SS: setup +36.0 ps, hold +2.4 ps; FF: setup +249.6 ps, hold +2.4 ps; handoff hold +34.5 ps at FF with the lower clock 80 ps late
======================== ======= ====================================================================

The clock tree
==============

The skew is r33's tree, which this run does not touch. A probe on the
final database and SPEF sorted the register clock pins by the tree that
drives them, at SS:

=============== ========= ============ ============ ============
tree            registers min, ps      mean, ps     max, ps
=============== ========= ============ ============ ============
``clk_root``    12,379    263.7        282.1        311.4
``clk_gated``   11,649    312.3        330.4        348.8
``clk_handoff`` 83        279.5        284.0        289.0
=============== ========= ============ ============ ============

The gated tree sits behind the RVT clock gate ``ICGx1_ASAP7_75t_R`` and
arrives 48 ps later on average. With the gate's master swapped to
``ICGx1_ASAP7_75t_SL`` in the probe, the gated tree reads 283.0 to 319.5
ps, the spread 55.7 ps and the insertion 319.5 ps, and hold at FF -1.1 ps
(``u_core.u_egress.u_pred_fifo.store[1][315]``, from a gated register;
setup unchanged at +8.4 ps). With ``ICGx2_ASAP7_75t_SL`` hold at FF reads
-9.3 ps. At the clock tree stage (placement estimates) the SLVT gate moved
the gated tree's mean from 331.6 to 304.8 ps against 301.8 ps for the free
tree. Commit ``b138cdb`` makes the RTL's clock gate the SLVT cell for the
next layout; this layout keeps the RVT gate, and the swap was not made on
it, since the hold miss needs a repair and a route.

A functional ECO of the later RTL
=================================

The held ``ROW_NEXT`` write (commit ``a74a114``) changes only
``cpe_ahb_slave``. A synthesis of that RTL on this machine gives five new
registers and otherwise the same register names, but its cones differ in
structure from those of r33's synthesis in 13,537 of 25,517 endpoints
(cell counts move by tens to hundreds per cell type), so a patch that
copies the changed cones, found by comparing the two netlists cone by
cone, is not possible that way. The scripts tried for it are not kept.

Not run
=======

The RTL of commits ``b138cdb`` and ``a74a114`` has no layout. The build
folder of this run is under ``/var/cache`` and is not committed.
