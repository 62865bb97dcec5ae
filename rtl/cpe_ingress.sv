// Stream ingress and source banks

module cpe_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         open,

  input  logic [79:0]  s_luma_tdata,
  input  logic         s_luma_tvalid,
  output logic         s_luma_tready,
  input  logic         luma_allow,
  input  logic         luma_mark,
  output logic         luma_push,
  output logic [80:0]  luma_data,
  output logic         luma_valid,
  input  logic         luma_ready,

  input  logic [79:0]  s_nbr_tdata,
  input  logic         s_nbr_tvalid,
  output logic         s_nbr_tready,
  input  logic         nbr_arm,
  output logic [79:0]  nbr_data,
  output logic         nbr_valid,
  input  logic         nbr_ready,
  output logic [159:0] nbr_right,
  output logic         nbr_right_in,
  output logic         nbr_packet_in,

  input  logic [79:0]  s_src_tdata,
  input  logic         s_src_tvalid,
  output logic         s_src_tready,
  input  logic         src_grant,
  input  logic         src_grant_bank,
  output logic         src_done,
  output logic [319:0] src_inner,
  output logic [319:0] src_first,
  input  logic         src_rd_en,
  input  logic         src_rd_bank,
  input  logic [3:0]   src_rd_addr,
  output logic [79:0]  src_rd_data,

  output logic         src0_enable,
  output logic         src0_write,
  output logic [7:0]   src0_address,
  output logic [127:0] src0_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] src0_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         src1_enable,
  output logic         src1_write,
  output logic [7:0]   src1_address,
  output logic [127:0] src1_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] src1_read_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Buffer luma, marking a row's first beat
  cpe_skid_buffer #(
    .WIDTH (81)
  ) u_luma (
    .clk       (clk),
    .rst       (rst),
    .allow     (open & luma_allow),
    .in_data   ({luma_mark, s_luma_tdata}),
    .in_valid  (s_luma_tvalid),
    .in_ready  (s_luma_tready),
    .in_push   (luma_push),
    .out_data  (luma_data),
    .out_valid (luma_valid),
    .out_ready (luma_ready)
  );

  // Let in four s_nbr beats after each arm
  logic       nbr_push;
  logic       nbr_open;
  logic [1:0] nbr_count;
  logic       nbr_end;
  logic       nbr_open_next;

  assign nbr_end = nbr_push & (nbr_count == 2'd3);
  assign nbr_open_next = nbr_arm | (nbr_open & ~nbr_end);
  assign nbr_packet_in = ~nbr_open;
  assign nbr_right_in = ~nbr_open | nbr_count[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      nbr_open <= 1'b0;
      nbr_count <= 2'd0;
    end else begin
      nbr_open <= nbr_open_next;
      if (nbr_arm) begin
        nbr_count <= 2'd0;
      end else if (nbr_push) begin
        nbr_count <= nbr_count + 2'd1;
      end
    end
  end

  // Keep the right columns, beats 0 and 1, as the left column of the next
  // region, so that its record need not wait for them to pass CTX0.
  always_ff @(posedge clk) begin
    if (nbr_push && nbr_count == 2'd0) begin
      nbr_right[79:0] <= s_nbr_tdata;
    end
    if (nbr_push && nbr_count == 2'd1) begin
      nbr_right[159:80] <= s_nbr_tdata;
    end
  end

  cpe_skid_buffer #(
    .WIDTH (80)
  ) u_nbr (
    .clk       (clk),
    .rst       (rst),
    .allow     (open & nbr_open_next),
    .in_data   (s_nbr_tdata),
    .in_valid  (s_nbr_tvalid),
    .in_ready  (s_nbr_tready),
    .in_push   (nbr_push),
    .out_data  (nbr_data),
    .out_valid (nbr_valid),
    .out_ready (nbr_ready)
  );

  // Let in sixteen s_src beats after each grant
  logic       src_push;
  logic       src_active;
  logic       src_active_next;
  logic [3:0] src_count;
  logic       src_bank;

  assign src_push = s_src_tvalid & s_src_tready;
  assign src_active_next = src_grant | (src_active & ~(src_push & (src_count == 4'd15)));

  always_ff @(posedge clk) begin
    if (rst) begin
      src_active <= 1'b0;
      src_count <= 4'd0;
      src_bank <= 1'b0;
      s_src_tready <= 1'b0;
    end else begin
      src_active <= src_active_next;
      s_src_tready <= open & src_active_next;
      if (src_grant) begin
        src_count <= 4'd0;
        src_bank <= src_grant_bank;
      end else if (src_push) begin
        src_count <= src_count + 4'd1;
      end
    end
  end

  // Register each beat straight from the port, then write it a cycle later.
  logic        beat_valid;
  logic [79:0] beat_data;
  logic [3:0]  beat_index;
  logic        beat_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      src_done <= 1'b0;
    end else begin
      beat_valid <= src_push;
      src_done <= beat_valid & (beat_index == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_src_tdata;
    beat_index <= src_count;
    beat_bank <= src_bank;
  end

  // Drive the bank ports
  logic write0;
  logic write1;
  logic read0;
  logic read1;

  assign write0 = beat_valid & ~beat_bank;
  assign write1 = beat_valid & beat_bank;
  assign read0 = src_rd_en & ~src_rd_bank;
  assign read1 = src_rd_en & src_rd_bank;

  assign src0_enable = write0 | read0;
  assign src0_write = write0;
  assign src0_address = {4'd0, write0 ? beat_index : src_rd_addr};
  assign src0_write_data = {48'd0, beat_data};

  assign src1_enable = write1 | read1;
  assign src1_write = write1;
  assign src1_address = {4'd0, write1 ? beat_index : src_rd_addr};
  assign src1_write_data = {48'd0, beat_data};

  // Select the bank of a read two cycles on, as the wrapper registers the word.
  logic [1:0] read_bank;

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[0], src_rd_bank};
  end

  assign src_rd_data = read_bank[1] ? src1_read_data[79:0] : src0_read_data[79:0];

  // Capture the first sub-block, and the parts of the inner edges outside
  // it: row 3 columns 4 to 7 and column 3 rows 4 to 7 of Cb and Cr.
  logic [39:0] cb_row3_right;
  logic [39:0] cr_row3_right;
  logic [39:0] cb_column3_lower;
  logic [39:0] cr_column3_lower;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int row = 0; row < 4; row++) begin
        if (beat_index == 4'(2 * row)) begin
          src_first[40 * row +: 40] <= beat_data[39:0];
          src_first[160 + 40 * row +: 40] <= beat_data[79:40];
        end
      end
      if (beat_index == 4'd7) begin
        cb_row3_right <= beat_data[39:0];
        cr_row3_right <= beat_data[79:40];
      end
      for (int row = 0; row < 4; row++) begin
        if (beat_index == 4'(8 + 2 * row)) begin
          cb_column3_lower[10 * row +: 10] <= beat_data[39:30];
          cr_column3_lower[10 * row +: 10] <= beat_data[79:70];
        end
      end
    end
  end

  assign src_inner = {cr_column3_lower, src_first[310 +: 10], src_first[270 +: 10], src_first[230 +: 10],
                      src_first[190 +: 10], cb_column3_lower, src_first[150 +: 10], src_first[110 +: 10],
                      src_first[70 +: 10], src_first[30 +: 10], cr_row3_right, src_first[280 +: 40],
                      cb_row3_right, src_first[120 +: 40]};

endmodule
