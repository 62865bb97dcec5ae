// yuhina-cpe top level

module cpe #(
  parameter int SATD_LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic [79:0]  s_luma_tdata,
  input  logic         s_luma_tvalid,
  output logic         s_luma_tready,
  input  logic         s_luma_tlast,

  input  logic [79:0]  s_nbr_tdata,
  input  logic         s_nbr_tvalid,
  output logic         s_nbr_tready,
  input  logic         s_nbr_tlast,

  input  logic [79:0]  s_src_tdata,
  input  logic         s_src_tvalid,
  output logic         s_src_tready,
  input  logic         s_src_tlast,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  output logic [63:0]  m_cand_tdata,
  output logic         m_cand_tvalid,
  input  logic         m_cand_tready,
  output logic         m_cand_tlast,

  output logic [159:0] m_pred_tdata,
  output logic         m_pred_tvalid,
  input  logic         m_pred_tready,
  output logic         m_pred_tlast,

  input  logic [63:0]  north_data,
  input  logic         north_valid,
  output logic         north_ready,

  output logic [63:0]  south_data,
  output logic         south_valid,
  input  logic         south_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // datapath latencies from issue to results
  localparam int CPE_SATD_LATENCY = (SATD_LANES == 2) ? 14 : 13;
  localparam int CPE_PRED_LATENCY = 7;

  logic         rst;

  // region record
  logic         rr_valid;
  logic         rr_take;
  logic [639:0] rr_dy;
  logic [239:0] rr_above;
  logic [239:0] rr_left;
  logic [62:0]  rr_d1;
  logic [62:0]  rr_d2;
  logic [3:0]   rr_region;
  logic [7:0]   rr_ctu;

  // source banks
  logic         src_grant;
  logic         src_grant_bank;
  logic         src_done;
  logic [319:0] src_inner;
  logic [319:0] src_first;
  logic         src_rd_en;
  logic         src_rd_bank;
  logic [3:0]   src_rd_addr;
  logic [79:0]  src_rd_data;

  // issue bus
  logic         iss_valid;
  logic         iss_regen;
  logic [15:0]  iss_tag;
  logic [329:0] iss_ref_cb;
  logic [329:0] iss_ref_cr;
  logic [6:0]   iss_mode;
  logic [1:0]   iss_out;
  logic [24:0]  iss_lm_cb;
  logic [24:0]  iss_lm_cr;
  logic [159:0] iss_dy;
  logic [159:0] iss_src_cb;
  logic [159:0] iss_src_cr;
  logic         iss_sub_x;
  logic         iss_sub_y;
  logic         iss_w8;
  logic         iss_h8;

  // results
  logic         res_valid;
  logic [15:0]  res_tag;
  logic [16:0]  res_satd_cb;
  logic [16:0]  res_satd_cr;
  logic [16:0]  res_satd_j;
  logic [16:0]  res_satd_ecb;
  logic [16:0]  res_satd_ecr;
  logic         pred_valid;
  logic [15:0]  pred_tag;
  logic [159:0] pred_cb;
  logic [159:0] pred_cr;

  // configuration
  logic         cfg_loaded;
  logic [15:0]  cfg_lambda;
  logic [39:0]  cfg_rate;
  logic [7:0]   cfg_ctu_count;
  logic         cfg_first_row;
  logic         cfg_last_row;
  logic [1:0]   cfg_row_count;
  logic         cfg_row_align;
  logic [1:0]   row_taken_next;
  logic         row_fresh_next;

  // The scan chains are stitched after placement, which also rewires
  // scan_out and connects scan_en and scan_in.
  assign scan_out = 16'd0;

  cpe_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cpe_fabric u_fabric (
    .clk           (clk),
    .rst           (rst),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cfg_loaded    (cfg_loaded),
    .cfg_lambda    (cfg_lambda),
    .cfg_rate      (cfg_rate),
    .cfg_ctu_count (cfg_ctu_count),
    .cfg_first_row (cfg_first_row),
    .cfg_last_row  (cfg_last_row),
    .cfg_row_count  (cfg_row_count),
    .cfg_row_align  (cfg_row_align),
    .row_taken_next (row_taken_next),
    .row_fresh_next (row_fresh_next)
  );

  cpe_front u_front (
    .clk            (clk),
    .rst            (rst),
    .s_luma_tdata   (s_luma_tdata),
    .s_luma_tvalid  (s_luma_tvalid),
    .s_luma_tready  (s_luma_tready),
    .s_luma_tlast   (s_luma_tlast),
    .s_nbr_tdata    (s_nbr_tdata),
    .s_nbr_tvalid   (s_nbr_tvalid),
    .s_nbr_tready   (s_nbr_tready),
    .s_nbr_tlast    (s_nbr_tlast),
    .s_src_tdata    (s_src_tdata),
    .s_src_tvalid   (s_src_tvalid),
    .s_src_tready   (s_src_tready),
    .s_src_tlast    (s_src_tlast),
    .north_data     (north_data),
    .north_valid    (north_valid),
    .north_ready    (north_ready),
    .south_data     (south_data),
    .south_valid    (south_valid),
    .south_ready    (south_ready),
    .rr_valid       (rr_valid),
    .rr_take        (rr_take),
    .rr_dy          (rr_dy),
    .rr_above       (rr_above),
    .rr_left        (rr_left),
    .rr_d1          (rr_d1),
    .rr_d2          (rr_d2),
    .rr_region      (rr_region),
    .rr_ctu         (rr_ctu),
    .src_grant      (src_grant),
    .src_grant_bank (src_grant_bank),
    .src_done       (src_done),
    .src_inner      (src_inner),
    .src_first      (src_first),
    .src_rd_en      (src_rd_en),
    .src_rd_bank    (src_rd_bank),
    .src_rd_addr    (src_rd_addr),
    .src_rd_data    (src_rd_data),
    .cfg_loaded     (cfg_loaded),
    .cfg_ctu_count  (cfg_ctu_count),
    .cfg_first_row  (cfg_first_row),
    .cfg_last_row   (cfg_last_row),
    .cfg_row_count  (cfg_row_count),
    .cfg_row_align  (cfg_row_align),
    .row_taken_next (row_taken_next),
    .row_fresh_next (row_fresh_next)
  );

  cpe_core #(
    .SATD_LANES   (SATD_LANES),
    .SATD_LATENCY (CPE_SATD_LATENCY),
    .PRED_LATENCY (CPE_PRED_LATENCY)
  ) u_core (
    .clk            (clk),
    .rst            (rst),
    .rr_valid       (rr_valid),
    .rr_take        (rr_take),
    .rr_dy          (rr_dy),
    .rr_above       (rr_above),
    .rr_left        (rr_left),
    .rr_d1          (rr_d1),
    .rr_d2          (rr_d2),
    .rr_region      (rr_region),
    .rr_ctu         (rr_ctu),
    .src_grant      (src_grant),
    .src_grant_bank (src_grant_bank),
    .src_done       (src_done),
    .src_inner      (src_inner),
    .src_first      (src_first),
    .src_rd_en      (src_rd_en),
    .src_rd_bank    (src_rd_bank),
    .src_rd_addr    (src_rd_addr),
    .src_rd_data    (src_rd_data),
    .iss_valid      (iss_valid),
    .iss_regen      (iss_regen),
    .iss_tag        (iss_tag),
    .iss_ref_cb     (iss_ref_cb),
    .iss_ref_cr     (iss_ref_cr),
    .iss_mode       (iss_mode),
    .iss_out        (iss_out),
    .iss_lm_cb      (iss_lm_cb),
    .iss_lm_cr      (iss_lm_cr),
    .iss_dy         (iss_dy),
    .iss_src_cb     (iss_src_cb),
    .iss_src_cr     (iss_src_cr),
    .iss_sub_x      (iss_sub_x),
    .iss_sub_y      (iss_sub_y),
    .iss_w8         (iss_w8),
    .iss_h8         (iss_h8),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_satd_cb    (res_satd_cb),
    .res_satd_cr    (res_satd_cr),
    .res_satd_j     (res_satd_j),
    .res_satd_ecb   (res_satd_ecb),
    .res_satd_ecr   (res_satd_ecr),
    .pred_valid     (pred_valid),
    .pred_tag       (pred_tag),
    .pred_cb        (pred_cb),
    .pred_cr        (pred_cr),
    .cfg_lambda     (cfg_lambda),
    .cfg_rate       (cfg_rate),
    .cfg_loaded     (cfg_loaded),
    .m_cand_tdata   (m_cand_tdata),
    .m_cand_tvalid  (m_cand_tvalid),
    .m_cand_tready  (m_cand_tready),
    .m_cand_tlast   (m_cand_tlast),
    .m_pred_tdata   (m_pred_tdata),
    .m_pred_tvalid  (m_pred_tvalid),
    .m_pred_tready  (m_pred_tready),
    .m_pred_tlast   (m_pred_tlast)
  );

  cpe_datapath #(
    .SATD_LANES (SATD_LANES)
  ) u_datapath (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .iss_valid    (iss_valid),
    .iss_regen    (iss_regen),
    .iss_tag      (iss_tag),
    .iss_ref_cb   (iss_ref_cb),
    .iss_ref_cr   (iss_ref_cr),
    .iss_mode     (iss_mode),
    .iss_out      (iss_out),
    .iss_lm_cb    (iss_lm_cb),
    .iss_lm_cr    (iss_lm_cr),
    .iss_dy       (iss_dy),
    .iss_src_cb   (iss_src_cb),
    .iss_src_cr   (iss_src_cr),
    .iss_sub_x    (iss_sub_x),
    .iss_sub_y    (iss_sub_y),
    .iss_w8       (iss_w8),
    .iss_h8       (iss_h8),
    .res_valid    (res_valid),
    .res_tag      (res_tag),
    .res_satd_cb  (res_satd_cb),
    .res_satd_cr  (res_satd_cr),
    .res_satd_j   (res_satd_j),
    .res_satd_ecb (res_satd_ecb),
    .res_satd_ecr (res_satd_ecr),
    .pred_valid   (pred_valid),
    .pred_tag     (pred_tag),
    .pred_cb      (pred_cb),
    .pred_cr      (pred_cr)
  );

endmodule
