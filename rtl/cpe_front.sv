// Front group

module cpe_front (
  input  logic         clk,
  input  logic         rst,

  input  logic [79:0]  s_luma_tdata,
  input  logic         s_luma_tvalid,
  output logic         s_luma_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_luma_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0]  s_nbr_tdata,
  input  logic         s_nbr_tvalid,
  output logic         s_nbr_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_nbr_tlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0]  s_src_tdata,
  input  logic         s_src_tvalid,
  output logic         s_src_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_src_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [63:0]  north_data,
  input  logic         north_valid,
  output logic         north_ready,
  output logic [63:0]  south_data,
  output logic         south_valid,
  input  logic         south_ready,

  output logic         rr_valid,
  input  logic         rr_take,
  output logic [639:0] rr_dy,
  output logic [239:0] rr_above,
  output logic [239:0] rr_left,
  output logic [62:0]  rr_d1,
  output logic [62:0]  rr_d2,
  output logic [3:0]   rr_region,
  output logic [7:0]   rr_ctu,

  input  logic         src_grant,
  input  logic         src_grant_bank,
  output logic         src_done,
  output logic [319:0] src_inner,
  output logic [319:0] src_first,
  input  logic         src_rd_en,
  input  logic         src_rd_bank,
  input  logic [3:0]   src_rd_addr,
  output logic [79:0]  src_rd_data,

  input  logic         cfg_loaded,
  input  logic [7:0]   cfg_ctu_count,
  input  logic         cfg_first_row,
  input  logic         cfg_last_row,
  input  logic [1:0]   cfg_row_count,
  input  logic         cfg_row_align,
  output logic [1:0]   row_taken_next,
  output logic         row_fresh_next
);

  // Packet ends come from beat counts, so tlast is not used.

  logic open;
  logic init_done;

  assign open = init_done & cfg_loaded;

  // Ingress and source banks
  logic         luma_allow;
  logic         luma_mark;
  logic         luma_push;
  logic [80:0]  luma_data;
  logic         luma_valid;
  logic         luma_ready;
  logic         nbr_arm;
  logic [79:0]  nbr_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [159:0] nbr_right;
  logic         nbr_right_in;
  logic         nbr_packet_in;
  logic         src0_enable;
  logic         src0_write;
  logic [7:0]   src0_address;
  logic [127:0] src0_write_data;
  logic [127:0] src0_read_data;
  logic         src1_enable;
  logic         src1_write;
  logic [7:0]   src1_address;
  logic [127:0] src1_write_data;
  logic [127:0] src1_read_data;

  cpe_ingress u_ingress (
    .clk             (clk),
    .rst             (rst),
    .open            (open),
    .s_luma_tdata    (s_luma_tdata),
    .s_luma_tvalid   (s_luma_tvalid),
    .s_luma_tready   (s_luma_tready),
    .luma_allow      (luma_allow),
    .luma_mark       (luma_mark),
    .luma_push       (luma_push),
    .luma_data       (luma_data),
    .luma_valid      (luma_valid),
    .luma_ready      (luma_ready),
    .s_nbr_tdata     (s_nbr_tdata),
    .s_nbr_tvalid    (s_nbr_tvalid),
    .s_nbr_tready    (s_nbr_tready),
    .nbr_arm         (nbr_arm),
    .nbr_data        (nbr_data),
    .nbr_valid       (nbr_valid),
    .nbr_ready       (nbr_ready),
    .nbr_right       (nbr_right),
    .nbr_right_in    (nbr_right_in),
    .nbr_packet_in   (nbr_packet_in),
    .s_src_tdata     (s_src_tdata),
    .s_src_tvalid    (s_src_tvalid),
    .s_src_tready    (s_src_tready),
    .src_grant       (src_grant),
    .src_grant_bank  (src_grant_bank),
    .src_done        (src_done),
    .src_inner       (src_inner),
    .src_first       (src_first),
    .src_rd_en       (src_rd_en),
    .src_rd_bank     (src_rd_bank),
    .src_rd_addr     (src_rd_addr),
    .src_rd_data     (src_rd_data),
    .src0_enable     (src0_enable),
    .src0_write      (src0_write),
    .src0_address    (src0_address),
    .src0_write_data (src0_write_data),
    .src0_read_data  (src0_read_data),
    .src1_enable     (src1_enable),
    .src1_write      (src1_write),
    .src1_address    (src1_address),
    .src1_write_data (src1_write_data),
    .src1_read_data  (src1_read_data)
  );

  cpe_sram_src u_src0 (
    .clk        (clk),
    .enable     (src0_enable),
    .write      (src0_write),
    .address    (src0_address),
    .write_data (src0_write_data),
    .read_data  (src0_read_data)
  );

  cpe_sram_src u_src1 (
    .clk        (clk),
    .enable     (src1_enable),
    .write      (src1_write),
    .address    (src1_address),
    .write_data (src1_write_data),
    .read_data  (src1_read_data)
  );

  // Downsample luma
  logic        build_release;
  logic        dy_write;
  logic [39:0] dy_samples;
  logic        dy_last;
  logic [7:0]  region_ctu;
  logic [1:0]  region_ry;
  logic [1:0]  region_rx;
  logic        region_first_row;
  logic        region_last_row;

  cpe_downsampler u_downsampler (
    .clk              (clk),
    .rst              (rst),
    .luma_push        (luma_push),
    .luma_allow       (luma_allow),
    .luma_mark        (luma_mark),
    .luma_data        (luma_data),
    .luma_valid       (luma_valid),
    .luma_ready       (luma_ready),
    .cfg_ctu_count    (cfg_ctu_count),
    .cfg_first_row    (cfg_first_row),
    .cfg_last_row     (cfg_last_row),
    .cfg_row_count    (cfg_row_count),
    .cfg_row_align    (cfg_row_align),
    .row_taken_next   (row_taken_next),
    .row_fresh_next   (row_fresh_next),
    .build_release    (build_release),
    .dy_write         (dy_write),
    .dy_samples       (dy_samples),
    .dy_last          (dy_last),
    .region_ctu       (region_ctu),
    .region_ry        (region_ry),
    .region_rx        (region_rx),
    .region_first_row (region_first_row),
    .region_last_row  (region_last_row)
  );

  // Build the histograms
  logic [639:0] build_dy;
  logic         build_full;
  logic         gradient_start;
  logic         gradient_done;
  logic         result0_valid;
  logic [3:0]   result0_block;
  logic [6:0]   result0_d1;
  logic [6:0]   result0_d2;
  logic         result1_valid;
  logic [3:0]   result1_block;
  logic [6:0]   result1_d1;
  logic [6:0]   result1_d2;
  logic         hist0_read_enable;
  logic [6:0]   hist0_read_address;
  logic [63:0]  hist0_read_data;
  logic         hist0_write_enable;
  logic [6:0]   hist0_write_address;
  logic [63:0]  hist0_write_data;
  logic [63:0]  hist0_write_mask;
  logic         hist1_read_enable;
  logic [6:0]   hist1_read_address;
  logic [63:0]  hist1_read_data;
  logic         hist1_write_enable;
  logic [6:0]   hist1_write_address;
  logic [63:0]  hist1_write_data;
  logic [63:0]  hist1_write_mask;

  cpe_gradient u_gradient (
    .clk                 (clk),
    .rst                 (rst),
    .build_dy            (build_dy),
    .build_full          (build_full),
    .gradient_start      (gradient_start),
    .gradient_done       (gradient_done),
    .init_done           (init_done),
    .result0_valid       (result0_valid),
    .result0_block       (result0_block),
    .result0_d1          (result0_d1),
    .result0_d2          (result0_d2),
    .result1_valid       (result1_valid),
    .result1_block       (result1_block),
    .result1_d1          (result1_d1),
    .result1_d2          (result1_d2),
    .hist0_read_enable   (hist0_read_enable),
    .hist0_read_address  (hist0_read_address),
    .hist0_read_data     (hist0_read_data),
    .hist0_write_enable  (hist0_write_enable),
    .hist0_write_address (hist0_write_address),
    .hist0_write_data    (hist0_write_data),
    .hist0_write_mask    (hist0_write_mask),
    .hist1_read_enable   (hist1_read_enable),
    .hist1_read_address  (hist1_read_address),
    .hist1_read_data     (hist1_read_data),
    .hist1_write_enable  (hist1_write_enable),
    .hist1_write_address (hist1_write_address),
    .hist1_write_data    (hist1_write_data),
    .hist1_write_mask    (hist1_write_mask)
  );

  cpe_sram_hist u_hist0 (
    .clk           (clk),
    .read_enable   (hist0_read_enable),
    .read_address  (hist0_read_address),
    .read_data     (hist0_read_data),
    .write_enable  (hist0_write_enable),
    .write_address (hist0_write_address),
    .write_data    (hist0_write_data),
    .write_mask    (hist0_write_mask)
  );

  cpe_sram_hist u_hist1 (
    .clk           (clk),
    .read_enable   (hist1_read_enable),
    .read_address  (hist1_read_address),
    .read_data     (hist1_read_data),
    .write_enable  (hist1_write_enable),
    .write_address (hist1_write_address),
    .write_data    (hist1_write_data),
    .write_mask    (hist1_write_mask)
  );

  // Hold the record
  logic         above_valid;
  logic [39:0]  above_word;
  logic         left_valid;
  logic [39:0]  left_word;
  logic         left_load;
  logic [239:0] left_staged;
  logic         record_ready;
  logic         hold_capture;
  logic        rec_held;
  logic        rec_taken;
  logic [1:0]  rec_ry;
  logic [1:0]  rec_rx;
  logic        rec_left_edge;
  logic        rec_row_start;
  logic        rec_first_row;
  logic        rec_last_row;

  cpe_region_store u_region_store (
    .clk              (clk),
    .rst              (rst),
    .dy_write         (dy_write),
    .dy_samples       (dy_samples),
    .dy_last          (dy_last),
    .region_ctu       (region_ctu),
    .region_ry        (region_ry),
    .region_rx        (region_rx),
    .region_first_row (region_first_row),
    .region_last_row  (region_last_row),
    .build_release    (build_release),
    .build_dy         (build_dy),
    .build_full       (build_full),
    .gradient_start   (gradient_start),
    .gradient_done    (gradient_done),
    .result0_valid    (result0_valid),
    .result0_block    (result0_block),
    .result0_d1       (result0_d1),
    .result0_d2       (result0_d2),
    .result1_valid    (result1_valid),
    .result1_block    (result1_block),
    .result1_d1       (result1_d1),
    .result1_d2       (result1_d2),
    .above_valid      (above_valid),
    .above_word       (above_word),
    .left_valid       (left_valid),
    .left_word        (left_word),
    .left_load        (left_load),
    .left_staged      (left_staged),
    .record_ready     (record_ready),
    .hold_capture     (hold_capture),
    .rec_held         (rec_held),
    .rec_taken        (rec_taken),
    .rec_ry           (rec_ry),
    .rec_rx           (rec_rx),
    .rec_left_edge    (rec_left_edge),
    .rec_row_start    (rec_row_start),
    .rec_first_row    (rec_first_row),
    .rec_last_row     (rec_last_row),
    .rr_valid         (rr_valid),
    .rr_take          (rr_take),
    .rr_dy            (rr_dy),
    .rr_above         (rr_above),
    .rr_left          (rr_left),
    .rr_d1            (rr_d1),
    .rr_d2            (rr_d2),
    .rr_region        (rr_region),
    .rr_ctu           (rr_ctu)
  );

  // Keep the neighbours
  logic        ctx0_enable;
  logic        ctx0_write;
  logic [6:0]  ctx0_address;
  logic [63:0] ctx0_write_data;
  logic [63:0] ctx0_read_data;
  logic        ctx1_enable;
  logic        ctx1_write;
  logic [6:0]  ctx1_address;
  logic [63:0] ctx1_write_data;
  logic [63:0] ctx1_read_data;
  logic        line0_enable;
  logic        line0_write;
  logic [7:0]  line0_address;
  logic [63:0] line0_write_data;
  logic [63:0] line0_read_data;
  logic        line1_enable;
  logic        line1_write;
  logic [7:0]  line1_address;
  logic [63:0] line1_write_data;
  logic [63:0] line1_read_data;

  cpe_context u_context (
    .clk              (clk),
    .rst              (rst),
    .open             (open),
    .north_data       (north_data),
    .north_valid      (north_valid),
    .north_ready      (north_ready),
    .south_data       (south_data),
    .south_valid      (south_valid),
    .south_ready      (south_ready),
    .nbr_data         (nbr_data),
    .nbr_valid        (nbr_valid),
    .nbr_ready        (nbr_ready),
    .nbr_arm          (nbr_arm),
    .nbr_right        (nbr_right),
    .nbr_right_in     (nbr_right_in),
    .nbr_packet_in    (nbr_packet_in),
    .rec_held         (rec_held),
    .rec_taken        (rec_taken),
    .rec_ry           (rec_ry),
    .rec_rx           (rec_rx),
    .rec_left_edge    (rec_left_edge),
    .rec_row_start    (rec_row_start),
    .rec_first_row    (rec_first_row),
    .rec_last_row     (rec_last_row),
    .rr_dy            (rr_dy),
    .rr_take          (rr_take),
    .hold_capture     (hold_capture),
    .above_valid      (above_valid),
    .above_word       (above_word),
    .left_valid       (left_valid),
    .left_word        (left_word),
    .left_load        (left_load),
    .left_staged      (left_staged),
    .record_ready     (record_ready),
    .ctx0_enable      (ctx0_enable),
    .ctx0_write       (ctx0_write),
    .ctx0_address     (ctx0_address),
    .ctx0_write_data  (ctx0_write_data),
    .ctx0_read_data   (ctx0_read_data),
    .ctx1_enable      (ctx1_enable),
    .ctx1_write       (ctx1_write),
    .ctx1_address     (ctx1_address),
    .ctx1_write_data  (ctx1_write_data),
    .ctx1_read_data   (ctx1_read_data),
    .line0_enable     (line0_enable),
    .line0_write      (line0_write),
    .line0_address    (line0_address),
    .line0_write_data (line0_write_data),
    .line0_read_data  (line0_read_data),
    .line1_enable     (line1_enable),
    .line1_write      (line1_write),
    .line1_address    (line1_address),
    .line1_write_data (line1_write_data),
    .line1_read_data  (line1_read_data)
  );

  cpe_sram_ctx u_ctx0 (
    .clk        (clk),
    .enable     (ctx0_enable),
    .write      (ctx0_write),
    .address    (ctx0_address),
    .write_data (ctx0_write_data),
    .read_data  (ctx0_read_data)
  );

  cpe_sram_ctx u_ctx1 (
    .clk        (clk),
    .enable     (ctx1_enable),
    .write      (ctx1_write),
    .address    (ctx1_address),
    .write_data (ctx1_write_data),
    .read_data  (ctx1_read_data)
  );

  cpe_sram_line u_line0 (
    .clk        (clk),
    .enable     (line0_enable),
    .write      (line0_write),
    .address    (line0_address),
    .write_data (line0_write_data),
    .read_data  (line0_read_data)
  );

  cpe_sram_line u_line1 (
    .clk        (clk),
    .enable     (line1_enable),
    .write      (line1_write),
    .address    (line1_address),
    .write_data (line1_write_data),
    .read_data  (line1_read_data)
  );

endmodule
