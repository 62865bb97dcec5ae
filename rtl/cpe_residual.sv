// Residuals

module cpe_residual (
  input  logic                  clk,
  input  logic [1:0][15:0][9:0] prediction,
  input  logic [1:0][15:0][9:0] source,
  output logic [15:0][10:0]     residual_cb,
  output logic [15:0][10:0]     residual_cr,
  output logic [15:0][10:0]     residual_joint
);

  logic signed [10:0] difference_cb    [16];
  logic signed [10:0] difference_cr    [16];
  logic signed [11:0] difference_joint [16];

  // subtract the prediction from the source
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      difference_cb[i] = 11'(source[0][i]) - 11'(prediction[0][i]);
      difference_cr[i] = 11'(source[1][i]) - 11'(prediction[1][i]);
      difference_joint[i] = 12'(difference_cb[i]) - 12'(difference_cr[i]);
    end
  end

  // register the residuals, the joint one halved
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      residual_cb[i] <= difference_cb[i];
      residual_cr[i] <= difference_cr[i];
      residual_joint[i] <= difference_joint[i][11:1];
    end
  end

endmodule
