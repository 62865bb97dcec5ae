// AHB-Lite register slave

module cpe_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_reset_hclk,
  input  logic        cfg_loaded_hclk,
  input  logic        row_seq_taken_hclk,

  output logic [15:0] lambda,
  output logic [39:0] rate,
  output logic [7:0]  ctu_count,
  output logic [1:0]  row_next,
  output logic        row_seq
);

  localparam logic [31:0] ID_VALUE = 32'h43504501;

  localparam logic [2:0] INDEX_ID        = 3'd0;
  localparam logic [2:0] INDEX_LAMBDA    = 3'd1;
  localparam logic [2:0] INDEX_RATE_LO   = 3'd2;
  localparam logic [2:0] INDEX_RATE_HI   = 3'd3;
  localparam logic [2:0] INDEX_CTU_COUNT = 3'd4;
  localparam logic [2:0] INDEX_ROW_NEXT  = 3'd5;
  localparam logic [2:0] INDEX_STATUS    = 3'd6;

  logic        address_phase;
  logic        in_map;
  logic [2:0]  index;

  logic        write_lambda;
  logic        write_rate_lo;
  logic        write_rate_hi;
  logic        write_ctu_count;
  logic        write_row_next;

  logic [15:0] lambda_next;
  logic [39:0] rate_next;
  logic [7:0]  ctu_count_next;
  logic [1:0]  row_next_next;
  logic        row_seq_next;
  logic        row_pending_next;
  logic [31:0] read_value;

  // zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase decode
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign in_map = (ahb_haddr[11:5] == 7'd0);
  assign index = ahb_haddr[4:2];

  // write selects for the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_lambda <= 1'b0;
      write_rate_lo <= 1'b0;
      write_rate_hi <= 1'b0;
      write_ctu_count <= 1'b0;
      write_row_next <= 1'b0;
    end
    else begin
      write_lambda <= address_phase && ahb_hwrite && in_map && index == INDEX_LAMBDA;
      write_rate_lo <= address_phase && ahb_hwrite && in_map && index == INDEX_RATE_LO;
      write_rate_hi <= address_phase && ahb_hwrite && in_map && index == INDEX_RATE_HI;
      write_ctu_count <= address_phase && ahb_hwrite && in_map && index == INDEX_CTU_COUNT;
      write_row_next <= address_phase && ahb_hwrite && in_map && index == INDEX_ROW_NEXT;
    end
  end

  // register values after this data phase
  assign lambda_next = write_lambda ? ahb_hwdata[15:0] : lambda;
  assign rate_next[31:0] = write_rate_lo ? ahb_hwdata : rate[31:0];
  assign rate_next[39:32] = write_rate_hi ? ahb_hwdata[7:0] : rate[39:32];
  assign ctu_count_next = write_ctu_count ? ahb_hwdata[7:0] : ctu_count;
  assign row_next_next = write_row_next ? ahb_hwdata[1:0] : row_next;

  // A ROW_NEXT write and either reset make the setting pending by setting
  // row_seq opposite to the copy taken by the front. A toggle would let a
  // second write cancel the first before any row took it.
  assign row_seq_next = (!hresetn || core_reset_hclk || write_row_next) ? !row_seq_taken_hclk : row_seq;
  assign row_pending_next = row_seq_next != row_seq_taken_hclk;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lambda <= 16'h0100;
      rate <= 40'h55_4442_3332;
      ctu_count <= 8'h78;
      row_next <= 2'b11;
    end
    else begin
      lambda <= lambda_next;
      rate <= rate_next;
      ctu_count <= ctu_count_next;
      row_next <= row_next_next;
    end
  end

  always_ff @(posedge hclk) begin
    row_seq <= row_seq_next;
  end

  // Read data is decoded from the values after the current data phase, so a
  // read right behind a write to the same register returns the new value.
  always_comb begin
    read_value = 32'd0;
    if (in_map) begin
      case (index)
        INDEX_ID:        read_value = ID_VALUE;
        INDEX_LAMBDA:    read_value = {16'd0, lambda_next};
        INDEX_RATE_LO:   read_value = rate_next[31:0];
        INDEX_RATE_HI:   read_value = {24'd0, rate_next[39:32]};
        INDEX_CTU_COUNT: read_value = {24'd0, ctu_count_next};
        INDEX_ROW_NEXT:  read_value = {30'd0, row_next_next};
        INDEX_STATUS:    read_value = {29'd0, cfg_loaded_hclk, core_reset_hclk, row_pending_next};
        default:         read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= read_value;
  end

endmodule
