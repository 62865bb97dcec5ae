// Linear model derivation

module cpe_linear_model (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [4:0]  in_tag,
  input  logic [39:0] in_luma,
  input  logic [39:0] in_chroma,
  output logic        out_valid,
  output logic [4:0]  out_tag,
  output logic [24:0] out_model
);

  // Carry valids and tags
  logic [8:1] valid_q;
  logic [4:0] tag_q [1:8];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[7:1], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_q[1] <= in_tag;
    for (int s = 2; s <= 8; s++) begin
      tag_q[s] <= tag_q[s - 1];
    end
  end

  // Rank the pairs by luma
  logic [9:0] luma   [4];
  logic [9:0] chroma [4];
  logic       le01, le02, le03, le12, le13, le23;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      luma[n]   = in_luma[10 * n +: 10];
      chroma[n] = in_chroma[10 * n +: 10];
    end
  end

  assign le01 = luma[0] <= luma[1];
  assign le02 = luma[0] <= luma[2];
  assign le03 = luma[0] <= luma[3];
  assign le12 = luma[1] <= luma[2];
  assign le13 = luma[1] <= luma[3];
  assign le23 = luma[2] <= luma[3];

  // Mark ranks 2 and 3
  function automatic logic two_of_three(input logic a, input logic b, input logic c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  logic [3:0] upper;
  assign upper[0] = two_of_three(!le01, !le02, !le03);
  assign upper[1] = two_of_three(le01, !le12, !le13);
  assign upper[2] = two_of_three(le02, le12, !le23);
  assign upper[3] = two_of_three(le03, le13, le23);

  logic [3:0] upper_q;
  logic [9:0] luma_q   [4];
  logic [9:0] chroma_q [4];

  always_ff @(posedge clk) begin
    upper_q  <= upper;
    luma_q   <= luma;
    chroma_q <= chroma;
  end

  // Average each group
  logic [11:0] luma_hi, luma_lo, chroma_hi, chroma_lo;

  always_comb begin
    luma_hi   = 12'd1;
    luma_lo   = 12'd1;
    chroma_hi = 12'd1;
    chroma_lo = 12'd1;
    for (int n = 0; n < 4; n++) begin
      if (upper_q[n]) begin
        luma_hi   = luma_hi + {2'b00, luma_q[n]};
        chroma_hi = chroma_hi + {2'b00, chroma_q[n]};
      end else begin
        luma_lo   = luma_lo + {2'b00, luma_q[n]};
        chroma_lo = chroma_lo + {2'b00, chroma_q[n]};
      end
    end
  end

  logic [9:0] x_min_2, x_max_2, y_min_2, y_max_2;

  always_ff @(posedge clk) begin
    x_min_2 <= luma_lo[10:1];
    x_max_2 <= luma_hi[10:1];
    y_min_2 <= chroma_lo[10:1];
    y_max_2 <= chroma_hi[10:1];
  end

  // Take the differences
  logic [9:0]        diff_3;
  logic signed [10:0] diff_c_3;
  logic [9:0]        abs_c_3;
  logic [9:0]        x_min_3, y_min_3;
  logic signed [10:0] diff_c;

  assign diff_c = signed'({1'b0, y_max_2}) - signed'({1'b0, y_min_2});

  always_ff @(posedge clk) begin
    diff_3   <= x_max_2 - x_min_2;
    diff_c_3 <= diff_c;
    abs_c_3  <= diff_c[10] ? 10'(-diff_c) : diff_c[9:0];
    x_min_3  <= x_min_2;
    y_min_3  <= y_min_2;
  end

  // Normalise the differences
  function automatic logic [3:0] floor_log2(input logic [9:0] v);
    logic [3:0] n;
    n = 4'd0;
    for (int i = 1; i < 10; i++) begin
      if (v[i]) n = 4'(i);
    end
    return n;
  endfunction

  function automatic logic [2:0] div_sig(input logic [3:0] norm);
    case (norm)
      4'd0:  return 3'd0;
      4'd1:  return 3'd7;
      4'd2:  return 3'd6;
      4'd3:  return 3'd5;
      4'd4:  return 3'd5;
      4'd5:  return 3'd4;
      4'd6:  return 3'd4;
      4'd7:  return 3'd3;
      4'd8:  return 3'd3;
      4'd9:  return 3'd2;
      4'd10: return 3'd2;
      4'd11: return 3'd1;
      4'd12: return 3'd1;
      4'd13: return 3'd1;
      4'd14: return 3'd1;
      default: return 3'd0;
    endcase
  endfunction

  logic [3:0] log_x;
  logic [3:0] norm;

  assign log_x = floor_log2(diff_3);
  assign norm  = 4'({diff_3, 4'b0000} >> log_x);

  logic [3:0]         x_4, y_4;
  logic [2:0]         sig_4;
  logic               flat_4;
  logic signed [10:0] diff_c_4;
  logic [9:0]         x_min_4, y_min_4;

  always_ff @(posedge clk) begin
    x_4      <= log_x + {3'b000, norm != 4'd0};
    y_4      <= abs_c_3 == 10'd0 ? 4'd0 : floor_log2(abs_c_3) + 4'd1;
    sig_4    <= div_sig(norm);
    flat_4   <= diff_3 == 10'd0;
    diff_c_4 <= diff_c_3;
    x_min_4  <= x_min_3;
    y_min_4  <= y_min_3;
  end

  // Scale the chroma difference
  logic signed [16:0] scaled;
  logic signed [16:0] round_bit;

  assign round_bit = y_4 == 4'd0 ? 17'sd0 : 17'sd1 <<< (y_4 - 4'd1);
  assign scaled    = 17'(diff_c_4) * signed'({13'd0, 1'b1, sig_4}) + round_bit;

  logic signed [16:0] scaled_5;
  logic signed [5:0]  k_5;
  logic [3:0]         y_5;
  logic               flat_5;
  logic [9:0]         x_min_5, y_min_5;

  always_ff @(posedge clk) begin
    scaled_5 <= scaled;
    k_5      <= 6'sd3 + signed'({2'b00, x_4}) - signed'({2'b00, y_4});
    y_5      <= y_4;
    flat_5   <= flat_4;
    x_min_5  <= x_min_4;
    y_min_5  <= y_min_4;
  end

  // Clamp scale and shift
  logic signed [4:0]  a_raw;
  logic signed [4:0]  a_6;
  logic [3:0]         k_6;
  logic [9:0]         x_min_6, y_min_6;

  assign a_raw = 5'(scaled_5 >>> y_5);

  always_ff @(posedge clk) begin
    if (flat_5) begin
      a_6 <= 5'sd0;
      k_6 <= 4'd0;
    end else if (k_5 < 6'sd1) begin
      a_6 <= a_raw[4] ? -5'sd15 : (a_raw == 5'sd0 ? 5'sd0 : 5'sd15);
      k_6 <= 4'd1;
    end else begin
      a_6 <= a_raw;
      k_6 <= k_5[3:0];
    end
    x_min_6 <= x_min_5;
    y_min_6 <= y_min_5;
  end

  // Multiply by the minimum luma
  logic signed [15:0] product_7;
  logic signed [4:0]  a_7;
  logic [3:0]         k_7;
  logic [9:0]         y_min_7;

  always_ff @(posedge clk) begin
    product_7 <= 16'(a_6) * signed'({6'd0, x_min_6});
    a_7       <= a_6;
    k_7       <= k_6;
    y_min_7   <= y_min_6;
  end

  // Form the offset
  logic signed [15:0] offset;

  assign offset = signed'({6'd0, y_min_7}) - (product_7 >>> k_7);

  always_ff @(posedge clk) begin
    out_model <= {offset, k_7, a_7};
  end

  assign out_valid = valid_q[8];
  assign out_tag   = tag_q[8];

endmodule
