=================
Integration guide
=================

``cpe`` is a hard macro that you place four times in a column on the
encoder die, one copy per CTU row in wavefront order. Copy 0 runs rows 0, 4,
8 and so on, copy 1 rows 1, 5, 9, and so on down the column. Each copy takes
its streams on the west edge, sends its results on the east edge, and
passes the bottom line of every CTU row to the copy below through the
north and south handoff pins, which connect by abutment. The ports,
registers and stream formats are in the interface specification. This
guide gives what the top level must provide around the copies.

Figures that come from a layout name the run that made them. The views of
release 1.0 (commit ``83fc3f8``) are those of its release run, run r14,
at the outline below; r14 repeats run r12's database to the last digit,
so the figures below that name r12 are r14's too.

Views
=====

``make views`` writes the views into ``build/views`` from the block's final
database (``make views VIEW_RUN=r07`` also names the run in the manifest).

======================= =======================================================
file                    contents
======================= =======================================================
``cpe.gds``             layout, with the SRAM macros as empty cells
``cpe.lef``             abstract: pins, M7 supply pins, obstructions
``cpe_ss.lib``          timing view at SS (0.63 V, 100 C), library ``cpe_ss``
``cpe_tt.lib``          timing view at TT (0.70 V, 25 C), library ``cpe_tt``
``cpe_ff.lib``          timing view at FF (0.77 V, 0 C), library ``cpe_ff``
``cpe_ss_early.lib``    early view at SS for min analysis, ``cpe_ss_early``
``cpe_tt_early.lib``    early view at TT, ``cpe_tt_early``
``cpe_ff_early.lib``    early view at FF, ``cpe_ff_early``
``cpe.v``               netlist of the routed block
``cpe.spef``            parasitics of the routed block
``cpe_func.sdc``        constraints of the functional mode
``cpe_shift.sdc``       constraints of the scan shift mode
``MANIFEST``            size and SHA-256 of every file, the database, run and
                        commit
======================= =======================================================

Read the plain view of each corner for max (setup) analysis and its early
view for min (hold) analysis, for example ``read_liberty -max cpe_ss.lib``
and ``read_liberty -min cpe_ss_early.lib`` in OpenSTA. The two differ only
in their clock-to-output tables. The block's earliest arrival at an output
is about 5% shorter than its latest beyond the derates, because min
analysis takes the cells' smaller pin capacitance, and a view with one arc
would give you up to 25 ps too much hold at the block's outputs. The input
checks of both views are the same.

Each Liberty view names its corner in its library name and in an
``operating_conditions`` group (``ss_0p63v_100c``, ``tt_0p70v_25c`` and
``ff_0p77v_0c``), which is also its default, and gives the corner's nominal
process, voltage and temperature. The views are written from the routed
database one corner per session, because with several corners loaded the
fast view would take the slow clock-to-output delays and hide hold misses
at the top.

The two SDC files stand alone: they source no other file, and every
budget is a number against the ``clk`` or ``hclk`` port at SS. Their
headers give the clock latency at SS, TT and FF, so that you can move the
figures to another corner. ``scripts/handoff_sdc.tcl`` writes them from the
block's own constraints, and ``tests/handoff_sdc_check.sh`` times the
netlist and SPEF of the views in ``sta`` under them and compares every
port's setup and hold slack and its time at the port with those of the
block's own constraints at SS.

Placement
=========

The outline was fixed at RTL freeze.

================================ ===================================
item                             size
================================ ===================================
die                              205.632 x 267.84 um
ring between die and core        2.16 um on each side
core                             201.312 x 263.52 um
height                           31 x 8.64 um
================================ ===================================

The height is a multiple of 8.64 um, the common multiple of the row height
and the M6 and M7 pitches. Place every copy in R0 with its origin on a y
that is a multiple of 8.64 um and an x that is a multiple of 0.432 um
(site width and M5 pitch) from the origin of your rows and tracks. Rows and
tracks then run on unbroken across copies, and every pin lies on one of
your tracks. Do not mirror a copy, because the north and south pins would
change edges.

Stack the four copies edge to edge, copy 0 on top. The south edge of one
copy lies on the north edge of the copy below, so that its 66 south pins
touch the 66 north pins of the next copy. The router may leave touching
pins without a wire, and extraction then has no parasitics for them. Put a
0.2 um M5 wire inside each pair of touching pins, as ``cpe_pair`` does.

Pins
----

=========================================== ======= ======= =========================
ports                                       edge    layers  where
=========================================== ======= ======= =========================
``s_luma_*``, ``s_nbr_*``, ``s_src_*``      west    M4, M6  above ``clk``
``clk``                                     west    M4      mid-height
``rst_n``, ``hclk``, ``hresetn``, test pins west    M4, M6  below ``clk``
``scan_in``, ``ahb_*``                      west    M4, M6  below the test pins
``m_pred_*``, ``m_cand_*``, ``scan_out``    east    M4, M6  top to bottom in that order
``north_*``                                 north   M5      centred, 0.48 um apart
``south_*``                                 south   M5      same x as the north pins
=========================================== ======= ======= =========================

Pins on the west and east edges alternate between M4 and M6, and every pin
is 0.5 um long inside the outline. Bit ``i`` of ``north_data`` and of
``south_data`` lie at the same x, and so do the valid and ready pins. In run
r12 they span x 87.228 to 118.428 um. The LEF gives every position.

Keep-outs
---------

The LEF obstructs M1 to M7 and the threshold-voltage layers over the
whole outline, ring included. Route to the pins from outside the outline on
their own layers. M8 and M9 over the block belong to your power grid. No
signal of yours may cross the block on M1 to M7, and the gap between
copies is zero, so the west and east edges are the only way past the
column below M8.

Power
=====

The supply pins are the block's M7 straps. They are 0.544 um wide, run the
height of the core, and alternate VDD and VSS every 5.4 um, 18 of each
(at x 3.888 um for the first VSS and 9.288 um for the first VDD in run
r06). Your grid brings M8 and M9 over the block and connects M8 to every
M7 strap with a via at each crossing. ``cpe_pair`` shows one such grid:

============ ====================================================================
layer        ``cpe_pair``
============ ====================================================================
M8           VDD and VSS pairs, 0.48 um wide, 0.2 um apart, every 1.44 um
M9           3.0 um straps, 8 um pitch, alternating VDD and VSS
vias         V7 arrays with 78 nm cut pitch, V8 arrays with 114 nm
feed points  bumps on a 40 um grid, VDD and VSS in a checkerboard, each 16 um
             pad covering two M9 straps of its net
============ ====================================================================

Space the via cuts above M6 as the pair does, because the default arrays
break the deck's cut spacing there.

The abstract gives each M7 strap as 49 abutting rectangles of about
5.4 um, one for each M6 crossing below it, where the block's current
enters the strap; their union is the strap. A grid solver that takes a pin
shape as one node at its centre, as OpenROAD's PSM does, then draws a
copy's current along its straps. With each strap as one rectangle, the
whole 128.3 mW of a copy entered the pair's grid along one line through
the copy's middle, and the grid in the table read 1.48% there.

Static IR drop is 3% per rail, shared out as 2.0% inside the block and
1.0% in your grid above the M7 pins. The block's share was measured with
ideal supplies on its M7 pins and each SRAM macro drawing 3 mW. The pair's
grid in the table, with both copies drawing their power through the
segmented pins, drops 0.36% on VDD and 0.16% on VSS against its 1.0% (run r12). Run r10's grid (M8 pairs every
2.4 um, 1.6 um M9 straps, whole straps in the abstract) dropped 2.77% on
VDD and 2.61% on VSS.

======================================== ============ ===========================
figure                                   value        source
======================================== ============ ===========================
power on the sustained workload, TT      128.3 mW     signoff power, run r12
of which the SRAM macros                 51.9 mW      run r06, an estimate
of which the clock tree                  18.3 mW      run r06
leakage                                  1.3 mW       run r06
IR drop in the block, VSS and VDD        1.27%, 1.11% signoff ir, run r12
======================================== ============ ===========================

The power is that of the testbench's sustained workload in the functional
mode at 1 GHz (``test=workload``), with activity from a simulation without
cell delays, so glitch power is left out.

Clocks and timing
=================

``clk`` enters at its west pin and reaches the registers through the
block's own tree. The insertion figures below come from ``make
clock-report`` and the mean arrival from the hand-off SDC generator, both on
the final database and SPEF of run r12 in the functional mode.

=========================== ======== ======== ========
figure, ps                  SS       TT       FF
=========================== ======== ======== ========
mean arrival at registers   275.3    211.8    179.4
latest arrival (insertion)  331.0    269.8    241.2
skew                        64.4     63.2     65.0
handoff register spread     8.3      6.2      4.6
``hclk`` mean arrival       93.7     70.8     59.3
=========================== ======== ======== ========

The limits are 350 ps insertion and 80 ps skew, and 10 ps of handoff
register spread. Run r12 meets all three at every corner in both modes.
Because every copy is the same layout, the copies present the same latency, and the skew between
copies is that of your tree at their ``clk`` pins. Keep it under 80 ps
between neighbouring copies at every corner, and between copy 3, the wrap
store and copy 0.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
The functional mode has a 1.0 ns ``clk`` with 30 ps setup and 8 ps hold
uncertainty, and a 2.0 ns ``hclk`` with 60 ps and 8 ps, and it times with
5% OCV derates (10% on the SRAM macros).

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 10 34

   * - ports
     - clock
     - outside
     - hold
     - ``-max`` / ``-min`` at the pin, SS
   * - west stream inputs
     - clk
     - 400 ps
     - 0
     - 697.2 / 253.4
   * - west ``tready`` outputs
     - clk
     - 400 ps
     - 0
     - 102.8 / -253.4
   * - east ``tready`` inputs
     - clk
     - 500 ps
     - 0
     - 797.2 / 253.4
   * - east stream outputs
     - clk
     - 500 ps
     - 0
     - 202.8 / -253.4
   * - ``north_data``, ``north_valid``, ``south_ready``
     - clk
     - 550 ps
     - -60 ps
     - 847.2 / 193.4
   * - ``south_data``, ``south_valid``, ``north_ready``
     - clk
     - 550 ps
     - -20 ps
     - 252.8 / -273.4
   * - ``ahb_*`` inputs, ``hresetn``
     - hclk
     - 800 ps
     - 0
     - 901.3 / 86.2
   * - ``ahb_*`` outputs
     - hclk
     - 800 ps
     - 0
     - 698.7 / -86.2

The last column gives the figures of ``cpe_func.sdc``, written against
the clock port on the final database of run r12. An input figure is the
budget plus the clock latency of the register nearest the mean (its late
arrival for ``-max``, its early arrival for ``-min``), and an output figure
the budget less it. The scan ports of chains 0 to 14 have the budgets of
the west streams, and those of chain 15 the budgets of the AHB pins.
``rst_n`` has no hold check and must reach the block within one ``clk``
period.

Inputs are assumed to be driven by ``BUFx4_ASAP7_75t_R`` and outputs to
carry 5 fF. Every output comes straight from a flop, and every switching
input enters a buffer at its pin (run r12).

Handoff contract
----------------

The handoff path between two abutted copies runs from a south register of
the upper copy to a north register of the lower one, with no logic or
buffer of yours in between. Each side keeps 550 ps of the 1.0 ns period
for the other, which leaves 100 ps of setup for the upper copy's clock to
arrive later than the lower one's. The hold budget is split between the
two sides:

- the outputs ``south_data``, ``south_valid`` and ``north_ready`` change no
  earlier than 20 ps after the block's mean clock arrival
  (``set_output_delay -min -20``),
- the inputs ``north_data``, ``north_valid`` and ``south_ready`` may change
  from 60 ps before the mean clock arrival (``set_input_delay -min -60``).

Together they let the lower copy's clock arrive up to 80 ps later than the
upper one's.

The wrap store between copy 3 and copy 0 must meet the same contract as a
copy. Counted from the clock arrival at its registers, its path to copy 0's
north pins may take up to 550 ps, its outputs must not change until 20 ps
after that arrival, and its path from copy 3's south pins may take up to
550 ps with its setup. Its clock must be within 80 ps of both copies'.

In the flat timing of ``cpe_pair`` in run r06, the paths from the upper
copy's south registers to the lower copy's north registers had +371.7 ps of
setup slack and +176.2 ps of hold slack at SS. That run was laid out with
the earlier allowance of -80 ps on the inputs and 0 ps on the outputs.

Other clocks and modes
----------------------

``hclk`` is the 500 MHz AHB clock and is asynchronous to ``clk``. The
block's own synchronizers cover every crossing, so you need not relate the
two clocks. In the scan shift mode both ``clk`` and ``hclk`` run at
100 MHz from the tester, and every port gets 4.0 ns (40% of the period)
outside the block. The shift constraints hold ``scan_en`` at 1 but leave
``test_mode`` free with that budget, because the timer passes no clock
through a clock gate whose test enable is held by case analysis, and about
half the ``clk`` registers would then go untimed. Your own shift
constraints for the flat netlist must do the same.

Resets
======

The two resets are independent, and either may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 32

   * - reset
     - minimum length
     - what it clears
     - first access after release
   * - ``rst_n``, active low, asynchronous
     - 4 ``clk`` cycles, with ``clk`` running
     - From the third ``clk`` edge with ``rst_n`` low, every ready and valid output is low. The core loses its passes, regions, FIFOs, LINE window and row position. The AHB slave and its registers keep running.
     - The core clears its histogram tags and loads the registers. The ready outputs rise 130 ``clk`` cycles after the first ``clk`` edge at which ``rst_n`` is high, or later if ``hresetn`` is low then. Restart from the first region of a row.
   * - ``hresetn``, active low, released on ``hclk``
     - 2 ``hclk`` cycles
     - The AHB slave's registers take their reset values at the first ``hclk`` edge. A transfer whose data phase is cut is lost. ``hresetn`` cancels a ``ROW_NEXT`` write that no row has taken and sets nothing pending. ``STATUS[0]`` reads 0 after it and the next row waits for a write made after the reset, except the first row after a core reset, which keeps ``STATUS[0]`` at 1 until it starts and needs no write. The core keeps running with its own copy, and loads the reset values with the first snapshot after release, within 20 ns.
     - A transfer in the first ``hclk`` cycle after release is served.

``hresetn`` must be released synchronously to ``hclk``, as AHB requires,
because the block has no synchronizer on it. ``rst_n`` may change at any
time. A register write reaches the core within 20 ns.

Column of four
==============

Copy 3's south stream feeds copy 0's north port through the wrap, because
copy 0 runs the row after copy 3. The wrap must pass through a line store
of one CTU row in your top level, 24 words a CTU, so 2,880 words at 120
CTUs a row, each with 40 used bits of the 64. Without the store, copy 0's
four-CTU LINE window fills and back-pressure climbs the column. In the
column-of-four simulation (``make column-sim``, four RTL copies) with the
store removed, the copies stop five CTUs apart: copy 3 at CTU 5 of its row,
copy 2 at CTU 10, copy 1 at CTU 15 and copy 0 at CTU 20, whatever the row
length. With the store, a row of 24 CTUs held at most 408 words.

Each copy takes ``CTU_COUNT`` and ``ROW_NEXT`` at the first ``s_luma`` beat
of a row. Write them before you release ``rst_n``, or at least 20 ns
before the copy's first ``s_luma`` beat: the first-row setting
(``ROW_NEXT`` bit 0) in copy 0 for row 0 of the picture, and 0 in the
others. After that, write each copy's ``ROW_NEXT`` for its next row
whenever its ``STATUS[0]`` reads 0. A copy that has not been given its next
row waits with ``s_luma_tready`` low. Set the last-row setting (bit 1) for
the last row of the picture, so that its copy sends nothing south.

A region's first pass is admitted only after the reconstruction of the
region before it has arrived on ``s_nbr``. The 8K at 100 frames/s rate
with four copies needs 308 cycles a region, so your mode decision and
reconstruction must start a region's ``s_nbr`` packet within 8 cycles of
that region's last ``m_cand`` record. Every cycle later adds a cycle to
each region: the column-of-four simulation measured 300, 308 and 316
cycles a region for 0, 8 and 16 cycles. A region's last ``m_pred`` beat
leaves 6 cycles after its last ``m_cand`` record.

Test
====

The block has 16 scan chains, stitched by location, with their inputs on
the west edge and outputs on the east edge.

========= ======= ============= ==============================================
chains    clock   flops (r12)   ports
========= ======= ============= ==============================================
0 to 14   clk     1,606, 1,607  ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
15        hclk    180           ``scan_in[15]``, ``scan_out[15]``
========= ======= ============= ==============================================

======== =========== ============= ==================================================
mode     ``scan_en`` ``test_mode`` behaviour
======== =========== ============= ==================================================
func     0           0             scan multiplexers pass functional data, clock
                                   gates follow their enables
shift    1           1             every flop shifts its chain and every clock gate
                                   is open, both clocks at 100 MHz
======== =========== ============= ==================================================

Only these two modes are constrained. The SRAM macros are on no chain.
``make scan-sim`` flushed all 16 chains on the netlist of run r12.

What was run
============

The design is not signed off: the utilization of the routed block misses
the project's own check (55.51% against 54% within a point). These results
are from run r14, the release run, and from the checks run on its
databases; they equal run r12's. Both ``signoff run --release`` runs of
r14 passed (29 checks each). They describe release 1.0's RTL, before the
filter table took H.266's fC and ``ROW_NEXT`` writes were counted, and
their shift-mode timing held ``test_mode`` at 1, which left the gated
``clk`` registers without a clock. The current RTL has no signed-off
layout yet.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - check
     - result
   * - ``signoff run`` of ``cpe``
     - SIGNOFF PASS, 28 checks: setup +9.9 ps at SS, hold +1.4 ps or more at every corner and mode, no pin over the slew limit (worst 299.9 ps), DRC, routing, LVS, equivalence, gate-level simulation, IR and the clock and constraint checks.
   * - ``signoff run`` of ``cpe_pair``
     - SIGNOFF PASS, 28 checks: IR drop 0.36% on VDD and 0.16% on VSS against 1.0%, setup +37.0 ps and hold +14.5 ps through the views, no DRC marker, LVS, and the level check on the block's passing run.
   * - ``make liberty-check``
     - Every port's setup and hold within 0.0 ps of the block at SS and FF, with the early views read for min analysis.
   * - ``make clock-report``
     - Insertion 331.0 ps at SS, skew 64.4 ps, handoff register spread 8.3 ps at SS; every corner and mode within the limits.
   * - ``make handoff-sdc-check``
     - Both modes' SDC match the block's own constraints within 0.05 ps at SS (2,634 and 2,606 figures of 735 ports).
   * - ``make pair-flat-timing``
     - Setup and hold met at SS and FF with the lower copy's clock 80 ps early and late; the least handoff hold is +33.7 ps at FF with that clock late.
   * - ``make utilization``
     - 55.51% of the fixed core against 54% within a point, a miss; SLVT share 4.7%.

Figures that rest on the SRAM macros are estimates. The kit models them at
the typical corner only, so their timing carries a 10% derate at every
corner, their power is what their Liberty files and the 3 mW a macro state,
and their layout is an abstract with no contents in the GDS. The IR drop
of the pair's grid takes each copy's power as one figure, the block's
128.3 mW on the sustained workload, spread over the segments of its M7
supply pins. The column of four was simulated at
RTL but never laid out, and no timing at TT has been compared between the
views and the block.
