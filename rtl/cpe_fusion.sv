// Fusion and candidate select

module cpe_fusion (
  input  logic                        clk,
  input  logic [1:0][3:0][3:0][11:0]  angular,
  input  logic [1:0][3:0][3:0][9:0]   linear,
  input  logic                        vertical,
  input  logic [1:0]                  select,
  input  logic                        sub_x,
  input  logic                        sub_y,
  input  logic                        wide,
  input  logic                        tall,
  output logic [1:0][15:0][9:0]       prediction
);

  logic [1:0]  weight_x        [4];
  logic [1:0]  weight_y        [4];
  logic [2:0]  rest            [16];
  logic [9:0]  angular_clipped [2][4][4];
  logic [9:0]  angular_raster  [2][16];
  logic [9:0]  linear_raster   [2][16];
  logic [10:0] difference      [2][16];
  logic [12:0] blend           [2][16];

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

  // clip the angular samples
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int row = 0; row < 4; row++) begin
        for (int j = 0; j < 4; j++) begin
          if (angular[c][row][j][11]) begin
            angular_clipped[c][row][j] = '0;
          end else if (angular[c][row][j][10]) begin
            angular_clipped[c][row][j] = '1;
          end else begin
            angular_clipped[c][row][j] = angular[c][row][j][9:0];
          end
        end
      end
    end
  end

  // bring the lanes back to raster order
  // A horizontal mode leaves each column of the sub-block in one lane.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          angular_raster[c][4 * y + x] = vertical ? angular_clipped[c][y][x] : angular_clipped[c][x][y];
          linear_raster[c][4 * y + x] = linear[c][y][x];
        end
      end
    end
  end

  // blend in eighths
  // The angular weight is 8 less the linear one, so the blend is 8 times
  // the linear sample with the rounding 4, plus the angular weight times
  // the difference.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        difference[c][i] = 11'(angular_raster[c][i]) - 11'(linear_raster[c][i]);
        blend[c][i] = {linear_raster[c][i], 3'b100};
        for (int b = 0; b < 3; b++) begin
          blend[c][i] = blend[c][i] + ((13'(signed'(difference[c][i])) << b) & {13{rest[i][b]}});
        end
      end
    end
  end

  // pick the candidate output
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        if (select[1]) begin
          prediction[c][i] <= blend[c][i][12:3];
        end else if (select[0]) begin
          prediction[c][i] <= linear_raster[c][i];
        end else begin
          prediction[c][i] <= angular_raster[c][i];
        end
      end
    end
  end

endmodule
