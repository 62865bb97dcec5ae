// Best four candidates of a block

module cpe_ranker (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [20:0]  in_cost,
  input  logic         in_joint,
  input  logic [3:0]   in_cand,
  input  logic [6:0]   in_info,
  output logic         done,
  output logic [6:0]   done_tag,
  output logic [103:0] best
);

  // Hold {joint, candidate, cost}
  logic [25:0] entry [4];
  logic [3:0]  filled;
  logic [25:0] incoming;
  logic        restart;
  logic [3:0]  behind;

  assign incoming = {in_joint, in_cand, in_cost};
  assign restart  = in_cand == 4'd0;

  // Insert ahead of strictly greater costs. The list is updated in the same
  // cycle, so a result in the next cycle sees the entry just inserted.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      behind[i] = restart || !filled[i] || entry[i][20:0] > in_cost;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (behind[0]) begin
        entry[0]  <= incoming;
        filled[0] <= 1'b1;
      end
      for (int i = 1; i < 4; i++) begin
        if (behind[i] && behind[i - 1]) begin
          entry[i]  <= entry[i - 1];
          filled[i] <= filled[i - 1] && !restart;
        end else if (behind[i]) begin
          entry[i]  <= incoming;
          filled[i] <= 1'b1;
        end
      end
      done_tag <= in_info;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= in_valid && in_cand == 4'd9;
    end
  end

  assign best = {entry[3], entry[2], entry[1], entry[0]};

endmodule
