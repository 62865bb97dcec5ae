=================================================================
r12: long wires in the ECO, segmented supply pins, both sign-offs
=================================================================

Run r11 passed the clock report but left pins over the slew limit on the
nets of two input port buffers, and the pair's grid read 1.48% of IR drop
against 1.0%. This run took run r09's filled route (``build/cpe`` up to
``6_1_fill``, whose inputs are unchanged since) through the ECO of commit
``c90d9a6``, the final stage and the GDS, then ran ``make signoff
SIGNOFF_RUN=r12 SIGNOFF_ARGS=--record`` with the recipe of commit
``0849296``: the block's ``signoff`` run at 12 jobs beside the views, the
pair's layout and the own checks, then the pair's ``signoff`` run at 14
jobs. The stages ran at the flow's thread counts (8, and 12 for detailed
routing).

Slew on the port buffers' nets
==============================

On r09's filled route and its SPEF at SS, the two nets of r11b's six
slew misses are driven by port buffers at the west edge (``input21655``
and ``input21632``, ``BUFx4``) and run along that edge on M3 to four loads
each, 162 um away. The ECO keeps their global routes, which are the same
in r09's and r11b's databases, and routes every net again in detail:

=============================== ============= =============
``net21623`` at SS              r09 route     r11b final
=============================== ============= =============
wire capacitance                19.72 fF      27.62 fF
slew at the buffer's output     68.8 ps       90.5 ps
slew at the farthest load       216.7 ps      323.7 ps
=============================== ============= =============

``net21600`` went from 191.3 to 320.9 ps. Of the 501 nets that run more
than 80 um from driver to load in both databases, the median slew moved by
0.1 ps; the five that moved most (55 to 130 ps) were port buffer nets or
single-load nets along the west edge, where the ECO places its new cells.
The ECO's slew repair sees such a net on the first route's extraction, far
inside the limit, so no margin on that repair can know what the new route
adds.

Fix: both slew repairs of the ECO take ``-max_wire_length 100``. On r09's
route the first one found 244 long wires and put 265 buffers on 247 nets
(68 of them port buffer nets), besides 22 slew and 2 capacitance misses.
Two attempts to place a repeater on the port buffer nets alone, made in
the database before the estimate, stopped the ECO: ``insert_buffer`` or a
new net without a global route ahead of the first estimate gave
``EST-0005``, and the same edits after it gave ``EST-0104`` at the first
repair, as r11's clock edits had; a global route of the new nets in the
same session then left a fanout net's route short of its pins
(``RSZ-0074``).

Supply pins of the abstract
===========================

The pair's IR check runs OpenROAD's PSM with each copy drawing the
block's 128.3 mW. On r10's pair with the denser grid, the largest currents
(17.7 mA a segment) ran in M7 at y 136.224 and 404.064 um, the copies'
centres: PSM takes each pin shape of a macro as one node at its centre, so
each copy's current entered the grid at the middle of its 37 M7 straps.
With the resistances that ``signoff`` gives the layers, setting one layer's
resistance near zero in a copy of its script gave:

============================= =========
layer near zero               VDD drop
============================= =========
none                          1.48%
M7 (and V6)                   0.33%
M8                            0.57%
M9                            0.71%
V7 and V8                     1.04%
============================= =========

Most of the drop was the lengthwise flow along M7 to the straps'
midpoints, which does not happen in the block, where the current enters
each strap at every M6 crossing. ``make views`` now writes each M7 strap of
the abstract as 49 abutting segments of about 5.4 um
(``scripts/split_supply_pins.py``, tested in CI), the same metal. On r10's
views with segmented pins the pair read 0.36% on VDD and 0.16% on VSS, and
its macros and grid checks passed (a ``--only ir,macros,grid`` run on a pair
laid out in a folder of its own).

Results
=======

The ECO added 1,324 cells (r11: 1,071). The detailed route took 31
minutes at 12 threads and left no router marker.

=============================== ================== ================== ==================
figure                          r10 (signoff)      r11b (final stage) r12 (signoff)
=============================== ================== ================== ==================
setup at SS, ``func``           +15.9 ps           +15.5 ps           +9.9 ps
hold at SS, TT, FF              +2.1, +3.0, +2.1   +0.0, n/a, +1.3    +3.1, +3.5, +1.4
slew at SS                      311.2 ps worst     6 pins over        299.9 ps worst
clock skew at SS, TT, FF        81.9, 72.0, 68.7   61.3, 58.6, 60.2   64.4, 63.2, 65.0
handoff spread at SS, TT, FF    12.3, 10.4, 9.0    9.4, 7.4, 5.9      8.3, 6.2, 4.6
clock insertion at SS           326.4 ps           n/a                331.0 ps
utilization of the core         55.41%             n/a                55.51%
SLVT share                      4.7%               n/a                4.7%
block IR, VSS and VDD           1.27%, 1.11%       n/a                1.27%, 1.11%
port registers' clock spread    46.4 ps            n/a                39.3 ps
power on the workload, TT       128.3 mW           n/a                128.3 mW
pair IR, VDD and VSS            2.77%, 2.61%       n/a                0.36%, 0.16%
=============================== ================== ================== ==================

The worst setup path at SS runs from ``u_core.u_sequencer.triple[2]`` to
``u_core.u_reference.iss_dy[24]`` (+9.9 ps), then from ``m_pred_tready`` to
the egress registers (+10.6 ps); the flow's final stage read +9.9 ps on its
own extraction. Setup is 6 ps below r10's. The worst path had +43.4 ps in
r11b: on r12's final database and SPEF at SS, one of the ECO's long-wire
buffers (``wire33689``, ``BUFx12f`` LVT) stands on the net from
``load_slew22394`` to ``fanout22370``, which took 44.8 ps there in r11b and
takes 25.0 plus 61.4 ps in r12, 38 ps more at that point. The ECO's setup
repair, which works to a 10 ps margin, then stopped at +9.9 ps. The final
stage of r11b timed SS and FF only. The worst slew at SS is 299.9 ps, on a load of a scan flop's
98.6 um net.

Sign-off
========

The block's ``signoff`` run with ``--record``, at 12 jobs beside the views,
the pair's layout and the own checks, took 80 minutes (r10: 111 at 8 jobs)::

    PASS  electrical   13 of 13 items passed, 2250 s
    PASS  slack        36 of 36 items passed, 2260 s
    PASS  ir           2 of 2 items passed, 3259 s
    PASS  routing      6 of 6 items passed, 4796 s
    figures: ... cell_area_um2=23715 wire_length_um=1.0741e+06 power_mw=128.33
      setup_slack_ns=0.009941 hold_slack_ns=0.001375 ...
    SIGNOFF PASS cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on the final database:

=============================== ======================================================
check                           result
=============================== ======================================================
``make clock-report``           pass at every corner and mode (figures above)
``make pin-offsets``            pass, all 66 handoff pairs on M5 at equal x
``make utilization``            FAIL: 55.51% against 54 within 1; SLVT 4.7%
``make scan-sim``               pass, all 16 chains shift with their length and parity
``make reset-sim``              pass on the RTL
``make reset-sim-netlist``      pass on the final netlist
``make liberty-check``          pass, every port within 0.0 ps at SS and FF
``make handoff-sdc-check``      pass, both modes within 0.05 ps
``make pair-flat-timing``       pass at SS and FF; least handoff hold +33.7 ps at FF
                                with the lower copy's clock 80 ps late (r10: +40.7)
=============================== ======================================================

The pair's layout was rebuilt on r12's views, segmented pins included.
Its first ``signoff`` run found the IR drop within the limit and failed
that check on the ``signoff/pending`` row that still listed it::

    FAIL  ir           2 of 3 items passed, 211 s
            fail pending/drop/*: nothing fails under the pending row cpe_pair:ir:drop/*: remove the row

That run was stopped, the row removed, and the pair's run made again with
``--record`` at 14 jobs, by hand, as the last step of ``make signoff``
does. It took 31 minutes, beside run r13's ECO::

    PASS  ir           2 of 2 items passed, 208 s
    PASS  drc          3 of 3 items passed, 1853 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=256.79 period_ns=1 setup_slack_ns=0.036968 hold_slack_ns=0.014537 ...
    SIGNOFF PASS cpe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

=============================== =============== ===============
``cpe_pair``                    r10             r12
=============================== =============== ===============
verdict                         FAIL on IR      PASS, 28 checks
IR drop, VDD and VSS            2.77%, 2.61%    0.36%, 0.16%
setup through the views         +60.9 ps        +37.0 ps
hold through the views          +15.8 ps        +14.5 ps
power, two copies               256.7 mW        256.8 mW
=============================== =============== ===============

The pair's worst setup path runs from ``m_pred_tready_b`` into ``u_row1``,
the input that the block itself reads at +10.6 ps; its least hold is on
``scan_in_b[15]`` at FF. Both runs renewed their rows of
``runs/signoff.csv``. Only the utilization
of the routed block stays open (``signoff/pending``).
