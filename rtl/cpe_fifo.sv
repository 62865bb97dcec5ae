// Egress FIFO storage

module cpe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [WIDTH-1:0] head
);

  function automatic int pointer_bits(input int entries);
    int bits;
    bits = 1;
    while ((1 << bits) < entries) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int PW = pointer_bits(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PW-1:0]    write_ptr, read_ptr;
  logic [PW:0]      count;

  function automatic logic [PW-1:0] step(input logic [PW-1:0] ptr);
    return ptr == PW'(DEPTH - 1) ? '0 : ptr + 1'b1;
  endfunction

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= step(write_ptr);
      end
      if (pop) begin
        read_ptr <= step(read_ptr);
      end
      count <= count + (PW + 1)'(push) - (PW + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      store[write_ptr] <= push_data;
    end
  end

  // Read the head through a one-hot select
  always_comb begin
    head = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head = head | (store[k] & {WIDTH{read_ptr == PW'(k)}});
    end
  end

  assign not_empty = count != '0;

endmodule
