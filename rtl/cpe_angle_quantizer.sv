// Gradient angle quantizer

module cpe_angle_quantizer (
  input  logic               clk,
  input  logic signed [12:0] gx,
  input  logic signed [12:0] gy,
  output logic [6:0]         bin,
  output logic [12:0]        weight,
  output logic               vote
);

  // Tq[j] + Tq[j+1]
  localparam int THRESHOLD [16] = '{1, 3, 5, 7, 10, 14, 18, 22, 26, 30, 34, 38, 43, 49, 55, 61};

  // magnitudes and sign
  logic [11:0] ax;
  logic [11:0] ay;
  logic        positive1;
  logic        vote1;
  logic        gx_low;
  logic        gy_low;

  assign gx_low = gx[12] | (gx == 13'sd0);
  assign gy_low = gy[12] | (gy == 13'sd0);

  always_ff @(posedge clk) begin
    ax <= 12'(gx[12] ? -gx : gx);
    ay <= 12'(gy[12] ? -gy : gy);
    positive1 <= (~gx[12] & ~gy[12]) | (gx_low & gy_low);
    vote1 <= (gx != 13'sd0) | (gy != 13'sd0);
  end

  // order and weight
  logic [11:0] lo;
  logic [11:0] hi;
  logic        steep2;
  logic        positive2;
  logic        vote2;
  logic [12:0] weight2;

  always_ff @(posedge clk) begin
    steep2 <= ax <= ay;
    lo <= (ax <= ay) ? ax : ay;
    hi <= (ax <= ay) ? ay : ax;
    positive2 <= positive1;
    vote2 <= vote1;
    weight2 <= {1'b0, ax} + {1'b0, ay};
  end

  // Compare against all sixteen steps at once. They rise with j, so the
  // result is a thermometer code.
  logic [15:0] past;
  logic        steep3;
  logic        positive3;
  logic        vote3;
  logic [12:0] weight3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      past[j] <= {1'b0, lo, 6'd0} > 19'(hi) * 19'(THRESHOLD[j]);
    end
    steep3 <= steep2;
    positive3 <= positive2;
    vote3 <= vote2;
    weight3 <= weight2;
  end

  // mode as a bin, m - 2
  logic [4:0] q;

  always_comb begin
    q = 5'd0;
    for (int j = 0; j < 16; j++) begin
      q = q + 5'(past[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (steep3) begin
      bin <= positive3 ? 7'd16 - 7'(q) : 7'd16 + 7'(q);
    end else begin
      bin <= positive3 ? 7'd48 + 7'(q) : 7'd48 - 7'(q);
    end
    weight <= weight3;
    vote <= vote3;
  end

endmodule
