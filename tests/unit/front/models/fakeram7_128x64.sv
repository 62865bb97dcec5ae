// fakeram7_128x64 model for the front unit bench

// Read data is valid only in the cycle after a read. Every other cycle,
// and a write cycle, gives random data, so that the front cannot come to
// rely on a word that the macro does not promise.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      for (int i = 0; i < 64; i += 32) begin
        rd_out[i +: 32] <= $urandom;
      end
    end
  end

endmodule
