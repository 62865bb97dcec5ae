// Region store and record

module cpe_region_store (
  input  logic         clk,
  input  logic         rst,

  input  logic         dy_write,
  input  logic [39:0]  dy_samples,
  input  logic         dy_last,
  input  logic [7:0]   region_ctu,
  input  logic [1:0]   region_ry,
  input  logic [1:0]   region_rx,
  input  logic         region_first_row,
  input  logic         region_last_row,
  output logic         build_release,

  output logic [639:0] build_dy,
  output logic         build_full,
  input  logic         gradient_start,
  input  logic         gradient_done,
  input  logic         result0_valid,
  input  logic [3:0]   result0_block,
  input  logic [6:0]   result0_d1,
  input  logic [6:0]   result0_d2,
  input  logic         result1_valid,
  input  logic [3:0]   result1_block,
  input  logic [6:0]   result1_d1,
  input  logic [6:0]   result1_d2,

  input  logic         above_valid,
  input  logic [39:0]  above_word,
  input  logic         left_valid,
  input  logic [39:0]  left_word,
  input  logic         left_load,
  input  logic [239:0] left_staged,
  input  logic         record_ready,
  input  logic         hold_capture,
  output logic         rec_held,
  output logic         rec_taken,
  output logic [1:0]   rec_ry,
  output logic [1:0]   rec_rx,
  output logic         rec_left_edge,
  output logic         rec_row_start,
  output logic         rec_first_row,
  output logic         rec_last_row,

  output logic         rr_valid,
  input  logic         rr_take,
  output logic [639:0] rr_dy,
  output logic [239:0] rr_above,
  output logic [239:0] rr_left,
  output logic [62:0]  rr_d1,
  output logic [62:0]  rr_d2,
  output logic [3:0]   rr_region,
  output logic [7:0]   rr_ctu
);

  // Track the build buffer
  localparam logic [1:0] FILLING = 2'd0;
  localparam logic [1:0] FULL = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]  build_state;
  logic [62:0] next_d1;
  logic [62:0] next_d2;
  logic        move;

  assign build_full = build_state == FULL;
  assign move = (build_state == DONE) & ~rec_held & ~rr_valid & ~rec_taken;
  assign build_release = move;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= FILLING;
    end else begin
      case (build_state)
        FILLING: begin
          if (dy_write && dy_last) begin
            build_state <= FULL;
          end
        end
        FULL: begin
          if (gradient_start) begin
            build_state <= RUNNING;
          end
        end
        RUNNING: begin
          if (gradient_done) begin
            build_state <= DONE;
          end
        end
        default: begin
          if (move) begin
            build_state <= FILLING;
          end
        end
      endcase
    end
  end

  // Shift in DY, four samples a write
  always_ff @(posedge clk) begin
    if (dy_write) begin
      build_dy <= {dy_samples, build_dy[639:40]};
    end
  end

  // Keep D1 and D2 of each block
  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (result0_valid && result0_block == 4'(g)) begin
        next_d1[7 * g +: 7] <= result0_d1;
        next_d2[7 * g +: 7] <= result0_d2;
      end
    end
    for (int g = 3; g < 9; g++) begin
      if (result1_valid && result1_block == 4'(g)) begin
        next_d1[7 * g +: 7] <= result1_d1;
        next_d2[7 * g +: 7] <= result1_d2;
      end
    end
  end

  // Track the record
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_held <= 1'b0;
      rr_valid <= 1'b0;
      rec_taken <= 1'b0;
    end else begin
      if (move) begin
        rec_held <= 1'b1;
      end else if (record_ready) begin
        rec_held <= 1'b0;
      end
      if (record_ready) begin
        rr_valid <= 1'b1;
      end else if (rr_take) begin
        rr_valid <= 1'b0;
      end
      if (rr_take) begin
        rec_taken <= 1'b1;
      end else if (hold_capture) begin
        rec_taken <= 1'b0;
      end
    end
  end

  // Load the record
  always_ff @(posedge clk) begin
    if (move) begin
      rr_dy <= build_dy;
      rr_d1 <= next_d1;
      rr_d2 <= next_d2;
      rr_region <= {region_ry, region_rx};
      rr_ctu <= region_ctu;
      rec_first_row <= region_first_row;
      rec_last_row <= region_last_row;
    end
    if (above_valid) begin
      rr_above <= {above_word, rr_above[239:40]};
    end
    if (left_load) begin
      rr_left <= left_staged;
    end else if (left_valid) begin
      rr_left <= {left_word, rr_left[239:40]};
    end
  end

  assign rec_ry = rr_region[3:2];
  assign rec_rx = rr_region[1:0];
  assign rec_left_edge = (rr_ctu == 8'd0) & (rr_region[1:0] == 2'd0);
  assign rec_row_start = (rr_ctu == 8'd0) & (rr_region == 4'd0);

endmodule
