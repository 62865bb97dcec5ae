// Configuration and status crossing

module cpe_config_crossing (
  input  logic        clk,
  input  logic        rst,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [15:0] lambda,
  input  logic [39:0] rate,
  input  logic [7:0]  ctu_count,
  input  logic [1:0]  row_next,
  input  logic [1:0]  row_count,
  input  logic        row_align,

  output logic        core_reset_hclk,
  output logic        cfg_loaded_hclk,
  output logic        capture,
  output logic [1:0]  taken_count,
  output logic        taken_fresh,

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

  logic        request;
  logic        request_hclk;
  logic        acknowledge;
  logic        acknowledge_clk;
  logic        load;
  logic [68:0] holding;
  logic [2:0]  taken_sent;

  // request into the fabric
  cpe_sync u_request_sync (
    .clk (hclk),
    .rst (!hresetn),
    .d   (request),
    .q   (request_hclk)
  );

  // copy the registers and answer
  assign capture = request_hclk != acknowledge;

  always_ff @(posedge hclk) begin
    if (capture) begin
      holding <= {row_align, row_count, row_next, ctu_count, rate, lambda};
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= request_hclk;
    end
  end

  // acknowledge into the core
  cpe_sync u_acknowledge_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_clk)
  );

  // The request loop has no core reset. A reset here could meet an answer
  // still in flight and load the holding register while the fabric rewrites
  // it. The fabric reset alone clears the loop, and a core reset then only
  // waits for the next round.
  always_ff @(posedge clk) begin
    request <= !acknowledge_clk;
  end

  assign load = acknowledge_clk == request;

  // snapshot load
  always_ff @(posedge clk) begin
    if (load) begin
      cfg_lambda <= holding[15:0];
      cfg_rate <= holding[55:16];
      cfg_ctu_count <= holding[63:56];
      cfg_first_row <= holding[64];
      cfg_last_row <= holding[65];
      cfg_row_count <= holding[67:66];
      cfg_row_align <= holding[68];
    end
  end

  // return the row count with the request
  // The core's taken count and first-row flag change only at a load, the
  // same edge that toggles the request, so they are stable whenever the
  // fabric copies them at the request's arrival.
  always_ff @(posedge clk) begin
    if (load) begin
      taken_sent <= {row_fresh_next, row_taken_next};
    end
  end

  assign taken_count = taken_sent[1:0];
  assign taken_fresh = taken_sent[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loaded <= 1'b0;
    end
    else if (load) begin
      cfg_loaded <= 1'b1;
    end
  end

  // status into the fabric
  cpe_sync u_core_reset_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (rst),
    .q   (core_reset_hclk)
  );

  cpe_sync u_loaded_sync (
    .clk (hclk),
    .rst (1'b0),
    .d   (cfg_loaded),
    .q   (cfg_loaded_hclk)
  );

endmodule
