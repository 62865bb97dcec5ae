// cpe_pair testbench

`timescale 1ns / 1ps

module cpe_pair_tb;

  import cpe_env_pkg::*;

  logic         clk;
  logic         hclk;
  logic         rst_n;
  logic         hresetn;

  logic [79:0]    s_luma_tdata_a;
  logic           s_luma_tvalid_a;
  logic           s_luma_tready_a;
  logic           s_luma_tlast_a;
  logic [79:0]    s_nbr_tdata_a;
  logic           s_nbr_tvalid_a;
  logic           s_nbr_tready_a;
  logic           s_nbr_tlast_a;
  logic [79:0]    s_src_tdata_a;
  logic           s_src_tvalid_a;
  logic           s_src_tready_a;
  logic           s_src_tlast_a;
  logic           ahb_hsel_a;
  logic [11:0]    ahb_haddr_a;
  logic [1:0]     ahb_htrans_a;
  logic           ahb_hwrite_a;
  logic [2:0]     ahb_hsize_a;
  logic [31:0]    ahb_hwdata_a;
  logic           ahb_hready_a;
  logic [31:0]    ahb_hrdata_a;
  logic           ahb_hreadyout_a;
  logic           ahb_hresp_a;
  logic [63:0]    m_cand_tdata_a;
  logic           m_cand_tvalid_a;
  logic           m_cand_tready_a;
  logic           m_cand_tlast_a;
  logic [159:0]   m_pred_tdata_a;
  logic           m_pred_tvalid_a;
  logic           m_pred_tready_a;
  logic           m_pred_tlast_a;

  logic [79:0]    s_luma_tdata_b;
  logic           s_luma_tvalid_b;
  logic           s_luma_tready_b;
  logic           s_luma_tlast_b;
  logic [79:0]    s_nbr_tdata_b;
  logic           s_nbr_tvalid_b;
  logic           s_nbr_tready_b;
  logic           s_nbr_tlast_b;
  logic [79:0]    s_src_tdata_b;
  logic           s_src_tvalid_b;
  logic           s_src_tready_b;
  logic           s_src_tlast_b;
  logic           ahb_hsel_b;
  logic [11:0]    ahb_haddr_b;
  logic [1:0]     ahb_htrans_b;
  logic           ahb_hwrite_b;
  logic [2:0]     ahb_hsize_b;
  logic [31:0]    ahb_hwdata_b;
  logic           ahb_hready_b;
  logic [31:0]    ahb_hrdata_b;
  logic           ahb_hreadyout_b;
  logic           ahb_hresp_b;
  logic [63:0]    m_cand_tdata_b;
  logic           m_cand_tvalid_b;
  logic           m_cand_tready_b;
  logic           m_cand_tlast_b;
  logic [159:0]   m_pred_tdata_b;
  logic           m_pred_tvalid_b;
  logic           m_pred_tready_b;
  logic           m_pred_tlast_b;

  // the environments' side of the output sinks
  logic         m_cand_tvalid_env_a;
  logic         m_cand_tready_env_a;
  logic         m_pred_tvalid_env_a;
  logic         m_pred_tready_env_a;
  logic         m_cand_tvalid_env_b;
  logic         m_cand_tready_env_b;
  logic         m_pred_tvalid_env_b;
  logic         m_pred_tready_env_b;
  logic         south_valid_env;
  logic         south_ready_env;
  logic         wait_valid = 1'b0;

  logic [63:0]  north_data;
  logic         north_valid;
  logic         north_ready;
  logic [63:0]  south_data;
  logic         south_valid;
  logic         south_ready;
  logic [15:0]  scan_out_a;
  logic [15:0]  scan_out_b;

  // ports of the inner handoff
  logic [63:0]  unused_north_data;
  logic         unused_north_valid;
  logic         unused_south_ready;

  cpe_env_clocks clocks (
    .clk     (clk),
    .hclk    (hclk),
    .rst_n   (rst_n),
    .hresetn (hresetn)
  );

  cpe_pair dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .s_luma_tdata_a     (s_luma_tdata_a),
    .s_luma_tvalid_a    (s_luma_tvalid_a),
    .s_luma_tready_a    (s_luma_tready_a),
    .s_luma_tlast_a     (s_luma_tlast_a),
    .s_nbr_tdata_a      (s_nbr_tdata_a),
    .s_nbr_tvalid_a     (s_nbr_tvalid_a),
    .s_nbr_tready_a     (s_nbr_tready_a),
    .s_nbr_tlast_a      (s_nbr_tlast_a),
    .s_src_tdata_a      (s_src_tdata_a),
    .s_src_tvalid_a     (s_src_tvalid_a),
    .s_src_tready_a     (s_src_tready_a),
    .s_src_tlast_a      (s_src_tlast_a),
    .ahb_hsel_a         (ahb_hsel_a),
    .ahb_haddr_a        (ahb_haddr_a),
    .ahb_htrans_a       (ahb_htrans_a),
    .ahb_hwrite_a       (ahb_hwrite_a),
    .ahb_hsize_a        (ahb_hsize_a),
    .ahb_hwdata_a       (ahb_hwdata_a),
    .ahb_hready_a       (ahb_hready_a),
    .ahb_hrdata_a       (ahb_hrdata_a),
    .ahb_hreadyout_a    (ahb_hreadyout_a),
    .ahb_hresp_a        (ahb_hresp_a),
    .m_cand_tdata_a     (m_cand_tdata_a),
    .m_cand_tvalid_a    (m_cand_tvalid_a),
    .m_cand_tready_a    (m_cand_tready_a),
    .m_cand_tlast_a     (m_cand_tlast_a),
    .m_pred_tdata_a     (m_pred_tdata_a),
    .m_pred_tvalid_a    (m_pred_tvalid_a),
    .m_pred_tready_a    (m_pred_tready_a),
    .m_pred_tlast_a     (m_pred_tlast_a),
    .s_luma_tdata_b     (s_luma_tdata_b),
    .s_luma_tvalid_b    (s_luma_tvalid_b),
    .s_luma_tready_b    (s_luma_tready_b),
    .s_luma_tlast_b     (s_luma_tlast_b),
    .s_nbr_tdata_b      (s_nbr_tdata_b),
    .s_nbr_tvalid_b     (s_nbr_tvalid_b),
    .s_nbr_tready_b     (s_nbr_tready_b),
    .s_nbr_tlast_b      (s_nbr_tlast_b),
    .s_src_tdata_b      (s_src_tdata_b),
    .s_src_tvalid_b     (s_src_tvalid_b),
    .s_src_tready_b     (s_src_tready_b),
    .s_src_tlast_b      (s_src_tlast_b),
    .ahb_hsel_b         (ahb_hsel_b),
    .ahb_haddr_b        (ahb_haddr_b),
    .ahb_htrans_b       (ahb_htrans_b),
    .ahb_hwrite_b       (ahb_hwrite_b),
    .ahb_hsize_b        (ahb_hsize_b),
    .ahb_hwdata_b       (ahb_hwdata_b),
    .ahb_hready_b       (ahb_hready_b),
    .ahb_hrdata_b       (ahb_hrdata_b),
    .ahb_hreadyout_b    (ahb_hreadyout_b),
    .ahb_hresp_b        (ahb_hresp_b),
    .m_cand_tdata_b     (m_cand_tdata_b),
    .m_cand_tvalid_b    (m_cand_tvalid_b),
    .m_cand_tready_b    (m_cand_tready_b),
    .m_cand_tlast_b     (m_cand_tlast_b),
    .m_pred_tdata_b     (m_pred_tdata_b),
    .m_pred_tvalid_b    (m_pred_tvalid_b),
    .m_pred_tready_b    (m_pred_tready_b),
    .m_pred_tlast_b     (m_pred_tlast_b),
    .north_data         (north_data),
    .north_valid        (north_valid),
    .north_ready        (north_ready),
    .south_data         (south_data),
    .south_valid        (south_valid),
    .south_ready        (south_ready),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in_a          (16'h0),
    .scan_out_a         (scan_out_a),
    .scan_in_b          (16'h0),
    .scan_out_b         (scan_out_b)
  );

  // output sinks
  cpe_pair_sink sink_cand_a (
    .clk        (clk),
    .wait_valid (wait_valid),
    .dut_valid  (m_cand_tvalid_a),
    .dut_ready  (m_cand_tready_a),
    .env_valid  (m_cand_tvalid_env_a),
    .env_ready  (m_cand_tready_env_a)
  );

  cpe_pair_sink sink_pred_a (
    .clk        (clk),
    .wait_valid (wait_valid),
    .dut_valid  (m_pred_tvalid_a),
    .dut_ready  (m_pred_tready_a),
    .env_valid  (m_pred_tvalid_env_a),
    .env_ready  (m_pred_tready_env_a)
  );

  cpe_pair_sink sink_cand_b (
    .clk        (clk),
    .wait_valid (wait_valid),
    .dut_valid  (m_cand_tvalid_b),
    .dut_ready  (m_cand_tready_b),
    .env_valid  (m_cand_tvalid_env_b),
    .env_ready  (m_cand_tready_env_b)
  );

  cpe_pair_sink sink_pred_b (
    .clk        (clk),
    .wait_valid (wait_valid),
    .dut_valid  (m_pred_tvalid_b),
    .dut_ready  (m_pred_tready_b),
    .env_valid  (m_pred_tvalid_env_b),
    .env_ready  (m_pred_tready_env_b)
  );

  cpe_pair_sink sink_south (
    .clk        (clk),
    .wait_valid (wait_valid),
    .dut_valid  (south_valid),
    .dut_ready  (south_ready),
    .env_valid  (south_valid_env),
    .env_ready  (south_ready_env)
  );

  // north copy
  cpe_env_copy env_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_luma_tdata    (s_luma_tdata_a),
    .s_luma_tvalid   (s_luma_tvalid_a),
    .s_luma_tready   (s_luma_tready_a),
    .s_luma_tlast    (s_luma_tlast_a),
    .s_nbr_tdata     (s_nbr_tdata_a),
    .s_nbr_tvalid    (s_nbr_tvalid_a),
    .s_nbr_tready    (s_nbr_tready_a),
    .s_nbr_tlast     (s_nbr_tlast_a),
    .s_src_tdata     (s_src_tdata_a),
    .s_src_tvalid    (s_src_tvalid_a),
    .s_src_tready    (s_src_tready_a),
    .s_src_tlast     (s_src_tlast_a),
    .ahb_hsel        (ahb_hsel_a),
    .ahb_haddr       (ahb_haddr_a),
    .ahb_htrans      (ahb_htrans_a),
    .ahb_hwrite      (ahb_hwrite_a),
    .ahb_hsize       (ahb_hsize_a),
    .ahb_hwdata      (ahb_hwdata_a),
    .ahb_hready      (ahb_hready_a),
    .ahb_hrdata      (ahb_hrdata_a),
    .ahb_hreadyout   (ahb_hreadyout_a),
    .ahb_hresp       (ahb_hresp_a),
    .m_cand_tdata    (m_cand_tdata_a),
    .m_cand_tvalid   (m_cand_tvalid_env_a),
    .m_cand_tready   (m_cand_tready_env_a),
    .m_cand_tlast    (m_cand_tlast_a),
    .m_pred_tdata    (m_pred_tdata_a),
    .m_pred_tvalid   (m_pred_tvalid_env_a),
    .m_pred_tready   (m_pred_tready_env_a),
    .m_pred_tlast    (m_pred_tlast_a),
    .north_data      (north_data),
    .north_valid     (north_valid),
    .north_ready     (north_ready),
    .south_data      (64'h0),
    .south_valid     (1'b0),
    .south_ready     (unused_south_ready)
  );

  // south copy
  cpe_env_copy env_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .s_luma_tdata    (s_luma_tdata_b),
    .s_luma_tvalid   (s_luma_tvalid_b),
    .s_luma_tready   (s_luma_tready_b),
    .s_luma_tlast    (s_luma_tlast_b),
    .s_nbr_tdata     (s_nbr_tdata_b),
    .s_nbr_tvalid    (s_nbr_tvalid_b),
    .s_nbr_tready    (s_nbr_tready_b),
    .s_nbr_tlast     (s_nbr_tlast_b),
    .s_src_tdata     (s_src_tdata_b),
    .s_src_tvalid    (s_src_tvalid_b),
    .s_src_tready    (s_src_tready_b),
    .s_src_tlast     (s_src_tlast_b),
    .ahb_hsel        (ahb_hsel_b),
    .ahb_haddr       (ahb_haddr_b),
    .ahb_htrans      (ahb_htrans_b),
    .ahb_hwrite      (ahb_hwrite_b),
    .ahb_hsize       (ahb_hsize_b),
    .ahb_hwdata      (ahb_hwdata_b),
    .ahb_hready      (ahb_hready_b),
    .ahb_hrdata      (ahb_hrdata_b),
    .ahb_hreadyout   (ahb_hreadyout_b),
    .ahb_hresp       (ahb_hresp_b),
    .m_cand_tdata    (m_cand_tdata_b),
    .m_cand_tvalid   (m_cand_tvalid_env_b),
    .m_cand_tready   (m_cand_tready_env_b),
    .m_cand_tlast    (m_cand_tlast_b),
    .m_pred_tdata    (m_pred_tdata_b),
    .m_pred_tvalid   (m_pred_tvalid_env_b),
    .m_pred_tready   (m_pred_tready_env_b),
    .m_pred_tlast    (m_pred_tlast_b),
    .north_data      (unused_north_data),
    .north_valid     (unused_north_valid),
    .north_ready     (1'b0),
    .south_data      (south_data),
    .south_valid     (south_valid_env),
    .south_ready     (south_ready_env)
  );

  string case_names[$];
  bit    pair_fresh = 1;
  int    junk_north = 0;
  int    watchdog_us = 300;

  initial begin
    int seed;
    string case_text;
    string root;
    if (!$value$plusargs("test=%s", test_name)) test_name = "pair";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", case_text)) case_text = "pair_a,pair_b";
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 300;
    if ($value$plusargs("cases=%s", root)) begin
      env_a.case_root = root;
      env_b.case_root = root;
    end
    split_names(case_text, case_names);
    seed_random(seed);
    $timeformat(-9, 1, " ns", 0);
    env_a.label = "north copy";
    env_b.label = "south copy";
    env_a.ahb.label = "north copy AHB";
    env_b.ahb.label = "south copy AHB";
    env_a.south_external = 0;
    env_b.north_external = 0;
  end

  // watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
    $finish;
  end

  // both copies at once
  task automatic configure_pair();
    fork
      env_a.configure();
      env_b.configure();
    join
  endtask

  task automatic start_pair(string what);
    env_a.start(what);
    env_b.start(what);
  endtask

  task automatic finish_pair(int stall_limit);
    fork
      env_a.finish(stall_limit);
      env_b.finish(stall_limit);
    join
  endtask

  function automatic void set_policy(int input_gap, int output_ready, int output_stall);
    env_a.set_policy(input_gap, output_ready);
    env_b.set_policy(input_gap, output_ready);
    env_a.output_stall = output_stall;
    env_b.output_stall = output_stall;
  endfunction

  // back to the start of a row
  task automatic fresh_pair();
    if (!pair_fresh) begin
      clocks.core_reset(random_range(4, 12));
      @(posedge clk);
    end
    pair_fresh = 0;
  endtask

  // The north copy's south words go straight to the south copy. That copy
  // either takes them as its own north words, which must then match, or
  // keeps them in a first row for a row that never comes.
  task automatic load_pair(string north_case, string south_case);
    env_a.load_case(north_case);
    env_b.load_case(south_case);
    if (env_b.north_words == 0 && env_b.cfg[4][0]) begin
      if (env_a.south_words > 96)
        fail($sformatf("case %s sends %0d south words, more than a first row keeps", north_case,
                       env_a.south_words));
    end else if (env_b.north_words != env_a.south_words) begin
      fail($sformatf("case %s takes %0d north words, case %s sends %0d", south_case, env_b.north_words,
                     north_case, env_a.south_words));
    end else begin
      for (int k = 0; k < env_b.north_words; k++)
        if (env_b.north_mem[k] !== env_a.south_mem[k])
          fail($sformatf("case %s north word %0d differs from south word %0d of case %s", south_case, k, k,
                         north_case));
    end
  endtask

  // Write ROW_NEXT for the row after a second row as soon as STATUS[0]
  // reads 0, as software does. The row in progress must keep its own
  // setting, taken at its first s_luma beat.
  task automatic write_ahead();
    fork
      if (env_a.rows == 2) begin
        int start_epoch = env_a.epoch;
        while (env_a.luma_sent <= 32 * env_a.row_regions && env_a.running && env_a.epoch == start_epoch)
          @(posedge clk);
        if (env_a.running && env_a.epoch == start_epoch) begin
          env_a.ahb.poll_status(0, 1'b0, 400, "after the second row started");
          env_a.ahb.write(REG_ROW_NEXT, 32'h1);
          $display("%s: ROW_NEXT written ahead at %0t", env_a.where_name(), $realtime);
        end
      end
      if (env_b.rows == 2) begin
        int start_epoch = env_b.epoch;
        while (env_b.luma_sent <= 32 * env_b.row_regions && env_b.running && env_b.epoch == start_epoch)
          @(posedge clk);
        if (env_b.running && env_b.epoch == start_epoch) begin
          env_b.ahb.poll_status(0, 1'b0, 400, "after the second row started");
          env_b.ahb.write(REG_ROW_NEXT, 32'h1);
          $display("%s: ROW_NEXT written ahead at %0t", env_b.where_name(), $realtime);
        end
      end
    join
  endtask

  // Run each pair of cases in turn. Unused north words go only to a north
  // copy in a first row that awaits none.
  task automatic run_pairs(string what);
    for (int i = 0; i + 1 < case_names.size(); i += 2) begin
      load_pair(case_names[i], case_names[i + 1]);
      env_a.junk_north = (env_a.north_words == 0 && env_a.cfg[4][0]) ? junk_north : 0;
      fresh_pair();
      configure_pair();
      start_pair(what);
      fork
        write_ahead();
        finish_pair(40000);
      join
    end
  endtask

  // Hold the outputs with long and short stalls, then starve the inputs,
  // then block the outputs, then take each word only after its valid has
  // shown for a cycle.
  task automatic test_stalls();
    junk_north = 24;
    set_policy(30, 50, 1);
    run_pairs(" with mixed stalls");
    set_policy(70, 100, 0);
    run_pairs(" with starved inputs");
    set_policy(0, 20, 2);
    run_pairs(" with blocked outputs");
    set_policy(0, 100, 0);
    wait_valid = 1'b1;
    run_pairs(" with ready after valid");
    wait_valid = 1'b0;
  endtask

  // Reset the cores in mid-run, long and short, once with the outputs
  // blocked, then sweep short resets over the run. A row restarted after a
  // core reset takes the ROW_NEXT held, so the cases must have one row.
  task automatic test_reset();
    logic [31:0] status;
    load_pair(case_names[0], case_names[1]);
    if (env_a.rows != 1 || env_b.rows != 1)
      fail($sformatf("cases %s and %s must have one row each for core resets in mid-run", case_names[0],
                     case_names[1]));
    fresh_pair();
    configure_pair();
    set_policy(20, 70, 0);
    start_pair("");
    for (int i = 0; i < 4; i++) begin
      int length = (i % 2 == 0) ? random_range(40, 80) : random_range(4, 20);
      int target = random_range(1, 36 * env_b.regions - 1);
      while (env_b.cand_got < target) @(posedge clk);

      // block the outputs first
      if (i == 2) begin
        set_policy(20, 0, 0);
        repeat (random_range(20, 60)) @(posedge clk);
      end
      $display("pair_reset: rst_n low for %0d cycles with the south copy at record %0d", length, env_b.cand_got);

      // A core reset drops the snapshot, so STATUS[2] falls with STATUS[1]
      // rising and stays low until about 130 cycles after the release.
      fork
        clocks.core_reset(length);
        if (length >= 40) begin
          while (rst_n) @(posedge clk);
          fork
            begin
              env_a.ahb.poll_status(1, 1'b1, 10, "while rst_n is low");
              env_a.ahb.poll_status(2, 1'b0, 10, "while rst_n is low");
            end
            begin
              env_b.ahb.poll_status(1, 1'b1, 10, "while rst_n is low");
              env_b.ahb.poll_status(2, 1'b0, 10, "while rst_n is low");
            end
          join
        end
      join
      fork
        env_a.ahb.poll_status(1, 1'b0, 20, "after rst_n rose");
        env_b.ahb.poll_status(1, 1'b0, 20, "after rst_n rose");
      join
      set_policy(20, 70, 0);
    end
    finish_pair(40000);

    // Sweep minimum-length resets over the first regions. The run starts
    // over after each one, which meets results in flight or an idle
    // datapath.
    set_policy(0, 100, 0);
    start_pair(" for short resets");
    for (int step = 0; step < 32; step++) begin
      repeat (random_range(20, 900)) @(posedge clk);
      clocks.core_reset(4);
    end
    set_policy(random_range(0, 30), random_range(50, 100), 0);
    finish_pair(40000);
    for (int i = 0; i < 7; i++) begin
      env_a.ahb.read(12'(4 * i), status);
      env_b.ahb.read(12'(4 * i), status);
    end
  endtask

  // hresetn in mid-run, then the region settings again
  task automatic ahb_reset_reload(int cycles);
    bit background_a = env_a.ahb.background;
    bit background_b = env_b.ahb.background;
    fork
      clocks.ahb_reset(cycles);
    join_none
    @(negedge hresetn);
    env_a.ahb.background = 0;
    env_b.ahb.background = 0;
    fork
      env_a.ahb.reload(env_a.cfg[0], env_a.cfg[1], env_a.cfg[2], env_a.cfg[3], 1'b0);
      env_b.ahb.reload(env_b.cfg[0], env_b.cfg[1], env_b.cfg[2], env_b.cfg[3], 1'b0);
    join
    env_a.ahb.background = background_a;
    env_b.ahb.background = background_b;
  endtask

  function automatic bit on_reset_values(logic [31:0] lambda, logic [31:0] rate_lo, logic [31:0] rate_hi);
    return lambda == 32'h100 && rate_lo == 32'h44423332 && rate_hi == 32'h55;
  endfunction

  // Check the status after reset, sweep the registers of both copies, then
  // run the cases under bus traffic with hresetn after some of the south
  // copy's region admissions.
  task automatic test_ahb();
    logic [31:0] status;
    bit mid_run;
    fork
      begin
        env_a.ahb.poll_status(1, 1'b0, 20, "after power-on");
        env_a.ahb.read(REG_STATUS, status);
        if (!status[0]) fail("north copy STATUS[0] reads 0 after reset");
        env_a.ahb.poll_status(2, 1'b1, 100, "after reset");
      end
      begin
        env_b.ahb.poll_status(1, 1'b0, 20, "after power-on");
        env_b.ahb.read(REG_STATUS, status);
        if (!status[0]) fail("south copy STATUS[0] reads 0 after reset");
        env_b.ahb.poll_status(2, 1'b1, 100, "after reset");
      end
    join
    $display("pair_ahb: register sweep");
    fork
      env_a.ahb.register_sweep(6);
      env_b.ahb.register_sweep(6);
    join
    for (int i = 0; i + 1 < case_names.size(); i += 2) begin
      load_pair(case_names[i], case_names[i + 1]);
      fresh_pair();
      configure_pair();
      env_a.ahb.background = 1;
      env_b.ahb.background = 1;
      set_policy(10, 80, 0);
      start_pair(" with AHB traffic");

      // The core takes the reset values with the next snapshot, and a later
      // row would wait for a ROW_NEXT write, so hresetn in mid-run needs
      // cases of one row that run on the reset values.
      mid_run = on_reset_values(env_a.cfg[0], env_a.cfg[1], env_a.cfg[2]) &&
                on_reset_values(env_b.cfg[0], env_b.cfg[1], env_b.cfg[2]) && env_a.rows == 1 && env_b.rows == 1;
      if (!mid_run)
        fail($sformatf("cases %s and %s do not fit hresetn in mid-run", case_names[i], case_names[i + 1]));
      for (int n = 1; mid_run && n < env_b.regions; n += 5) begin
        while (env_b.src_sent < 64 * n + 1 && env_b.running) @(posedge clk);
        repeat (random_range(0, 20)) @(posedge clk);
        clocks.shift_hclk(random_fraction(0.0, 1.9));
        $display("pair_ahb: hresetn in region %0d of the south copy", n);
        ahb_reset_reload(random_range(2, 8));
      end
      finish_pair(40000);
      fork
        env_a.ahb.stop_background();
        env_b.ahb.stop_background();
      join
    end
    $display("pair_ahb: %0d and %0d reads checked", env_a.ahb.reads_checked, env_b.ahb.reads_checked);
    if (env_a.ahb.reads_checked < 100 || env_b.ahb.reads_checked < 100)
      fail("too few AHB reads checked");
  endtask

  // Hold north word 0 of the north copy against a low north_ready, first
  // from the reset release, then through core resets in mid-run, then send
  // a second CTU of north words in a burst that fills the skid buffer. A
  // word pushed twice shifts the LINE words, which the records show.
  task automatic test_handoff();
    int bursts = 0;
    for (int i = 0; i + 1 < case_names.size(); i += 2) begin
      int releases;
      int holds;
      load_pair(case_names[i], case_names[i + 1]);
      if (env_a.north_words == 0 || env_a.rows != 1) begin
        fail($sformatf("case %s needs north words and one row", case_names[i]));
        continue;
      end

      // back-pressure released with word 0 held
      fresh_pair();
      releases = env_a.north_releases;
      env_a.north_early = 1;
      configure_pair();
      set_policy(0, 100, 0);
      start_pair(" with north word 0 held from the reset release");
      env_a.north_early = 0;
      finish_pair(40000);
      if (env_a.north_releases == releases)
        fail($sformatf("case %s: north word 0 was never held against a low north_ready", case_names[i]));
      $display("pair_handoff: %0d held north words went through", env_a.north_releases - releases);

      // word 0 held through core resets
      fresh_pair();
      configure_pair();
      set_policy(0, 80, 0);
      start_pair(" to reset with north word 0 held");
      releases = env_a.north_releases;
      holds = env_a.north_reset_holds;
      for (int k = 0; k < 2; k++) begin
        int target = (k == 0) ? random_range(1, env_a.north_words - 1) : random_range(36, 36 * env_a.regions - 1);
        while ((k == 0) ? env_a.north_sent < target : env_a.cand_got < target) @(posedge clk);
        $display("pair_handoff: rst_n low with north word 0 held, after %0d north words and %0d records",
                 env_a.north_sent, env_a.cand_got);
        env_a.north_through_reset = 1;
        clocks.core_reset(random_range(4, 40));
        while (env_a.north_sent == 0 && env_a.running) @(posedge clk);
        env_a.north_through_reset = 0;
      end
      finish_pair(40000);
      if (env_a.north_reset_holds - holds != 2)
        fail($sformatf("case %s: word 0 was held through %0d of 2 resets", case_names[i],
                       env_a.north_reset_holds - holds));
      if (env_a.north_releases - releases < 2)
        fail($sformatf("case %s: only %0d words held through a reset went through", case_names[i],
                       env_a.north_releases - releases));

      // second CTU in a burst, until north_ready has fallen in two of them
      if (env_a.row0_north_words > 24) begin
        int filled = 0;
        bursts++;
        for (int attempt = 0; attempt < 40 && filled < 2; attempt++) begin
          fresh_pair();
          configure_pair();
          set_policy(0, 100, 0);
          env_a.burst_word = 24;
          env_a.burst_luma = 32;
          env_a.burst_delay = 12 * attempt;
          releases = env_a.north_releases;
          start_pair($sformatf(" with north words 24 on sent %0d cycles after luma beat 32", env_a.burst_delay));
          finish_pair(40000);
          env_a.burst_word = 0;
          if (env_a.north_releases > releases) begin
            filled++;
            $display("pair_handoff: north_ready fell %0d times in the burst", env_a.north_releases - releases);
          end
        end
        if (filled < 2)
          fail($sformatf("case %s: north_ready fell in %0d bursts of north words, expected 2", case_names[i], filled));
      end
    end
    if (bursts == 0) fail("no north case has a second CTU of north words for a burst");
  endtask

  // Hold the RTL's assertions off until the reset has cleared the random
  // start state of a two-state or gate-level run
  initial $assertoff;

  initial begin
    #0;
    $display("test %s, cases %p", test_name, case_names);
    if (case_names.size() < 2 || case_names.size() % 2 != 0)
      fail("the pair needs its cases in pairs, north copy first");
    clocks.power_on(random_range(6, 20), random_range(2, 6));
    $asserton;
    case (test_name)
      "pair": begin
        set_policy(0, 100, 0);
        run_pairs("");
      end
      "pair_stalls":  test_stalls();
      "pair_reset":   test_reset();
      "pair_ahb":     test_ahb();
      "pair_handoff": test_handoff();
      default: fail($sformatf("unknown test %s", test_name));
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
