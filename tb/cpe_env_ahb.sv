// cpe bench AHB-Lite master and checker

`timescale 1ns / 1ps

module cpe_env_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  import cpe_env_pkg::*;

  string label = "ahb";

  ahb_op_t queue[$];
  ahb_op_t address_op;
  ahb_op_t data_op;
  bit      address_busy = 0;
  bit      data_busy = 0;
  bit      in_reset = 0;
  int      other_wait = 0;

  int unsigned next_id = 1;
  int unsigned completed_id = 0;
  logic [31:0] result_data[int unsigned];
  bit          result_lost[int unsigned];
  int          result_edge[int unsigned];
  int          edges_high = 0;

  // register model
  logic [31:0] reg_lambda;
  logic [31:0] reg_rate_lo;
  logic [31:0] reg_rate_hi;
  logic [31:0] reg_ctu_count;
  logic [31:0] reg_row_next;
  int unsigned row_next_writes = 0;

  // background traffic
  bit background = 0;
  int reads_checked = 0;

  // bus ready, with another slave's wait states
  logic other_phase = 0;
  logic other_ready = 1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    set_reset_values();
  end

  function automatic void set_reset_values();
    reg_lambda = 32'h00000100;
    reg_rate_lo = 32'h44423332;
    reg_rate_hi = 32'h00000055;
    reg_ctu_count = 32'h00000078;
    reg_row_next = 32'h00000003;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    return address[11:5] == 0 && address[1:0] == 0 && address[4:2] <= 3'd6;
  endfunction

  function automatic logic [31:0] model_value(logic [11:0] address);
    case (address)
      REG_ID:        return ID_VALUE;
      REG_LAMBDA:    return reg_lambda;
      REG_RATE_LO:   return reg_rate_lo;
      REG_RATE_HI:   return reg_rate_hi;
      REG_CTU_COUNT: return reg_ctu_count;
      REG_ROW_NEXT:  return reg_row_next;
      default:       return 32'h0;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID:        return "ID";
      REG_LAMBDA:    return "LAMBDA";
      REG_RATE_LO:   return "RATE_LO";
      REG_RATE_HI:   return "RATE_HI";
      REG_CTU_COUNT: return "CTU_COUNT";
      REG_ROW_NEXT:  return "ROW_NEXT";
      REG_STATUS:    return "STATUS";
      default:       return $sformatf("unmapped 0x%03h", address);
    endcase
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_LAMBDA:    reg_lambda = data & 32'h0000ffff;
      REG_RATE_LO:   reg_rate_lo = data;
      REG_RATE_HI:   reg_rate_hi = data & 32'h000000ff;
      REG_CTU_COUNT: reg_ctu_count = data & 32'h000000ff;
      REG_ROW_NEXT: begin
        reg_row_next = data & 32'h00000003;
        row_next_writes++;
      end
      default: ;
    endcase
  endfunction

  function automatic void finish_op(ahb_op_t op, logic [31:0] data, bit lost);
    result_data[op.id] = data;
    result_lost[op.id] = lost;
    result_edge[op.id] = edges_high;
    completed_id = op.id;
  endfunction

  // check a read against the model
  function automatic void check_read(ahb_op_t op, logic [31:0] data);
    logic [31:0] expected;
    reads_checked++;
    if (op.addr == REG_STATUS) begin
      if (data[31:3] != 0)
        fail($sformatf("%s STATUS unused bits read 0x%08h", label, data));
      return;
    end
    expected = model_value(op.addr);
    if (data !== expected)
      fail($sformatf("%s read %s got 0x%08h expected 0x%08h", label, register_name(op.addr), data, expected));
  endfunction

  // master and register model
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (!in_reset) begin
        if (data_busy) finish_op(data_op, 32'h0, 1'b1);
        if (address_busy) finish_op(address_op, 32'h0, 1'b1);
        data_busy = 0;
        address_busy = 0;
      end
      in_reset = 1;
      edges_high = 0;
      set_reset_values();
      other_wait = 0;
      if (!address_busy && queue.size() > 0) begin
        address_op = queue.pop_front();
        address_busy = 1;
      end
    end else begin
      in_reset = 0;
      edges_high++;
      if (ahb_hready) begin
        if (data_busy) begin
          if (data_op.kind == OP_READ) begin
            if (data_op.sel) check_read(data_op, ahb_hrdata);
            finish_op(data_op, ahb_hrdata, 1'b0);
          end else begin
            if (data_op.kind == OP_WRITE && data_op.sel) model_write(data_op.addr, data_op.data);
            finish_op(data_op, 32'h0, 1'b0);
          end
        end
        data_busy = 0;
        other_wait = 0;
        if (address_busy) begin
          if (address_op.kind == OP_IDLE || address_op.kind == OP_BUSY) begin
            finish_op(address_op, 32'h0, 1'b0);
          end else begin
            data_op = address_op;
            data_busy = 1;
            if (address_op.kind == OP_OTHER) other_wait = int'(address_op.waits);
          end
        end
        address_busy = 0;
        if (queue.size() > 0) begin
          address_op = queue.pop_front();
          address_busy = 1;
        end
      end else if (other_wait > 0) begin
        other_wait--;
      end
    end

    // address phase
    if (address_busy && address_op.kind != OP_IDLE) begin
      ahb_hsel   <= address_op.sel;
      ahb_haddr  <= address_op.addr;
      ahb_htrans <= (address_op.kind == OP_BUSY) ? HTRANS_BUSY : address_op.burst ? HTRANS_SEQ : HTRANS_NONSEQ;
      ahb_hwrite <= (address_op.kind == OP_WRITE);
      ahb_hsize  <= address_op.size;
    end else begin
      // idle cycles carry junk
      ahb_hsel   <= random32() % 2 == 0;
      ahb_haddr  <= 12'(random32() % 8) << 2;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= random32() % 2 == 0;
      ahb_hsize  <= 3'd2;
    end

    // data phase
    if (data_busy && data_op.kind == OP_WRITE) ahb_hwdata <= data_op.data;
    else if (!(data_busy && !ahb_hready)) ahb_hwdata <= random32();
    other_phase <= data_busy && data_op.kind == OP_OTHER;
    other_ready <= other_wait == 0;
  end

  // slave responses, master stability
  logic        last_stalled = 0;
  logic        last_hsel;
  logic [11:0] last_haddr;
  logic [1:0]  last_htrans;
  logic        last_hwrite;
  logic [2:0]  last_hsize;
  logic [31:0] last_hwdata;
  logic        last_write_data;
  bit          burst_open = 0;

  // Judge the slave only after its first reset edge, since its flops
  // start random in gate-level runs.
  bit checking = 0;

  always @(posedge hclk) begin
    if (checking) begin
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("%s HREADYOUT low at %0t", label, $realtime));
      if (ahb_hresp !== 1'b0)
        fail($sformatf("%s HRESP not OKAY at %0t", label, $realtime));
    end
    if (hresetn && last_stalled) begin
      if (last_htrans[1] &&
          {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize} !=
          {last_hsel, last_haddr, last_htrans, last_hwrite, last_hsize})
        fail($sformatf("%s address phase changed while stalled at %0t", label, $realtime));
      if (last_write_data && ahb_hwdata != last_hwdata)
        fail($sformatf("%s write data changed while stalled at %0t", label, $realtime));
    end
    if (hresetn && ahb_htrans[0] && !burst_open)
      fail($sformatf("%s master drove HTRANS %0d outside a burst", label, ahb_htrans));
    if (hresetn && ahb_hready && ahb_htrans != HTRANS_IDLE) burst_open = ahb_htrans[1] || burst_open;
    if (hresetn && ahb_hready && ahb_htrans == HTRANS_IDLE) burst_open = 0;
    last_stalled    = hresetn && !ahb_hready;
    last_hsel       = ahb_hsel;
    last_haddr      = ahb_haddr;
    last_htrans     = ahb_htrans;
    last_hwrite     = ahb_hwrite;
    last_hsize      = ahb_hsize;
    last_hwdata     = ahb_hwdata;
    last_write_data = data_busy && data_op.kind == OP_WRITE;
    if (!hresetn) checking = 1;
  end

  // random traffic that keeps the configuration
  always @(posedge hclk) begin
    if (background && hresetn && queue.size() == 0 && !address_busy && !data_busy) begin
      ahb_op_t op;
      int pick;
      pick = random_range(0, 9);
      op = '0;
      op.size = 3'd2;
      op.sel = 1'b1;
      op.id = next_id++;
      if (pick <= 3) begin
        op.kind = OP_READ;
        op.addr = 12'(random_range(0, 7)) << 2;
      end else if (pick == 4) begin
        op.kind = OP_READ;
        op.addr = 12'(random_range(8, 1023)) << 2;
      end else if (pick == 5) begin
        logic [11:0] address;
        address = 12'(random_range(0, 4)) << 2;
        op.kind = OP_WRITE;
        op.addr = address;
        op.data = model_value(address);
        op.size = 3'(random_range(0, 2));
        if (address == REG_ID) op.data = random32();
      end else if (pick == 6) begin
        op.kind = OP_WRITE;
        op.addr = chance(50) ? REG_STATUS : 12'(random_range(7, 1023)) << 2;
        op.data = random32();
      end else if (pick == 7) begin
        op.kind = OP_OTHER;
        op.sel = 1'b0;
        op.addr = 12'(random32());
        op.waits = 4'(random_range(0, 3));
      end else begin
        op.kind = OP_IDLE;
      end
      queue.push_back(op);
    end
  end

  // queue one operation
  function automatic int unsigned push(logic [2:0] kind, logic [11:0] address, logic [31:0] data);
    ahb_op_t op;
    op = '0;
    op.kind = kind;
    op.sel = (kind != OP_OTHER);
    op.addr = address;
    op.data = data;
    op.size = 3'd2;
    op.id = next_id++;
    queue.push_back(op);
    return op.id;
  endfunction

  function automatic int unsigned push_op(ahb_op_t op);
    op.id = next_id++;
    queue.push_back(op);
    return op.id;
  endfunction

  task automatic wait_op(int unsigned id);
    while (completed_id < id) @(posedge hclk);
  endtask

  function automatic void forget(int unsigned id);
    result_data.delete(id);
    result_lost.delete(id);
    result_edge.delete(id);
  endfunction

  task automatic write(logic [11:0] address, logic [31:0] data);
    int unsigned id = push(OP_WRITE, address, data);
    wait_op(id);
    if (result_lost[id]) fail($sformatf("%s write of %s lost", label, register_name(address)));
    forget(id);
  endtask

  // read, again after a reset cut it
  task automatic read(logic [11:0] address, output logic [31:0] data);
    int unsigned id;
    do begin
      while (!hresetn) @(posedge hclk);
      id = push(OP_READ, address, 32'h0);
      wait_op(id);
      data = result_data[id];
      if (result_lost[id]) begin
        forget(id);
        id = 0;
      end
    end while (id == 0);
    forget(id);
  endtask

  task automatic idle(int cycles);
    int unsigned id = 0;
    repeat (cycles) id = push(OP_IDLE, 12'h0, 32'h0);
    if (id != 0) wait_op(id);
    for (int unsigned i = id - cycles + 1; i <= id; i++) forget(i);
  endtask

  // Drop what the slave has not accepted. Call it only while hresetn is
  // low, or a transfer in flight is lost from the model.
  function automatic void flush();
    foreach (queue[i]) finish_op(queue[i], 32'h0, 1'b1);
    queue.delete();
    if (address_busy) finish_op(address_op, 32'h0, 1'b1);
    address_busy = 0;
  endfunction

  task automatic stop_background();
    background = 0;
    while (queue.size() > 0 || address_busy || data_busy) @(posedge hclk);
  endtask

  task automatic poll_status(int bit_index, logic value, int max_reads, string what);
    logic [31:0] status;
    for (int i = 0; i < max_reads; i++) begin
      read(REG_STATUS, status);
      if (status[bit_index] == value) return;
    end
    fail($sformatf("%s STATUS[%0d] did not read %0d %s", label, bit_index, value, what));
  endtask

  // Write every register and read it back, for the pair's bench. Each
  // ROW_NEXT value is written once in the first four rounds.
  task automatic register_sweep(int rounds);
    logic [31:0] masks[5] = '{32'h0000ffff, 32'hffffffff, 32'h000000ff, 32'h000000ff, 32'h00000003};
    logic [31:0] value;
    int unsigned id;
    for (int round = 0; round < rounds; round++) begin
      for (int i = 0; i < 5; i++) begin
        value = random32() & masks[i];
        if (i == 4 && round < 4) value = 32'(round);
        id = push(OP_WRITE, 12'(4 * (i + 1)), value);
        if (round % 2 == 1) id = push(OP_IDLE, 12'h0, 32'h0);
        id = push(OP_READ, 12'(4 * (i + 1)), 32'h0);
      end
      for (int i = 0; i < 7; i++) id = push(OP_READ, 12'(4 * i), 32'h0);
      wait_op(id);
    end

    // read-only and unmapped addresses
    id = push(OP_WRITE, REG_ID, random32());
    id = push(OP_WRITE, REG_STATUS, 32'hffffffff);
    id = push(OP_WRITE, 12'(random_range(8, 1023)) << 2, random32());
    for (int i = 0; i < 8; i++) id = push(OP_READ, 12'(4 * i), 32'h0);
    wait_op(id);
  endtask

  // Reload the region settings as soon as hresetn lets go, for the pair's
  // bench, and check STATUS[0]. ROW_NEXT is not written. The reset cancels
  // a write that no row has taken, so a later row would wait for one.
  task automatic reload(logic [31:0] lambda, logic [31:0] rate_lo, logic [31:0] rate_hi,
                        logic [31:0] ctu_count, bit pending);
    int unsigned first;
    int unsigned id;
    while (!in_reset) @(posedge hclk);
    flush();
    first = push(OP_WRITE, REG_LAMBDA, lambda);
    id = push(OP_WRITE, REG_RATE_LO, rate_lo);
    id = push(OP_WRITE, REG_RATE_HI, rate_hi);
    id = push(OP_WRITE, REG_CTU_COUNT, ctu_count);
    for (int i = 0; i < 7; i++) id = push(OP_READ, 12'(4 * i), 32'h0);
    wait_op(id);
    if (!result_lost[id] && result_data[id][0] != pending)
      fail($sformatf("%s STATUS reads 0x%0h after hresetn, expected STATUS[0] %0d", label, result_data[id], pending));
    for (int unsigned i = first; i <= id; i++) begin
      if (result_lost[i]) fail($sformatf("%s transfer %0d after hresetn was lost", label, i - first));
      forget(i);
    end
  endtask

endmodule
