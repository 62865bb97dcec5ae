// Fusion and candidate select

module cpe_fusion (
  input  logic                        clk,
  input  logic [1:0][3:0][3:0][9:0]   angular,
  input  logic [1:0][3:0][3:0][9:0]   linear,
  input  logic                        vertical,
  input  logic [1:0]                  select,
  input  logic                        sub_x,
  input  logic                        sub_y,
  input  logic                        wide,
  input  logic                        tall,
  output logic [1:0][15:0][9:0]       prediction
);

  logic [1:0]  weight_x       [4];
  logic [1:0]  weight_y       [4];
  logic [2:0]  rest           [16];
  logic [9:0]  angular_raster [2][16];
  logic [9:0]  linear_raster  [2][16];
  logic [3:0]  gain_s5        [16];
  logic [9:0]  linear_s5      [2][16];
  logic [10:0] difference_s5  [2][16];
  logic [12:0] spread         [2][16];
  logic [12:0] high_term      [2][16];
  logic [12:0] blend          [2][16];

  // weigh each position by its distance from the edges
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      weight_x[i] = wide ? {sub_x, 1'(i >> 1)} : 2'(i);
      weight_y[i] = tall ? {sub_y, 1'(i >> 1)} : 2'(i);
    end
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        rest[4 * y + x] = 3'd6 - 3'(weight_x[x]) - 3'(weight_y[y]);
      end
    end
  end

  // bring the lanes back to raster order
  // A horizontal mode leaves each column of the sub-block in one lane.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          angular_raster[c][4 * y + x] = vertical ? angular[c][y][x] : angular[c][x][y];
          linear_raster[c][4 * y + x] = linear[c][y][x];
        end
      end
    end
  end

  // register the differences and the angular gains
  // Every output is taken as the blend, with gain 8 for an angular
  // candidate and 0 for a linear one, so the select costs no mux after
  // the adder.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (select[1]) begin
        gain_s5[i] <= {1'b0, rest[i]};
      end else if (select[0]) begin
        gain_s5[i] <= 4'd0;
      end else begin
        gain_s5[i] <= 4'd8;
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        linear_s5[c][i] <= linear_raster[c][i];
        difference_s5[c][i] <= 11'(angular_raster[c][i]) - 11'(linear_raster[c][i]);
      end
    end
  end

  // blend in eighths
  // The blend is 8 times the linear sample with the rounding 4, plus the
  // gain times the difference. Only gain 8 sets bit 3 and it leaves bit 2
  // clear, so those two terms share one adder input.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        spread[c][i] = 13'(signed'(difference_s5[c][i]));
        if (gain_s5[i][3]) begin
          high_term[c][i] = spread[c][i] << 3;
        end else if (gain_s5[i][2]) begin
          high_term[c][i] = spread[c][i] << 2;
        end else begin
          high_term[c][i] = '0;
        end
        blend[c][i] = {linear_s5[c][i], 3'b100}
                    + (spread[c][i] & {13{gain_s5[i][0]}})
                    + ((spread[c][i] << 1) & {13{gain_s5[i][1]}})
                    + high_term[c][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        prediction[c][i] <= blend[c][i][12:3];
      end
    end
  end

endmodule
