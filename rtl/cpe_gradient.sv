// Gradient histograms of a region

module cpe_gradient (
  input  logic         clk,
  input  logic         rst,

  input  logic [639:0] build_dy,
  input  logic         build_full,
  output logic         gradient_start,
  output logic         gradient_done,
  output logic         init_done,

  output logic         result0_valid,
  output logic [3:0]   result0_block,
  output logic [6:0]   result0_d1,
  output logic [6:0]   result0_d2,
  output logic         result1_valid,
  output logic [3:0]   result1_block,
  output logic [6:0]   result1_d1,
  output logic [6:0]   result1_d2,

  output logic         hist0_read_enable,
  output logic [6:0]   hist0_read_address,
  input  logic [63:0]  hist0_read_data,
  output logic         hist0_write_enable,
  output logic [6:0]   hist0_write_address,
  output logic [63:0]  hist0_write_data,
  output logic [63:0]  hist0_write_mask,
  output logic         hist1_read_enable,
  output logic [6:0]   hist1_read_address,
  input  logic [63:0]  hist1_read_data,
  output logic         hist1_write_enable,
  output logic [6:0]   hist1_write_address,
  output logic [63:0]  hist1_write_data,
  output logic [63:0]  hist1_write_mask
);

  // Clear every tag after reset, as the memories start with random words.
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_address <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // Walk the 64 positions twice in 4x4 quadrants. The first walk takes the
  // left half top to bottom, then the right half, for blocks 0, 3 and 4.
  // The second walk takes the quadrants in raster order, for blocks 1 and 2
  // and 5 to 8.
  logic       running;
  logic [6:0] position;

  assign gradient_start = build_full;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      position <= 7'd0;
    end else begin
      if (gradient_start) begin
        running <= 1'b1;
      end else if (running && position == 7'd127) begin
        running <= 1'b0;
      end
      if (running) begin
        position <= position + 7'd1;
      end
    end
  end

  logic [2:0] y;
  logic [2:0] x;

  assign y = {position[6] ? position[5] : position[4], position[3:2]};
  assign x = {position[6] ? position[4] : position[5], position[1:0]};

  // Pad the region with a copy of its edge rows and columns, so that the
  // clamped 3x3 window is three neighbours in a row of ten. Shift them out
  // by halves, quarters and single steps.
  logic [79:0] row_pad [10];
  logic [79:0] row_half [6];
  logic [79:0] row_quarter [4];
  logic [79:0] rows [3];
  logic [9:0]  column_pad [3][10];
  logic [9:0]  column_half [3][6];
  logic [9:0]  column_quarter [3][4];
  logic [89:0] window;
  logic        window_valid;
  logic [6:0]  window_position;

  always_comb begin
    row_pad[0] = build_dy[79:0];
    for (int i = 0; i < 8; i++) begin
      row_pad[i + 1] = build_dy[80 * i +: 80];
    end
    row_pad[9] = build_dy[639:560];
    for (int i = 0; i < 6; i++) begin
      row_half[i] = y[2] ? row_pad[i + 4] : row_pad[i];
    end
    for (int i = 0; i < 4; i++) begin
      row_quarter[i] = y[1] ? row_half[i + 2] : row_half[i];
    end
    for (int i = 0; i < 3; i++) begin
      rows[i] = y[0] ? row_quarter[i + 1] : row_quarter[i];
    end

    for (int r = 0; r < 3; r++) begin
      column_pad[r][0] = rows[r][9:0];
      for (int i = 0; i < 8; i++) begin
        column_pad[r][i + 1] = rows[r][10 * i +: 10];
      end
      column_pad[r][9] = rows[r][79:70];
      for (int i = 0; i < 6; i++) begin
        column_half[r][i] = x[2] ? column_pad[r][i + 4] : column_pad[r][i];
      end
      for (int i = 0; i < 4; i++) begin
        column_quarter[r][i] = x[1] ? column_half[r][i + 2] : column_half[r][i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 3; r++) begin
      for (int c = 0; c < 3; c++) begin
        window[10 * (3 * r + c) +: 10] <= x[0] ? column_quarter[r][c + 1] : column_quarter[r][c];
      end
    end
    window_position <= position;
  end

  // Take the Sobel gradient.
  logic signed [12:0] sobel_gx;
  logic signed [12:0] sobel_gy;
  logic signed [12:0] gx;
  logic signed [12:0] gy;
  logic               gradient_valid;
  logic [6:0]         gradient_position;

  cpe_sobel u_sobel (
    .window (window),
    .gx     (sobel_gx),
    .gy     (sobel_gy)
  );

  always_ff @(posedge clk) begin
    gx <= sobel_gx;
    gy <= sobel_gy;
    gradient_position <= window_position;
  end

  // Quantize the angle in four stages.
  logic [6:0]  bin;
  logic [12:0] weight;
  logic        vote;
  logic [6:0]  quantizer_position [4];
  logic [3:0]  quantizer_valid;

  cpe_angle_quantizer u_quantizer (
    .clk    (clk),
    .gx     (gx),
    .gy     (gy),
    .bin    (bin),
    .weight (weight),
    .vote   (vote)
  );

  always_ff @(posedge clk) begin
    quantizer_position[0] <= gradient_position;
    for (int i = 1; i < 4; i++) begin
      quantizer_position[i] <= quantizer_position[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
      gradient_valid <= 1'b0;
      quantizer_valid <= 4'd0;
    end else begin
      window_valid <= running;
      gradient_valid <= window_valid;
      quantizer_valid <= {quantizer_valid[2:0], gradient_valid};
    end
  end

  // Find the block of each histogram at this position.
  logic [6:0] vote_position;
  logic       hist0_first;
  logic       hist0_last;
  logic [3:0] hist0_block;
  logic       hist1_first;
  logic       hist1_last;
  logic [3:0] hist1_block;

  assign vote_position = quantizer_position[3];
  assign hist0_first = vote_position[6] ? (vote_position[4:0] == 5'd0) : (vote_position[5:0] == 6'd0);
  assign hist0_last = vote_position[6] ? (vote_position[4:0] == 5'd31) : (vote_position[5:0] == 6'd63);
  assign hist0_block = vote_position[6] ? (vote_position[5] ? 4'd2 : 4'd1) : 4'd0;
  assign hist1_first = vote_position[6] ? (vote_position[3:0] == 4'd0) : (vote_position[4:0] == 5'd0);
  assign hist1_last = vote_position[6] ? (vote_position[3:0] == 4'd15) : (vote_position[4:0] == 5'd31);
  assign hist1_block = vote_position[6] ? 4'd5 + {2'd0, vote_position[5:4]} : 4'd3 + {3'd0, vote_position[5]};

  cpe_histogram u_hist0 (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (quantizer_valid[3]),
    .in_vote       (vote),
    .in_bin        (bin),
    .in_weight     (weight),
    .in_first      (hist0_first),
    .in_last       (hist0_last),
    .in_block      (hist0_block),
    .clear         (~init_done),
    .clear_address (clear_address),
    .read_enable   (hist0_read_enable),
    .read_address  (hist0_read_address),
    .read_data     (hist0_read_data),
    .write_enable  (hist0_write_enable),
    .write_address (hist0_write_address),
    .write_data    (hist0_write_data),
    .write_mask    (hist0_write_mask),
    .result_valid  (result0_valid),
    .result_block  (result0_block),
    .result_d1     (result0_d1),
    .result_d2     (result0_d2)
  );

  cpe_histogram u_hist1 (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (quantizer_valid[3]),
    .in_vote       (vote),
    .in_bin        (bin),
    .in_weight     (weight),
    .in_first      (hist1_first),
    .in_last       (hist1_last),
    .in_block      (hist1_block),
    .clear         (~init_done),
    .clear_address (clear_address),
    .read_enable   (hist1_read_enable),
    .read_address  (hist1_read_address),
    .read_data     (hist1_read_data),
    .write_enable  (hist1_write_enable),
    .write_address (hist1_write_address),
    .write_data    (hist1_write_data),
    .write_mask    (hist1_write_mask),
    .result_valid  (result1_valid),
    .result_block  (result1_block),
    .result_d1     (result1_d1),
    .result_d2     (result1_d2)
  );

  // Block 2 is the last of HIST0 and ends with block 8 of HIST1.
  assign gradient_done = result0_valid & (result0_block == 4'd2);

endmodule
