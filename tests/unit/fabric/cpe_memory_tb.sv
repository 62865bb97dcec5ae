// Memory wrapper and clock gate testbench

`timescale 1ns / 1ps

module cpe_memory_tb;

  localparam int CYCLES = 4000;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #0.5 clk = !clk;

  task automatic fail(string message);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // Single-port wrappers

  logic         line_enable = 1'b0;
  logic         line_write = 1'b0;
  logic [7:0]   line_address = '0;
  logic [63:0]  line_write_data = '0;
  logic [63:0]  line_read_data;

  logic         ctx_enable = 1'b0;
  logic         ctx_write = 1'b0;
  logic [6:0]   ctx_address = '0;
  logic [63:0]  ctx_write_data = '0;
  logic [63:0]  ctx_read_data;

  logic         src_enable = 1'b0;
  logic         src_write = 1'b0;
  logic [7:0]   src_address = '0;
  logic [127:0] src_write_data = '0;
  logic [127:0] src_read_data;

  cpe_sram_line u_line (
    .clk        (clk),
    .enable     (line_enable),
    .write      (line_write),
    .address    (line_address),
    .write_data (line_write_data),
    .read_data  (line_read_data)
  );

  cpe_sram_ctx u_ctx (
    .clk        (clk),
    .enable     (ctx_enable),
    .write      (ctx_write),
    .address    (ctx_address),
    .write_data (ctx_write_data),
    .read_data  (ctx_read_data)
  );

  cpe_sram_src u_src (
    .clk        (clk),
    .enable     (src_enable),
    .write      (src_write),
    .address    (src_address),
    .write_data (src_write_data),
    .read_data  (src_read_data)
  );

  // Register file wrapper

  logic        hist_read_enable = 1'b0;
  logic [6:0]  hist_read_address = '0;
  logic [63:0] hist_read_data;
  logic        hist_write_enable = 1'b0;
  logic [6:0]  hist_write_address = '0;
  logic [63:0] hist_write_data = '0;
  logic [63:0] hist_write_mask = '0;

  cpe_sram_hist u_hist (
    .clk           (clk),
    .read_enable   (hist_read_enable),
    .read_address  (hist_read_address),
    .read_data     (hist_read_data),
    .write_enable  (hist_write_enable),
    .write_address (hist_write_address),
    .write_data    (hist_write_data),
    .write_mask    (hist_write_mask)
  );

  // Clock gate and synchronizer

  logic gate_enable = 1'b0;
  logic test_mode = 1'b0;
  logic gated_clk;

  cpe_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  logic sync_rst = 1'b1;
  logic sync_d = 1'b0;
  logic sync_q;

  cpe_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync (
    .clk (clk),
    .rst (sync_rst),
    .d   (sync_d),
    .q   (sync_q)
  );

  // Reference contents and expected reads

  logic [63:0]  line_memory [256];
  bit           line_written [256];
  logic [63:0]  ctx_memory [128];
  bit           ctx_written [128];
  logic [127:0] src_memory [256];
  bit           src_written [256];
  logic [63:0]  hist_memory [128];
  bit           hist_written [128];

  bit           line_expect [2];
  logic [63:0]  line_expected [2];
  bit           ctx_expect [2];
  logic [63:0]  ctx_expected [2];
  bit           src_expect [2];
  logic [127:0] src_expected [2];
  bit           hist_expect [2];
  logic [63:0]  hist_expected [2];

  int line_reads = 0;
  int ctx_reads = 0;
  int src_reads = 0;
  int hist_reads = 0;
  int hist_collisions = 0;

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // Compare the read data two cycles after each request, then apply this
  // cycle's requests to the reference.
  always @(posedge clk) begin
    if (line_expect[1]) begin
      checks++;
      if (line_read_data !== line_expected[1]) begin
        fail($sformatf("LINE read 0x%016h, expected 0x%016h", line_read_data, line_expected[1]));
      end
    end
    if (ctx_expect[1]) begin
      checks++;
      if (ctx_read_data !== ctx_expected[1]) begin
        fail($sformatf("CTX read 0x%016h, expected 0x%016h", ctx_read_data, ctx_expected[1]));
      end
    end
    if (src_expect[1]) begin
      checks++;
      if (src_read_data !== src_expected[1]) begin
        fail($sformatf("SRC read 0x%032h, expected 0x%032h", src_read_data, src_expected[1]));
      end
    end
    if (hist_expect[1]) begin
      checks++;
      if (hist_read_data !== hist_expected[1]) begin
        fail($sformatf("HIST read 0x%016h, expected 0x%016h", hist_read_data, hist_expected[1]));
      end
    end

    for (int stage = 1; stage > 0; stage--) begin
      line_expect[stage] = line_expect[stage - 1];
      line_expected[stage] = line_expected[stage - 1];
      ctx_expect[stage] = ctx_expect[stage - 1];
      ctx_expected[stage] = ctx_expected[stage - 1];
      src_expect[stage] = src_expect[stage - 1];
      src_expected[stage] = src_expected[stage - 1];
      hist_expect[stage] = hist_expect[stage - 1];
      hist_expected[stage] = hist_expected[stage - 1];
    end

    line_expect[0] = line_enable && !line_write && line_written[line_address];
    line_expected[0] = line_memory[line_address];
    if (line_enable && line_write) begin
      line_memory[line_address] = line_write_data;
      line_written[line_address] = 1'b1;
    end
    line_reads += int'(line_expect[0]);

    ctx_expect[0] = ctx_enable && !ctx_write && ctx_written[ctx_address];
    ctx_expected[0] = ctx_memory[ctx_address];
    if (ctx_enable && ctx_write) begin
      ctx_memory[ctx_address] = ctx_write_data;
      ctx_written[ctx_address] = 1'b1;
    end
    ctx_reads += int'(ctx_expect[0]);

    src_expect[0] = src_enable && !src_write && src_written[src_address];
    src_expected[0] = src_memory[src_address];
    if (src_enable && src_write) begin
      src_memory[src_address] = src_write_data;
      src_written[src_address] = 1'b1;
    end
    src_reads += int'(src_expect[0]);

    // a read of the word being written is undefined
    hist_expect[0] = hist_read_enable && hist_written[hist_read_address]
                     && !(hist_write_enable && hist_write_address == hist_read_address);
    hist_expected[0] = hist_memory[hist_read_address];
    if (hist_read_enable && hist_write_enable && hist_write_address == hist_read_address) begin
      hist_collisions++;
    end
    if (hist_write_enable) begin
      hist_memory[hist_write_address] = (hist_write_data & hist_write_mask)
                                         | (hist_memory[hist_write_address] & ~hist_write_mask);
      if (hist_write_mask == '1) begin
        hist_written[hist_write_address] = 1'b1;
      end
    end
    hist_reads += int'(hist_expect[0]);
  end

  // Synchronizer: two edges of delay, reset value from either stage
  logic sync_d_history [2];
  logic sync_rst_history [2];
  int   sync_edges = 0;

  always @(posedge clk) begin
    if (sync_edges >= 2) begin
      logic expected;
      expected = (sync_rst_history[0] || sync_rst_history[1]) ? 1'b1 : sync_d_history[1];
      checks++;
      if (sync_q !== expected) begin
        fail($sformatf("cpe_sync gave %b, expected %b", sync_q, expected));
      end
    end
    sync_d_history[1] = sync_d_history[0];
    sync_rst_history[1] = sync_rst_history[0];
    sync_d_history[0] = sync_d;
    sync_rst_history[0] = sync_rst;
    sync_edges++;
  end

  // Clock gate: GCLK follows CLK only when the enable was open at the rising edge
  logic gate_open;
  int   gated_edges = 0;
  int   expected_edges = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  always @(posedge clk) begin
    gate_open = gate_enable | test_mode;
    expected_edges += int'(gate_open);
    #0.05;
    checks++;
    if (gated_clk !== gate_open) begin
      fail($sformatf("gated clock %b after the edge, enable was %b", gated_clk, gate_open));
    end
    #0.3;
    if (gated_clk !== gate_open) begin
      fail("gated clock changed while the clock was high");
    end
  end

  always @(negedge clk) begin
    #0.05;
    if (gated_clk !== 1'b0) begin
      fail("gated clock high while the clock is low");
    end
  end

  // Stimulus, changed shortly after each edge
  task automatic drive_cycle(int phase);
    line_enable = ($urandom_range(0, 3) != 0);
    line_write = (phase == 0) || ($urandom_range(0, 2) == 0);
    line_address = 8'($urandom_range(0, 31));
    line_write_data = random64();

    ctx_enable = ($urandom_range(0, 3) != 0);
    ctx_write = (phase == 0) || ($urandom_range(0, 2) == 0);
    ctx_address = 7'($urandom_range(0, 31));
    ctx_write_data = random64();

    src_enable = ($urandom_range(0, 3) != 0);
    src_write = (phase == 0) || ($urandom_range(0, 2) == 0);
    src_address = 8'($urandom_range(0, 31));
    src_write_data = {random64(), random64()};

    hist_read_enable = (phase != 0) && ($urandom_range(0, 3) != 0);
    hist_read_address = 7'($urandom_range(0, 15));
    hist_write_enable = ($urandom_range(0, 1) != 0);
    hist_write_address = 7'($urandom_range(0, 15));
    hist_write_data = random64();
    hist_write_mask = (phase == 0) ? '1 : random64();

    sync_d = 1'($urandom());
    sync_rst = ($urandom_range(0, 49) == 0);
  endtask

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    $display("memory: filling the stores");
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      #0.1;
      drive_cycle(0);
    end

    $display("memory: %0d cycles of mixed reads and writes", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #0.1;
      drive_cycle(1);
      #0.1;
      gate_enable = 1'($urandom());
      if (cycle == CYCLES / 2) begin
        $display("memory: clock gate in test mode");
        test_mode = 1'b1;
      end
      @(negedge clk);
      #0.2;
      gate_enable = 1'($urandom());
    end
    repeat (4) @(posedge clk);

    $display("memory: reads LINE %0d, CTX %0d, SRC %0d, HIST %0d (%0d collisions skipped)",
             line_reads, ctx_reads, src_reads, hist_reads, hist_collisions);
    $display("memory: %0d gated clock edges, %0d expected", gated_edges, expected_edges);
    if (gated_edges != expected_edges) begin
      fail("gated clock edge count differs");
    end
    $display("memory: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
