// Luma downsampler and row position

module cpe_downsampler (
  input  logic        clk,
  input  logic        rst,

  input  logic        luma_push,
  output logic        luma_allow,
  output logic        luma_mark,
  input  logic [80:0] luma_data,
  input  logic        luma_valid,
  output logic        luma_ready,

  input  logic [7:0]  cfg_ctu_count,
  input  logic        cfg_first_row,
  input  logic        cfg_last_row,
  input  logic [1:0]  cfg_row_count,
  input  logic        cfg_row_align,
  output logic [1:0]  row_taken_next,
  output logic        row_fresh_next,

  input  logic        build_release,
  output logic        dy_write,
  output logic [39:0] dy_samples,
  output logic        dy_last,

  output logic [7:0]  region_ctu,
  output logic [1:0]  region_ry,
  output logic [1:0]  region_rx,
  output logic        region_first_row,
  output logic        region_last_row
);

  // Count beats as they enter, so that a row's first beat is refused until
  // its setting is there.
  logic       in_row_start;
  logic       row_fresh;
  logic [1:0] row_taken;
  logic       row_pending;
  logic [4:0] in_beat;
  logic [3:0] in_region;
  logic [7:0] in_ctu;
  logic [7:0] in_last_ctu;
  logic       take;
  logic       row_end;
  logic       in_row_start_next;
  logic       next_first_row;
  logic       next_last_row;

  assign take = luma_push & in_row_start;
  assign row_end = luma_push & (in_beat == 5'd31) & (in_region == 4'd15) & (in_ctu == in_last_ctu);
  assign in_row_start_next = row_end | (in_row_start & ~take);
  // A snapshot that follows a fabric reset hides the pending count, and a
  // first row taken under it keeps the taken count that the fabric adopts.
  assign row_pending = ~cfg_row_align & (cfg_row_count != row_taken);
  assign luma_allow = ~in_row_start_next | row_fresh | row_pending;
  assign row_taken_next = rst ? 2'd0 : ((take & ~cfg_row_align) ? cfg_row_count : row_taken);
  assign row_fresh_next = rst | (row_fresh & ~take);
  assign luma_mark = in_row_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_row_start <= 1'b1;
      row_fresh <= 1'b1;
      in_beat <= 5'd0;
      in_region <= 4'd0;
      in_ctu <= 8'd0;
    end else begin
      in_row_start <= in_row_start_next;
      if (take) begin
        row_fresh <= 1'b0;
      end
      if (luma_push) begin
        in_beat <= in_beat + 5'd1;
        if (in_beat == 5'd31) begin
          in_region <= in_region + 4'd1;
        end
        if (in_beat == 5'd31 && in_region == 4'd15) begin
          in_ctu <= row_end ? 8'd0 : in_ctu + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    row_taken <= row_taken_next;
  end

  // Take the row setting
  always_ff @(posedge clk) begin
    if (take) begin
      in_last_ctu <= (cfg_ctu_count == 8'd0) ? 8'd0 : cfg_ctu_count - 8'd1;
      next_first_row <= cfg_first_row;
      next_last_row <= cfg_last_row;
    end
  end

  // Fill the build buffer
  logic       waiting;
  logic [4:0] beat;
  logic       pop;

  assign luma_ready = ~waiting;
  assign pop = luma_valid & ~waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 1'b0;
      beat <= 5'd0;
    end else begin
      if (pop) begin
        beat <= beat + 5'd1;
      end
      if (pop && beat == 5'd31) begin
        waiting <= 1'b1;
      end else if (build_release) begin
        waiting <= 1'b0;
      end
    end
  end

  // Step the region position at the release, once the region store has it.
  always_ff @(posedge clk) begin
    if (rst) begin
      region_ctu <= 8'd0;
      region_ry <= 2'd0;
      region_rx <= 2'd0;
    end else if (pop && luma_data[80]) begin
      region_ctu <= 8'd0;
      region_ry <= 2'd0;
      region_rx <= 2'd0;
    end else if (build_release) begin
      region_rx <= region_rx + 2'd1;
      if (region_rx == 2'd3) begin
        region_ry <= region_ry + 2'd1;
      end
      if (region_rx == 2'd3 && region_ry == 2'd3) begin
        region_ctu <= region_ctu + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && luma_data[80]) begin
      region_first_row <= next_first_row;
      region_last_row <= next_last_row;
    end
  end

  // Add the pairs of each beat
  logic        sum_valid;
  logic [4:0]  sum_beat;
  logic [10:0] sums [4];
  logic [10:0] pairs [2][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    sum_beat <= beat;
    for (int i = 0; i < 4; i++) begin
      sums[i] <= {1'b0, luma_data[20 * i +: 10]} + {1'b0, luma_data[20 * i + 10 +: 10]};
    end
  end

  // Average the row pairs
  always_ff @(posedge clk) begin
    if (sum_valid && !sum_beat[1]) begin
      pairs[sum_beat[0]] <= sums;
    end
  end

  logic [11:0] total [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total[i] = {1'b0, pairs[sum_beat[0]][i]} + {1'b0, sums[i]} + 12'd2;
      dy_samples[10 * i +: 10] = total[i][11:2];
    end
  end

  assign dy_write = sum_valid & sum_beat[1];
  assign dy_last = sum_beat == 5'd31;

endmodule
