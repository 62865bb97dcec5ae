// cpe testbench

`timescale 1ns / 1ps

module cpe_tb;

  import cpe_env_pkg::*;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic [79:0]  s_luma_tdata;
  logic         s_luma_tvalid;
  logic         s_luma_tready;
  logic         s_luma_tlast;
  logic [79:0]  s_nbr_tdata;
  logic         s_nbr_tvalid;
  logic         s_nbr_tready;
  logic         s_nbr_tlast;
  logic [79:0]  s_src_tdata;
  logic         s_src_tvalid;
  logic         s_src_tready;
  logic         s_src_tlast;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [63:0]  m_cand_tdata;
  logic         m_cand_tvalid;
  logic         m_cand_tready;
  logic         m_cand_tlast;
  logic [159:0] m_pred_tdata;
  logic         m_pred_tvalid;
  logic         m_pred_tready;
  logic         m_pred_tlast;
  logic [63:0]  north_data;
  logic         north_valid;
  logic         north_ready;
  logic [63:0]  south_data;
  logic         south_valid;
  logic         south_ready;
  logic [15:0]  scan_out;

  cpe_env_clocks clocks (
    .clk     (clk),
    .hclk    (hclk),
    .rst_n   (rst_n),
    .hresetn (hresetn)
  );

  cpe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_luma_tdata  (s_luma_tdata),
    .s_luma_tvalid (s_luma_tvalid),
    .s_luma_tready (s_luma_tready),
    .s_luma_tlast  (s_luma_tlast),
    .s_nbr_tdata   (s_nbr_tdata),
    .s_nbr_tvalid  (s_nbr_tvalid),
    .s_nbr_tready  (s_nbr_tready),
    .s_nbr_tlast   (s_nbr_tlast),
    .s_src_tdata   (s_src_tdata),
    .s_src_tvalid  (s_src_tvalid),
    .s_src_tready  (s_src_tready),
    .s_src_tlast   (s_src_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .m_cand_tdata  (m_cand_tdata),
    .m_cand_tvalid (m_cand_tvalid),
    .m_cand_tready (m_cand_tready),
    .m_cand_tlast  (m_cand_tlast),
    .m_pred_tdata  (m_pred_tdata),
    .m_pred_tvalid (m_pred_tvalid),
    .m_pred_tready (m_pred_tready),
    .m_pred_tlast  (m_pred_tlast),
    .north_data    (north_data),
    .north_valid   (north_valid),
    .north_ready   (north_ready),
    .south_data    (south_data),
    .south_valid   (south_valid),
    .south_ready   (south_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  cpe_env_copy env (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_luma_tdata  (s_luma_tdata),
    .s_luma_tvalid (s_luma_tvalid),
    .s_luma_tready (s_luma_tready),
    .s_luma_tlast  (s_luma_tlast),
    .s_nbr_tdata   (s_nbr_tdata),
    .s_nbr_tvalid  (s_nbr_tvalid),
    .s_nbr_tready  (s_nbr_tready),
    .s_nbr_tlast   (s_nbr_tlast),
    .s_src_tdata   (s_src_tdata),
    .s_src_tvalid  (s_src_tvalid),
    .s_src_tready  (s_src_tready),
    .s_src_tlast   (s_src_tlast),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .m_cand_tdata  (m_cand_tdata),
    .m_cand_tvalid (m_cand_tvalid),
    .m_cand_tready (m_cand_tready),
    .m_cand_tlast  (m_cand_tlast),
    .m_pred_tdata  (m_pred_tdata),
    .m_pred_tvalid (m_pred_tvalid),
    .m_pred_tready (m_pred_tready),
    .m_pred_tlast  (m_pred_tlast),
    .north_data    (north_data),
    .north_valid   (north_valid),
    .north_ready   (north_ready),
    .south_data    (south_data),
    .south_valid   (south_valid),
    .south_ready   (south_ready)
  );

  string case_names[$];
  string test_names[$];
  bit    core_fresh = 1;
  int    watchdog_us = 300;

  initial begin
    int seed;
    string case_text;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_text)) case_text = "workload";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 300;
    if ($value$plusargs("cases=%s", env.case_root)) ;
    split_names(case_text, case_names);
    seed_random(seed);
    $timeformat(-9, 1, " ns", 0);
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $finish;
  end

  // timed s_luma beats and ROW_NEXT data phases
  int unsigned luma_beats = 0;
  int unsigned beat_watched = 0;
  realtime     beat_time = 0;
  int unsigned row_next_ends = 0;
  realtime     row_next_end = 0;
  bit          row_next_phase = 0;

  always @(posedge clk) begin
    if (rst_n && s_luma_tvalid && s_luma_tready) begin
      if (luma_beats == beat_watched) beat_time = $realtime;
      luma_beats++;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      row_next_phase = 0;
    end else if (ahb_hready) begin
      if (row_next_phase) begin
        row_next_end = $realtime;
        row_next_ends++;
      end
      row_next_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == REG_ROW_NEXT;
    end
  end

  // back to the start of a row
  task automatic fresh_core();
    if (!core_fresh) begin
      clocks.core_reset(random_range(4, 12));
      @(posedge clk);
    end
    core_fresh = 0;
  endtask

  task automatic run_case(string name);
    env.load_case(name);
    fresh_core();
    env.configure();
    env.start("");
    env.finish(20000);
  endtask

  task automatic print_figures(bit check_pass);
    $display("FIGURE pass_cycles %0d", env.pass_max);
    $display("FIGURE latency_cycles %0d", env.latency_max);
    if (check_pass && env.pass_max > PASS_CYCLES_MAX)
      fail($sformatf("pass_cycles %0d is over %0d", env.pass_max, PASS_CYCLES_MAX));
    if (env.latency_max > LATENCY_CYCLES_MAX)
      fail($sformatf("latency_cycles %0d is over %0d", env.latency_max, LATENCY_CYCLES_MAX));
    if (env.passes_done < 2)
      fail("too few passes to measure the figures");
  endtask

  // hresetn, then restore the region settings and check STATUS[0]
  task automatic ahb_reset_restore(int cycles, bit read_first, bit pending);
    int unsigned first;
    int unsigned id;
    bit background = env.ahb.background;
    fork
      clocks.ahb_reset(cycles);
    join_none
    @(negedge hresetn);
    env.ahb.background = 0;
    while (!env.ahb.in_reset) @(posedge hclk);
    env.ahb.flush();
    if (read_first) first = env.ahb.push(OP_READ, REG_LAMBDA, 32'h0);
    else first = env.ahb.push(OP_WRITE, REG_LAMBDA, env.cfg[0]);
    id = env.ahb.push(OP_READ, REG_LAMBDA, 32'h0);
    if (read_first) id = env.ahb.push(OP_WRITE, REG_LAMBDA, env.cfg[0]);
    id = env.ahb.push(OP_READ, REG_ID, 32'h0);
    id = env.ahb.push(OP_READ, REG_RATE_LO, 32'h0);
    id = env.ahb.push(OP_READ, REG_RATE_HI, 32'h0);
    id = env.ahb.push(OP_READ, REG_CTU_COUNT, 32'h0);
    id = env.ahb.push(OP_READ, REG_ROW_NEXT, 32'h0);
    id = env.ahb.push(OP_WRITE, REG_RATE_LO, env.cfg[1]);
    id = env.ahb.push(OP_WRITE, REG_RATE_HI, env.cfg[2]);
    id = env.ahb.push(OP_WRITE, REG_CTU_COUNT, env.cfg[3]);
    id = env.ahb.push(OP_READ, REG_RATE_HI, 32'h0);
    id = env.ahb.push(OP_READ, REG_STATUS, 32'h0);
    env.ahb.wait_op(id);
    if (!env.ahb.result_lost[id] && env.ahb.result_data[id][0] != pending)
      fail($sformatf("STATUS reads 0x%0h after hresetn, expected STATUS[0] %0d", env.ahb.result_data[id], pending));
    for (int unsigned i = first; i <= id; i++) begin
      if (env.ahb.result_lost[i]) fail($sformatf("AHB transfer %0d after hresetn was lost", i - first));
      else if (env.ahb.result_edge[i] != int'(i - first) + 2)
        fail($sformatf("AHB transfer %0d after hresetn ended on edge %0d, expected %0d", i - first,
                       env.ahb.result_edge[i], i - first + 2));
      env.ahb.forget(i);
    end
    env.ahb.background = background;
  endtask

  // ahb test
  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] values[5];
    logic [31:0] masks[5] = '{32'h0000ffff, 32'hffffffff, 32'h000000ff, 32'h000000ff, 32'h00000003};
    int unsigned id;
    ahb_op_t op;

    // reset values and ID
    $display("ahb: reset values");
    for (int i = 0; i < 8; i++) env.ahb.read(12'(4 * i), value);
    env.ahb.read(REG_STATUS, value);
    if (!value[0]) fail("STATUS[0] reads 0 after reset");
    if (value[1]) fail("STATUS[1] reads 1 with the core out of reset");
    env.ahb.poll_status(2, 1'b1, 100, "after reset");

    // write, then read back
    $display("ahb: back-to-back and idle-separated transfers");
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 5; i++) values[i] = random32() & masks[i];
      for (int i = 0; i < 5; i++) begin
        id = env.ahb.push(OP_WRITE, 12'(4 * (i + 1)), values[i]);
        if (round % 2 == 1) id = env.ahb.push(OP_IDLE, 12'h0, 32'h0);
        id = env.ahb.push(OP_READ, 12'(4 * (i + 1)), 32'h0);
        if (round >= 2) repeat (random_range(0, 3)) id = env.ahb.push(OP_IDLE, 12'h0, 32'h0);
      end
      id = env.ahb.push(OP_READ, REG_STATUS, 32'h0);
      env.ahb.wait_op(id);
      if (!env.ahb.result_data[id][0]) fail("STATUS[0] reads 0 after a ROW_NEXT write");
    end

    // two writes in a row
    for (int i = 0; i < 5; i++) begin
      id = env.ahb.push(OP_WRITE, 12'(4 * (i + 1)), random32() & masks[i]);
      id = env.ahb.push(OP_WRITE, 12'(4 * (i + 1)), random32() & masks[i]);
    end
    for (int i = 0; i < 7; i++) id = env.ahb.push(OP_READ, 12'(4 * i), 32'h0);
    env.ahb.wait_op(id);

    // read-only and unmapped addresses
    $display("ahb: read-only and unmapped addresses");
    id = env.ahb.push(OP_WRITE, REG_ID, 32'h0);
    id = env.ahb.push(OP_READ, REG_ID, 32'h0);
    id = env.ahb.push(OP_WRITE, REG_STATUS, 32'hffffffff);
    id = env.ahb.push(OP_READ, REG_STATUS, 32'h0);
    env.ahb.wait_op(id);
    for (int i = 0; i < 10; i++) begin
      logic [11:0] address = (i < 4) ? 12'(32'h01c + 4 * i) : 12'(random_range(64, 1023)) << 2;
      if (i == 4) address = 12'h104;
      if (i == 5) address = 12'h114;
      id = env.ahb.push(OP_WRITE, address, random32());
      id = env.ahb.push(OP_READ, address, 32'h0);
    end
    for (int i = 1; i < 6; i++) id = env.ahb.push(OP_READ, 12'(4 * i), 32'h0);
    env.ahb.wait_op(id);

    // unselected transfers, wait states
    $display("ahb: unselected transfers and wait states");
    for (int i = 0; i < 6; i++) begin
      op = '0;
      op.kind = OP_WRITE;
      op.sel = 1'b0;
      op.addr = REG_LAMBDA;
      op.data = random32() & 32'hffff;
      op.size = 3'd2;
      id = env.ahb.push_op(op);
      op.kind = OP_OTHER;
      op.waits = 4'(random_range(1, 4));
      id = env.ahb.push_op(op);
      id = env.ahb.push(OP_WRITE, REG_RATE_LO, random32());
      id = env.ahb.push(OP_READ, REG_RATE_LO, 32'h0);
      id = env.ahb.push_op(op);
      id = env.ahb.push(OP_READ, REG_LAMBDA, 32'h0);
    end
    env.ahb.wait_op(id);

    // hsize is not decoded
    for (int size = 0; size < 3; size++) begin
      op = '0;
      op.kind = OP_WRITE;
      op.sel = 1'b1;
      op.addr = REG_RATE_LO;
      op.data = random32();
      op.size = 3'(size);
      id = env.ahb.push_op(op);
      id = env.ahb.push(OP_READ, REG_RATE_LO, 32'h0);
    end
    env.ahb.wait_op(id);

    // bursts with a BUSY cycle
    $display("ahb: bursts");
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 7; i++) begin
        op = '0;
        op.kind = (round == 0 || i == 0 || i == 6) ? OP_READ : OP_WRITE;
        op.sel = 1'b1;
        op.burst = (i > 0);
        op.addr = 12'(4 * i);
        op.data = random32() & ((i > 0 && i < 6) ? masks[i - 1] : 32'hffffffff);
        op.size = 3'd2;
        if (i == 3) begin
          op.kind = OP_BUSY;
          id = env.ahb.push_op(op);
          op.kind = (round == 0) ? OP_READ : OP_WRITE;
        end
        id = env.ahb.push_op(op);
      end
      for (int i = 0; i < 7; i++) id = env.ahb.push(OP_READ, 12'(4 * i), 32'h0);
      env.ahb.wait_op(id);
    end

    // hresetn
    $display("ahb: hresetn");
    for (int i = 0; i < 4; i++) begin
      env.ahb.background = 1;
      repeat (random_range(5, 40)) @(posedge hclk);
      ahb_reset_restore(random_range(2, 6), i % 2 == 1, 1'b1);
    end
    env.ahb.stop_background();

    // random traffic
    $display("ahb: random traffic");
    env.ahb.background = 1;
    repeat (1500) @(posedge hclk);
    env.ahb.stop_background();
    if (env.ahb.reads_checked < 300) fail($sformatf("only %0d AHB reads checked", env.ahb.reads_checked));

    // a case under bus traffic
    foreach (case_names[i]) begin
      env.load_case(case_names[i]);
      fresh_core();
      env.configure();
      env.ahb.background = 1;
      env.set_policy(10, 80);
      env.start(" with AHB traffic");
      env.finish(20000);
      env.ahb.stop_background();
    end
    $display("ahb: %0d reads checked", env.ahb.reads_checked);
  endtask

  // reset_core test
  task automatic test_reset_core();
    logic [31:0] status;
    env.load_case(case_names[0]);
    fresh_core();
    env.configure();
    env.set_policy(20, 70);
    env.start("");
    for (int i = 0; i < 4; i++) begin
      int length = (i % 2 == 0) ? random_range(40, 80) : random_range(4, 20);
      int target = random_range(1, 36 * env.regions - 1);
      while (env.cand_got < target) @(posedge clk);

      // block the outputs first
      if (i == 2) begin
        env.cand_ready = 0;
        env.pred_ready = 0;
        repeat (random_range(20, 60)) @(posedge clk);
      end
      $display("reset_core: rst_n low for %0d cycles after %0d records", length, env.cand_got);
      fork
        clocks.core_reset(length);
        if (length >= 40) begin
          while (rst_n) @(posedge clk);
          env.ahb.poll_status(1, 1'b1, 10, "while rst_n is low");
        end
      join
      env.ahb.poll_status(1, 1'b0, 20, "after rst_n rose");
      env.set_policy(20, 70);
    end
    env.finish(20000);
    for (int i = 0; i < 6; i++) env.ahb.read(12'(4 * i), status);
    core_fresh = 0;
    if (case_names.size() > 1) run_case(case_names[1]);
  endtask

  // Time hresetn just after a region's admission, so that no region starts
  // while the registers hold their reset values.
  task automatic test_reset_ahb();
    string last_case = case_names[case_names.size() - 1];
    env.load_case(case_names[0]);
    fresh_core();
    env.configure();
    env.set_policy(10, 80);
    env.ahb.background = 1;
    env.start(" with AHB traffic");
    for (int n = 0; n < env.regions; n++) begin
      while (env.src_sent < 64 * n + 1 && env.running) @(posedge clk);
      repeat (random_range(0, 20)) @(posedge clk);
      clocks.shift_hclk(random_fraction(0.0, 1.9));
      $display("reset_ahb: hresetn in region %0d", n);
      ahb_reset_restore(random_range(2, 8), n % 2 == 1, 1'b0);
    end
    env.finish(20000);
    env.ahb.stop_background();

    // Move the region settings off their reset values, so that the next
    // case shows whether hresetn alone brought them back to the core.
    env.load_case(last_case);
    if (env.cfg[0] != 32'h100 || env.cfg[1] != 32'h44423332 || env.cfg[2] != 32'h55 || env.cfg[4] != 32'h3 ||
        (env.cfg[3] != 32'h78 && env.regions > 16)) begin
      fail($sformatf("case %s does not run on the reset values, so the reload is not checked", last_case));
      return;
    end
    env.ahb.write(REG_LAMBDA, 32'h0100 ^ 32'(random_range(1, 255)));
    env.ahb.write(REG_RATE_LO, 32'h44423332 ^ 32'(random_range(1, 255)));
    repeat (60) @(posedge clk);
    $display("reset_ahb: hresetn alone, then case %s on the reset values", last_case);
    clocks.ahb_reset(random_range(2, 6));
    core_fresh = 0;
    fresh_core();
    env.ahb.poll_status(2, 1'b1, 200, "after hresetn");
    repeat (40) @(posedge clk);
    env.start(" on the reset values");
    env.finish(20000);
  endtask

  // Sweep minimum-length resets over 16 cycles, which covers every cycle
  // of a configuration round.
  task automatic test_reset_min();
    env.load_case(case_names[0]);
    fresh_core();
    env.configure();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 16; step++) begin
        if (kind == 1) begin
          // hresetn alone, hclk moved a sixteenth each step
          int region = random_range(0, env.regions - 1);
          clocks.shift_hclk(clocks.hclk_period / 16.0);
          clocks.core_reset(4);
          @(posedge clk);
          env.set_policy(random_range(0, 30), random_range(50, 100));
          env.start($sformatf(" (hresetn, step %0d)", step));
          while (env.src_sent < 64 * region + 1) @(posedge clk);
          repeat (step) @(posedge clk);
          ahb_reset_restore(2, step % 2 == 1, 1'b0);
          env.finish(20000);
        end else begin
          // rst_n alone, or both
          clocks.core_reset(4);
          @(posedge clk);
          env.set_policy(random_range(0, 30), random_range(50, 100));
          env.start($sformatf(" (%s, step %0d)", kind == 0 ? "rst_n" : "both resets", step));
          repeat (300 + step) @(posedge clk);
          if (kind == 0) begin
            clocks.core_reset(4);
          end else begin
            fork
              clocks.both_resets(4, 2, random_range(-3, 3));
            join_none
            fork
              begin
                while (rst_n) @(posedge clk);
                env.running = 0;
              end
              wait_ahb_release();
            join
            while (!rst_n || !hresetn) @(posedge clk);
            env.configure();
            env.start(" again");
          end
          env.finish(20000);
        end
      end
    end
    core_fresh = 0;
  endtask

  // first-cycle access after hresetn
  task automatic wait_ahb_release();
    int unsigned first;
    int unsigned id;
    while (hresetn) @(posedge hclk);
    while (!env.ahb.in_reset) @(posedge hclk);
    env.ahb.flush();
    first = env.ahb.push(OP_WRITE, REG_LAMBDA, env.cfg[0]);
    id = env.ahb.push(OP_READ, REG_LAMBDA, 32'h0);
    env.ahb.wait_op(id);
    if (env.ahb.result_lost[first] || env.ahb.result_lost[id] || env.ahb.result_edge[first] != 2)
      fail("AHB write in the first cycle after hresetn was not served");
    env.ahb.forget(first);
    env.ahb.forget(id);
  endtask

  // rows test
  task automatic test_rows();
    foreach (case_names[i]) begin
      env.load_case(case_names[i]);
      if (env.rows != 2) fail($sformatf("case %s has one row", case_names[i]));
      for (int k = 0; k < env.north_words && k < env.south_words; k++)
        if (env.north_mem[k] != env.south_mem[k])
          fail($sformatf("case %s: north word %0d differs from south word %0d", case_names[i], k, k));
      fresh_core();
      env.configure();
      env.loopback = 1;
      env.hold_second_row = 1;
      env.set_policy(10, 80);
      env.start(" with its south line looped back");
      env.finish(40000);
      env.loopback = 0;
      env.hold_second_row = 0;
    end
  endtask

  // North word 0 held against a low north_ready, first from the release of
  // the core reset, then through core resets in mid-run. A word that the
  // block pushed twice shifts the CTU's above row, which the records show.
  // A case with a second CTU of north words then sends that CTU's words in
  // a burst, moved across the LINE reads until north_ready falls in it.
  // +phase=release, +phase=reset or +phase=burst runs one part alone.
  task automatic test_handoff();
    string phase;
    int bursts = 0;
    if (!$value$plusargs("phase=%s", phase)) phase = "all";
    if (phase != "all" && phase != "release" && phase != "reset" && phase != "burst") begin
      fail($sformatf("unknown handoff phase %s", phase));
      return;
    end
    foreach (case_names[i]) begin
      int releases;
      int holds;
      env.load_case(case_names[i]);
      if (env.north_words == 0) begin
        fail($sformatf("case %s has no north words to hold", case_names[i]));
        continue;
      end

      // back-pressure released while word 0 is held
      if (phase == "all" || phase == "release") begin
        fresh_core();
        releases = env.north_releases;
        env.north_early = 1;
        env.configure();
        env.set_policy(0, 100);
        env.start(" with north word 0 held from the reset release");
        env.north_early = 0;
        env.finish(20000);
        if (env.north_releases == releases)
          fail($sformatf("case %s: north word 0 was never held against a low north_ready", case_names[i]));
        $display("handoff: %0d held north words went through", env.north_releases - releases);
      end

      // word 0 held through core resets
      if (phase == "all" || phase == "reset") begin
        fresh_core();
        env.configure();
        env.set_policy(0, 80);
        env.start(" to reset with north word 0 held");
        releases = env.north_releases;
        holds = env.north_reset_holds;
        for (int k = 0; k < 2; k++) begin
          int target = (k == 0) ? random_range(1, env.north_words - 1) : random_range(36, 36 * env.regions - 1);
          while ((k == 0) ? env.north_sent < target : env.cand_got < target) @(posedge clk);
          $display("handoff: rst_n low with north word 0 held, after %0d north words and %0d records",
                   env.north_sent, env.cand_got);
          env.north_through_reset = 1;
          clocks.core_reset(random_range(4, 40));
          while (env.north_sent == 0 && env.running) @(posedge clk);
          env.north_through_reset = 0;
        end
        env.finish(20000);
        if (env.north_reset_holds - holds != 2)
          fail($sformatf("case %s: word 0 was held through %0d of 2 resets", case_names[i],
                         env.north_reset_holds - holds));
        if (env.north_releases - releases < 2)
          fail($sformatf("case %s: only %0d words held through a reset went through", case_names[i],
                         env.north_releases - releases));
      end

      // second CTU in a burst, until north_ready has fallen in three of them
      if ((phase == "all" || phase == "burst") && env.row0_north_words > 24) begin
        int filled = 0;
        bursts++;
        for (int attempt = 0; attempt < 40 && filled < 3; attempt++) begin
          fresh_core();
          env.configure();
          env.set_policy(0, 100);
          env.burst_word = 24;
          env.burst_luma = 32;
          env.burst_delay = 12 * attempt;
          releases = env.north_releases;
          env.start($sformatf(" with north words 24 on sent %0d cycles after luma beat %0d", env.burst_delay,
                              env.burst_luma));
          env.finish(20000);
          env.burst_word = 0;
          if (env.north_releases > releases) begin
            filled++;
            $display("handoff: north_ready fell %0d times in the burst", env.north_releases - releases);
          end
        end
        if (filled < 3)
          fail($sformatf("case %s: north_ready fell in %0d bursts of north words, expected 3", case_names[i], filled));
      end
    end
    if ((phase == "all" || phase == "burst") && bursts == 0)
      fail("no case has a second CTU of north words for a burst");
  endtask

  // wait for the next row's first beat to be offered
  task automatic wait_row_offer(int beats, string what, output bit ok);
    longint limit = env.cycle + 20000;
    while (!(s_luma_tvalid && env.luma_sent == beats) && env.cycle < limit) @(posedge clk);
    ok = s_luma_tvalid && env.luma_sent == beats;
    if (!ok) fail($sformatf("%s: %s was never offered (%s)", env.where_name(), what, env.progress_text()));
  endtask

  // wait for the offered row to take its first beat
  task automatic wait_row_start(int beats, int cycles, output bit started);
    longint limit = env.cycle + cycles;
    while (env.luma_sent <= beats && env.cycle < limit) @(posedge clk);
    started = env.luma_sent > beats;
  endtask

  // hresetn alone in row 0, then row 1 waits for a ROW_NEXT written after it
  task automatic test_row_next_reset();
    logic [31:0] status;
    realtime row_start;
    longint offered;
    int row_beats;
    int delay_ns;
    int status_high = 0;
    bit ok;
    bit started = 0;
    env.load_case(case_names[0]);
    row_beats = 32 * env.row_regions;
    if (env.rows != 2 || env.cfg[0] != 32'h100 || env.cfg[1] != 32'h44423332 || env.cfg[2] != 32'h55) begin
      fail($sformatf("case %s needs two rows on the reset values of LAMBDA and RATE_*", case_names[0]));
      return;
    end
    fresh_core();
    env.rows_by_test = 1;
    env.configure();
    env.set_policy(0, 100);
    env.start(" for hresetn in row 0");

    // row 0 takes its setting
    while (env.luma_sent == 0) @(posedge clk);
    row_start = $realtime;
    env.status_clears(env.epoch, "after row 0 started", ok);
    if (!ok) return;

    // reset the fabric inside row 0
    delay_ns = random_range(1000, 3000);
    if (row_start + delay_ns > $realtime) #(row_start + delay_ns - $realtime);
    if (env.luma_sent >= row_beats) begin
      fail($sformatf("row 0's luma was all in %0d ns after its start, before hresetn", delay_ns));
      return;
    end
    $display("row_next_reset: hresetn %0d ns into row 0, after %0d of %0d luma beats", delay_ns, env.luma_sent,
             row_beats);
    clocks.ahb_reset(random_range(2, 4));
    repeat (40) @(posedge clk);
    env.ahb.read(REG_STATUS, status);
    if (status[0]) begin
      status_high++;
      fail($sformatf("row_next_reset: STATUS reads 0x%0h at cycle %0d, ROW_NEXT pending after hresetn alone", status,
                     env.cycle));
    end

    // Watch tready and STATUS with no write since the reset. The reset
    // left CTU_COUNT at 120, so a row that starts now never ends.
    wait_row_offer(row_beats, "row 1", ok);
    if (!ok) return;
    offered = env.cycle;
    $display("row_next_reset: row 1 offered at cycle %0d, no ROW_NEXT written since hresetn", offered);
    fork
      while (env.cycle < offered + 3000 && !started) begin
        @(posedge clk);
        if (s_luma_tready) begin
          started = 1;
          fail($sformatf("row_next_reset: s_luma_tready high for row 1 at cycle %0d, %0d cycles after its offer, with no ROW_NEXT written since hresetn",
                         env.cycle, env.cycle - offered));
        end
      end
      for (int i = 0; i < 6 && !started; i++) begin
        env.ahb.read(REG_STATUS, status);
        if (status[0]) begin
          status_high++;
          if (status_high == 1 && !started)
            fail($sformatf("row_next_reset: STATUS reads 0x%0h at cycle %0d, ROW_NEXT pending after hresetn alone",
                           status, env.cycle));
        end
        repeat (400) @(posedge clk);
      end
    join
    $display("row_next_reset: STATUS[0] read 1 in %0d reads after hresetn", status_high);
    if (started) begin
      env.running = 0;
      env.rows_by_test = 0;
      return;
    end

    // write row 1's setting
    $display("row_next_reset: row 1 held for %0d cycles, writing CTU_COUNT and ROW_NEXT", env.cycle - offered);
    env.ahb.write(REG_CTU_COUNT, env.cfg[3]);
    env.ahb.write(REG_ROW_NEXT, env.cfg[8]);
    env.ahb.read(REG_STATUS, status);
    if (!status[0] && env.luma_sent == row_beats)
      fail("row_next_reset: STATUS[0] reads 0 right after the ROW_NEXT write");
    wait_row_start(row_beats, 400, started);
    if (!started) fail("row_next_reset: row 1 did not start after the ROW_NEXT write");
    env.status_clears(env.epoch, "after row 1 started", ok);
    env.finish(20000);
    env.rows_by_test = 0;
  endtask

  // Write ROW_NEXT two or three times, gap idle hclk cycles apart, while
  // row 1's first beat waits. The early writes give 0, so that row 1
  // sends south words, and the last gives the case's own value. Row 1
  // may take the last value and clear STATUS[0], or an earlier one with
  // the last left pending for row 2.
  task automatic row_next_trial(int writes, int gap);
    logic [31:0] status;
    logic [31:0] late = env.cfg[8];
    int unsigned id;
    int row_beats = 32 * env.row_regions;
    int row_south = 24 * env.ctu_count;
    string label = $sformatf("row_next_twice: %0d writes %0d idle cycles apart", writes, gap);
    string row_two;
    bit ok;
    bit started;
    bit pending;
    bit took_early;
    bit next_started;

    fresh_core();
    env.rows_by_test = 1;
    env.south_extra_allowed = 1;
    env.configure();
    env.set_policy(0, 100);
    env.start($sformatf(" for %0d ROW_NEXT writes %0d idle cycles apart", writes, gap));

    // row 0 takes its setting, row 1 waits
    while (env.luma_sent == 0) @(posedge clk);
    env.status_clears(env.epoch, "after row 0 started", ok);
    if (!ok) return;
    wait_row_offer(row_beats, "row 1", ok);
    if (!ok) return;
    repeat (random_range(20, 60)) @(posedge clk);
    env.ahb.read(REG_STATUS, status);
    if (env.luma_sent != row_beats || status[0]) begin
      fail($sformatf("%s: row 1 started or STATUS reads 0x%0h before any write", label, status));
      return;
    end

    // write ROW_NEXT at a random hclk phase
    clocks.shift_hclk(random_fraction(0.0, 1.9));
    @(posedge hclk);
    for (int w = 0; w < writes; w++) begin
      if (w > 0) repeat (gap) id = env.ahb.push(OP_IDLE, 12'h0, 32'h0);
      id = env.ahb.push(OP_WRITE, REG_ROW_NEXT, (w == writes - 1) ? late : 32'h0);
    end
    env.ahb.wait_op(id);
    wait_row_start(row_beats, 400, started);
    if (!started) begin
      fail($sformatf("%s: row 1 did not start", label));
      return;
    end

    // pending flag once the take has come back to the fabric
    repeat (200) @(posedge clk);
    env.ahb.read(REG_STATUS, status);
    pending = status[0];
    env.finish(20000);
    repeat (300) @(posedge clk);
    took_early = env.south_extra > 0;
    if (env.south_extra != 0 && env.south_extra != row_south) begin
      fail($sformatf("%s: row 1 sent %0d south words, expected 0 or %0d", label, env.south_extra, row_south));
      return;
    end

    // offer row 2 with no further write
    env.luma_extra = 1;
    env.running = 1;
    wait_row_offer(32 * env.regions, "row 2", ok);
    if (ok) wait_row_start(32 * env.regions, 600, next_started);
    row_two = next_started ? "started" : "waited";
    $display("%s: row 1 took ROW_NEXT %0d, STATUS[0] %0d, row 2 %s", label, took_early ? 0 : late, pending, row_two);
    if (ok && took_early != pending)
      fail($sformatf("%s: row 1 took %s ROW_NEXT value but STATUS[0] reads %0d, so the last value %0d was %s",
                     label, took_early ? "an earlier" : "the last", pending, late,
                     took_early ? "neither taken nor left pending" : "taken and still left pending"));
    else if (ok && pending != next_started)
      fail($sformatf("%s: STATUS[0] reads %0d after row 1 started, yet row 2 %s without a further write", label,
                     pending, row_two));

    // a waiting row 2 still takes a new write
    if (ok && !next_started && !pending) begin
      env.ahb.write(REG_ROW_NEXT, late);
      wait_row_start(32 * env.regions, 400, next_started);
      if (!next_started) fail($sformatf("%s: row 2 did not start after a further write", label));
    end
    if (next_started) env.status_clears(env.epoch, "after row 2 started", ok);
    env.running = 0;
    env.luma_extra = 0;
    env.south_extra_allowed = 0;
    env.rows_by_test = 0;
  endtask

  task automatic test_row_next_twice();
    env.load_case(case_names[0]);
    if (env.rows != 2 || env.cfg[8] != 32'h2) begin
      fail($sformatf("case %s needs a second row that is a last row and not a first row", case_names[0]));
      return;
    end
    for (int gap = 0; gap < 12; gap++) row_next_trial(2, gap);
    for (int gap = 0; gap < 6; gap++) row_next_trial(3, gap);
  endtask

  // row_next_core_reset and row_next_stale timing
  // The readies rise 130 cycles after the first clk edge with rst_n high,
  // so the first beat after a core reset is taken 131 cycles after that
  // edge. A row offered just after a clk edge takes its first beat on the
  // next edge.
  localparam int  BEAT_CYCLES = 131;
  localparam int  START_CYCLES = 1;
  localparam int  RECORD_CYCLES = 1500;
  localparam int  CORE_RESET_STEPS = 16;
  localparam real CORE_RESET_EARLY_NS = -30.0;
  localparam real CORE_RESET_LATE_NS = 10.0;
  localparam int  STALE_STEPS = 20;
  localparam real STALE_EARLY_NS = 1.2;
  localparam real STALE_LATE_NS = 20.0;

  // Both resets, the case's registers, then rows of the case back to back,
  // each on a ROW_NEXT write of its own
  task automatic rows_after_resets(int rows, string label, output bit ok);
    int unsigned failures_before = failures;
    ok = 0;
    clocks.both_resets(random_range(4, 12), random_range(2, 6), random_range(-3, 3));
    while (!rst_n || !hresetn) @(posedge clk);
    repeat (8) @(posedge clk);
    core_fresh = 0;
    env.configure();
    for (int r = 0; r < rows; r++) begin
      if (r > 0) begin
        env.status_clears(env.epoch, $sformatf("before the ROW_NEXT write of row %0d", r), ok);
        if (!ok) return;
        env.ahb.write(REG_ROW_NEXT, env.cfg[4]);
      end
      env.start($sformatf(" as row %0d %s", r, label));
      env.finish(20000);
      if (failures != failures_before) return;
    end
    env.status_clears(env.epoch, $sformatf("after %0d rows", rows), ok);
  endtask

  // Queue a ROW_NEXT write whose data phase ends within an hclk period of
  // the given time. Its address phase starts on the first hclk edge after
  // the push, so the data phase ends two periods after that edge.
  task automatic push_row_next_at(realtime at, logic [31:0] value, output int unsigned id);
    realtime push_time = at - 2.5 * clocks.hclk_period;
    if (push_time > $realtime) #(push_time - $realtime);
    id = env.ahb.push(OP_WRITE, REG_ROW_NEXT, value);
  endtask

  function automatic string ns_text(real value);
    if (value < 0.0) return $sformatf("%0.1f ns", value);
    return $sformatf("+%0.1f ns", value);
  endfunction

  // read STATUS behind a write, as times from its data phase's end
  task automatic status_trace(int unsigned write_id, int reads, output string text);
    logic [31:0] status;
    realtime     times[$];
    logic [31:0] values[$];
    for (int i = 0; i < reads; i++) begin
      env.ahb.read(REG_STATUS, status);
      values.push_back(status);
      times.push_back($realtime);
      env.ahb.idle(2);
    end
    env.ahb.wait_op(write_id);
    env.ahb.forget(write_id);
    text = "STATUS";
    foreach (values[i]) text = {text, $sformatf(" 0x%0h at %s", values[i], ns_text(times[i] - row_next_end))};
  endtask

  // wait for the watched beat
  task automatic wait_watched_beat(int cycles, output bit seen);
    longint limit = env.cycle + cycles;
    while (beat_time == 0 && env.cycle < limit) @(posedge clk);
    seen = beat_time != 0;
  endtask

  // One trial of row_next_core_reset. The counted rows run, rst_n falls
  // for 4 cycles with the next row's luma offered, and ROW_NEXT is written
  // 3 - counted times with 3 and then once with 2, that last write's data
  // phase ending offset_ns from the first s_luma beat after the reset.
  // Without north words a row that is not a first row gives no records,
  // which shows the value that the row took. Outcome: 1 the row took the
  // write, 2 the row ran with 3, 0 neither was seen.
  task automatic core_reset_trial(int counted, real offset_ns, int trial, output int outcome);
    string label = $sformatf("row_next_core_reset: trial %0d, %0d write%s counted", trial, counted,
                             (counted == 1) ? "" : "s");
    string trace;
    string next_row = "not offered";
    int unsigned id;
    int unsigned ends;
    logic [31:0] status;
    realtime first_edge;
    realtime data_end;
    realtime after_beat;
    longint start_cycle;
    bit ok;
    bit seen;
    bit pending;
    bit took_write;
    bit next_started = 0;
    outcome = 0;

    env.load_case(case_names[0]);
    rows_after_resets(counted, "before the core reset", ok);
    if (!ok) return;

    // offer the next row and reset the core under it
    beat_watched = luma_beats;
    beat_time = 0;
    env.start(" from the core reset on");
    clocks.core_reset(4);
    @(posedge clk);
    first_edge = $realtime;

    // earlier writes of this variant
    for (int w = 0; w < 3 - counted; w++) begin
      repeat (random_range(2, 30)) @(posedge clk);
      env.ahb.write(REG_ROW_NEXT, env.cfg[4]);
    end

    // the swept write, at a random hclk phase
    clocks.shift_hclk(random_fraction(0.0, 1.9));
    ends = row_next_ends;
    push_row_next_at(first_edge + BEAT_CYCLES * clocks.clk_period + offset_ns, 32'h2, id);
    status_trace(id, 6, trace);
    data_end = row_next_end;
    if (row_next_ends != ends + 1) begin
      fail($sformatf("%s: the ROW_NEXT data phase was not seen", label));
      return;
    end
    wait_watched_beat(2000, seen);
    if (!seen) begin
      fail($sformatf("%s: the first row after the core reset did not start (%s)", label, env.progress_text()));
      env.running = 0;
      return;
    end
    start_cycle = env.cycle;
    after_beat = data_end - beat_time;

    // pending flag once the row start has come back to the fabric
    repeat (200) @(posedge clk);
    env.ahb.read(REG_STATUS, status);
    pending = status[0];

    // records show whether the row is a first row
    while (env.cand_got == 0 && env.cycle < start_cycle + RECORD_CYCLES) @(posedge clk);
    took_write = env.cand_got == 0;
    if (took_write) begin
      env.running = 0;
    end else begin
      env.finish(20000);

      // offer a row that is not a first row, with no further write
      env.load_case(case_names[1]);
      beat_watched = luma_beats;
      beat_time = 0;
      env.start(" with no ROW_NEXT write since the row before");
      wait_watched_beat(600, next_started);
      next_row = next_started ? "started" : "waited 600 cycles with s_luma_tready low";
    end
    $display("%s: write ends %s from the first beat, %s; the row took %0d (%0d records), STATUS 0x%0h after its start, next row %s",
             label, ns_text(after_beat), trace, took_write ? 2 : 3, env.cand_got, status, next_row);

    // judge the trial
    if (took_write && pending)
      fail($sformatf("%s: the row took the ROW_NEXT write of 2, yet STATUS reads 0x%0h after its start", label, status));
    else if (!took_write && !pending)
      fail($sformatf("%s: the row ran with 3, so the ROW_NEXT write of 2 ending %s from its first beat missed its snapshot, yet STATUS reads 0x%0h after its start and the next row %s: the write was neither taken nor left pending",
                     label, ns_text(after_beat), status, next_row));
    else if (!took_write && !next_started)
      fail($sformatf("%s: STATUS reads 0x%0h after the row started, yet the next row %s", label, status, next_row));
    if (next_started) begin
      env.status_clears(env.epoch, "after the row after the core reset started", ok);
      env.finish(20000);
    end
    env.running = 0;
    outcome = took_write ? 1 : 2;
  endtask

  // Sweep a ROW_NEXT write across the first row start after a core reset,
  // with three, two or one writes counted before the reset
  task automatic test_row_next_core_reset();
    int trial = 0;
    int outcome;
    int took[4];
    int ran_old[4];
    env.load_case(case_names[0]);
    if (env.rows != 1 || env.row_regions != 16 || env.regions != 16 || env.cfg[4] != 32'h3 || env.north_words != 0) begin
      fail($sformatf("case %s needs one whole row of one CTU that is a first and a last row", case_names[0]));
      return;
    end
    env.load_case(case_names[1]);
    if (env.row_regions != 16 || env.regions != 16 || env.cfg[4] != 32'h2) begin
      fail($sformatf("case %s needs one whole row of one CTU that is a last row and not a first row", case_names[1]));
      return;
    end
    env.rows_by_test = 1;
    for (int counted = 3; counted >= 1; counted--) begin
      took[counted] = 0;
      ran_old[counted] = 0;
      for (int step = 0; step < CORE_RESET_STEPS; step++) begin
        real offset_ns = CORE_RESET_EARLY_NS + (CORE_RESET_LATE_NS - CORE_RESET_EARLY_NS) * step / (CORE_RESET_STEPS - 1);
        core_reset_trial(counted, offset_ns + random_fraction(-0.5, 0.5), trial++, outcome);
        if (outcome == 1) took[counted]++;
        if (outcome == 2) ran_old[counted]++;
      end
      $display("row_next_core_reset: %0d counted, %0d trials: %0d rows took the write, %0d ran with 3",
               counted, CORE_RESET_STEPS, took[counted], ran_old[counted]);
      if (took[counted] == 0 || ran_old[counted] == 0)
        fail($sformatf("row_next_core_reset: with %0d counted, %0d rows took the write and %0d ran with 3, so the sweep did not cross the row's snapshot",
                       counted, took[counted], ran_old[counted]));
    end
    env.rows_by_test = 0;
  endtask

  // One trial of row_next_stale. A row takes three writes, and a fourth
  // ends offset_ns after that row's first beat, so it must stay pending.
  task automatic stale_trial(real offset_ns, int trial);
    string label = $sformatf("row_next_stale: trial %0d", trial);
    string trace;
    string next_row;
    int unsigned id;
    logic [31:0] status;
    realtime start_edge;
    realtime after_beat;
    bit ok;
    bit seen;
    bit next_started;

    env.load_case(case_names[0]);
    rows_after_resets(1, "before three writes", ok);
    if (!ok) return;

    // three writes while the next row waits
    for (int w = 0; w < 3; w++) env.ahb.write(REG_ROW_NEXT, env.cfg[4]);
    env.ahb.read(REG_STATUS, status);
    if (!status[0]) fail($sformatf("%s: STATUS reads 0x%0h after three ROW_NEXT writes", label, status));
    repeat (random_range(50, 200)) @(posedge clk);

    // Offer the row 10 cycles ahead, so that the fourth write can be
    // queued before the row's first beat.
    clocks.shift_hclk(random_fraction(0.0, 1.9));
    @(posedge clk);
    start_edge = $realtime + 10 * clocks.clk_period;
    beat_watched = luma_beats;
    beat_time = 0;
    fork
      push_row_next_at(start_edge + START_CYCLES * clocks.clk_period + offset_ns, env.cfg[4], id);
      begin
        repeat (10) @(posedge clk);
        env.start(" on three ROW_NEXT writes");
      end
    join
    status_trace(id, 4, trace);
    wait_watched_beat(200, seen);
    if (!seen) begin
      fail($sformatf("%s: the row did not start on three ROW_NEXT writes", label));
      env.running = 0;
      return;
    end
    after_beat = row_next_end - beat_time;
    if (after_beat <= 0) begin
      fail($sformatf("%s: the ROW_NEXT write ends %s from the first beat, not after it", label, ns_text(after_beat)));
      env.running = 0;
      return;
    end

    // pending flag once the row start has come back to the fabric
    repeat (200) @(posedge clk);
    env.ahb.read(REG_STATUS, status);
    env.finish(20000);

    // the row after, with no further write
    beat_watched = luma_beats;
    beat_time = 0;
    env.start(" with no ROW_NEXT write since the row before");
    wait_watched_beat(600, next_started);
    next_row = next_started ? "started" : "waited 600 cycles with s_luma_tready low";
    $display("%s: write ends %s after the first beat, %s; STATUS 0x%0h after the start, next row %s", label,
             ns_text(after_beat), trace, status, next_row);
    if (!status[0] || !next_started)
      fail($sformatf("%s: a ROW_NEXT write ending %s after the first beat of a row that took three writes: STATUS reads 0x%0h after the start and the next row %s, so the write was neither taken nor left pending",
                     label, ns_text(after_beat), status, next_row));
    if (next_started) begin
      env.status_clears(env.epoch, "after the row after started", ok);
      env.finish(20000);
    end
    env.running = 0;
  endtask

  // Sweep a ROW_NEXT write over the round after a row took three writes
  task automatic test_row_next_stale();
    env.load_case(case_names[0]);
    if (env.rows != 1 || env.row_regions != 16 || env.regions != 16 || env.cfg[4] != 32'h3 || env.north_words != 0) begin
      fail($sformatf("case %s needs one whole row of one CTU that is a first and a last row", case_names[0]));
      return;
    end
    env.rows_by_test = 1;
    for (int step = 0; step < STALE_STEPS; step++)
      stale_trial(STALE_EARLY_NS + (STALE_LATE_NS - STALE_EARLY_NS) * step / (STALE_STEPS - 1), step);
    $display("row_next_stale: %0d trials", STALE_STEPS);
    env.rows_by_test = 0;
  endtask

  // Hold the RTL's assertions off until the reset has cleared the random
  // start state of a two-state or gate-level run
  initial $assertoff;

  initial begin
    #0;
    $display("test %s, cases %p", test_name, case_names);
    clocks.power_on(random_range(6, 20), random_range(2, 6));
    $asserton;
    split_names(test_name, test_names);
    foreach (test_names[t]) case (test_names[t])
      "workload": begin
        env.set_policy(0, 100);
        foreach (case_names[i]) run_case(case_names[i]);
        print_figures(1);
      end
      "latency_jit": begin
        env.set_policy(0, 100);
        foreach (case_names[i]) run_case(case_names[i]);
        print_figures(0);
      end
      "stalls": begin
        env.junk_north = 24;
        foreach (case_names[i]) begin
          // mixed, starved, then blocked
          env.set_policy(30, 50);
          env.output_stall = 1;
          run_case(case_names[i]);
          env.set_policy(70, 100);
          env.output_stall = 0;
          run_case(case_names[i]);
          env.set_policy(0, 20);
          env.output_stall = 2;
          run_case(case_names[i]);
        end
      end
      "north": begin
        env.set_policy(10, 60);
        env.north_gap = 50;
        env.north_stall = 3;
        env.output_stall = 1;
        foreach (case_names[i]) run_case(case_names[i]);
      end
      "corners", "review": begin
        env.set_policy(10, 80);
        foreach (case_names[i]) run_case(case_names[i]);
      end
      "ahb":         test_ahb();
      "reset_core":  test_reset_core();
      "reset_ahb":   test_reset_ahb();
      "reset_min":   test_reset_min();
      "rows":        test_rows();
      "handoff":     test_handoff();
      "row_next_reset": test_row_next_reset();
      "row_next_twice": test_row_next_twice();
      "row_next_core_reset": test_row_next_core_reset();
      "row_next_stale": test_row_next_stale();
      default:       fail($sformatf("unknown test %s", test_names[t]));
    endcase
    repeat (20) @(posedge clk);
    if (failures == 0) begin
      $display("test %s done at %0t", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d failures", test_name, failures);
    end
    $finish;
  end

endmodule
