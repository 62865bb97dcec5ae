===========================================================
r37: main's RTL, with the held ROW_NEXT write and SLVT gate
===========================================================

Run r37 builds the RTL of commits ``a74a114`` (a ``ROW_NEXT`` write at
the count's limit is held until a row start shows whether its snapshot
held it) and ``b138cdb`` (the clock gate is ``ICGx1_ASAP7_75t_SL``), with
the flow of commit ``325c54b``, from a clean clone of commit ``9c50364``
in an empty build folder under ``/var/cache``. ``make gds`` started at
14:26 UTC on a machine of 15 cores and 47 GB, the kind of runs r29 to
r36.

Stages
======

========================== ======= ======== ======================================== ==============
stage                      time, s peak, GB result                                   r33
========================== ======= ======== ======================================== ==============
synthesis                  478     0.7      153,763 cells; the clock gate is
                                            ``ICGx1_ASAP7_75t_SL``
floorplan to scan          94      1.1      16 chains
global placement           1,401   1.6
detailed placement         1,206   3.5      53.86% of the core
clock tree                 581     2.9
repair after the tree      1,033   4.9      setup -13.3 ps, hold -83.8 ps            -20.0, -96.1
global route               3,390   7.1      no overflow; setup +14.4 ps, hold 0.0 ps +4.7, -0.1
detailed route             3,246   27.4     0 violations, 1,083,398 um
fill, extraction           493     5.0
ECO                        1,019   9.3      608 cells added, 223 resized; setup
                                            +14.7 ps, hold +2.6 ps
ECO route                  3,691   28.1     0 violations, 1,083,807 um
fill, extraction           436     5.0
last ECO round             733     9.3      no port path under the 10 ps margin;
                                            17 buffers for 5 slew misses; setup
                                            +26.0 ps, hold +2.1 ps
last round's route         1,736   28.0     incremental; 0 violations, 1,083,855
                                            um
fill                       --      --
final stage                673     --       on its extraction: setup +26.0 ps, hold
                                            +9.5 ps at SS and +2.1 ps at FF
GDS                        --      --       written at 20:13 UTC
========================== ======= ======== ======================================== ==============

Slacks are the stages' own, setup at SS and hold at FF, in ``func``.
Run r33, the last full build, is given for comparison.

The SLVT clock gate shows from the repair after the tree on: setup and
hold both start closer than r33's, and global routing ends with 9.7 ps
more setup slack. The last ECO round found no input port path under its
10 ps setup margin, so it expanded none (r33 and r35: two and three
paths), and only its slew repair changed the block. Its figures are on
the extraction of the ECO's route, with the changed nets estimated.

``r37_cpe_last_eco.png`` is the last ECO round's database
(``6_5_hold.odb``) drawn by ``scripts/layout_png.py``: 24,304 flops,
126,503 other cells, 5,926 SLVT cells, 1,312 clock cells, 7,978 taps and
8 macros.

The run was started from ``9c50364``; the later commits on main change
the bench, the documents and the run records, not the RTL or the flow.

Own checks
==========

``make signoff SIGNOFF_RUN=r37 SIGNOFF_ARGS=--record`` started at 21:21
UTC in the run's checkout, moved on to commit ``4d5a523`` (documents, run
records, ``signoff/pending`` and the bench's run list, none of them an
input of a stage; ``make -n gds`` had nothing to do). Its own checks all
pass on the final database::

    slow   func  clk_insertion        315.8 ps  limit   350  pass
    slow   func  clk_skew              48.2 ps  limit    80  pass  24111 registers
    slow   func  handoff_spread         4.8 ps  limit    10  pass  83 registers
    fast   func  clk_skew              48.3 ps  limit    80  pass  24111 registers
    coverage shift slow: clk reaches 24119
    coverage shift slow: no clock at 0
    pin offsets: all 66 pairs match
      utilization: 54.83% (cells, taps and macros over the core; target 54 within 1)
      SLVT: 7043 cells, 4.5% (at most 25%)
    SCAN PASS: all 16 chains shift with their listed length and parity
    RESET PASS: all 11 control outputs known for 200 cycles after reset
    slow: the view matches the block within 5.0 ps on 730 ports
    fast: the view matches the block within 5.0 ps on 730 ports
      PASS: the hand-off SDC stands alone and its port figures match within 1 ps
    slow setup WNS 37.3 ps
    fast hold WNS 2.7 ps
    fast handoff hold WNS 30.8 ps (u_row1 clock 80 ps late)

The SLVT gate takes the clock skew at SS from 85.1 ps (runs r33 to r36)
to 48.2 ps. The reset simulations ran on the RTL and on the final
netlist, the scan flush on all 16 chains (15 of 1,607 or 1,608 flops and
one ``hclk`` chain of 193).

Sign-off
========

The first block ``signoff`` run, beside the own checks, still had the
three rows of runs r33 to r36 in ``signoff/pending``. Every check that
ended passed, with one exception::

    FAIL  rtl          6 of 7 items passed, 2085 s
            fail pending/*: nothing fails under the pending row cpe:rtl: remove the row

``rtl`` passes on this netlist: its one failed item asks for the row to
be removed. That run was stopped after about 2 h 10 min, before its verdict, and
the pair's run was not started, since its ``levels`` check needs the
block's PASS. With ``utilization`` (54.83%) and ``clock-skew`` (48.2 ps)
passing too, all three rows were removed (commit ``8754efd``), and both
``signoff`` runs were made again with ``--record``, 14 jobs each, the
block's from 23:32 UTC and the pair's after it.

The block's run ended after 9,021 s::

    PASS  rtl          6 of 6 items passed, 2092 s
    PASS  slack        36 of 36 items passed, 5508 s
    PASS  clocks       16 of 16 items passed, 8138 s
    figures: ... synth_cells=1.5376e+05 ... cell_area_um2=23358 wire_length_um=1.0839e+06
      power_mw=127.85 period_ns=1 setup_slack_ns=0.024433 hold_slack_ns=0.000774 ...
    SIGNOFF PASS cpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ========================================== ==========================
figure                   r37 (``signoff``)                          r36 (``signoff``)
======================== ========================================== ==========================
setup at SS, ``func``    +24.4 ps, ``s_luma_tvalid`` to             +2.2 ps, to ``in_ctu[5]``
                         ``u_front.u_ingress.u_luma.in_ready``
setup at SS, ``shift``   +383.4 ps                                  --
hold at SS, TT, FF       +9.5, +6.4, +0.8 ps; at FF ``scan_in[4]``  +1.1 ps at FF
                         to ``u_front.u_ingress.nbr_open``
worst slew               286.1 ps at SS (320)                       --
IR drop                  1.12% VDD, 1.27% VSS                       --
cell area                23,358 um2                                 23,436 um2
power at TT              127.8 mW                                   128.1 mW
======================== ========================================== ==========================

The final stage read setup +26.0 ps and hold +2.1 ps at FF; ``signoff``
reads 1.6 and 1.3 ps less. The shift mode is timed with ``test_mode``
free, so the gated registers have their clock there.

The pair's run started at 02:12 UTC with the corner setting of commit
``e3cbb50``. Its first attempt, started at 02:02 UTC after the block's
run, stopped with an error in ``rtl``: read_slang could not elaborate
``ICGx1_ASAP7_75t_SL``, since ``signoff`` loads only the flavours of the
pair's own netlist. That run was stopped; with the SLVT sequential
Liberty named for each corner, ``signoff run --only rtl`` passed 3 of 3
items, and the whole run was made again. It ended after 3,637 s::

    PASS  rtl          3 of 3 items passed, 33 s
    PASS  lvs          7 of 7 items passed, 2645 s
    PASS  drc          3 of 3 items passed, 3628 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=255.83 period_ns=1 setup_slack_ns=0.044268 hold_slack_ns=0.022464 ...
    SIGNOFF PASS cpe_pair: 28 passed; not applicable: frozen, antenna, rebuilt, goals, faults, record

The pair's IR drop is 0.36% on VDD and 0.16% on VSS (limit 1.0%), its
setup +44.3 ps and hold +22.5 ps through the block's views (r14: +37.0
and +14.5 ps).

``--record`` wrote both levels' figures to ``runs/signoff.csv`` in the
run's checkout; that file is committed with this record.

Not run
=======

No ``signoff run --release`` was made of either level. The build folder
is under ``/var/cache`` and is not committed.
