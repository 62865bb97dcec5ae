// Prediction lane

module cpe_pred_lane #(
  parameter  int ROW    = 0,
  localparam int SPAN   = 2 * ROW + 10,
  localparam int LEVELS = (SPAN >= 16) ? 5 : 4
) (
  input  logic                 clk,
  input  logic [SPAN+6:0][9:0] line,
  input  logic [LEVELS-1:0]    shift,
  input  logic [17:0]          bias,
  input  logic [3:0][9:0]      luma,
  input  logic [24:0]          model,
  input  logic [6:0]           digit_one,
  input  logic [6:0]           digit_two,
  input  logic [6:0]           digit_negative,
  input  logic                 middle_top,
  output logic [3:0][9:0]      angular,
  output logic [3:0][9:0]      linear
);

  logic        [SPAN+6:0][9:0] level [LEVELS+1];
  logic        [6:0][9:0]      window;
  logic        [3:0][17:0]     base_s2;
  logic        [5:0][10:0]     step_s2;
  logic        [4:0]           scale;
  logic        [14:0]          product    [4];
  logic signed [14:0]          product_s2 [4];
  logic        [3:0]           shift_s2;
  logic signed [15:0]          offset_s2;
  logic        [8:0][17:0]     row        [4];
  logic        [5:0][17:0]     first      [4];
  logic        [3:0][17:0]     second     [4];
  logic        [1:0][17:0]     third      [4];
  logic        [1:0][17:0]     fourth     [4];
  logic        [17:0]          sum_s3     [4];
  logic        [17:0]          carry_s3   [4];
  logic        [17:0]          filter_sum [4];
  logic signed [14:0]          scaled_s3  [4];
  logic signed [15:0]          offset_s3;
  logic signed [16:0]          linear_sum [4];

  // select the window
  // Each level moves the slice by a power of two samples. Synthesis keeps
  // only the entries that the window can still reach.
  always_comb begin
    level[LEVELS] = line;
    for (int b = LEVELS - 1; b >= 0; b--) begin
      for (int i = 0; i < SPAN + 7; i++) begin
        if (shift[b] && i + (1 << b) < SPAN + 7) begin
          level[b][i] = level[b + 1][i + (1 << b)];
        end else begin
          level[b][i] = level[b + 1][i];
        end
      end
    end
    window = level[0][6:0];
  end

  // take the steps and the biased centre samples
  // A step enters offset by 1024, so that it is never negative.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      base_s2[j] <= {bias[17:6] + 12'(window[j + 1]), bias[5:0]};
    end
    for (int i = 0; i < 6; i++) begin
      step_s2[i] <= 11'(window[i + 1]) - 11'(window[i]) + 11'd1024;
    end
  end

  // multiply luma by the model scale
  // The linear samples are those of raster row ROW in both orientations,
  // since only the angular ones are transposed after the lanes. The sign
  // bit of the scale weighs -16.
  assign scale = model[4:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      product[j] = 15'd0;
      for (int b = 0; b < 4; b++) begin
        product[j] = product[j] + ((15'(luma[j]) << b) & {15{scale[b]}});
      end
      product[j] = product[j] - ((15'(luma[j]) << 4) & {15{scale[4]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product_s2[j] <= product[j];
    end
    shift_s2 <= model[8:5];
    offset_s2 <= model[24:9];
  end

  // filter the four samples
  // Digits 0 and 1 weigh the left step, 2 to 4 the middle one and 5 and 6
  // the right one, each two bits above the one before. Full adders reduce
  // the nine rows to two, which are registered, and the carry chain runs
  // in the next cycle. The sum is exact modulo 2^18.
  function automatic logic [17:0] digit_row(input logic [10:0] step, input logic [2:0] digit, input int position);
    logic [11:0] multiple;
    multiple = ({12{digit_one[digit]}} & {1'b0, step}) | ({12{digit_two[digit]}} & {step, 1'b0});
    return 18'(multiple ^ {12{digit_negative[digit]}}) << position;
  endfunction

  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      row[j][0] = base_s2[j];
      row[j][1] = (18'(step_s2[j + 1]) << 6) & {18{middle_top}};
      row[j][2] = digit_row(step_s2[j], 3'd0, 0);
      row[j][3] = digit_row(step_s2[j], 3'd1, 2);
      row[j][4] = digit_row(step_s2[j + 1], 3'd2, 0);
      row[j][5] = digit_row(step_s2[j + 1], 3'd3, 2);
      row[j][6] = digit_row(step_s2[j + 1], 3'd4, 4);
      row[j][7] = digit_row(step_s2[j + 2], 3'd5, 0);
      row[j][8] = digit_row(step_s2[j + 2], 3'd6, 2);

      {first[j][1], first[j][0]} = compress(row[j][0], row[j][1], row[j][2]);
      {first[j][3], first[j][2]} = compress(row[j][3], row[j][4], row[j][5]);
      {first[j][5], first[j][4]} = compress(row[j][6], row[j][7], row[j][8]);
      {second[j][1], second[j][0]} = compress(first[j][0], first[j][1], first[j][2]);
      {second[j][3], second[j][2]} = compress(first[j][3], first[j][4], first[j][5]);
      {third[j][1], third[j][0]} = compress(second[j][0], second[j][1], second[j][2]);
      {fourth[j][1], fourth[j][0]} = compress(third[j][0], third[j][1], second[j][3]);
    end
  end

  // register the carry-save sums and the shifted linear samples
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      sum_s3[j] <= fourth[j][0];
      carry_s3[j] <= fourth[j][1];
      scaled_s3[j] <= product_s2[j] >>> shift_s2;
    end
    offset_s3 <= offset_s2;
  end

  // add the angular rows and offset the linear samples
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      filter_sum[j] = sum_s3[j] + carry_s3[j];
      linear_sum[j] = 17'(scaled_s3[j]) + 17'(offset_s3);
    end
  end

  // register both clipped samples
  // The angular level in bits 17:6 is read as signed, so bit 17 marks a
  // negative sum and bit 16 one above 1023.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (filter_sum[j][17]) begin
        angular[j] <= '0;
      end else if (filter_sum[j][16]) begin
        angular[j] <= '1;
      end else begin
        angular[j] <= filter_sum[j][15:6];
      end
      if (linear_sum[j][16]) begin
        linear[j] <= '0;
      end else if (|linear_sum[j][15:10]) begin
        linear[j] <= '1;
      end else begin
        linear[j] <= linear_sum[j][9:0];
      end
    end
  end

endmodule
