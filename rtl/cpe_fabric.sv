// AHB-Lite fabric

module cpe_fabric (
  input  logic        clk,
  input  logic        rst,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cfg_loaded,
  output logic [15:0] cfg_lambda,
  output logic [39:0] cfg_rate,
  output logic [7:0]  cfg_ctu_count,
  output logic        cfg_first_row,
  output logic        cfg_last_row,
  output logic [1:0]  cfg_row_count,
  output logic        cfg_row_align,
  input  logic [1:0]  row_taken_next,
  input  logic        row_fresh_next
);

  logic [15:0] lambda;
  logic [39:0] rate;
  logic [7:0]  ctu_count;
  logic [1:0]  row_next;
  logic [1:0]  row_count;
  logic        row_align;
  logic        core_reset_hclk;
  logic        cfg_loaded_hclk;
  logic        capture;
  logic [1:0]  taken_count;
  logic        taken_fresh;

  cpe_ahb_slave u_ahb_slave (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .core_reset_hclk    (core_reset_hclk),
    .cfg_loaded_hclk    (cfg_loaded_hclk),
    .capture            (capture),
    .taken_count        (taken_count),
    .taken_fresh        (taken_fresh),
    .lambda             (lambda),
    .rate               (rate),
    .ctu_count          (ctu_count),
    .row_next           (row_next),
    .row_count          (row_count),
    .row_align          (row_align)
  );

  cpe_config_crossing u_crossing (
    .clk                (clk),
    .rst                (rst),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .lambda             (lambda),
    .rate               (rate),
    .ctu_count          (ctu_count),
    .row_next           (row_next),
    .row_count          (row_count),
    .row_align          (row_align),
    .core_reset_hclk    (core_reset_hclk),
    .cfg_loaded_hclk    (cfg_loaded_hclk),
    .capture            (capture),
    .taken_count        (taken_count),
    .taken_fresh        (taken_fresh),
    .cfg_loaded         (cfg_loaded),
    .cfg_lambda         (cfg_lambda),
    .cfg_rate           (cfg_rate),
    .cfg_ctu_count      (cfg_ctu_count),
    .cfg_first_row      (cfg_first_row),
    .cfg_last_row       (cfg_last_row),
    .cfg_row_count      (cfg_row_count),
    .cfg_row_align      (cfg_row_align),
    .row_taken_next     (row_taken_next),
    .row_fresh_next     (row_fresh_next)
  );

endmodule
