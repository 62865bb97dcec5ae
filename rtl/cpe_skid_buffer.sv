// Stream skid buffer

module cpe_skid_buffer #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             allow,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_push,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_load;
  logic             skid_valid_next;

  assign in_push = in_valid & in_ready;
  assign out_load = ~out_valid | out_ready;
  assign skid_valid_next = ~out_load & (skid_valid | in_push);

  // Ready for the next cycle comes from a flop, so that the input side sees
  // no logic behind it. allow already counts this cycle's push.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | in_push;
      end
      skid_valid <= skid_valid_next;
      in_ready <= allow & ~skid_valid_next;
    end
  end

  // Load the words
  always_ff @(posedge clk) begin
    if (in_push) begin
      skid_data <= in_data;
    end
    if (out_load & (skid_valid | in_push)) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

endmodule
