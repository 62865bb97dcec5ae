// SATD lane

module cpe_satd_lane (
  input  logic              clk,
  input  logic [15:0][10:0] residual,
  output logic [16:0]       satd
);

  logic signed [12:0] row_sum     [16];
  logic signed [12:0] row_s1      [16];
  logic signed [14:0] column_sum  [16];
  logic        [13:0] folded_s2   [16];
  logic               sign_s2     [16];
  logic        [15:0] quarter_sum [4];
  logic        [15:0] quarter_s3  [4];

  // transform the rows
  for (genvar row = 0; row < 4; row++) begin : g_row
    cpe_hadamard4 #(
      .WIDTH (11)
    ) u_row (
      .in0  (residual[4 * row]),
      .in1  (residual[4 * row + 1]),
      .in2  (residual[4 * row + 2]),
      .in3  (residual[4 * row + 3]),
      .out0 (row_sum[4 * row]),
      .out1 (row_sum[4 * row + 1]),
      .out2 (row_sum[4 * row + 2]),
      .out3 (row_sum[4 * row + 3])
    );
  end

  always_ff @(posedge clk) begin
    row_s1 <= row_sum;
  end

  // transform the columns
  for (genvar column = 0; column < 4; column++) begin : g_column
    cpe_hadamard4 #(
      .WIDTH (13)
    ) u_column (
      .in0  (row_s1[column]),
      .in1  (row_s1[4 + column]),
      .in2  (row_s1[8 + column]),
      .in3  (row_s1[12 + column]),
      .out0 (column_sum[column]),
      .out1 (column_sum[4 + column]),
      .out2 (column_sum[8 + column]),
      .out3 (column_sum[12 + column])
    );
  end

  // fold the negative coefficients
  // A negative coefficient is kept as its complement and its sign bit,
  // which the adder tree adds back, so that no carry chain is needed here.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      folded_s2[i] <= column_sum[i][13:0] ^ {14{column_sum[i][14]}};
      sign_s2[i] <= column_sum[i][14];
    end
  end

  // add the magnitudes of each quarter
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      quarter_sum[quarter] = '0;
      for (int i = 4 * quarter; i < 4 * quarter + 4; i++) begin
        quarter_sum[quarter] = quarter_sum[quarter] + 16'(folded_s2[i]) + 16'(sign_s2[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_s3 <= quarter_sum;
  end

  // add the quarters and halve the total
  // All sixteen coefficients have the parity of the residual sum, so the
  // total is even and the rounding 1 of the SATD formula is left out.
  assign satd = 17'((18'(quarter_s3[0]) + 18'(quarter_s3[1]) + 18'(quarter_s3[2]) + 18'(quarter_s3[3])) >> 1);

endmodule
