=====================================
yuhina-cpe specification
=====================================

yuhina-cpe is the chroma prediction and mode-ranking engine of a beyond-VVC
8K encoder. It is hardened in ASAP7 as a hard macro that closes at 1.0 GHz
at SS (0.63 V, 100 C), and the encoder die places four copies in a column,
one per CTU row in wavefront order. For every 16x16 luma region the engine
scores the 8x8 chroma area in four passes, one per chroma block size, and
returns the best four of ten candidate modes for every block together with
the winning prediction.

This document is the specification. It fixes the function bit for bit, the
order of work inside the engine, the floorplan and the clocking. The ports,
stream formats and registers are in the interface specification
(``doc/interface.rst``). The C model in ``model/`` implements the function
sections of this document, and the testbench compares the RTL against it.

Geometry and order of work
==========================

A CTU is 64x64 luma samples and holds 16 regions of 16x16 luma, 8x8 Cb and
8x8 Cr. The engine processes the regions of a CTU in raster order, ``ry``
(region row) and ``rx`` (region column) from 0 to 3, and the CTUs of a row
from left to right. A row holds ``CTU_COUNT`` CTUs (register, 1 to 255).

Each region is scored in four passes. Every pass covers the whole 8x8
chroma area with blocks of one size:

===== ============ ====== ========================================
pass  block (WxH)  blocks block origins (x, y) in chroma samples
===== ============ ====== ========================================
0     8x8          1      (0,0)
1     8x4          2      (0,0), (0,4)
2     4x8          2      (0,0), (4,0)
3     4x4          4      (0,0), (4,0), (0,4), (4,4)
===== ============ ====== ========================================

Every block is split into 4x4 sub-blocks, taken in raster order inside the
block. A pass therefore always holds four sub-block positions.

All samples are 10 bits. ``clip1(v)`` clamps ``v`` to 0..1023. ``>>`` on a
signed value is an arithmetic shift (floor).

Downsampled luma
================

The co-located luma of a region is reduced to the chroma grid by a 2x2
average::

    DY[y][x] = (Y[2y][2x] + Y[2y][2x+1] + Y[2y+1][2x] + Y[2y+1][2x+1] + 2) >> 2

with ``x`` and ``y`` from 0 to 7. Every later step that uses luma uses ``DY``.

Neighbours of a region
======================

Each region has an above row and a left column of neighbours, eight samples
of each of ``DY``, Cb and Cr:

- Above row ``AY[x]``, ``ACb[x]``, ``ACr[x]``. For ``ry`` > 0 these are row 7
  of ``DY`` of region (``ry``-1, ``rx``) of the same CTU, and the bottom rows
  of its reconstructed Cb and Cr. For ``ry`` = 0 they come from the line
  that the copy to the north sent for this CTU. In a first row they are all
  512.
- Left column ``LY[y]``, ``LCb[y]``, ``LCr[y]``. These are column 7 of ``DY``
  of the region to the left and the right columns of its reconstructed Cb
  and Cr. The regions with ``rx`` = 0 in the first CTU of a row have no
  region to their left, and their left column is all 512.

Reconstructed chroma reaches the engine on ``s_nbr`` after the encoder has
chosen a region's mode. ``DY`` of neighbours is kept by the engine itself.

Block references
================

A block at chroma origin (``bx``, ``by``) of size ``W`` x ``H`` has above
samples ``T`` and left samples ``L`` for each of Y (downsampled), Cb and Cr:

- ``T[i]``, ``i`` < ``W``: if ``by`` = 0, the region's above row at
  ``bx+i``. Otherwise row ``by``-1 of the region's source chroma (Cb, Cr)
  and of ``DY`` (Y), at column ``bx+i``.
- ``L[j]``, ``j`` < ``H``: if ``bx`` = 0, the region's left column at
  ``by+j``. Otherwise column ``bx``-1 of the region's source chroma and of
  ``DY``, at row ``by+j``.

Edges inside the region use source chroma because the reconstruction of
the region does not exist yet. The luma of the whole region is already
reconstructed, so inner luma edges use ``DY``.

The reference line ``R[0..32]`` of each chroma component is built from its
``T`` and ``L``::

    R[16]     = (T[0] + L[0] + 1) >> 1
    R[17 + i] = T[min(i, W-1)]        for i = 0..15
    R[15 - j] = L[min(j, H-1)]        for j = 0..15

The above-right and below-left parts repeat the last real sample, so no
sample of another block is needed.

Angular prediction
==================

Modes 2 to 66 use the VVC angle table ``A[m]``:

====== ========================================================================
modes  ``A[m]``
====== ========================================================================
2-18   32 29 26 23 20 18 16 14 12 10 8 6 4 3 2 1 0
19-34  -1 -2 -3 -4 -6 -8 -10 -12 -14 -16 -18 -20 -23 -26 -29 -32
35-50  -29 -26 -23 -20 -18 -16 -14 -12 -10 -8 -6 -4 -3 -2 -1 0
51-66  1 2 3 4 6 8 10 12 14 16 18 20 23 26 29 32
====== ========================================================================

and the 4-tap filter ``fC[f][k]`` for phase ``f`` (0..31) and tap ``k``,
which is H.266's intra interpolation filter:

== ================ == ================ == ================ == ================
f  fC               f  fC               f  fC               f  fC
== ================ == ================ == ================ == ================
0  0, 64, 0, 0      8  -4, 54, 16, -2   16 -4, 36, 36, -4   24 -2, 16, 54, -4
1  -1, 63, 2, 0     9  -5, 53, 18, -2   17 -4, 33, 39, -4   25 -2, 15, 55, -4
2  -2, 62, 4, 0     10 -6, 52, 20, -2   18 -4, 30, 42, -4   26 -2, 14, 56, -4
3  -2, 60, 7, -1    11 -6, 49, 24, -3   19 -4, 29, 44, -5   27 -2, 12, 57, -3
4  -2, 58, 10, -2   12 -6, 46, 28, -4   20 -4, 28, 46, -6   28 -2, 10, 58, -2
5  -3, 57, 12, -2   13 -5, 44, 29, -4   21 -3, 24, 49, -6   29 -1, 7, 60, -2
6  -4, 56, 14, -2   14 -4, 42, 30, -4   22 -2, 20, 52, -6   30 0, 4, 62, -2
7  -4, 55, 15, -2   15 -4, 39, 33, -4   23 -2, 18, 53, -5   31 0, 2, 63, -1
== ================ == ================ == ================ == ================

For a vertical mode (``m`` >= 34) the main line is ``main[i] = R[clamp(17+i,
0, 32)]`` and, for the sample at (``x``, ``y``) of the block::

    p    = (y + 1) * A[m]
    base = p >> 5
    f    = p & 31
    pred = clip1((sum over k of fC[f][k] * main[base + x + k - 1] + 32) >> 6)

For a horizontal mode (``m`` < 34) the main line is ``main[i] =
R[clamp(15-i, 0, 32)]`` and ``x`` and ``y`` swap roles: ``p = (x + 1) *
A[m]`` and the tap index is ``base + y + k - 1``.

Where a negative angle runs past the corner, the main line continues into
the other edge (``R`` is read on past index 16) instead of projecting the
other edge through an inverse angle. That keeps one 33-sample line for each
component and every mode.

Linear models
=============

Three models are derived for each block and each chroma component from four
neighbour pairs (``DY`` neighbour, chroma neighbour) at these positions:

====== ===================================================================
model  pairs, in this order
====== ===================================================================
LM     ``T`` at (2i+1)W/4 for i = 0, 1, then ``L`` at (2j+1)H/4 for j = 0, 1
LM-A   ``T`` at (2i+1)W/8 for i = 0..3
LM-L   ``L`` at (2j+1)H/8 for j = 0..3
====== ===================================================================

Divisions here are integer divisions. Each pair ``n`` gets the rank
``r[n]``, the number of pairs ``q`` with ``Y[q] < Y[n]``, or ``Y[q] = Y[n]``
and ``q < n``. The two pairs of rank 0 and 1 form the minimum group, those
of rank 2 and 3 the maximum group::

    xMin = (Ya + Yb + 1) >> 1        yMin = (Ca + Cb + 1) >> 1    (minimum group)
    xMax, yMax alike                                               (maximum group)

The scale ``a``, shift ``k`` and offset ``b`` follow VVC, with
``divSig = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0}``::

    diff = xMax - xMin
    if diff == 0:
        a = 0;  k = 0;  b = yMin
    else:
        diffC = yMax - yMin
        x     = floorLog2(diff)
        norm  = ((diff << 4) >> x) & 15
        x     = x + (norm != 0)
        y     = (diffC != 0) ? floorLog2(|diffC|) + 1 : 0
        a     = (y == 0) ? 0 : (diffC * (divSig[norm] | 8) + (1 << (y - 1))) >> y
        k     = 3 + x - y
        if k < 1:
            k = 1;  a = sign(a) * 15
        b     = yMin - ((a * xMin) >> k)

``a`` lies in -15..15, ``k`` in 0..13 and ``b`` in -16384..16383. The
prediction of sample (``x``, ``y``) of the block is::

    pred = clip1(((DY[by + y][bx + x] * a) >> k) + b)

Gradient histogram and derived modes
====================================

For each block, a 3x3 Sobel filter runs over every position of the block on
``DY``, with coordinates outside the region clamped to 0..7::

    gx = (D[-1][1] + 2 D[0][1] + D[1][1]) - (D[-1][-1] + 2 D[0][-1] + D[1][-1])
    gy = (D[1][-1] + 2 D[1][0] + D[1][1]) - (D[-1][-1] + 2 D[-1][0] + D[-1][1])

where ``D[dy][dx]`` is ``DY`` at the position moved by (``dx``, ``dy``). A
position with ``gx`` = ``gy`` = 0 casts no vote. Otherwise it votes the
weight ``|gx| + |gy|`` into the bin of mode ``m`` (bin ``m``-2, 65 bins):

- ``lo = min(|gx|, |gy|)``, ``hi = max(|gx|, |gy|)``, and ``q`` is the number
  of ``j`` in 0..15 with ``64 lo > (Tq[j] + Tq[j+1]) hi``, where ``Tq`` =
  {0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32}.
- ``s`` is positive when ``gx`` and ``gy`` have the same sign or either is
  zero, negative otherwise.
- If ``|gx|`` <= ``|gy|``: ``m = 18 - q`` for positive ``s``, else ``18 + q``.
- Otherwise: ``m = 50 + q`` for positive ``s``, else ``50 - q``.

The mode follows the edge, which runs at right angles to the gradient.

D1 and D2 are the first and second bins of the block's histogram, ordered by
count (higher first), then by bin index (lower first). A bin with count 0
ranks below every bin that has votes, and among empty bins mode 50 ranks
first and mode 18 second. A flat block therefore has D1 = 50 and D2 = 18.

Candidates
==========

Every block gets ten candidates:

===== ============ ============= ==========
index angular mode linear model  output
===== ============ ============= ==========
0     D1                         angular
1     D2                         angular
2     V                          angular
3     H                          angular
4                  LM            linear
5                  LM-A          linear
6                  LM-L          linear
7     D1           LM            fused
8     D1           LM-A          fused
9     D1           LM-L          fused
===== ============ ============= ==========

V is mode 50, or mode 66 if D1 or D2 is 50. H is mode 18, or mode 2 if D1 or
D2 is 18. A candidate that repeats another after this substitution is still
scored.

The fused prediction blends the linear and the angular prediction with a
weight in eighths that rises away from the reference edges::

    w     = 2 + (x >> (log2(W) - 2)) + (y >> (log2(H) - 2))      (2..8)
    fused = (w * linear + (8 - w) * angular + 4) >> 3

Cost
====

For each 4x4 sub-block of a block and each candidate, the engine forms
three residuals from the source chroma ``S`` and the prediction ``P``::

    rCb = SCb - PCb,   rCr = SCr - PCr,   rJ = (rCb - rCr) >> 1

When the joint residual ``rJ`` is coded, Cb is reconstructed as ``rJ`` and
Cr as ``-rJ``. This leaves the errors ``eCb = rCb - rJ`` and ``eCr = rCr +
rJ``.

A residual block ``X`` gets a 4x4 Hadamard transform ``T = H X H`` with
``H`` = [[1,1,1,1],[1,-1,1,-1],[1,1,-1,-1],[1,-1,-1,1]], and its SATD is
``(sum of |T| + 1) >> 1``. The transform is linear over integers, so the
errors need no transform of their own::

    T(eCb) = T(rCb) - T(rJ),   T(eCr) = T(rCr) + T(rJ)

Over the sub-blocks of a block::

    Dsep     = sum of (SATD(rCb) + SATD(rCr))
    Djoint   = sum of (SATD(rJ) + SATD(eCb) + SATD(eCr))
    joint    = (Djoint < Dsep)
    dist     = joint ? Djoint : Dsep
    cost     = dist + ((LAMBDA * RATE[c]) >> 8)

``LAMBDA`` has 16 bits with 8 fractional bits, and ``RATE[c]`` is the 4-bit
rate estimate of candidate ``c`` (registers). As a check, a flat residual of
3 in Cb and 1 in Cr gives ``Dsep`` 32 and ``Djoint`` 8 + 16 + 16 = 40 and
stays separate, while 3 and -3 give ``Dsep`` 48 and ``Djoint`` 24 + 0 + 0 =
24 and go joint.

The errors lie in the same range as the residuals (-1023 to 1023), because
``eCb`` is ``(rCb + rCr) / 2`` rounded up and ``eCr`` the same rounded down.
Every figure is therefore sized from the largest coefficient:

=================== ==== ======================================
figure              bits largest value
=================== ==== ======================================
coefficient of T    15   16 x 1023 = 16,368 in magnitude
SATD                17   8 x 16,368 = 130,944
``Dsep``            20   8 SATD = 1,047,552
``Djoint``          21   12 SATD = 1,571,328
``cost``            21   1,047,552 + (0xffff x 15) >> 8 = 1,051,391
=================== ==== ======================================

``dist`` takes ``Djoint`` only below ``Dsep``, so the cost keeps the bound
of ``Dsep``.

The two SATD lanes take a candidate's three transforms over two cycles (see
Issue). Each lane keeps its coefficients for one cycle after the column
transform, so that when a candidate's ``T(rJ)`` leaves a lane, its
``T(rCb)`` and ``T(rCr)`` are either kept or leaving the other lane in the
same cycle. For the first candidate of a pair, Cb and Cr come from the
kept cycle and ``rJ`` from lane 0. For the second, Cb comes from the kept
cycle of lane 1, and Cr and ``rJ`` from lanes 0 and 1. Sixteen subtractors
and sixteen adders form ``T(eCb)`` and ``T(eCr)``, and two more
absolute-sum trees reduce them. The error trees spend one stage on these
adders and reduce the sixteen magnitudes in a single carry-save stage, so
``SATD(eCb)`` and ``SATD(eCr)`` leave in the same cycle as ``SATD(rJ)`` and
the latency of the SATD lanes is unchanged. With three lanes every
transform of a candidate leaves in the same cycle and nothing is kept.

Ranking
=======

The candidates of a block are ordered by cost, and equal costs by index
(lower first). The first four are the block's result. Rank 0 is the winner.
For every block the engine sends four records on ``m_cand`` in rank order,
and the winner's Cb and Cr prediction on ``m_pred``.

Throughput and latency
======================

Issue
-----

The engine issues one candidate of one sub-block position to the prediction
lanes per issue slot. A pass takes 60 issue cycles: four positions of 15
cycles. Inside a position the ten candidates take slots 0, 1, 3, 4, 6, 7,
9, 10, 12 and 13. Slots 2, 5, 8, 11 and 14 are spare and regenerate
winning predictions. Every candidate needs three transforms and the two
SATD lanes take two a cycle, so two candidates in three cycles keep the
SATD lanes full.

Positions are issued block by block, and inside a block in raster order,
so a block's costs are complete once its last position leaves the SATD
lanes. Only one sub-block of source is needed at a time.

Admission
---------

The engine accepts the source of the next pass on ``s_src`` only when all of
these hold:

- the other SRC bank is free,
- no pass is being issued, or the pass being issued has reached issue cycle 46,
- for the first pass of a region, the region's luma has arrived and its
  histograms are done, the ``s_nbr`` record of the previous region of the row
  has arrived, and for ``ry`` = 0 outside a first row the north line of the
  CTU has arrived.

A pass starts issue once its 16 source beats are written and the previous
pass started at least 64 cycles before. A beat is written two cycles after
its transfer, so the 16 beats that start at cycle 46 are written by cycle
63, and under saturated input a pass completes every 64 cycles. The last
source beat then waits at most 3 cycles for issue.

The last rule keeps a region's references from holding back a pass whose
source is already in: the latency counts from the last source beat, so no
source is taken before everything else that the pass needs is there.

Latency budget
--------------

From the last source beat of a pass to its last record on ``m_cand``:

============================================= =======
step                                          cycles
============================================= =======
source write and wait for the issue slot      3
issue up to the last candidate                59
prediction lanes                              4
fusion and residual                           3
Hadamard transform and absolute sum           6
cost                                          2
ranking                                       1
four records                                  4
output register                               1
total                                         83
============================================= =======

The requirement is 84 cycles, so 1 cycle is spare. The testbench measures
it in its sustained run and prints ``FIGURE latency_cycles`` and ``FIGURE pass_cycles``.

Region rate in a closed encoder loop
------------------------------------

A region's first pass cannot be admitted before the reconstruction of the
previous region arrives on ``s_nbr``. Under saturated input four passes
take 256 cycles a region. In the encoder's own loop, the mode decision and
reconstruction of region N run while region N+1 waits, so a region takes 256
cycles plus the time by which region N+1 is admitted later than issue cycle
46 of region N's last pass. That pass's last record leaves about 78 cycles
after its issue starts. When region N's ``s_nbr`` packet starts d cycles
after that record, region N+1 is admitted about d + 12 cycles after it, so
a region takes 256 + 78 + 12 + d - 46 = 300 + d cycles. The 8K at
100 frames/s rate with four copies needs 308 cycles a region, and the
integration guide gives the encoder's budget that follows.

Micro-architecture
==================

Data flows west to east. The units and their main figures:

================== =================================================================
unit               function
================== =================================================================
ingress            three AXI4-Stream skid buffers, SRC writes, inner-edge capture
context            CTX and LINE stores, north writer, south reader
luma downsampler   2x2 average of each luma row pair into ``DY``
gradient           Sobel, angle quantizer, HIST read-add-write, top-two tracking
region store       ``DY``, neighbours, D1 and D2 of the region waiting for issue
reference          block reference lines and linear models, three blocks retained
prediction lanes   eight lanes, each four samples of one 4x4 row (or column) a cycle
fusion, residual   blend, candidate select, Cb, Cr and joint residuals
SATD lanes         ``SATD_LANES`` 4x4 Hadamard lanes and two error trees
sequencer          admission, issue, cost, ranking, records, winner regeneration
egress             record and prediction FIFOs and output registers
fabric             AHB-Lite slave, configuration and status crossing, resets
================== =================================================================

Prediction lanes
----------------

Lanes 0 to 3 make Cb and lanes 4 to 7 make Cr. Each lane makes four samples
a cycle, for one row of the sub-block in a vertical mode and for one column
in a horizontal mode, so a lane always reads seven consecutive samples of its
main line. The fusion stage transposes horizontal-mode sub-blocks back. All
samples of a lane row share one filter phase. Each lane also forms the
linear prediction of the same four samples, so a fused candidate takes one
lane cycle.

Winner regeneration
-------------------

No candidate's prediction is stored. Once a block is ranked, the lanes make
its winner again in spare slots, one sub-block per slot, and the egress
sends it on ``m_pred``. The reference unit keeps the reference lines,
models, modes and ``DY`` of three blocks, and the oldest is released once
its winner is regenerated. This covers the last block of a region, whose
winner is regenerated while the next region is issued.

Histograms
----------

HIST0 and HIST1 each build the histogram of one block at a time, one
position a cycle, so two blocks are built at once. Each bin is a word with
a count and a tag. A word whose tag is not the block's own reads as zero, so
no clearing pass is needed. Each update reads the bin, adds the weight and
writes the bin back. When consecutive updates hit the same bin, the adder
takes the sum still in flight instead of the stale word that the memory
returns. The top two bins are tracked as the counts change.

North handoff
-------------

``north_data`` and ``north_valid`` go straight to an input register with no
logic in front of it. A multiplexer at those pins left no hold window
between the 80 ps skew allowance and the 550 ps setup budget, and run r06
missed hold by 90.8 ps at FF on the 81 endpoints behind it. The input
register also takes the ``north_ready`` that the block drove in the same
cycle, and a word is pushed into the skid buffer on the next edge only if
both the registered valid and the registered ready are set. A word that the
sender still holds after its transfer, or holds through a core reset, is
then never pushed twice. The input register has no reset, because
``north_ready`` clears on the first edge of reset and its registered copy on
the second.

A word taken at the pins is pushed a cycle later, so ``north_ready`` counts
the word in flight. It is raised only when the skid buffer and the LINE
window have room for the word that may be in the input register and for one
more. The skid buffer has two entries behind its output register, so a
steady stream still passes at one word a cycle. A north word reaches LINE
at the earliest on the second edge after its transfer, one edge later than
without the input register.

``south_ready`` stays as built and drives the load enable of the south
output register, because registering it would send a word twice or clear
``south_valid`` with no transfer. ``south_data``, ``south_valid`` and
``north_ready`` come straight from flops.

Memories
--------

============ ===================== ===================================================
instance     macro                 use
============ ===================== ===================================================
LINE0, LINE1 fakeram_256x64        north line of four CTUs (LINE0 luma, LINE1 chroma)
CTX0, CTX1   fakeram7_128x64       left columns (CTX0) and above rows (CTX1) in a CTU
SRC0, SRC1   fakeram_256x128       source chroma of one pass each, ping-pong
HIST0, HIST1 fakeregfile_128x64    histograms of two blocks in flight
============ ===================== ===================================================

Every macro sits behind a wrapper that registers its read data next to the
macro, so a read returns two cycles after its request. The kit's models are
typical-only, with 218 ps clock-to-output, and timing figures that rest on
them are estimates.

Clocking and resets
===================

``clk`` is the core clock (1.0 GHz). ``hclk`` is the AHB-Lite fabric clock
(500 MHz) and is asynchronous to ``clk``. In the ``shift`` mode both run at
100 MHz. All memories run on ``clk``.

``rst_n`` resets the core. Its assertion and its release both pass a
two-stage synchronizer, so the core enters reset on the second ``clk`` edge
after ``rst_n`` falls and every handshake output falls on a clock edge from
a flop. ``hresetn`` is released synchronously to ``hclk`` by the fabric, as
AHB requires, and resets the AHB slave's registers directly. Datapath
registers carry no reset. Control registers reset synchronously, because
ASAP7's scan flops have no asynchronous reset. The interface specification
gives what each reset does alone and its minimum length.

The core clock enters on the west edge at mid-height. A placed trunk buffer
a quarter of the way across drives the centre, where three branches start
side by side: the root buffer of the free registers, the clock gate of the
datapath and the feed of the handoff registers. The trunk's net carries a
double-spacing rule at the default width, because the kit forbids even
multiples of the minimum width on M4 and M5. The tree builder grows an H-tree of
SLVT buffers below the root buffer and below the gate, with leaves of at
most 30 registers, and its first two levels take the place of quadrant
drivers. The free and the gated branch each hold about half the registers,
so their trees come out alike.

Each SRAM gets a buffer of its own beside its clock pins, fed by the net
above the nearest leaf of the tree that clocks it, so that the macro is
clocked with the registers and no leaf carries its 25 fF pins.

The 83 handoff registers (those that take ``north_data``, ``north_valid``
and ``south_ready`` and those that drive ``south_data``, ``south_valid`` and
``north_ready``) have a tree of their own. They sit in two groups, below the
north macros and along the south edge. Each leaf buffer drives at most 24 of
them, the north and south leaves hang on a branch buffer each, and the feed
sits halfway between the branches, so that both branches have alike wires
and loads. The feed hangs on the net of the main tree whose arrival brings
the handoff registers' mean arrival nearest that of all ``clk`` registers
at SS, since they are port registers too. Built from the same buffers and
wires, the two then track each other at every corner.

The targets are 300 ps insertion and 60 ps skew at SS, against limits of
350 ps and 80 ps. The north and south handoff registers are clocked within
10 ps of each other at every corner.

Floorplan
=========

The outline is fixed at RTL freeze from the routed area of run r06:
22,410 um2 of cells, 5,498 um2 of macros and about 200 um2 of taps, 28,108
um2 in all. At 54% utilization (cells, taps and macros over the core) and
a height of 1.3 times the width, that asks for a core of about 52,000 um2,
or 200 x 260 um. The core is then set on the grids that copies abutted
north to south must share:

============== ==================== ==========================================
dimension      value                 grid
============== ==================== ==========================================
die height     267.84 um            31 x 8.64 um, the common multiple of the
                                     0.27 um row and the M6 and M7 pitches
die width      205.632 um           3,808 sites of 0.054 um
ring           2.16 um each side    8 rows
core           201.312 x 263.52 um  height 1.309 times the width
============== ==================== ==========================================

The r06 cells, taps and macros fill 53.0% of this core, and the buffers of
timing closure bring it near 54%. Data flows west to east in a central
band. The macros sit against the north and
south edges so that the 400-plus bits from the west pins to the east pins
never pass a macro::

                    north_* pins (M5), centred
      +------------------------------------------------------+
      | HIST0 HIST1      LINE0 LINE1                          |
    W |  gradient        reference, linear model              |
      |  ingress -> downsampler -> lanes 0..7 -> fusion ->     | E
      |  fabric (AHB)          SATD 0, 1 -> sequencer -> egress|
      | CTX0 CTX1                       SRC0 SRC1             |
      +------------------------------------------------------+
                    south_* pins (M5), same x offsets

Macros are flush with the core edge, in R0 or MY so that their M4 pin edge
faces the logic that uses them, with 2 um halos and at least 10 um between
neighbours. Signals may cross macros on M5 to M7. The grid is M1 and M2
rails, M5 and M6 straps, and M7 straps that are the block's supply pins.
M8 and M9 belong to the top.

Size
====

The architecture estimated about 51,000 synthesized cells. The first
synthesis of the full RTL at two SATD lanes (run record
``runs/r01_first_synthesis.rst``) gave 139,814 cells, of which 9,402 are
synthesis buffers that the floorplan removes, and the routed block of run
r06 has 147,956. The estimate is corrected to 145,000 synthesized cells,
and the ceiling is twice that, 290,000. The frozen RTL with the joint
distortion's error trees and a phase unit in every lane synthesizes to
154,034 cells (run r08).

================== =========== =============================================
group              ASAP7 cells main contents
================== =========== =============================================
``cpe_datapath``   80,000      32 four-tap filters, 32 linear samples and 32
                               blends a cycle, two SATD lanes, source delay
``cpe_core``       32,000      two regions of ``DY``, three retained blocks,
                               linear model, FIFOs, cost and ranking
``cpe_front``      20,000      skid buffers, gradient, region store
``cpe_fabric``     500         AHB slave and crossing
================== =========== =============================================

ASAP7 has no flop with an enable and no mux cell, so every register with a
load enable costs a flop and about two more cells. ``SATD_LANES`` stays at
2: three lanes add about 3,400 cells and lie further from the planned size.
Both values meet the latency.

Budgets
=======

=================== ==================================================================
item                budget
=================== ==================================================================
register path       1000 ps less 30 ps uncertainty, 5% OCV at SS
west input          1000 - 400 - 30 = 570 ps from pin to flop
east output         1000 - 500 - 30 = 470 ps from flop to pin
handoff             1000 - 550 - 30 = 420 ps, in and out
AHB                 2000 - 800 - 60 = 1140 ps
abutment            south flop to north flop of the next copy, about 150 ps of 970 at SS
handoff hold        80 ps of copy-to-copy skew: outputs change no earlier than 20 ps after
                    the mean clock arrival, inputs take an input ``-min`` of -60 ps
static IR           2.0% in ``cpe``, 1.0% in the grid of ``cpe_pair``
Vt                  LVT base, SLVT only from timing repair, at most 25% of cells
=================== ==================================================================

RTL freeze
==========

The RTL of commit ``f0ca5a9`` is frozen, and the outline with it. Every
later RTL change names its reason, a report, a review finding or a failing
test, in its commit message and in the run record that follows it. Since
the freeze:

========================================= ===================================================
change                                    reason
========================================= ===================================================
joint distortion counts ``eCb`` and       design review, the joint distortion finding
``eCr``                                   (``doc/design_review.rst``)
north handoff inputs enter a plain        run r06, hold -90.8 ps at FF behind the skid
register, with a two-entry skid buffer    buffer's multiplexer (``runs/r06_first_signoff.rst``)
a phase unit in every prediction lane     run r07, the worst setup paths leave the shared
                                          phase register of a lane row through a buffer
                                          chain across the die (``runs/r07_correlation.rst``)
H.266's fC in the lane phase table        the table swapped the outer taps of eleven phases
                                          against H.266's fC, which it names (bench case
                                          ``filter_phases``)
``ROW_NEXT`` writes counted, and the      a second write near a row start was lost, and
core's taken count returned with each     ``hresetn`` alone acted as a write (bench tests
snapshot round                            ``row_next_reset`` and ``row_next_twice``)
a ``ROW_NEXT`` write at the count's       a write near the first row after a core reset, or
limit is held until a row start shows     just after a row took three writes, was neither
whether that row's snapshot held it       taken nor pending (bench tests
                                          ``row_next_core_reset`` and ``row_next_stale``)
the clock gate is ``ICGx1_ASAP7_75t_SL``  the gated registers' clocks arrived about 48 ps
instead of the RVT cell                   after the free registers' at SS, a skew of 85.1 ps
                                          against 80 (``make clock-report``, run r33)
========================================= ===================================================
