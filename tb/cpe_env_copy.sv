// cpe bench environment of one copy

`timescale 1ns / 1ps

module cpe_env_copy (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  output logic [79:0]  s_luma_tdata,
  output logic         s_luma_tvalid,
  input  logic         s_luma_tready,
  output logic         s_luma_tlast,
  output logic [79:0]  s_nbr_tdata,
  output logic         s_nbr_tvalid,
  input  logic         s_nbr_tready,
  output logic         s_nbr_tlast,
  output logic [79:0]  s_src_tdata,
  output logic         s_src_tvalid,
  input  logic         s_src_tready,
  output logic         s_src_tlast,

  output logic         ahb_hsel,
  output logic [11:0]  ahb_haddr,
  output logic [1:0]   ahb_htrans,
  output logic         ahb_hwrite,
  output logic [2:0]   ahb_hsize,
  output logic [31:0]  ahb_hwdata,
  output logic         ahb_hready,
  input  logic [31:0]  ahb_hrdata,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,

  input  logic [63:0]  m_cand_tdata,
  input  logic         m_cand_tvalid,
  output logic         m_cand_tready,
  input  logic         m_cand_tlast,
  input  logic [159:0] m_pred_tdata,
  input  logic         m_pred_tvalid,
  output logic         m_pred_tready,
  input  logic         m_pred_tlast,

  output logic [63:0]  north_data,
  output logic         north_valid,
  input  logic         north_ready,
  input  logic [63:0]  south_data,
  input  logic         south_valid,
  output logic         south_ready
);

  import cpe_env_pkg::*;

  localparam int MAX_REGIONS = 32;
  localparam int MAX_LINE_WORDS = 1536;
  localparam int FILE_DEPTH = 1537;
  localparam logic [163:0] SENTINEL = '1;

  cpe_env_ahb ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  string label = "";
  string case_root = "tests/cases";
  string case_name = "";

  // case data
  logic [31:0]  cfg       [0:15];
  logic [79:0]  luma_mem  [0:32*MAX_REGIONS-1];
  logic [79:0]  nbr_mem   [0:4*MAX_REGIONS-1];
  logic [79:0]  src_mem   [0:16*MAX_REGIONS-1];
  logic [63:0]  north_mem [0:MAX_LINE_WORDS-1];
  logic [63:0]  cand_mem  [0:36*MAX_REGIONS-1];
  logic [159:0] pred_mem  [0:32*MAX_REGIONS-1];
  logic [63:0]  south_mem [0:MAX_LINE_WORDS-1];
  logic [163:0] file_words[0:FILE_DEPTH-1];

  int regions = 0;
  int ctu_count = 1;
  int row_regions = 16;
  int rows = 1;
  int north_words = 0;
  int south_words = 0;
  int row0_north_words = 0;
  bit just_in_time = 0;

  // run settings
  bit running = 0;
  bit loopback = 0;
  bit north_external = 1;
  bit south_external = 1;
  bit hold_second_row = 0;
  bit rows_by_test = 0;
  int luma_extra = 0;
  bit south_extra_allowed = 0;
  int luma_gap = 0;
  int nbr_gap = 0;
  int src_gap = 0;
  int north_gap = 0;
  int north_stall = 0;
  int cand_ready = 100;
  int pred_ready = 100;
  int south_ready_percent = 100;
  int output_stall = 0;
  int junk_north = 0;
  bit north_early = 0;
  bit north_through_reset = 0;
  int burst_word = 0;
  int burst_luma = 0;
  int burst_delay = 0;

  // progress
  longint cycle = 0;
  longint last_progress = 0;
  int epoch = 0;
  int luma_sent = 0;
  int nbr_sent = 0;
  int src_sent = 0;
  int north_sent = 0;
  int junk_sent = 0;
  int cand_got = 0;
  int pred_got = 0;
  int south_got = 0;
  int south_extra = 0;
  int passes_done = 0;
  int row_writes_at_start = 0;
  int north_hold = 0;
  bit north_early_taken = 0;
  bit north_was_held = 0;
  bit north_rst_n_last = 1;
  int north_releases = 0;
  int north_reset_holds = 0;
  longint burst_start = -1;
  logic [63:0] south_seen[0:MAX_LINE_WORDS-1];

  // figures
  longint source_done[0:4*MAX_REGIONS-1];
  longint last_pass_end = 0;
  int latency_max = 0;
  int pass_max = 0;

  // reset tracking
  bit reset_seen = 0;
  int low_edges = 0;
  int high_edges = 0;
  int last_low_run = 0;

  initial begin
    s_luma_tvalid = 1'b0;
    s_nbr_tvalid = 1'b0;
    s_src_tvalid = 1'b0;
    north_valid = 1'b0;
    s_luma_tdata = '0;
    s_nbr_tdata = '0;
    s_src_tdata = '0;
    north_data = '0;
    s_luma_tlast = 1'b0;
    s_nbr_tlast = 1'b0;
    s_src_tlast = 1'b0;
    m_cand_tready = 1'b0;
    m_pred_tready = 1'b0;
    south_ready = 1'b0;
  end

  function automatic string where_name();
    return (label.len() > 0) ? {label, " case ", case_name} : {"case ", case_name};
  endfunction

  // Fill the buffer with a word that no line can give, so that missing
  // and extra lines show after the read.
  task automatic load_file(string file, int count, int digits);
    string path = {case_root, "/", case_name, "/", file};
    int lines = (count > 0) ? count : 1;
    foreach (file_words[i]) file_words[i] = SENTINEL;
    $readmemh(path, file_words);
    for (int i = 0; i < lines; i++) begin
      if (file_words[i] == SENTINEL) begin
        fail($sformatf("%s: %s has %0d words, expected %0d", where_name(), file, i, lines));
        return;
      end
      if (file_words[i] >> (4 * digits) != 0) begin
        fail($sformatf("%s: %s word %0d is wider than %0d digits", where_name(), file, i, digits));
        return;
      end
    end
    if (lines < FILE_DEPTH && file_words[lines] != SENTINEL)
      fail($sformatf("%s: %s has more than %0d words", where_name(), file, lines));
  endtask

  // load a case
  task automatic load_case(string name);
    int south_all;
    case_name = name;
    load_file("cfg.hex", 16, 8);
    foreach (cfg[i]) cfg[i] = file_words[i][31:0];
    regions = int'(cfg[5]);
    ctu_count = (cfg[3][7:0] == 0) ? 1 : int'(cfg[3][7:0]);
    row_regions = 16 * ctu_count;
    north_words = int'(cfg[6]);
    south_words = int'(cfg[7]);
    just_in_time = cfg[9][0];
    if (regions < 1 || regions > MAX_REGIONS || regions > 2 * row_regions) begin
      fail($sformatf("%s: %0d regions is outside what the bench can drive", where_name(), regions));
      return;
    end
    if (north_words > MAX_LINE_WORDS || south_words > MAX_LINE_WORDS) begin
      fail($sformatf("%s: line word counts %0d and %0d are too large", where_name(), north_words, south_words));
      return;
    end
    rows = (regions > row_regions) ? 2 : 1;
    row0_north_words = (cfg[4][0] || rows == 1) ? north_words : 24 * ctu_count;

    load_file("luma.hex", 32 * regions, 20);
    foreach (luma_mem[i]) luma_mem[i] = file_words[i][79:0];
    load_file("nbr.hex", 4 * regions, 20);
    foreach (nbr_mem[i]) nbr_mem[i] = file_words[i][79:0];
    load_file("src.hex", 16 * regions, 20);
    foreach (src_mem[i]) src_mem[i] = file_words[i][79:0];
    load_file("north.hex", north_words, 16);
    foreach (north_mem[i]) north_mem[i] = file_words[i][63:0];
    load_file("cand.hex", 36 * regions, 16);
    foreach (cand_mem[i]) cand_mem[i] = file_words[i][63:0];
    load_file("pred.hex", 32 * regions, 40);
    foreach (pred_mem[i]) pred_mem[i] = file_words[i][159:0];
    load_file("south.hex", south_words, 16);
    foreach (south_mem[i]) south_mem[i] = file_words[i][63:0];
    for (int i = 10; i < 16; i++)
      if (cfg[i] != 0) fail($sformatf("%s: cfg word %0d is not 0", where_name(), i));

    // six south words for each ry = 3 region outside a last row
    south_all = 0;
    for (int n = 0; n < regions; n++) begin
      bit last_row = (n < row_regions) ? cfg[4][1] : cfg[8][1];
      if (!last_row && (n % 16) / 4 == 3) south_all += 6;
    end
    if (south_all != south_words)
      fail($sformatf("%s: cfg gives %0d south words, the rows give %0d", where_name(), south_words, south_all));
  endtask

  // names in messages
  function automatic string region_name(int n);
    int ctu = (n % row_regions) / 16;
    int index = n % 16;
    return $sformatf("region %0d (row %0d ctu %0d ry %0d rx %0d)", n, n / row_regions, ctu, index / 4, index % 4);
  endfunction

  function automatic int record_pass(int record);
    return (record < 4) ? 0 : (record < 12) ? 1 : (record < 20) ? 2 : 3;
  endfunction

  function automatic int record_block(int record);
    return (record < 4) ? 0 : (record < 12) ? (record - 4) / 4 : (record < 20) ? (record - 12) / 4 : (record - 20) / 4;
  endfunction

  // s_luma
  always @(posedge clk) begin
    if (!rst_n || !running) begin
      s_luma_tvalid <= 1'b0;
      if (!rst_n) luma_sent = 0;
    end else begin
      if (s_luma_tvalid && s_luma_tready) begin
        if (luma_sent == 0) row_writes_at_start = ahb.row_next_writes;
        if (rows == 2 && luma_sent == 32 * row_regions && ahb.row_next_writes <= row_writes_at_start)
          fail($sformatf("%s: second row started before ROW_NEXT was written", where_name()));
        luma_sent++;
        last_progress = cycle;
      end
      if (s_luma_tvalid && !s_luma_tready) begin
        s_luma_tvalid <= 1'b1;
      end else if (luma_sent < 32 * regions + luma_extra && !chance(luma_gap)) begin
        s_luma_tvalid <= 1'b1;
        s_luma_tdata <= luma_mem[luma_sent % (32 * regions)];
        s_luma_tlast <= (luma_sent % 32 == 31);
      end else begin
        s_luma_tvalid <= 1'b0;
      end
    end
  end

  // s_nbr
  always @(posedge clk) begin
    if (!rst_n || !running) begin
      s_nbr_tvalid <= 1'b0;
      if (!rst_n) nbr_sent = 0;
    end else begin
      if (s_nbr_tvalid && s_nbr_tready) begin
        nbr_sent++;
        last_progress = cycle;
      end
      if (s_nbr_tvalid && !s_nbr_tready) begin
        s_nbr_tvalid <= 1'b1;
      end else if (nbr_sent < 4 * regions && (!just_in_time || cand_got >= 36 * (nbr_sent / 4 + 1))
                   && !chance(nbr_gap)) begin
        s_nbr_tvalid <= 1'b1;
        s_nbr_tdata <= nbr_mem[nbr_sent];
        s_nbr_tlast <= (nbr_sent % 4 == 3);
      end else begin
        s_nbr_tvalid <= 1'b0;
      end
    end
  end

  // s_src, once for each pass
  always @(posedge clk) begin
    if (!rst_n || !running) begin
      s_src_tvalid <= 1'b0;
      if (!rst_n) src_sent = 0;
    end else begin
      if (s_src_tvalid && s_src_tready) begin
        if (src_sent % 16 == 15) source_done[src_sent / 16] = cycle;
        src_sent++;
        last_progress = cycle;
      end
      if (s_src_tvalid && !s_src_tready) begin
        s_src_tvalid <= 1'b1;
      end else if (src_sent < 64 * regions && !chance(src_gap)) begin
        s_src_tvalid <= 1'b1;
        s_src_tdata <= src_mem[16 * (src_sent / 64) + src_sent % 16];
        s_src_tlast <= (src_sent % 16 == 15);
      end else begin
        s_src_tvalid <= 1'b0;
      end
    end
  end

  // Offer a row's north words only once the row's first luma beat is in.
  // A copy still in a first row would take and drop them.
  function automatic bit north_word_ready(int word);
    int row = (word < row0_north_words) ? 0 : 1;
    if (luma_sent <= 32 * row_regions * row) return 0;
    if (loopback) return south_got > word;
    if (burst_word > 0 && word >= burst_word && (burst_start < 0 || cycle < burst_start)) return 0;
    return 1;
  endfunction

  // With burst_word set, the words from that one on wait for burst_luma
  // luma beats and then burst_delay cycles, and go back to back if the
  // gaps are 0. Moving the burst across a region's LINE reads makes the
  // north writes wait, so that the skid buffer fills.
  always @(posedge clk) begin
    if (!running) burst_start = -1;
    else if (burst_word > 0 && burst_start < 0 && luma_sent >= burst_luma) burst_start = cycle + burst_delay;
  end

  // Count words held under back-pressure until they went through, and
  // resets released with a word held
  always @(posedge clk) begin
    if (rst_n && north_valid && north_ready && north_was_held) north_releases++;
    if (rst_n && !north_rst_n_last && north_valid && north_through_reset) north_reset_holds++;
    north_was_held = north_valid && !north_ready;
    north_rst_n_last = rst_n;
  end

  // With north_early set, word 0 is offered while the drivers are stopped,
  // so that it waits for north_ready to rise after reset and configuration.
  // With north_through_reset set, it is also held while rst_n is low, as a
  // sender outside the core reset would. The block drops whatever went in
  // while rst_n was low, so word 0 is still owed afterwards.
  function automatic bit north_offer_early();
    if (!north_external || north_words == 0 || north_early_taken) return 0;
    return rst_n ? (north_early && !running) : north_through_reset;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || !running || !north_external) begin
      if (!rst_n) begin
        north_sent = 0;
        junk_sent = 0;
        north_hold = 0;
        north_early_taken = 0;
      end
      if (rst_n && north_valid && north_ready && north_offer_early()) begin
        north_early_taken = 1;
        last_progress = cycle;
      end
      if (north_offer_early()) begin
        north_valid <= 1'b1;
        north_data <= north_mem[0];
      end else begin
        north_valid <= 1'b0;
      end
    end else begin
      if (north_valid && north_ready) begin
        if (north_sent < north_words) north_sent++;
        else junk_sent++;
        last_progress = cycle;
      end
      if (north_hold > 0) north_hold--;
      else if (north_stall > 0 && chance(north_stall)) north_hold = random_range(20, 200);
      if (north_valid && !north_ready) begin
        north_valid <= 1'b1;
      end else if (north_sent < north_words && north_word_ready(north_sent) && north_hold == 0
                   && !chance(north_gap)) begin
        north_valid <= 1'b1;
        north_data <= loopback ? south_seen[north_sent] : north_mem[north_sent];
      end else if (north_words == 0 && cfg[4][0] && junk_sent < junk_north && luma_sent > 0
                   && !chance(north_gap)) begin
        north_valid <= 1'b1;
        north_data <= {random32(), random32()};
      end else begin
        north_valid <= 1'b0;
      end
    end
  end

  // output back-pressure
  int cand_hold = 0;
  int pred_hold = 0;
  int south_hold = 0;

  always @(posedge clk) begin
    if (cand_hold > 0) cand_hold--;
    else if (output_stall > 0 && chance(output_stall)) cand_hold = random_range(30, 300);
    if (pred_hold > 0) pred_hold--;
    else if (output_stall > 0 && chance(output_stall)) pred_hold = random_range(30, 300);
    if (south_hold > 0) south_hold--;
    else if (output_stall > 0 && chance(output_stall)) south_hold = random_range(30, 300);
    m_cand_tready <= cand_hold == 0 && chance(cand_ready);
    m_pred_tready <= pred_hold == 0 && chance(pred_ready);
    south_ready <= south_hold == 0 && chance(south_ready_percent);
  end

  // Count cycles on the falling edge, so that every block sees the same
  // number at a rising edge.
  always @(negedge clk) cycle++;

  // The core's reset rises on the second edge with rst_n low and its
  // handshake flops clear on the third, so from the fourth edge on no ready
  // or valid may show, until the 128 cycles of tag clearing after the core
  // left reset are over.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      if (low_edges == 1) begin
        epoch++;
        cand_got = 0;
        pred_got = 0;
        south_got = 0;
        passes_done = 0;
        last_pass_end = 0;
      end
      if (low_edges >= 4) reset_seen = 1;
    end else begin
      if (low_edges > 0) last_low_run = low_edges;
      low_edges = 0;
      if (high_edges < 1000000) high_edges++;
    end
    if (reset_seen && ((!rst_n && low_edges >= 4) || (rst_n && last_low_run >= 2 && high_edges <= 130))) begin
      if (s_luma_tready || s_nbr_tready || s_src_tready || north_ready)
        fail($sformatf("%s: ready high %0d cycles %s rst_n %s (luma %b nbr %b src %b north %b)", where_name(),
                       rst_n ? high_edges : low_edges, rst_n ? "after" : "into", rst_n ? "rose" : "low",
                       s_luma_tready, s_nbr_tready, s_src_tready, north_ready));
      if (m_cand_tvalid || m_pred_tvalid || south_valid)
        fail($sformatf("%s: valid high %0d cycles %s rst_n %s (cand %b pred %b south %b)", where_name(),
                       rst_n ? high_edges : low_edges, rst_n ? "after" : "into", rst_n ? "rose" : "low",
                       m_cand_tvalid, m_pred_tvalid, south_valid));
    end
  end

  // stalled outputs hold
  logic         last_cand_stall = 0;
  logic [64:0]  last_cand;
  logic         last_pred_stall = 0;
  logic [160:0] last_pred;
  logic         last_south_stall = 0;
  logic [63:0]  last_south;

  always @(posedge clk) begin
    if (reset_seen && rst_n && high_edges > 1) begin
      if (last_cand_stall && (!m_cand_tvalid || {m_cand_tlast, m_cand_tdata} != last_cand))
        fail($sformatf("%s: m_cand changed while stalled (record %0d)", where_name(), cand_got));
      if (last_pred_stall && (!m_pred_tvalid || {m_pred_tlast, m_pred_tdata} != last_pred))
        fail($sformatf("%s: m_pred changed while stalled (beat %0d)", where_name(), pred_got));
      if (last_south_stall && (!south_valid || south_data != last_south))
        fail($sformatf("%s: south changed while stalled (word %0d)", where_name(), south_got));
    end
    last_cand_stall = rst_n && m_cand_tvalid && !m_cand_tready;
    last_cand = {m_cand_tlast, m_cand_tdata};
    last_pred_stall = rst_n && m_pred_tvalid && !m_pred_tready;
    last_pred = {m_pred_tlast, m_pred_tdata};
    last_south_stall = rst_n && south_valid && !south_ready;
    last_south = south_data;
  end

  // m_cand, with the figures
  always @(posedge clk) begin
    if (reset_seen && rst_n && m_cand_tvalid && m_cand_tready) begin
      int n;
      int record;
      bit last_of_pass;
      string place;
      n = cand_got / 36;
      record = cand_got % 36;
      last_of_pass = (record == 3 || record == 11 || record == 19 || record == 35);
      place = $sformatf("%s %s pass %0d block %0d record %0d", where_name(), region_name(n),
                        record_pass(record), record_block(record), record % 4);
      last_progress = cycle;
      if (cand_got >= 36 * regions) begin
        fail($sformatf("%s: extra m_cand record 0x%016h", where_name(), m_cand_tdata));
      end else begin
        if (m_cand_tdata !== cand_mem[cand_got])
          fail($sformatf("%s:%s (got/expected)", place, cand_fields(m_cand_tdata, cand_mem[cand_got])));
        if (m_cand_tlast !== last_of_pass)
          fail($sformatf("%s: tlast %b expected %b", place, m_cand_tlast, last_of_pass));
        if (last_of_pass) begin
          if (passes_done >= src_sent / 16) begin
            fail($sformatf("%s: last record came before the pass's source", place));
          end else begin
            int latency;
            latency = int'(cycle - source_done[passes_done]);
            if (latency > latency_max) latency_max = latency;
            if (passes_done > 0 && int'(cycle - last_pass_end) > pass_max) pass_max = int'(cycle - last_pass_end);
          end
          last_pass_end = cycle;
          passes_done++;
        end
        if (record == 35 && ((n + 1) % 8 == 0 || n + 1 == regions))
          $display("%s: %0d of %0d regions done at %0t", where_name(), n + 1, regions, $realtime);
      end
      cand_got++;
    end
  end

  // m_pred
  always @(posedge clk) begin
    if (reset_seen && rst_n && m_pred_tvalid && m_pred_tready) begin
      int n;
      int pass;
      int beat;
      int block_beats;
      bit last_of_block;
      string place;
      n = pred_got / 32;
      pass = (pred_got % 32) / 8;
      beat = pred_got % 8;
      block_beats = 8 / pass_blocks(pass);
      last_of_block = (beat % block_beats == block_beats - 1);
      place = $sformatf("%s %s pass %0d block %0d sub-block %0d %s", where_name(), region_name(n), pass,
                        beat / block_beats, (beat % block_beats) / 2, (beat % 2 == 0) ? "Cb" : "Cr");
      last_progress = cycle;
      if (pred_got >= 32 * regions) begin
        fail($sformatf("%s: extra m_pred beat", where_name()));
      end else begin
        if (m_pred_tdata !== pred_mem[pred_got])
          fail($sformatf("%s: prediction%s (got/expected)", place, sample_fields(m_pred_tdata, pred_mem[pred_got], 16)));
        if (m_pred_tlast !== last_of_block)
          fail($sformatf("%s: tlast %b expected %b", place, m_pred_tlast, last_of_block));
      end
      pred_got++;
    end
  end

  // south
  always @(posedge clk) begin
    if (reset_seen && rst_n && south_valid && south_ready) begin
      last_progress = cycle;
      if (south_external && south_got >= south_words && south_extra_allowed) begin
        south_extra++;
      end else if (!south_external || south_got >= south_words) begin
        fail($sformatf("%s: unexpected south word %0d 0x%016h", where_name(), south_got, south_data));
      end else begin
        if (south_data !== south_mem[south_got])
          fail($sformatf("%s: south word %0d (CTU %0d word %0d):%s (got/expected)", where_name(), south_got,
                         south_got / 24, south_got % 24, sample_fields({96'h0, south_data}, {96'h0, south_mem[south_got]}, 4)));
        south_seen[south_got] = south_data;
      end
      south_got++;
    end
  end

  function automatic bit inputs_done();
    return luma_sent == 32 * regions && nbr_sent == 4 * regions && src_sent == 64 * regions &&
           (!north_external || north_sent == north_words);
  endfunction

  function automatic bit outputs_done();
    return cand_got >= 36 * regions && pred_got >= 32 * regions && (!south_external || south_got >= south_words);
  endfunction

  function automatic string progress_text();
    return $sformatf("luma %0d/%0d nbr %0d/%0d src %0d/%0d north %0d/%0d cand %0d/%0d pred %0d/%0d south %0d/%0d",
                     luma_sent, 32 * regions, nbr_sent, 4 * regions, src_sent, 64 * regions, north_sent,
                     north_words, cand_got, 36 * regions, pred_got, 32 * regions, south_got, south_words);
  endfunction

  // write the case's registers
  task automatic configure();
    int unsigned id;
    logic [31:0] value;
    id = ahb.push(OP_WRITE, REG_LAMBDA, cfg[0]);
    id = ahb.push(OP_WRITE, REG_RATE_LO, cfg[1]);
    id = ahb.push(OP_WRITE, REG_RATE_HI, cfg[2]);
    id = ahb.push(OP_WRITE, REG_CTU_COUNT, cfg[3]);
    id = ahb.push(OP_WRITE, REG_ROW_NEXT, cfg[4]);
    ahb.wait_op(id);
    for (int i = 0; i < 5; i++) ahb.read(12'(4 * (i + 1)), value);
    ahb.read(REG_STATUS, value);
    if (!value[0]) fail($sformatf("%s: STATUS[0] reads 0 after a ROW_NEXT write", where_name()));
    // wait for a snapshot that holds them
    ahb.poll_status(2, 1'b1, 200, "after configuration");
    repeat (40) @(posedge clk);
  endtask

  // poll STATUS[0] until it reads 0
  task automatic status_clears(int start_epoch, string what, output bit ok);
    logic [31:0] status;
    ok = 0;
    for (int i = 0; i < 400; i++) begin
      ahb.read(REG_STATUS, status);
      if (epoch != start_epoch) return;
      if (!status[0]) begin
        ok = 1;
        return;
      end
    end
    fail($sformatf("%s: STATUS[0] still reads 1 %s", where_name(), what));
  endtask

  // row settings
  task automatic manage_rows(int start_epoch);
    logic [31:0] status;
    bit ok;
    if (rows_by_test) return;
    while (luma_sent == 0 && epoch == start_epoch) @(posedge clk);
    if (epoch != start_epoch) return;
    status_clears(start_epoch, "after the first row started", ok);
    if (!ok || rows < 2) return;

    // hold the second row
    if (hold_second_row) begin
      longint offered;
      while (!(s_luma_tvalid && luma_sent == 32 * row_regions) && epoch == start_epoch) @(posedge clk);
      offered = cycle;
      while (cycle < offered + 300 && epoch == start_epoch) @(posedge clk);
      if (epoch != start_epoch) return;
      if (luma_sent != 32 * row_regions)
        fail($sformatf("%s: second row started without ROW_NEXT", where_name()));
      ahb.read(REG_STATUS, status);
      if (status[0]) fail($sformatf("%s: STATUS[0] reads 1 with no ROW_NEXT pending", where_name()));
      $display("%s: second row held for %0d cycles, writing ROW_NEXT", where_name(), int'(cycle - offered));
    end

    ahb.write(REG_ROW_NEXT, cfg[8]);
    ahb.read(REG_STATUS, status);
    if (epoch != start_epoch) return;
    if (!status[0] && luma_sent <= 32 * row_regions)
      fail($sformatf("%s: STATUS[0] reads 0 right after a ROW_NEXT write", where_name()));
    while (luma_sent <= 32 * row_regions && epoch == start_epoch) @(posedge clk);
    if (epoch != start_epoch) return;
    status_clears(start_epoch, "after the second row started", ok);
  endtask

  // start the drivers
  task automatic start(string what);
    epoch++;
    luma_sent = 0;
    nbr_sent = 0;
    src_sent = 0;
    north_sent = int'(north_early_taken);
    north_early_taken = 0;
    junk_sent = 0;
    cand_got = 0;
    pred_got = 0;
    south_got = 0;
    south_extra = 0;
    passes_done = 0;
    last_pass_end = 0;
    last_progress = cycle;
    $display("%s: started%s at %0t, %0d regions", where_name(), what, $realtime, regions);
    running = 1;
  endtask

  // row settings after every start
  int rows_epoch = -1;
  initial forever begin
    while (!(running && rst_n && rows_epoch != epoch)) @(posedge clk);
    rows_epoch = epoch;
    manage_rows(rows_epoch);
  end

  // wait for the last beat
  task automatic finish(int stall_limit);
    while (!(inputs_done() && outputs_done()) && cycle - last_progress <= longint'(stall_limit)) @(posedge clk);
    if (!(inputs_done() && outputs_done())) begin
      fail($sformatf("%s: no progress for %0d cycles: %s", where_name(), stall_limit, progress_text()));
      running = 0;
      return;
    end
    repeat (64) @(posedge clk);
    if (junk_sent < junk_north)
      fail($sformatf("%s: only %0d of %0d north words taken in a first row", where_name(), junk_sent, junk_north));
    running = 0;
    $display("%s: all beats through at %0t", where_name(), $realtime);
  endtask

  function automatic void set_policy(int input_gap, int output_ready);
    luma_gap = input_gap;
    nbr_gap = input_gap;
    src_gap = input_gap;
    north_gap = input_gap;
    cand_ready = output_ready;
    pred_ready = output_ready;
    south_ready_percent = output_ready;
  endfunction

endmodule
