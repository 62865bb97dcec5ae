// Fabric unit testbench

`timescale 1ns / 1ps

module cpe_fabric_tb;

  localparam logic [31:0] ID_VALUE = 32'h43504501;
  localparam logic [65:0] RESET_TUPLE = {2'b11, 8'h78, 40'h55_4442_3332, 16'h0100};

  // a write reaches the core within this time
  localparam real ROUND_NS = 20.0;

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_BUSY = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_OTHER = 3'd4;

  typedef struct packed {
    logic [2:0]  kind;
    logic        sel;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  waits;
  } op_t;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  logic        cfg_loaded;
  logic [15:0] cfg_lambda;
  logic [39:0] cfg_rate;
  logic [7:0]  cfg_ctu_count;
  logic        cfg_first_row;
  logic        cfg_last_row;
  logic [1:0]  cfg_row_count;
  logic        cfg_row_align;
  logic [1:0]  row_taken_next;
  logic        row_fresh_next;

  int errors = 0;
  int checks = 0;

  always #0.5 clk = !clk;

  initial begin
    #0.37;
    forever #1.0 hclk = !hclk;
  end

  cpe_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cpe_fabric dut (
    .clk           (clk),
    .rst           (rst),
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
    .ahb_hresp     (ahb_hresp),
    .cfg_loaded    (cfg_loaded),
    .cfg_lambda    (cfg_lambda),
    .cfg_rate      (cfg_rate),
    .cfg_ctu_count (cfg_ctu_count),
    .cfg_first_row (cfg_first_row),
    .cfg_last_row  (cfg_last_row),
    .cfg_row_count  (cfg_row_count),
    .cfg_row_align  (cfg_row_align),
    .row_taken_next (row_taken_next),
    .row_fresh_next (row_fresh_next)
  );

  task automatic fail(string message);
    $display("BENCH FAIL at %0.2f ns: %s", $realtime, message);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endtask

  // Reference registers

  logic [65:0] ref_tuple = RESET_TUPLE;
  bit          ref_pending = 1'b1;
  bit          ref_restart = 1'b1;
  bit          status_checked = 1'b1;

  real         history_time [$];
  logic [65:0] history_tuple [$];

  function automatic logic [31:0] ref_read(logic [11:0] addr);
    if (addr[11:5] != 7'd0) begin
      return 32'd0;
    end
    case (addr[4:2])
      3'd0: return ID_VALUE;
      3'd1: return {16'd0, ref_tuple[15:0]};
      3'd2: return ref_tuple[47:16];
      3'd3: return {24'd0, ref_tuple[55:48]};
      3'd4: return {24'd0, ref_tuple[63:56]};
      3'd5: return {30'd0, ref_tuple[65:64]};
      3'd6: return {29'd0, 1'b1, 1'b0, ref_pending};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] read_mask(logic [11:0] addr);
    if (addr == 12'h018 && !status_checked) begin
      return 32'd0;
    end
    return 32'hFFFF_FFFF;
  endfunction

  task automatic record_tuple();
    history_time.push_back($realtime);
    history_tuple.push_back(ref_tuple);
    if (history_time.size() > 64) begin
      void'(history_time.pop_front());
      void'(history_tuple.pop_front());
    end
  endtask

  task automatic ref_write(logic [11:0] addr, logic [31:0] data);
    if (addr[11:5] != 7'd0) begin
      return;
    end
    case (addr[4:2])
      3'd1: ref_tuple[15:0] = data[15:0];
      3'd2: ref_tuple[47:16] = data;
      3'd3: ref_tuple[55:48] = data[7:0];
      3'd4: ref_tuple[63:56] = data[7:0];
      3'd5: begin
        ref_tuple[65:64] = data[1:0];
        ref_pending = 1'b1;
      end
      default: return;
    endcase
    record_tuple();
  endtask

  // AHB master

  logic [$bits(op_t)-1:0] op_queue [$];
  logic [31:0] read_results [$];
  bit          data_valid = 1'b0;
  op_t         data_op;
  logic [31:0] data_expected;
  logic [31:0] data_mask;
  int          waits_left = 0;
  bit          address_pending = 1'b0;
  op_t         address_op;

  function automatic bit is_transfer(op_t op);
    return op.kind == OP_WRITE || op.kind == OP_READ || op.kind == OP_OTHER;
  endfunction

  task automatic drive_address(op_t op);
    ahb_hsel <= op.sel;
    ahb_haddr <= op.addr;
    ahb_hwrite <= (op.kind == OP_WRITE);
    ahb_hsize <= op.size;
    case (op.kind)
      OP_BUSY: ahb_htrans <= 2'b01;
      OP_WRITE, OP_READ, OP_OTHER: ahb_htrans <= 2'b10;
      default: ahb_htrans <= 2'b00;
    endcase
  endtask

  always @(posedge hclk) begin
    // transfers cut by the reset are lost
    if (!hresetn) begin
      data_valid = 1'b0;
      waits_left = 0;
      ahb_hready <= 1'b1;
    end

    // data phase ends
    if (data_valid && ahb_hready) begin
      if (data_op.sel && data_op.kind == OP_WRITE) begin
        ref_write(data_op.addr, data_op.data);
      end
      if (data_op.sel && data_op.kind == OP_READ) begin
        checks++;
        read_results.push_back(ahb_hrdata);
        if ((ahb_hrdata & data_mask) != (data_expected & data_mask)) begin
          fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", data_op.addr, ahb_hrdata, data_expected));
        end
      end
      data_valid = 1'b0;
    end

    // address phase taken
    if (address_pending && ahb_hready && hresetn) begin
      if (is_transfer(address_op)) begin
        data_valid = 1'b1;
        data_op = address_op;
        data_expected = ref_read(address_op.addr);
        data_mask = read_mask(address_op.addr);
        waits_left = address_op.sel ? 0 : int'(address_op.waits);
      end
      address_pending = 1'b0;
    end
    else if (address_pending && !hresetn) begin
      address_pending = 1'b0;
    end

    // next address phase
    if (!address_pending) begin
      if (op_queue.size() > 0) begin
        address_op = op_queue.pop_front();
        address_pending = 1'b1;
        drive_address(address_op);
      end
      else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'($urandom());
      end
    end

    // write data and bus ready for the data phase
    if (data_valid && data_op.kind == OP_WRITE) begin
      ahb_hwdata <= data_op.data;
    end
    else begin
      ahb_hwdata <= $urandom();
    end
    ahb_hready <= !(data_valid && waits_left > 0);
    if (data_valid && waits_left > 0) begin
      waits_left--;
    end
  end

  // every cycle zero wait states and OKAY
  always @(posedge hclk) begin
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail("hreadyout low or hresp not OKAY");
    end
  end

  task automatic ahb_drain();
    int guard;
    guard = 0;
    while (op_queue.size() > 0 || address_pending || data_valid) begin
      @(posedge hclk);
      guard++;
      if (guard > 10000) begin
        fail("AHB master stuck");
        return;
      end
    end
    @(posedge hclk);
  endtask

  function automatic op_t make_op(logic [2:0] kind, logic [11:0] addr, logic [31:0] data);
    op_t op;
    op.kind = kind;
    op.sel = 1'b1;
    op.addr = addr;
    op.data = data;
    op.size = 3'($urandom_range(0, 2));
    op.waits = 2'd0;
    return op;
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    op_queue.push_back(make_op(OP_WRITE, addr, data));
    ahb_drain();
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    read_results.delete();
    op_queue.push_back(make_op(OP_READ, addr, 32'd0));
    ahb_drain();
    data = read_results[0];
  endtask

  // Front model: takes the row setting at a row start

  logic       row_fresh = 1'b1;
  logic [1:0] row_taken = 2'd0;
  logic       row_take;
  bit         row_start_request = 1'b0;
  int         row_takes = 0;
  int         request_takes = 0;
  real        take_time = -1.0e6;
  logic       taken_first_row;
  logic       taken_last_row;

  // The core's flops sample row_taken_next on the take's edge, so every
  // input of the take settles before that edge and the model's own state
  // moves by nonblocking assignments. A snapshot that follows hresetn
  // hides the count, and a row taken under it keeps its old count.
  assign row_take = row_start_request && row_takes == request_takes && cfg_loaded === 1'b1 &&
                    (row_fresh || (!cfg_row_align && cfg_row_count != row_taken));
  assign row_taken_next = rst ? 2'd0 : (row_take && !cfg_row_align) ? cfg_row_count : row_taken;
  assign row_fresh_next = rst || (row_fresh && !row_take);

  always @(posedge clk) begin
    if (row_take) begin
      take_time = $realtime;
    end
    if (rst) begin
      row_fresh <= 1'b1;
      row_taken <= 2'd0;
    end
    else if (row_take) begin
      row_fresh <= 1'b0;
      row_taken <= row_taken_next;
      taken_first_row <= cfg_first_row;
      taken_last_row <= cfg_last_row;
      row_takes <= row_takes + 1;
    end
  end

  // keep rows 512 clk cycles apart
  task automatic row_spacing();
    if ($realtime < take_time + 511.5) begin
      #(take_time + 511.5 - $realtime);
    end
  endtask

  task automatic row_start(output bit started);
    row_spacing();
    request_takes = row_takes;
    row_start_request = 1'b1;
    started = 1'b0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(posedge clk);
      #0.01;
      if (row_takes != request_takes) begin
        started = 1'b1;
        break;
      end
    end
    row_start_request = 1'b0;
    #1;
  endtask

  // Snapshot monitor: every change of the core's copy is one recent snapshot

  logic [65:0] cfg_tuple;
  logic [65:0] cfg_previous;
  bit          cfg_seen = 1'b0;
  bit          reset_acted = 1'b0;
  int          snapshot_changes = 0;

  assign cfg_tuple = {cfg_last_row, cfg_first_row, cfg_ctu_count, cfg_rate, cfg_lambda};

  function automatic bit recent_snapshot(logic [65:0] tuple, real window);
    for (int i = history_time.size() - 1; i >= 0; i--) begin
      real valid_until;
      valid_until = (i == history_time.size() - 1) ? $realtime : history_time[i + 1];
      if (valid_until < $realtime - window) begin
        return 1'b0;
      end
      if (history_tuple[i] == tuple) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    #0.01;
    if (cfg_loaded === 1'b1 && reset_acted) begin
      if (!cfg_seen || cfg_tuple !== cfg_previous) begin
        snapshot_changes++;
        if (!recent_snapshot(cfg_tuple, ROUND_NS + 10.0)) begin
          fail($sformatf("core loaded 0x%017h, not a recent register snapshot", cfg_tuple));
        end
      end
      cfg_previous = cfg_tuple;
      cfg_seen = 1'b1;
    end
    if (rst === 1'b1) begin
      cfg_seen = 1'b0;
      reset_acted = 1'b1;
    end
  end

  // Limit monitor: a ROW_NEXT write that reaches the core with the count
  // unchanged met the fabric's limit of three writes ahead
  bit         limit_armed = 1'b0;
  logic [1:0] limit_count;
  logic [1:0] limit_value;

  always @(posedge clk) begin
    #0.01;
    if (limit_armed && cfg_loaded === 1'b1 && cfg_row_count === limit_count &&
        {cfg_last_row, cfg_first_row} === limit_value) begin
      limit_armed = 1'b0;
    end
  end

  // reference reset on the first edge with hresetn low
  always @(posedge hclk) begin
    if (!hresetn && ref_tuple != RESET_TUPLE) begin
      ref_tuple = RESET_TUPLE;
      record_tuple();
    end
    if (!hresetn) begin
      ref_pending = ref_restart;
    end
  end

  // Resets

  task automatic check_core_copy(string where);
    checks++;
    if (cfg_loaded !== 1'b1) begin
      fail($sformatf("%s: cfg_loaded is %b", where, cfg_loaded));
    end
    if (cfg_tuple !== ref_tuple) begin
      fail($sformatf("%s: core copy 0x%017h, registers 0x%017h", where, cfg_tuple, ref_tuple));
    end
  endtask

  task automatic core_reset(int cycles);
    // assert away from a clock edge
    @(posedge clk);
    #(0.05 + 0.9 * $urandom_range(0, 100) / 100.0);
    rst_n = 1'b0;
    ref_restart = 1'b1;
    @(posedge clk);
    #0.01;
    checks++;
    if (rst !== 1'b0) begin
      fail("rst rose on the first edge after rst_n fell");
    end
    @(posedge clk);
    #0.01;
    if (rst !== 1'b1) begin
      fail("rst not high on the second edge after rst_n fell");
    end
    @(posedge clk);
    #0.01;
    if (cfg_loaded !== 1'b0) begin
      fail("cfg_loaded not cleared on the first edge of reset");
    end
    repeat (cycles - 3) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    @(posedge clk);
    #0.01;
    if (rst !== 1'b1) begin
      fail("rst fell on the first edge after rst_n rose");
    end
    @(posedge clk);
    #0.01;
    if (rst !== 1'b0) begin
      fail("rst not low on the second edge after rst_n rose");
    end
  endtask

  task automatic ahb_reset(int cycles);
    @(posedge hclk);
    #(0.05 + 1.9 * $urandom_range(0, 100) / 100.0);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  task automatic settle_and_check(string where);
    logic [31:0] status;
    #(2.0 * ROUND_NS);
    check_core_copy(where);
    ahb_read(12'h018, status);
    if (status[2:0] !== {2'b10, ref_pending}) begin
      fail($sformatf("%s: STATUS 0x%0h after reset, expected 0x%0h", where, status, {2'b10, ref_pending}));
    end
  endtask

  // Test sequences

  task automatic test_registers();
    logic [31:0] value;
    $display("fabric: reset values and ID");
    ahb_read(12'h000, value);
    ahb_read(12'h004, value);
    ahb_read(12'h008, value);
    ahb_read(12'h00C, value);
    ahb_read(12'h010, value);
    ahb_read(12'h014, value);
    ahb_read(12'h018, value);
    ahb_read(12'h01C, value);
    ahb_read(12'h100, value);

    $display("fabric: read-only and unmapped writes are ignored");
    ahb_write(12'h000, 32'hFFFF_FFFF);
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h01C, 32'h1234_5678);
    ahb_write(12'h804, 32'h0000_FFFF);
    ahb_read(12'h000, value);
    ahb_read(12'h004, value);
    ahb_read(12'h01C, value);
  endtask

  task automatic test_back_to_back();
    logic [11:0] addr;
    $display("fabric: read after write, back to back");
    for (int round = 0; round < 4; round++) begin
      for (int index = 1; index <= 5; index++) begin
        addr = 12'(index * 4);
        op_queue.push_back(make_op(OP_WRITE, addr, $urandom()));
        op_queue.push_back(make_op(OP_READ, addr, 32'd0));
        op_queue.push_back(make_op(OP_WRITE, addr, $urandom()));
        op_queue.push_back(make_op(OP_WRITE, addr, $urandom()));
        op_queue.push_back(make_op(OP_READ, addr, 32'd0));
        op_queue.push_back(make_op(OP_READ, 12'h018, 32'd0));
      end
    end
    ahb_drain();
  endtask

  task automatic test_random_traffic(int count);
    op_t op;
    $display("fabric: %0d random transfers with IDLE, BUSY and other slaves", count);
    for (int i = 0; i < count; i++) begin
      int pick;
      pick = $urandom_range(0, 99);
      op = make_op(OP_IDLE, 12'(4 * $urandom_range(0, 8)), $urandom());
      if ($urandom_range(0, 9) == 0) begin
        op.addr = 12'($urandom()) & 12'hFFC;
      end
      if (pick < 35) begin
        op.kind = OP_WRITE;
      end
      else if (pick < 70) begin
        op.kind = OP_READ;
      end
      else if (pick < 80) begin
        op.kind = OP_IDLE;
        op.sel = 1'($urandom());
      end
      else if (pick < 85) begin
        op.kind = OP_BUSY;
      end
      else begin
        op.kind = OP_OTHER;
        op.sel = 1'b0;
        op.waits = 2'($urandom_range(0, 3));
      end
      op_queue.push_back(op);
    end
    ahb_drain();
  endtask

  task automatic test_crossing(int count);
    $display("fabric: %0d writes reach the core within %0.0f ns", count, ROUND_NS);
    for (int i = 0; i < count; i++) begin
      logic [11:0] addr;
      addr = 12'(4 * $urandom_range(1, 5));
      #($urandom_range(0, 300) / 100.0);
      ahb_write(addr, $urandom());
      #(ROUND_NS);
      check_core_copy("after write");
    end
  endtask

  // wait for the take to come back to the fabric
  task automatic take_settles();
    #(2.0 * ROUND_NS);
    ref_pending = 1'b0;
    ref_restart = 1'b0;
  endtask

  task automatic test_row_settings();
    logic [31:0] status;
    bit started;
    $display("fabric: ROW_NEXT pending and taken");

    // first row after reset takes the held setting
    ahb_read(12'h018, status);
    row_start(started);
    if (!started) begin
      fail("first row after reset did not start");
    end
    if ({taken_last_row, taken_first_row} !== ref_tuple[65:64]) begin
      fail("first row took the wrong setting");
    end
    take_settles();
    ahb_read(12'h018, status);

    // a later row waits for a write
    row_start(started);
    if (started) begin
      fail("row started without a ROW_NEXT write");
    end

    // two writes stay pending, the later one applies
    ahb_write(12'h014, 32'h1);
    ahb_read(12'h018, status);
    ahb_write(12'h014, 32'h2);
    ahb_read(12'h018, status);
    #(ROUND_NS);
    row_start(started);
    if (!started || {taken_last_row, taken_first_row} !== 2'b10) begin
      fail("row did not take the second of two ROW_NEXT writes");
    end
    take_settles();
    ahb_read(12'h018, status);

    // a write read back at once shows pending
    ahb_write(12'h014, 32'h0);
    ahb_read(12'h018, status);
    #(ROUND_NS);
    row_start(started);
    if (!started || {taken_last_row, taken_first_row} !== 2'b00) begin
      fail("row did not take ROW_NEXT 0");
    end
    take_settles();
    ahb_read(12'h018, status);

    // a write right behind a take stays pending for the next row
    ahb_write(12'h014, 32'h1);
    #(ROUND_NS);
    row_start(started);
    ahb_write(12'h014, 32'h2);
    if (!started || {taken_last_row, taken_first_row} !== 2'b01) begin
      fail("row did not take the ROW_NEXT written before its start");
    end
    #(2.0 * ROUND_NS);
    ahb_read(12'h018, status);
    row_start(started);
    if (!started || {taken_last_row, taken_first_row} !== 2'b10) begin
      fail("row did not take the ROW_NEXT written behind the previous take");
    end
    take_settles();
    ahb_read(12'h018, status);
  endtask

  // Held writes

  task automatic expect_row(string where, logic [1:0] value);
    bit started;
    row_start(started);
    if (!started || {taken_last_row, taken_first_row} !== value) begin
      fail($sformatf("%s: row took ROW_NEXT %b with started %b, expected %b", where,
                     {taken_last_row, taken_first_row}, started, value));
    end
  endtask

  task automatic expect_pending(string where);
    logic [31:0] status;
    ahb_read(12'h018, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("%s: STATUS 0x%0h, ROW_NEXT write neither taken by a row nor pending", where, status));
    end
  endtask

  task automatic expect_settled(string where);
    logic [31:0] status;
    bit started;
    take_settles();
    ahb_read(12'h018, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("%s: STATUS 0x%0h still pending after the row took every write", where, status));
    end
    row_start(started);
    if (started) begin
      fail($sformatf("%s: a second row started on writes already taken", where));
    end
  endtask

  // write ROW_NEXT and watch for it at the given count
  task automatic limit_write(logic [1:0] value, logic [1:0] count);
    limit_count = count;
    limit_value = value;
    limit_armed = 1'b1;
    ahb_write(12'h014, {30'd0, value});
  endtask

  // start a row and write ROW_NEXT a few ns behind its take
  bit row_start_done;

  task automatic row_with_write_behind(logic [1:0] value, output bit started);
    int takes;
    takes = row_takes;
    row_start_done = 1'b0;
    fork
      begin
        // take at a random point of the snapshot round
        row_spacing();
        #($urandom_range(0, 1600) / 100.0);
        row_start(started);
        row_start_done = 1'b1;
      end
      begin
        while (row_takes == takes && !row_start_done) begin
          @(posedge clk);
          #0.01;
        end
        #($urandom_range(0, 600) / 100.0);
        limit_write(value, cfg_row_count);
      end
    join
  endtask

  // A row takes three counted writes, or those and a fourth held at the
  // limit, and a write may follow its take before the round returns. The
  // fourth write and the one behind the take change the value, so the limit
  // monitor matches no snapshot from before them.
  task automatic test_writes_behind_take(int writes, bit behind, int count);
    int behind_limits;
    int behind_trials;
    behind_limits = 0;
    behind_trials = 0;
    if (behind) begin
      $display("fabric: %0d writes behind a row that took %0d writes", count, writes);
    end
    else begin
      $display("fabric: %0d rows that took %0d writes", count, writes);
    end

    // Whether a write behind the take meets the limit depends on the phase
    // of the snapshot round, so trials go on, up to four times the count,
    // until one has.
    for (int i = 0; i < count || (behind && behind_limits == 0 && i < 4 * count); i++) begin
      string where;
      bit started;
      logic [1:0] start_count;
      logic [1:0] taken;
      logic [1:0] value;
      where = $sformatf("%0d writes, %0s %0d", writes, behind ? "write behind the take" : "no write behind", i);

      // write three counted values, then one at the limit
      start_count = cfg_row_count;
      for (int w = 0; w < 3; w++) begin
        ahb_write(12'h014, {30'd0, 2'($urandom())});
      end
      if (writes > 3) begin
        limit_write(ref_tuple[65:64] + 2'($urandom_range(1, 3)), start_count + 2'd3);
      end
      taken = ref_tuple[65:64];
      value = taken + 2'($urandom_range(1, 3));
      #(ROUND_NS);
      if (writes > 3 && limit_armed) begin
        fail($sformatf("%s: fourth write did not reach the core at count %0d", where, start_count + 2'd3));
      end
      limit_armed = 1'b0;

      if (!behind) begin
        expect_row(where, taken);
        expect_settled(where);
        continue;
      end

      // the write may find the taken count stale
      behind_trials++;
      row_with_write_behind(value, started);
      if (!started || {taken_last_row, taken_first_row} !== taken) begin
        fail($sformatf("%s: row took ROW_NEXT %b with started %b, expected %b", where,
                       {taken_last_row, taken_first_row}, started, taken));
      end
      #(2.0 * ROUND_NS);
      if (!limit_armed) begin
        behind_limits++;
      end
      limit_armed = 1'b0;
      expect_pending(where);
      expect_row(where, value);
      expect_settled(where);
    end

    if (behind) begin
      $display("fabric: %0d of %0d writes behind the take met the count limit", behind_limits, behind_trials);
      if (behind_limits == 0) begin
        fail($sformatf("no write behind the take met the count limit in %0d tries", behind_trials));
      end
    end
  endtask

  task automatic take_pending_row();
    logic [31:0] status;
    ahb_read(12'h018, status);
    if (status[0]) begin
      expect_row("pending row", ref_tuple[65:64]);
      take_settles();
    end
  endtask

  task automatic test_held_after_core_reset(int count);
    int behind_limits;
    int behind_trials;
    behind_limits = 0;
    behind_trials = 0;
    $display("fabric: %0d writes after a core reset, three writes ahead of its count", count);
    for (int i = 0; i < count || (behind_limits == 0 && i < 4 * count); i++) begin
      string where;
      bit started;
      logic [1:0] taken;
      logic [1:0] value;
      where = $sformatf("write after core reset %0d", i);

      // bring the count to three, by rows or by pending writes
      if (i % 4 < 2) begin
        while (row_taken != 2'd3) begin
          ahb_write(12'h014, {30'd0, 2'($urandom())});
          #(ROUND_NS);
          expect_row(where, ref_tuple[65:64]);
          take_settles();
        end
      end
      else begin
        repeat (2'd3 - row_taken) begin
          ahb_write(12'h014, {30'd0, 2'($urandom())});
        end
        #(ROUND_NS);
      end

      // let the core's count of 0 reach the fabric
      core_reset(4 + $urandom_range(0, 8));
      ref_pending = 1'b1;
      #(2.0 * ROUND_NS);
      if (cfg_row_count !== 2'd3) begin
        fail($sformatf("%s: count %0d after the core reset, expected 3", where, cfg_row_count));
      end

      taken = ref_tuple[65:64];
      value = taken + 2'($urandom_range(1, 3));
      if (i % 2 == 0) begin
        // the first row takes the held write
        limit_write(value, 2'd3);
        #(ROUND_NS);
        if (limit_armed) begin
          fail($sformatf("%s: write three ahead of the core's count did not reach it at count 3", where));
        end
        limit_armed = 1'b0;
        expect_row(where, value);
        expect_settled(where);
      end
      else begin
        // the write follows the first row's take
        behind_trials++;
        row_with_write_behind(value, started);
        if (!started || {taken_last_row, taken_first_row} !== taken) begin
          fail($sformatf("%s: first row took ROW_NEXT %b with started %b, expected %b", where,
                         {taken_last_row, taken_first_row}, started, taken));
        end
        #(2.0 * ROUND_NS);
        if (!limit_armed) begin
          behind_limits++;
        end
        limit_armed = 1'b0;
        ref_restart = 1'b0;
        expect_pending(where);
        expect_row(where, value);
        expect_settled(where);
      end
    end

    $display("fabric: %0d of %0d writes behind the first row's take met the count limit", behind_limits, behind_trials);
    if (behind_limits == 0) begin
      fail("no write behind the first row's take met the count limit");
    end
  endtask

  // A write lands near a row's take, before or after it, and the value that
  // the row took shows whether its snapshot held the write.
  task automatic test_write_racing_take(int writes, int count);
    int taken_writes;
    taken_writes = 0;
    $display("fabric: %0d writes racing the take of a row behind %0d writes", count, writes);
    for (int i = 0; i < count; i++) begin
      string where;
      bit started;
      logic [1:0] earlier;
      logic [1:0] value;
      logic [1:0] row_value;
      where = $sformatf("%0d writes, write racing the take %0d", writes, i);

      // write three counted values and any held ones
      for (int w = 0; w < writes; w++) begin
        ahb_write(12'h014, {30'd0, 2'($urandom())});
      end
      #(ROUND_NS);
      earlier = ref_tuple[65:64];
      value = earlier + 2'($urandom_range(1, 3));

      // write from 40 ns before the take to 24 ns after it
      row_spacing();
      fork
        begin
          #($urandom_range(0, 4000) / 100.0);
          row_start(started);
        end
        begin
          #($urandom_range(0, 2400) / 100.0);
          ahb_write(12'h014, {30'd0, value});
        end
      join

      row_value = {taken_last_row, taken_first_row};
      if (!started || (row_value !== earlier && row_value !== value)) begin
        fail($sformatf("%s: row took ROW_NEXT %b with started %b, expected %b or %b", where,
                       row_value, started, earlier, value));
      end

      // a write that missed the row waits for the next
      if (row_value === value) begin
        taken_writes++;
      end
      else begin
        #(2.0 * ROUND_NS);
        expect_pending(where);
        expect_row(where, value);
      end
      expect_settled(where);
    end
    $display("fabric: %0d of %0d racing writes taken by their row", taken_writes, count);
  endtask

  // After hresetn alone, a row waits for a new ROW_NEXT write
  task automatic take_next_row(string where);
    bit started;
    if (ref_restart) begin
      take_first_row(where);
      return;
    end
    row_start(started);
    if (started) begin
      fail($sformatf("%s: row started with no ROW_NEXT written since hresetn", where));
    end
    ahb_write(12'h014, {30'd0, 2'($urandom())});
    #(ROUND_NS);
    row_start(started);
    if (!started || {taken_last_row, taken_first_row} !== ref_tuple[65:64]) begin
      fail($sformatf("%s: row took ROW_NEXT %b with started %b, register holds %b", where,
                     {taken_last_row, taken_first_row}, started, ref_tuple[65:64]));
    end
    take_settles();
  endtask

  task automatic take_first_row(string where);
    bit started;
    row_start(started);
    if (!started) begin
      fail($sformatf("%s: first row after reset did not start", where));
    end
    if ({taken_last_row, taken_first_row} !== ref_tuple[65:64]) begin
      fail($sformatf("%s: row took ROW_NEXT %b, register holds %b", where, {taken_last_row, taken_first_row}, ref_tuple[65:64]));
    end
    take_settles();
  endtask

  task automatic test_core_in_reset();
    logic [31:0] status;
    $display("fabric: STATUS while the core is in reset");
    status_checked = 1'b0;
    fork
      core_reset(40);
      begin
        #20;
        ahb_read(12'h018, status);
        if (status[1] !== 1'b1 || status[2] !== 1'b0) begin
          fail($sformatf("STATUS 0x%0h during core reset", status));
        end
      end
    join
    status_checked = 1'b1;
    ref_pending = 1'b1;
    settle_and_check("long core reset");
    take_first_row("long core reset");
  endtask

  task automatic test_first_cycle_after_ahb_reset();
    logic [31:0] value;
    $display("fabric: transfer in the first cycle after hresetn");

    // the master drives the write on the release edge
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    @(posedge hclk);
    #0.1;
    op_queue.push_back(make_op(OP_WRITE, 12'h004, 32'h0000_BEEF));
    op_queue.push_back(make_op(OP_READ, 12'h004, 32'd0));
    op_queue.push_back(make_op(OP_READ, 12'h008, 32'd0));
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb_drain();
    settle_and_check("first cycle after hresetn");
    take_next_row("first cycle after hresetn");
    ahb_read(12'h004, value);
    if (value !== 32'h0000_BEEF) begin
      fail("write in the first cycle after hresetn was lost");
    end
  endtask

  task automatic test_reset_sweep();
    $display("fabric: resets swept over a configuration round");
    for (int mode = 0; mode < 3; mode++) begin
      for (int step = 0; step < 32; step++) begin
        logic [11:0] addr;
        addr = 12'(4 * $urandom_range(1, 5));
        ahb_write(addr, $urandom());
        #(0.5 * step);
        case (mode)
          0: core_reset(4);
          1: ahb_reset(2);
          default: begin
            fork
              core_reset(4 + $urandom_range(0, 4));
              begin
                #($urandom_range(0, 600) / 100.0);
                ahb_reset(2 + $urandom_range(0, 2));
              end
            join
          end
        endcase
        if (mode != 1) begin
          ref_pending = 1'b1;
        end
        settle_and_check($sformatf("reset mode %0d step %0d", mode, step));
        take_next_row($sformatf("reset mode %0d step %0d", mode, step));
      end
      $display("fabric: reset mode %0d swept, %0d snapshot loads so far", mode, snapshot_changes);
    end
  endtask

  // watchdog
  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    record_tuple();

    $display("fabric: both resets");
    #10;
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #4.1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(2.0 * ROUND_NS);
    check_core_copy("after both resets");

    test_registers();
    test_row_settings();
    test_writes_behind_take(3, 1'b1, 12);
    test_writes_behind_take(4, 1'b0, 4);
    test_held_after_core_reset(8);
    test_write_racing_take(3, 16);
    test_write_racing_take(4, 16);
    test_back_to_back();
    test_random_traffic(600);
    test_crossing(30);
    test_core_in_reset();
    test_first_cycle_after_ahb_reset();
    test_reset_sweep();
    test_random_traffic(200);

    // a write behind a row that took a held write
    if ($test$plusargs("held_behind_take")) begin
      take_pending_row();
      test_writes_behind_take(4, 1'b1, 8);
    end

    $display("fabric: %0d checks, %0d snapshot loads, %0d errors", checks, snapshot_changes, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
