// Core reset synchronizer

module cpe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic first_stage;

  // Assertion passes both stages like the release, because the kit's scan
  // flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    first_stage <= !rst_n;
    rst <= first_stage;
  end

endmodule
