// AHB-Lite register slave

module cpe_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  input  logic        core_reset_hclk,
  input  logic        cfg_loaded_hclk,
  input  logic        capture,
  input  logic [1:0]  taken_count,
  input  logic        taken_fresh,

  output logic [15:0] lambda,
  output logic [39:0] rate,
  output logic [7:0]  ctu_count,
  output logic [1:0]  row_next,
  output logic [1:0]  row_count,
  output logic        row_align
);

  localparam logic [31:0] ID_VALUE = 32'h43504501;

  localparam logic [2:0] INDEX_ID        = 3'd0;
  localparam logic [2:0] INDEX_LAMBDA    = 3'd1;
  localparam logic [2:0] INDEX_RATE_LO   = 3'd2;
  localparam logic [2:0] INDEX_RATE_HI   = 3'd3;
  localparam logic [2:0] INDEX_CTU_COUNT = 3'd4;
  localparam logic [2:0] INDEX_ROW_NEXT  = 3'd5;
  localparam logic [2:0] INDEX_STATUS    = 3'd6;

  logic        address_phase;
  logic        in_map;
  logic [2:0]  index;

  logic        write_lambda;
  logic        write_rate_lo;
  logic        write_rate_hi;
  logic        write_ctu_count;
  logic        write_row_next;

  logic [15:0] lambda_next;
  logic [39:0] rate_next;
  logic [7:0]  ctu_count_next;
  logic [1:0]  row_next_next;
  logic [31:0] read_value;

  // zero wait states, always OKAY
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // address phase decode
  assign address_phase = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign in_map = (ahb_haddr[11:5] == 7'd0);
  assign index = ahb_haddr[4:2];

  // write selects for the data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_lambda <= 1'b0;
      write_rate_lo <= 1'b0;
      write_rate_hi <= 1'b0;
      write_ctu_count <= 1'b0;
      write_row_next <= 1'b0;
    end
    else begin
      write_lambda <= address_phase && ahb_hwrite && in_map && index == INDEX_LAMBDA;
      write_rate_lo <= address_phase && ahb_hwrite && in_map && index == INDEX_RATE_LO;
      write_rate_hi <= address_phase && ahb_hwrite && in_map && index == INDEX_RATE_HI;
      write_ctu_count <= address_phase && ahb_hwrite && in_map && index == INDEX_CTU_COUNT;
      write_row_next <= address_phase && ahb_hwrite && in_map && index == INDEX_ROW_NEXT;
    end
  end

  // register values after this data phase
  assign lambda_next = write_lambda ? ahb_hwdata[15:0] : lambda;
  assign rate_next[31:0] = write_rate_lo ? ahb_hwdata : rate[31:0];
  assign rate_next[39:32] = write_rate_hi ? ahb_hwdata[7:0] : rate[39:32];
  assign ctu_count_next = write_ctu_count ? ahb_hwdata[7:0] : ctu_count;
  assign row_next_next = write_row_next ? ahb_hwdata[1:0] : row_next;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lambda <= 16'h0100;
      rate <= 40'h55_4442_3332;
      ctu_count <= 8'h78;
      row_next <= 2'b11;
    end
    else begin
      lambda <= lambda_next;
      rate <= rate_next;
      ctu_count <= ctu_count_next;
      row_next <= row_next_next;
    end
  end

  // ROW_NEXT writes and the rows that took them
  // The fabric counts writes, and the core returns with each snapshot round
  // the count that its last row took. A write stays pending until a row
  // takes a snapshot that holds it, so a second write that misses a row's
  // snapshot is kept for the row after it.
  //
  // The count runs at most three ahead of the returned taken count, since
  // a fourth would wrap onto it. That copy trails a row start by up to two
  // rounds and reads 0 after a core reset until the first row starts, so a
  // write that would be the fourth is held, not dropped, and further writes
  // only change the values. While a write is held the count stays three
  // ahead, so STATUS[0] reads 1. Once the returned count moves, a row has
  // started.
  // A count returned by the third capture after the last held write or
  // later comes from a row whose snapshot held that write, and the held
  // write is taken. One returned earlier comes from an older snapshot, and
  // the held write is counted. Rows start at least 512 clk cycles apart, so
  // one row start moves the count within that window.
  typedef enum logic [1:0] {
    ALIGN_MASK,
    ALIGN_READ,
    COUNTING
  } align_state_t;

  align_state_t align_state;
  logic         align_write;
  logic [1:0]   row_writes;
  logic [1:0]   row_taken;
  logic         restart;
  logic         fresh_seen;
  logic         row_pending;
  logic         held;
  logic [1:0]   held_age;
  logic [1:0]   held_base;
  logic         held_resolve;
  logic         held_move;
  logic         held_left;
  logic         held_write;
  logic [1:0]   writes_base;
  logic [1:0]   taken_now;

  // follow the fabric reset
  // hresetn cancels every untaken write. The first snapshot after it masks
  // the core's pending test, and the second adopts the count that the core
  // returned while the first was loaded, plus one for any write since.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      align_state <= ALIGN_MASK;
      align_write <= 1'b0;
    end
    else if (align_state == ALIGN_MASK) begin
      align_write <= align_write | write_row_next;
      if (capture) begin
        align_state <= ALIGN_READ;
      end
    end
    else if (align_state == ALIGN_READ) begin
      align_write <= (align_write | write_row_next) & !capture;
      if (capture) begin
        align_state <= COUNTING;
      end
    end
  end

  // count writes against the taken count
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      row_writes <= 2'd0;
      row_taken <= 2'd0;
    end
    else if (align_state == ALIGN_READ) begin
      if (capture) begin
        row_writes <= taken_count + 2'(align_write | write_row_next);
        row_taken <= taken_count;
      end
    end
    else if (align_state == COUNTING) begin
      if (capture) begin
        row_taken <= taken_count;
      end
      if (write_row_next && !held_write) begin
        row_writes <= writes_base + 2'd1;
      end
      else begin
        row_writes <= writes_base;
      end
    end
  end

  // resolve the held write
  // held_age counts the captures since the last held write, up to 3. The
  // capture that sees the count move is one more.
  assign taken_now = capture ? taken_count : row_taken;
  assign held_resolve = capture && held && taken_count != held_base;
  assign held_move = held_resolve && held_age != 2'd2 && held_age != 2'd3;
  assign held_left = held && !held_resolve;
  assign writes_base = row_writes + 2'(held_move);
  assign held_write = held_left || writes_base + 2'd1 == taken_now;

  // hold a write at the limit
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      held <= 1'b0;
      held_age <= 2'd0;
      held_base <= 2'd0;
    end
    else if (align_state == COUNTING) begin
      if (write_row_next && held_write) begin
        held <= 1'b1;
        held_age <= 2'd0;
        if (!held_left) begin
          held_base <= taken_now;
        end
      end
      else begin
        held <= held_left;
        if (capture && held_age != 2'd3) begin
          held_age <= held_age + 2'd1;
        end
      end
    end
  end

  // snapshot fields
  assign row_align = align_state == ALIGN_MASK;
  assign row_count = (align_state == ALIGN_READ) ? taken_count : row_writes;

  // track the first row after a core reset
  // A round that the core answered before its reset can still arrive after
  // the synchronized reset, so the first row counts as started only once a
  // round has shown it not started and a later one started.
  always_ff @(posedge hclk) begin
    if (core_reset_hclk) begin
      restart <= 1'b1;
      fresh_seen <= 1'b0;
    end
    else if (capture && align_state != ALIGN_MASK) begin
      if (taken_fresh) begin
        fresh_seen <= 1'b1;
      end
      else if (fresh_seen) begin
        restart <= 1'b0;
      end
    end
  end

  // pending flag for STATUS
  assign row_pending = (align_state == COUNTING) ? row_writes != row_taken : align_write;

  // Read data is decoded from the values after the current data phase, so a
  // read right behind a write to the same register returns the new value.
  always_comb begin
    read_value = 32'd0;
    if (in_map) begin
      case (index)
        INDEX_ID:        read_value = ID_VALUE;
        INDEX_LAMBDA:    read_value = {16'd0, lambda_next};
        INDEX_RATE_LO:   read_value = rate_next[31:0];
        INDEX_RATE_HI:   read_value = {24'd0, rate_next[39:32]};
        INDEX_CTU_COUNT: read_value = {24'd0, ctu_count_next};
        INDEX_ROW_NEXT:  read_value = {30'd0, row_next_next};
        INDEX_STATUS:    read_value = {29'd0, cfg_loaded_hclk, core_reset_hclk,
                                           restart | core_reset_hclk | row_pending | write_row_next};
        default:         read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    ahb_hrdata <= read_value;
  end

endmodule
