===========
Release 1.0
===========

Release 1.0 of ``cpe`` is the hand-off of the chroma prediction and
mode-ranking engine as an ASAP7 hard macro for 1.0 GHz at SS, for four
copies in a column. The block is **not signed off**: the items under
`Open items`_ stand in ``signoff/pending`` with their figures and causes.

Release 1.0 is the commit tagged ``v1.0``. Its release run, run r14, is
``make signoff SIGNOFF_RUN=r14 SIGNOFF_ARGS=--record SIGNOFF_RELEASE=1``
from a clean checkout of that commit in an empty build folder. Until its
figures are recorded here, the figures below are those of run r12
(``runs/r12_signoff.rst``), the last run through both ``signoff`` runs,
made by the flow of the release commit on run r09's routed database, whose
stages up to the route are unchanged since.

The release run's ``make signoff`` builds both levels, runs every own
check and both ``signoff`` runs with ``--record``, and then each level's
``signoff run --release`` into ``build/release``, since ``signoff`` takes
``--release`` only in a run of its own and compares its figures with the
record just written. From the times of run r12 it takes about six hours on 15 cores:
3.4 hours to the block's GDS, 80 minutes for the block's ``signoff`` run
at 12 jobs, then the block's release run beside the pair's two runs. The
renewed ``runs/signoff.csv`` is committed after it.

Views
=====

``make signoff`` builds both levels from an empty build folder and writes
the views into ``build/views``. On a build folder that holds the final
database, ``make views VIEW_RUN=<run>`` writes them again. The views and
how to read them are in the integration guide (``doc/integration.rst``).

======================= =====================================================
file                    contents
======================= =====================================================
``cpe.gds``             layout, with the SRAM macros as empty cells
``cpe.lef``             abstract, each M7 supply strap as 5.4 um segments
``cpe_ss.lib``          timing at SS for max analysis, and ``_tt``, ``_ff``
``cpe_ss_early.lib``    timing at SS for min analysis, and ``_tt``, ``_ff``
``cpe.v``               netlist of the routed block
``cpe.spef``            parasitics of the routed block
``cpe_func.sdc``        stand-alone constraints of the functional mode
``cpe_shift.sdc``       stand-alone constraints of the scan shift mode
``MANIFEST``            size and SHA-256 of every view, run and commit
======================= =====================================================

Nothing in the views is committed. Build them from the release commit with
the machine's tools: OpenROAD, Yosys, OpenROAD-flow-scripts (synthesis),
KLayout, Verilator, Icarus Verilog and ``signoff``. A whole ``make signoff``
takes about six hours on 15 cores.

Figures
=======

The release run has not been made, so this column stays empty. The
figures of run r12 are the last that both ``signoff`` runs judged.

=================================== =============================== ===========
target                              run r12                         release run
=================================== =============================== ===========
``signoff`` of ``cpe``              PASS, 28 checks
``signoff`` of ``cpe_pair``         PASS, 28 checks
setup at SS                         +9.9 ps
hold at SS, TT and FF               +3.1, +3.5, +1.4 ps
slew at SS                          no pin over, worst 299.9 ps
IR drop, block                      1.27% (VSS), 1.11% (VDD)
IR drop, pair grid                  0.36% (VDD), 0.16% (VSS)
power on the workload, TT           128.3 mW
clock skew at SS, TT and FF         64.4, 63.2, 65.0 ps (limit 80)
handoff register spread at SS       8.3 ps (limit 10)
utilization of the core             55.51% (54 within 1)
SLVT share                          4.7%
Liberty views against the block     within 0.0 ps at SS and FF
=================================== =============================== ===========

Open items
==========

Each row of ``signoff/pending`` is open in this release. Their figures
and causes are given there and in the README.

Known limitations
=================

- The SRAM macros are modelled at the typical corner only, with a 10%
  derate at every corner. Their power and timing are estimates, and their
  layout is an abstract with no contents in the GDS.
- ``signoff`` takes one Liberty view per corner for a hard block, so the
  sign-off of ``cpe_pair`` times hold at the copies' outputs with the late
  view, which is up to 25 ps optimistic there. The flat timing of the pair
  (``make pair-flat-timing``) times the copies' own netlists and covers it.
- The column of four was simulated at RTL and never laid out.
- The clock gate is the RVT cell ``ICGx1_ASAP7_75t_R`` in an LVT base.
