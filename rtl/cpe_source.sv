// Source sub-block of the issuing position

module cpe_source (
  input  logic         clk,
  input  logic         rst,
  input  logic         src_done,
  input  logic [319:0] src_first,
  input  logic         src_rd_en,
  input  logic [1:0]   src_rd_row,
  input  logic [79:0]  src_rd_data,
  input  logic         load_next,
  output logic [159:0] iss_src_cb,
  output logic [159:0] iss_src_cr
);

  // Track reads in flight
  logic [1:0] rd_valid;
  logic [1:0] rd_row [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 2'b00;
    end else begin
      rd_valid <= {rd_valid[0], src_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    rd_row[0] <= src_rd_row;
    rd_row[1] <= rd_row[0];
  end

  // Collect the next position's rows
  logic [159:0] next_cb, next_cr;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (rd_valid[1] && rd_row[1] == 2'(row)) begin
        next_cb[40 * row +: 40] <= src_rd_data[39:0];
        next_cr[40 * row +: 40] <= src_rd_data[79:40];
      end
    end
  end

  // Load the issue sub-block
  always_ff @(posedge clk) begin
    if (src_done) begin
      iss_src_cb <= src_first[159:0];
      iss_src_cr <= src_first[319:160];
    end else if (load_next) begin
      iss_src_cb <= next_cb;
      iss_src_cr <= next_cr;
    end
  end

endmodule
