// Block histogram and top two bins

module cpe_histogram (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_vote,
  input  logic [6:0]  in_bin,
  input  logic [12:0] in_weight,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [3:0]  in_block,
  input  logic        clear,
  input  logic [6:0]  clear_address,

  output logic        read_enable,
  output logic [6:0]  read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  output logic        result_valid,
  output logic [3:0]  result_block,
  output logic [6:0]  result_d1,
  output logic [6:0]  result_d2
);

  // A bin word holds the count in bits 18:0 and the number of the block
  // that wrote it in bits 22:19. The first block of each memory in a region
  // (0, or 3 and 4) covers every position. Each later block therefore finds
  // its bins rewritten by that first block, and no word of a first block
  // outlives the region. A word tagged with the block's number was written
  // by the block itself, so tags need clearing only after reset.

  // Request the bin word.
  assign read_enable = in_valid & in_vote;
  assign read_address = in_bin;

  // wait for the word
  logic        wait_valid;
  logic        wait_vote;
  logic [6:0]  wait_bin;
  logic [12:0] wait_weight;
  logic        wait_first;
  logic        wait_last;
  logic [3:0]  wait_block;

  // add the weight
  logic        add_valid;
  logic        add_vote;
  logic [6:0]  add_bin;
  logic [12:0] add_weight;
  logic        add_first;
  logic        add_last;
  logic [3:0]  add_block;
  logic [2:0]  add_match;
  logic        add_conflict;

  // store the sum and rank it
  logic        store_valid;
  logic        store_vote;
  logic [6:0]  store_bin;
  logic [18:0] store_sum;
  logic        store_first;
  logic        store_last;
  logic [3:0]  store_block;

  // sums written but not yet readable
  logic        late_vote;
  logic [6:0]  late_bin;
  logic [18:0] late_sum;
  logic [3:0]  late_block;
  logic [18:0] later_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      wait_vote <= 1'b0;
      add_valid <= 1'b0;
      add_vote <= 1'b0;
      store_valid <= 1'b0;
      store_vote <= 1'b0;
      late_vote <= 1'b0;
    end else begin
      wait_valid <= in_valid;
      wait_vote <= in_valid & in_vote;
      add_valid <= wait_valid;
      add_vote <= wait_vote;
      store_valid <= add_valid;
      store_vote <= add_vote;
      late_vote <= store_vote;
    end
  end

  // A read returns the word as it was three updates back, and undefined
  // data when it meets the write of the update three back. Mark the updates
  // of the same bin in that window, and of those the ones of the same block.
  always_ff @(posedge clk) begin
    wait_bin <= in_bin;
    wait_weight <= in_weight;
    wait_first <= in_first;
    wait_last <= in_last;
    wait_block <= in_block;

    add_bin <= wait_bin;
    add_weight <= wait_weight;
    add_first <= wait_first;
    add_last <= wait_last;
    add_block <= wait_block;
    add_match[0] <= wait_vote & add_vote & (wait_bin == add_bin) & (wait_block == add_block);
    add_match[1] <= wait_vote & store_vote & (wait_bin == store_bin) & (wait_block == store_block);
    add_match[2] <= wait_vote & late_vote & (wait_bin == late_bin) & (wait_block == late_block);
    add_conflict <= wait_vote & ((add_vote & (wait_bin == add_bin)) | (store_vote & (wait_bin == store_bin))
                                 | (late_vote & (wait_bin == late_bin)));

    late_bin <= store_bin;
    late_sum <= store_sum;
    late_block <= store_block;
    later_sum <= late_sum;
  end

  // Take the newest sum of this block in flight. An update of the block
  // before in the window means that this block has no count yet, and the
  // word read must not be used. Else take the stored count if the tag is
  // this block's.
  logic        tag_hit;
  logic [18:0] base;

  assign tag_hit = read_data[22:19] == add_block;

  always_comb begin
    if (add_match[0]) begin
      base = store_sum;
    end else if (add_match[1]) begin
      base = late_sum;
    end else if (add_match[2]) begin
      base = later_sum;
    end else if (tag_hit && !add_conflict) begin
      base = read_data[18:0];
    end else begin
      base = 19'd0;
    end
  end

  always_ff @(posedge clk) begin
    store_bin <= add_bin;
    store_sum <= base + 19'(add_weight);
    store_first <= add_first;
    store_last <= add_last;
    store_block <= add_block;
  end

  // Share the write port with the tag clear.
  assign write_enable = clear | store_vote;
  assign write_address = clear ? clear_address : store_bin;
  assign write_data = clear ? 64'd0 : {41'd0, store_block, store_sum};
  assign write_mask = {64{1'b1}};

  // Track the top two bins as counts rise. A block starts from empty bins,
  // where mode 50 ranks first and mode 18 second.
  logic [6:0]  top1_bin;
  logic [18:0] top1_count;
  logic [6:0]  top2_bin;
  logic [18:0] top2_count;
  logic [6:0]  base1_bin;
  logic [18:0] base1_count;
  logic [6:0]  base2_bin;
  logic [18:0] base2_count;
  logic        beats1;
  logic        beats2;

  assign base1_bin = store_first ? 7'd48 : top1_bin;
  assign base1_count = store_first ? 19'd0 : top1_count;
  assign base2_bin = store_first ? 7'd16 : top2_bin;
  assign base2_count = store_first ? 19'd0 : top2_count;
  assign beats1 = (store_sum > base1_count) | ((store_sum == base1_count) & (store_bin < base1_bin));
  assign beats2 = (store_sum > base2_count) | ((store_sum == base2_count) & (store_bin < base2_bin));

  always_ff @(posedge clk) begin
    if (store_valid) begin
      top1_bin <= base1_bin;
      top1_count <= base1_count;
      top2_bin <= base2_bin;
      top2_count <= base2_count;
      if (store_vote && (store_bin == base1_bin || beats1)) begin
        top1_bin <= store_bin;
        top1_count <= store_sum;
        if (store_bin != base1_bin) begin
          top2_bin <= base1_bin;
          top2_count <= base1_count;
        end
      end else if (store_vote && (store_bin == base2_bin || beats2)) begin
        top2_bin <= store_bin;
        top2_count <= store_sum;
      end
    end
  end

  // Give a block's result a cycle after its last position.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= store_valid & store_last;
    end
  end

  always_ff @(posedge clk) begin
    result_block <= store_block;
  end

  assign result_d1 = top1_bin + 7'd2;
  assign result_d2 = top2_bin + 7'd2;

endmodule
