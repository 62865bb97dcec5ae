// cpe bench common

package cpe_env_pkg;

  // register map
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_LAMBDA    = 12'h004;
  localparam logic [11:0] REG_RATE_LO   = 12'h008;
  localparam logic [11:0] REG_RATE_HI   = 12'h00C;
  localparam logic [11:0] REG_CTU_COUNT = 12'h010;
  localparam logic [11:0] REG_ROW_NEXT  = 12'h014;
  localparam logic [11:0] REG_STATUS    = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h43504501;

  // AHB transfer kinds
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam logic [2:0] OP_IDLE  = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ  = 3'd2;
  localparam logic [2:0] OP_OTHER = 3'd3;
  localparam logic [2:0] OP_BUSY  = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic        sel;
    logic        burst;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [3:0]  waits;
    logic [31:0] id;
  } ahb_op_t;

  // figure bounds
  localparam int PASS_CYCLES_MAX    = 64;
  localparam int LATENCY_CYCLES_MAX = 84;

  int unsigned failures = 0;
  int unsigned rng_state = 32'h2545f491;
  string test_name = "";

  function automatic void fail(string message);
    $display("BENCH FAIL %s", message);
    failures++;
    if (failures >= 20) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void seed_random(int unsigned seed);
    rng_state = seed ^ 32'h9e3779b9;
    if (rng_state == 0) rng_state = 32'h2545f491;
    repeat (8) void'(random32());
  endfunction

  // Use xorshift32, so that a seed gives the same run on every simulator.
  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic real random_fraction(real low, real high);
    return low + (high - low) * real'(random32() % 1000) / 1000.0;
  endfunction

  // split a list of names
  function automatic void split_names(string text, ref string names[$]);
    string word = "";
    names.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        if (word.len() > 0) names.push_back(word);
        word = "";
      end else begin
        word = {word, string'(text[i])};
      end
    end
    if (word.len() > 0) names.push_back(word);
  endfunction

  function automatic string cand_fields(logic [63:0] got, logic [63:0] expected);
    string text = "";
    if (got[20:0] != expected[20:0])
      text = {text, $sformatf(" cost %0d/%0d", got[20:0], expected[20:0])};
    if (got[24:21] != expected[24:21])
      text = {text, $sformatf(" index %0d/%0d", got[24:21], expected[24:21])};
    if (got[31:25] != expected[31:25])
      text = {text, $sformatf(" mode %0d/%0d", got[31:25], expected[31:25])};
    if (got[33:32] != expected[33:32])
      text = {text, $sformatf(" rank %0d/%0d", got[33:32], expected[33:32])};
    if (got[34] != expected[34])
      text = {text, $sformatf(" joint %0d/%0d", got[34], expected[34])};
    if (got[36:35] != expected[36:35])
      text = {text, $sformatf(" pass %0d/%0d", got[36:35], expected[36:35])};
    if (got[38:37] != expected[38:37])
      text = {text, $sformatf(" block %0d/%0d", got[38:37], expected[38:37])};
    if (got[42:39] != expected[42:39])
      text = {text, $sformatf(" region %0d/%0d", got[42:39], expected[42:39])};
    if (got[50:43] != expected[50:43])
      text = {text, $sformatf(" ctu %0d/%0d", got[50:43], expected[50:43])};
    if (got[63:51] != expected[63:51])
      text = {text, $sformatf(" unused 0x%0h/0x%0h", got[63:51], expected[63:51])};
    return text;
  endfunction

  function automatic string sample_fields(logic [159:0] got, logic [159:0] expected, int samples);
    string text = "";
    for (int i = 0; i < samples; i++) begin
      if (got[10*i +: 10] != expected[10*i +: 10])
        text = {text, $sformatf(" sample %0d %0d/%0d", i, got[10*i +: 10], expected[10*i +: 10])};
    end
    if (samples < 16 && (got >> (10 * samples)) != (expected >> (10 * samples)))
      text = {text, " unused bits"};
    return text;
  endfunction

  // blocks in a pass
  function automatic int pass_blocks(int pass);
    return (pass == 0) ? 1 : (pass == 3) ? 4 : 2;
  endfunction

endpackage
