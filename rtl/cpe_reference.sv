// Block references and retained blocks

module cpe_reference (
  input  logic         clk,
  input  logic         rst,

  input  logic         take,
  input  logic         take_bank,
  input  logic [639:0] rr_dy,
  input  logic [239:0] rr_above,
  input  logic [239:0] rr_left,
  input  logic [62:0]  rr_d1,
  input  logic [62:0]  rr_d2,
  input  logic [3:0]   rr_region,
  input  logic [7:0]   rr_ctu,

  input  logic         src_done,
  input  logic [319:0] src_inner,

  input  logic         prep_valid,
  input  logic [2:0]   prep_index,
  input  logic [1:0]   prep_slot,
  input  logic [1:0]   prep_pass,
  input  logic [1:0]   prep_block,
  input  logic         prep_bank,
  output logic         prep_ready,

  input  logic [1:0]   sel_slot,
  input  logic [1:0]   sel_model,
  input  logic [1:0]   sel_kind,
  input  logic         sel_bank,
  input  logic         sel_sx,
  input  logic         sel_sy,
  output logic [329:0] iss_ref_cb,
  output logic [329:0] iss_ref_cr,
  output logic [6:0]   iss_mode,
  output logic [24:0]  iss_lm_cb,
  output logic [24:0]  iss_lm_cr,
  output logic [159:0] iss_dy,

  input  logic [1:0]   rec_slot,
  input  logic         rec_bank,
  output logic [6:0]   rec_d1,
  output logic [6:0]   rec_d2,
  output logic [3:0]   rec_region,
  output logic [7:0]   rec_ctu
);

  // Copy the region record at the take
  logic [639:0] dy_bank     [2];
  logic [3:0]   region_bank [2];
  logic [7:0]   ctu_bank    [2];
  logic [239:0] above;
  logic [239:0] left;
  logic [62:0]  d1_all;
  logic [62:0]  d2_all;
  logic [319:0] inner;

  always_ff @(posedge clk) begin
    if (take) begin
      dy_bank[take_bank]     <= rr_dy;
      region_bank[take_bank] <= rr_region;
      ctu_bank[take_bank]    <= rr_ctu;
      above                  <= rr_above;
      left                   <= rr_left;
      d1_all                 <= rr_d1;
      d2_all                 <= rr_d2;
    end
    if (src_done) begin
      inner <= src_inner;
    end
  end

  // Place the block in preparation
  logic       wide, tall, right_half, lower_half;
  logic [3:0] block_number;

  assign wide         = !prep_pass[1];
  assign tall         = !prep_pass[0];
  assign right_half   = (prep_pass == 2'd2 && prep_block[0]) || (prep_pass == 2'd3 && prep_block[0]);
  assign lower_half   = (prep_pass == 2'd1 && prep_block[0]) || (prep_pass == 2'd3 && prep_block[1]);
  assign block_number = prep_pass == 2'd0 ? 4'd0 :
                        prep_pass == 2'd1 ? 4'd1 + {3'd0, prep_block[0]} :
                        prep_pass == 2'd2 ? 4'd3 + {3'd0, prep_block[0]} :
                                            4'd5 + {2'd0, prep_block};

  // Pick edge rows and columns of Y, Cb and Cr
  logic [9:0] row_edge [3][8];
  logic [9:0] col_edge [3][8];
  logic [639:0] prep_dy;

  assign prep_dy = dy_bank[prep_bank];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      row_edge[0][i] = lower_half ? prep_dy[10 * (24 + i) +: 10] : above[10 * i +: 10];
      row_edge[1][i] = lower_half ? inner[10 * i +: 10]          : above[10 * (8 + i) +: 10];
      row_edge[2][i] = lower_half ? inner[10 * (8 + i) +: 10]    : above[10 * (16 + i) +: 10];
      col_edge[0][i] = right_half ? prep_dy[10 * (8 * i + 3) +: 10] : left[10 * i +: 10];
      col_edge[1][i] = right_half ? inner[10 * (16 + i) +: 10]      : left[10 * (8 + i) +: 10];
      col_edge[2][i] = right_half ? inner[10 * (24 + i) +: 10]      : left[10 * (16 + i) +: 10];
    end
  end

  // Repeat the last sample past a four-sample edge
  logic [9:0] top_ref  [3][8];
  logic [9:0] left_ref [3][8];

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 8; i++) begin
        top_ref[p][i]  = wide ? row_edge[p][i] : row_edge[p][(right_half ? 4 : 0) + (i < 3 ? i : 3)];
        left_ref[p][i] = tall ? col_edge[p][i] : col_edge[p][(lower_half ? 4 : 0) + (i < 3 ? i : 3)];
      end
    end
  end

  logic [9:0] corner_cb, corner_cr;

  assign corner_cb = 10'(({1'b0, top_ref[1][0]} + {1'b0, left_ref[1][0]} + 11'd1) >> 1);
  assign corner_cr = 10'(({1'b0, top_ref[2][0]} + {1'b0, left_ref[2][0]} + 11'd1) >> 1);

  // Pick the four pairs of the next model
  logic [1:0] model_type;
  logic       model_cr;
  logic [39:0] pair_luma, pair_chroma;

  assign model_cr   = prep_index >= 3'd3;
  assign model_type = 2'(model_cr ? prep_index - 3'd3 : prep_index);

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic       from_top;
      logic [2:0] pos;
      case (model_type)
        2'd0: begin
          from_top = n < 2;
          pos      = 3'(from_top ? (wide ? 4 * n + 2 : 2 * n + 1) : (tall ? 4 * n - 6 : 2 * n - 3));
        end
        2'd1: begin
          from_top = 1'b1;
          pos      = 3'(wide ? 2 * n + 1 : n);
        end
        default: begin
          from_top = 1'b0;
          pos      = 3'(tall ? 2 * n + 1 : n);
        end
      endcase
      pair_luma[10 * n +: 10]   = from_top ? top_ref[0][pos] : left_ref[0][pos];
      pair_chroma[10 * n +: 10] = from_top ? (model_cr ? top_ref[2][pos] : top_ref[1][pos])
                                           : (model_cr ? left_ref[2][pos] : left_ref[1][pos]);
    end
  end

  logic        lm_valid;
  logic [4:0]  lm_tag;
  logic [24:0] lm_model;

  cpe_linear_model u_linear_model (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (prep_valid),
    .in_tag    ({prep_slot, prep_index}),
    .in_luma   (pair_luma),
    .in_chroma (pair_chroma),
    .out_valid (lm_valid),
    .out_tag   (lm_tag),
    .out_model (lm_model)
  );

  // Report a block ready once its first model is out. The other models follow
  // one a cycle and the first linear candidate only issues in slot 6.
  assign prep_ready = lm_valid && lm_tag[2:0] == 3'd0;

  // Hold the retained blocks
  logic [169:0] slot_cb [3];
  logic [169:0] slot_cr [3];
  logic [24:0]  slot_lm [3][6];
  logic [6:0]   slot_d1 [3];
  logic [6:0]   slot_d2 [3];
  logic         slot_v66 [3];
  logic         slot_h2  [3];
  logic [6:0]   block_d1, block_d2;

  assign block_d1 = d1_all[7 * block_number +: 7];
  assign block_d2 = d2_all[7 * block_number +: 7];

  always_ff @(posedge clk) begin
    if (prep_valid && prep_index == 3'd0) begin
      slot_cb[prep_slot][9:0] <= corner_cb;
      slot_cr[prep_slot][9:0] <= corner_cr;
      for (int i = 0; i < 8; i++) begin
        slot_cb[prep_slot][10 * (1 + i) +: 10] <= top_ref[1][i];
        slot_cb[prep_slot][10 * (9 + i) +: 10] <= left_ref[1][i];
        slot_cr[prep_slot][10 * (1 + i) +: 10] <= top_ref[2][i];
        slot_cr[prep_slot][10 * (9 + i) +: 10] <= left_ref[2][i];
      end
      slot_d1[prep_slot]  <= block_d1;
      slot_d2[prep_slot]  <= block_d2;
      slot_v66[prep_slot] <= block_d1 == 7'd50 || block_d2 == 7'd50;
      slot_h2[prep_slot]  <= block_d1 == 7'd18 || block_d2 == 7'd18;
    end
    if (lm_valid) begin
      slot_lm[lm_tag[4:3]][lm_tag[2:0]] <= lm_model;
    end
  end

  // Cut the DY banks into sub-blocks
  logic [159:0] dy_sub [2][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int q = 0; q < 4; q++) begin
        for (int i = 0; i < 16; i++) begin
          dy_sub[b][q][10 * i +: 10] = dy_bank[b][10 * (8 * (4 * (q / 2) + i / 4) + 4 * (q % 2) + i % 4) +: 10];
        end
      end
    end
  end

  // Decode the selects one-hot, since wide AND-OR selects map far better
  // than mux trees onto a library without a mux cell
  logic [2:0] slot_hot;
  logic [2:0] model_hot;
  logic [7:0] dy_hot;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      slot_hot[k]  = sel_slot == 2'(k);
      model_hot[k] = sel_model == 2'(k);
    end
    for (int k = 0; k < 8; k++) begin
      dy_hot[k] = {sel_bank, sel_sy, sel_sx} == 3'(k);
    end
  end

  // Select the issue fields
  logic [169:0] ref_cb_d, ref_cr_d;
  logic [24:0]  lm_cb_d, lm_cr_d;
  logic [159:0] dy_d;
  logic [6:0]   d1_sel, d2_sel;
  logic         v66_sel, h2_sel;

  always_comb begin
    ref_cb_d = '0;
    ref_cr_d = '0;
    lm_cb_d  = '0;
    lm_cr_d  = '0;
    d1_sel   = '0;
    d2_sel   = '0;
    v66_sel  = 1'b0;
    h2_sel   = 1'b0;
    for (int k = 0; k < 3; k++) begin
      ref_cb_d = ref_cb_d | (slot_cb[k] & {170{slot_hot[k]}});
      ref_cr_d = ref_cr_d | (slot_cr[k] & {170{slot_hot[k]}});
      d1_sel   = d1_sel | (slot_d1[k] & {7{slot_hot[k]}});
      d2_sel   = d2_sel | (slot_d2[k] & {7{slot_hot[k]}});
      v66_sel  = v66_sel | (slot_v66[k] & slot_hot[k]);
      h2_sel   = h2_sel | (slot_h2[k] & slot_hot[k]);
      for (int m = 0; m < 3; m++) begin
        lm_cb_d = lm_cb_d | (slot_lm[k][m] & {25{slot_hot[k] & model_hot[m]}});
        lm_cr_d = lm_cr_d | (slot_lm[k][3 + m] & {25{slot_hot[k] & model_hot[m]}});
      end
    end
    dy_d = '0;
    for (int k = 0; k < 8; k++) begin
      dy_d = dy_d | (dy_sub[k / 4][k % 4] & {160{dy_hot[k]}});
    end
  end

  // Load the issue registers
  logic [6:0]   mode_sel;
  logic [169:0] ref_cb_q, ref_cr_q;

  // Substitute V and H
  always_comb begin
    case (sel_kind)
      2'd0:    mode_sel = d1_sel;
      2'd1:    mode_sel = d2_sel;
      2'd2:    mode_sel = v66_sel ? 7'd66 : 7'd50;
      default: mode_sel = h2_sel ? 7'd2 : 7'd18;
    endcase
  end

  always_ff @(posedge clk) begin
    ref_cb_q  <= ref_cb_d;
    ref_cr_q  <= ref_cr_d;
    iss_lm_cb <= lm_cb_d;
    iss_lm_cr <= lm_cr_d;
    iss_mode  <= mode_sel;
    iss_dy    <= dy_d;
  end

  // Expand to 33-sample lines
  always_comb begin
    iss_ref_cb[160 +: 10] = ref_cb_q[9:0];
    iss_ref_cr[160 +: 10] = ref_cr_q[9:0];
    for (int i = 0; i < 16; i++) begin
      iss_ref_cb[10 * (17 + i) +: 10] = ref_cb_q[10 * (1 + (i < 7 ? i : 7)) +: 10];
      iss_ref_cr[10 * (17 + i) +: 10] = ref_cr_q[10 * (1 + (i < 7 ? i : 7)) +: 10];
      iss_ref_cb[10 * (15 - i) +: 10] = ref_cb_q[10 * (9 + (i < 7 ? i : 7)) +: 10];
      iss_ref_cr[10 * (15 - i) +: 10] = ref_cr_q[10 * (9 + (i < 7 ? i : 7)) +: 10];
    end
  end

  // Look up record fields
  assign rec_d1     = slot_d1[rec_slot];
  assign rec_d2     = slot_d2[rec_slot];
  assign rec_region = region_bank[rec_bank];
  assign rec_ctu    = ctu_bank[rec_bank];

endmodule
