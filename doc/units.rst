=====================
Units and their buses
=====================

``cpe`` is built from four unit groups, each in its own file with its units
below it. This page gives the buses between the groups, so that each group
can be built and tested against them.

================ ========================================================= ==========================
group            units                                                     memories
================ ========================================================= ==========================
``cpe_front``    ingress, context, downsampler, gradient, region store      LINE0/1, CTX0/1, SRC0/1, HIST0/1
``cpe_core``     reference and linear model, sequencer, cost, ranking,
                 egress
``cpe_datapath`` eight prediction lanes, each with its own phase unit,
                 fusion and residual, SATD lanes, two error trees
``cpe_fabric``   AHB-Lite slave, configuration crossing
================ ========================================================= ==========================

``cpe`` also holds the reset synchronizer (``cpe_reset_sync``). Every group
runs on ``clk`` and takes ``rst`` (active high, synchronous, from the
synchronizer), except the AHB side of ``cpe_fabric``. Sample ``i`` of a
packed bus lies in bits ``10i+9 .. 10i``. Every bus below is driven from a
flop.

Region record, front to core
============================

The front offers one record for each region once the region's luma is
downsampled, its nine histograms are done, and its neighbours are read. The
core takes it with a one-cycle ``rr_take`` when it admits the region's
first pass. The record stays stable from ``rr_valid`` to ``rr_take``.

=============== ===== ==========================================================
signal          width meaning
=============== ===== ==========================================================
rr_valid        1     a record is offered
rr_take         1     core: the record is taken (one cycle)
rr_dy           640   ``DY[y][x]`` at sample ``8y + x``
rr_above        240   samples 0..7 ``AY``, 8..15 ``ACb``, 16..23 ``ACr``
rr_left         240   samples 0..7 ``LY``, 8..15 ``LCb``, 16..23 ``LCr``
rr_d1, rr_d2    63    mode of block ``g`` in bits ``7g+6 .. 7g`` (2..66)
rr_region       4     ``4 ry + rx``
rr_ctu          8     CTU in the row
=============== ===== ==========================================================

Block ``g`` counts the blocks of a region in pass order: 0 for pass 0, 1
and 2 for pass 1, 3 and 4 for pass 2, 5 to 8 for pass 3.

Source, core and front
======================

The core grants each pass's source in turn. The front accepts the pass's 16
beats into the granted bank, and then reports them with the pass's inner
edges. The core reads the bank while the pass is issued.

=============== ===== ========== ====================================================
signal          width driver     meaning
=============== ===== ========== ====================================================
src_grant       1     core       pulse: the front may take the next pass's 16 beats
src_grant_bank  1     core       bank for those beats, with ``src_grant``
src_done        1     front      pulse: the 16 beats of the granted pass are written
src_inner       320   front      with ``src_done``: samples 0..7 Cb row 3, 8..15 Cr
                                 row 3, 16..23 Cb column 3, 24..31 Cr column 3
src_first       320   front      with ``src_done``: the pass's first sub-block, samples
                                 0..15 Cb and 16..31 Cr, raster
src_rd_en       1     core       read request
src_rd_bank     1     core
src_rd_addr     4     core       beat index ``b`` of the pass (2r + h)
src_rd_data     80    front      the beat, two cycles after the request
=============== ===== ========== ====================================================

``s_src_tready`` is high only from a grant to the pass's 16th beat.
``src_done`` follows the 16th beat's transfer by at most two cycles. The
core never grants a bank that it is still reading, and never reads the
bank that is being written. It takes the first sub-block from ``src_first``,
so that issue can start the cycle after ``src_done``, and prefetches the
other three from the bank.

Issue bus, core to datapath
===========================

One issue a cycle at most. An issue asks for the Cb and Cr prediction of
one 4x4 sub-block for one candidate and, unless it is a regeneration, for
the five SATD figures of that sub-block. At most ``SATD_LANES`` issues
that are not regenerations fall in any three consecutive cycles.

=============== ===== ===============================================================
signal          width meaning
=============== ===== ===============================================================
iss_valid       1
iss_regen       1     regeneration: prediction only, no SATD
iss_tag         16    returned with the results, not decoded by the datapath
iss_ref_cb      330   reference line ``R[0..32]`` of Cb
iss_ref_cr      330   of Cr
iss_mode        7     angular mode, 2..66
iss_out         2     0 angular, 1 linear, 2 fused
iss_lm_cb       25    [4:0] ``a`` (signed), [8:5] ``k``, [24:9] ``b`` (signed), Cb
iss_lm_cr       25    the same for Cr
iss_dy          160   ``DY`` of the sub-block, raster
iss_src_cb      160   source Cb of the sub-block, raster
iss_src_cr      160   source Cr of the sub-block, raster
iss_sub_x       1     sub-block column inside the block (0 or 1)
iss_sub_y       1     sub-block row inside the block (0 or 1)
iss_w8          1     block width is 8 (else 4)
iss_h8          1     block height is 8 (else 4)
=============== ===== ===============================================================

Results, datapath to core
=========================

Results come back in issue order, after a fixed latency that the datapath
states as the parameters ``SATD_LATENCY`` and ``PRED_LATENCY``. The core is
always ready for them. The five figures of an issue arrive together. The
cost unit adds ``res_satd_cb`` and ``res_satd_cr`` into ``Dsep`` and the
other three into ``Djoint`` over the block's sub-blocks, and marks the
candidate joint only when ``Djoint`` is below ``Dsep`` (section Cost of
the specification).

=============== ===== ===============================================================
signal          width meaning
=============== ===== ===============================================================
res_valid       1     SATD figures of an issue that was not a regeneration
res_tag         16
res_satd_cb     17    SATD of ``rCb``
res_satd_cr     17    SATD of ``rCr``
res_satd_j      17    SATD of ``rJ``
res_satd_ecb    17    SATD of ``eCb = rCb - rJ``, from ``T(rCb) - T(rJ)``
res_satd_ecr    17    SATD of ``eCr = rCr + rJ``, from ``T(rCr) + T(rJ)``
pred_valid      1     prediction of a regeneration
pred_tag        16
pred_cb         160   predicted Cb, raster
pred_cr         160   predicted Cr, raster
=============== ===== ===============================================================

Configuration, fabric to core and front
=======================================

On ``clk``, from flops that change only when a snapshot is loaded.

=============== ===== ===============================================================
signal          width meaning
=============== ===== ===============================================================
cfg_loaded      1     a snapshot has been loaded since reset
cfg_lambda      16
cfg_rate        40    rate of candidate ``c`` in bits ``4c+3 .. 4c``
cfg_ctu_count   8
cfg_first_row   1     ``ROW_NEXT[0]``
cfg_last_row    1     ``ROW_NEXT[1]``
cfg_row_count   2     ``ROW_NEXT`` writes counted by the fabric, modulo 4
cfg_row_align   1     first snapshot after ``hresetn``: no write is pending
row_taken_next  2     front: ``cfg_row_count`` as taken at the last row start,
                      next-state value, 0 in reset
row_fresh_next  1     front: the first row after reset has not started,
                      next-state value
=============== ===== ===============================================================

The fabric reads ``row_taken_next`` and ``row_fresh_next`` as they were at
the core's last snapshot load, which also toggles the request.
