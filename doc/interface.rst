==================================
yuhina-cpe interface specification
==================================

This document gives everything that is seen at the ports and registers of
``cpe``, fully enough to verify the block from. The function behind the
ports is in the specification (``doc/plan.rst``).

Ports
=====

All streams are AXI4-Stream or valid/ready handshakes on ``clk``. A beat is
transferred on a rising edge of ``clk`` where both valid and ready are high.
Every output comes straight from a flop. Every data and valid input goes
straight to a flop. A ready input drives only the load enable of its own
output register.

================= === ===== ===== ===============================================
port              dir width edge  function
================= === ===== ===== ===============================================
clk               in  1     west  core clock, 1.0 GHz
rst_n             in  1     west  core reset, active low, asynchronous
hclk              in  1     west  AHB clock, 500 MHz, asynchronous to clk
hresetn           in  1     west  AHB reset, active low, released on hclk
s_luma_tdata      in  80    west  reconstructed luma
s_luma_tvalid     in  1     west
s_luma_tready     out 1     west
s_luma_tlast      in  1     west  last beat of a region
s_nbr_tdata       in  80    west  reconstructed chroma of a region's edges
s_nbr_tvalid      in  1     west
s_nbr_tready      out 1     west
s_nbr_tlast       in  1     west  last beat of a region
s_src_tdata       in  80    west  source chroma, resent for each pass
s_src_tvalid      in  1     west
s_src_tready      out 1     west
s_src_tlast       in  1     west  last beat of a pass
ahb_hsel          in  1     west  AHB-Lite slave select
ahb_haddr         in  12    west  byte address
ahb_htrans        in  2     west
ahb_hwrite        in  1     west
ahb_hsize         in  3     west
ahb_hwdata        in  32    west
ahb_hready        in  1     west
ahb_hrdata        out 32    west
ahb_hreadyout     out 1     west
ahb_hresp         out 1     west
m_cand_tdata      out 64    east  candidate record
m_cand_tvalid     out 1     east
m_cand_tready     in  1     east
m_cand_tlast      out 1     east  last record of a pass
m_pred_tdata      out 160   east  winning prediction, 16 samples
m_pred_tvalid     out 1     east
m_pred_tready     in  1     east
m_pred_tlast      out 1     east  last beat of a block
north_data        in  64    north line word from the copy to the north
north_valid       in  1     north
north_ready       out 1     north counts the word in the input register
south_data        out 64    south line word to the copy to the south
south_valid       out 1     south
south_ready       in  1     south
scan_en           in  1     west  scan shift enable
test_mode         in  1     west  test mode, holds clock gates open
scan_in           in  16    west  scan chain inputs
scan_out          out 16    east  scan chain outputs
================= === ===== ===== ===============================================

Sample ``i`` of a beat lies in bits ``10i+9 .. 10i``. Unused bits of an
output are 0 and unused bits of an input are ignored.

Streams
=======

s_luma
------

One packet of 32 beats a region, in region order. Beat ``k`` holds luma row
``k >> 1``, columns ``8 (k & 1)`` to ``8 (k & 1) + 7``. ``tlast`` is high on
beat 31 only.

s_nbr
-----

One packet of 4 beats a region, sent once the encoder has reconstructed the
region, in region order. Each beat holds eight samples:

==== =========================================
beat samples 0..7
==== =========================================
0    Cb, right column, rows 0..7
1    Cr, right column, rows 0..7
2    Cb, bottom row, columns 0..7
3    Cr, bottom row, columns 0..7
==== =========================================

``tlast`` is high on beat 3 only. The engine accepts a region's packet only
once the region's own neighbours have been read, which is at the admission
of its first pass.

s_src
-----

One packet of 16 beats a pass, four passes a region. The same source is
sent for all four passes of a region. Beat ``b`` holds chroma row ``r = b >>
1`` and half ``h = b & 1``: samples 0..3 are Cb columns ``4h`` to ``4h+3``
of row ``r`` and samples 4..7 are Cr columns ``4h`` to ``4h+3``. ``tlast``
is high on beat 15 only. The admission rule of the specification decides
when ``s_src_tready`` rises.

m_cand
------

Four records a block, in rank order, blocks in pass order. ``tlast`` is high
on the last record of each pass.

======= ===== ===================================================
bits    width field
======= ===== ===================================================
20:0    21    cost
24:21   4     candidate index (0..9)
31:25   7     angular mode (0 for candidates 4, 5 and 6)
33:32   2     rank (0 is the winner)
34      1     joint Cb-Cr residual chosen
36:35   2     pass
38:37   2     block in the pass
42:39   4     region in the CTU, ``4 ry + rx``
50:43   8     CTU in the row
63:51   13    0
======= ===== ===================================================

m_pred
------

The winner of every block, in block order. Each 4x4 sub-block of the block,
in raster order, gives two beats, Cb then Cr. Sample ``i`` of a beat is row
``i >> 2``, column ``i & 3`` of the sub-block. ``tlast`` is high on the last
beat of each block.

north and south
---------------

For every region of the bottom region row of a CTU (``ry`` = 3), outside a
last row, the copy sends six words south once the region's ``s_nbr`` packet
has arrived, in region order:

==== ==================================
word samples 0..3 in bits 39:0
==== ==================================
0    DY row 7, columns 0..3
1    DY row 7, columns 4..7
2    Cb bottom row, columns 0..3
3    Cb bottom row, columns 4..7
4    Cr bottom row, columns 0..3
5    Cr bottom row, columns 4..7
==== ==================================

Bits 63:40 are 0. A CTU's line is 24 words. The copy to the south takes the
same words on ``north_*`` and keeps up to four CTUs of lines. ``north_data``
and ``north_valid`` enter an input register together with the
``north_ready`` that the copy drove in that cycle, and a word is written at
the earliest on the second edge after its transfer. A word that transfers
while ``north_ready`` is high is always taken. ``north_ready`` is low while
all four CTU slots are full. Because it counts the word that may still be in
the input register, it can also fall for a cycle with one word of room left,
and for a few cycles while earlier words wait behind the LINE reads. A slot is freed when the region (``ry`` = 0,
``rx`` = 3) of its CTU has been admitted. In a first row no north words are
awaited. Words that arrive meanwhile belong to the copy's next row, and are
kept for it.

Registers
=========

The registers sit on the AHB-Lite slave at byte addresses below 0x100, all
32 bits wide. Every access takes zero wait states and gives OKAY. ``hsize``
and ``haddr[1:0]`` are ignored, so every access reads or writes the whole
register. Use 32-bit transfers. Bits outside a register's fields read as 0
and ignore writes. A write to a read-only or unmapped address is ignored,
and a read of an unmapped address gives 0. A read that directly follows a
write to the same register returns the written value.

======= ========== ==== =========== =====================================================
address name       type reset       function
======= ========== ==== =========== =====================================================
0x000   ID         RO   0x43504501  block identifier and version
0x004   LAMBDA     RW   0x00000100  [15:0] lambda, 8 fractional bits
0x008   RATE_LO    RW   0x44423332  [4c+3:4c] rate of candidate c, c = 0..7
0x00C   RATE_HI    RW   0x00000055  [3:0] rate of candidate 8, [7:4] of candidate 9
0x010   CTU_COUNT  RW   0x00000078  [7:0] CTUs in a row, 1..255 (0 counts as 1)
0x014   ROW_NEXT   RW   0x00000003  [0] first row, [1] last row, for the next row
0x018   STATUS     RO               [0] ROW_NEXT pending, or a core reset whose
                                    first row has not started, [1] core in reset,
                                    [2] the core has loaded a configuration
                                    snapshot since its reset
======= ========== ==== =========== =====================================================

Row settings
------------

``CTU_COUNT`` and ``ROW_NEXT`` apply to whole rows. A row takes the values
of the last configuration snapshot before its first ``s_luma`` beat (a
write reaches the core within 20 ns) and keeps them for the row. A write of
``ROW_NEXT`` sets ``STATUS[0]``. A row takes every ``ROW_NEXT`` write that
its snapshot holds, and ``STATUS[0]`` clears unless a later write is
pending. A write that the snapshot did not hold stays pending, with
``STATUS[0]`` at 1, and the next row starts without a further write. Two
writes close to a row start therefore either both go to that row, which
takes the second value, or the first goes to that row and the second to the
row after it. Up to three writes that no row has taken are counted, and a
further write changes only the values.

A core reset also sets ``STATUS[0]``, and the first row after it clears it.
That row starts with the settings that the core holds. Every later row
waits, with ``s_luma_tready`` low, until ``ROW_NEXT`` has been written since
the previous row took its setting. You therefore write ``ROW_NEXT`` for the
next row whenever ``STATUS[0]`` reads 0.

``LAMBDA`` and ``RATE_*`` apply to whole regions, taken at the admission of
the region's first pass.

Configuration crossing
----------------------

The core keeps its own copy of the registers, renewed by a continuous
handshake: the core toggles a request, the fabric copies its registers into
a holding register and toggles an acknowledge, and the core loads the
holding register once the acknowledge has passed its synchronizer. Each
toggle passes a two-stage synchronizer. A round takes at most 4 ``hclk``
and 4 ``clk`` cycles, so a write reaches the core within 20 ns. A write and
a region start meet in an order that is free: the region takes either the
old or the new value of each register, never a mix of bits, and the values
of one snapshot.

Each round also returns the count of ``ROW_NEXT`` writes that the core's
rows have taken. ``STATUS[1]`` and ``STATUS[2]`` follow the core within 3
``hclk`` cycles, and ``STATUS[0]`` follows a row start within 8 ``hclk``
and 4 ``clk`` cycles, the next round and the request's synchronizer.

Meeting requests
================

============================================= =====================================================
requests that meet                            outcome
============================================= =====================================================
two histogram updates of one bin back to back both weights count, as if done one after the other
CTX read and write in one cycle               the read goes first and the write waits a cycle;
                                              ports see only back-pressure
SRC write and prefetch read                   never meet: they use different banks
LINE write and reference read                 never meet: a slot is written only while free
AHB write and the core's snapshot             free order, see Configuration crossing
AHB read after a write to the same register   returns the written value
============================================= =====================================================

Resets
======

``rst_n`` alone
---------------

``rst_n`` passes a two-stage synchronizer, and the core's control flops
clear on the third rising edge of ``clk`` at which ``rst_n`` is low. From
that edge ``s_*_tready``, ``north_ready``, ``m_*_tvalid``, ``m_*_tlast``
and ``south_valid`` are low, so no transfer completes on the fourth edge or
later. Release takes the same two stages. A beat that completed before the
fourth edge is discarded with the rest of the core's state: passes,
regions, FIFOs, the LINE window and the row position. After reset the core
clears the histogram tags (128 cycles) and loads a configuration snapshot
before it raises any ready. The ready outputs rise 130 ``clk`` cycles
after the first ``clk`` edge at which ``rst_n`` is high, or later if
``hresetn`` is low then. The outside restarts from the first region of a
row. The AHB slave keeps running and its registers keep their values,
which reach the core with the next snapshot. ``rst_n`` must stay low for at least 4 ``clk`` cycles.

``hresetn`` alone
-----------------

The AHB slave's registers take their reset values on the first ``hclk``
edge with ``hresetn`` low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY. A transfer whose data phase is cut by the reset is lost. The core
keeps running with its copy and loads the reset values with the first
snapshot after ``hresetn`` rises, within 20 ns of the release. They apply
to the regions and rows that start after that snapshot. An AHB transfer in
the first ``hclk`` cycle after ``hresetn`` rises is served normally.
``hresetn`` must stay low for at least 2 ``hclk`` cycles.

``hresetn`` cancels a ``ROW_NEXT`` write that no row has taken and sets
nothing pending. ``STATUS[0]`` reads 0 after it, and the next row waits for
a write made after the reset. The exception is the first row after a core
reset. ``STATUS[0]`` stays 1 until that row starts, and it starts without a
write.

Both resets
-----------

The two resets are independent. Any overlap, and a reset in any cycle of a
configuration round, leaves the crossing consistent. The core loads only
whole snapshots, and the first round that starts after both resets have
been released carries the fabric's current registers and brings
``STATUS[0]`` up to date.
