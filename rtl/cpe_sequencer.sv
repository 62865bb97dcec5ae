// Admission, issue and regeneration

module cpe_sequencer #(
  parameter int SATD_LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_loaded,

  input  logic        rr_valid,
  output logic        rr_take,
  output logic        take_bank,

  output logic        src_grant,
  output logic        src_grant_bank,
  input  logic        src_done,
  output logic        src_rd_en,
  output logic        src_rd_bank,
  output logic [3:0]  src_rd_addr,
  output logic        load_next,

  output logic        prep_valid,
  output logic [2:0]  prep_index,
  output logic [1:0]  prep_slot,
  output logic [1:0]  prep_pass,
  output logic [1:0]  prep_block,
  output logic        prep_bank,
  input  logic        prep_ready,

  input  logic        rank_done,
  input  logic [1:0]  rank_slot,
  input  logic [3:0]  rank_winner,

  input  logic        cand_space,
  input  logic        pred_space,
  output logic        cand_reserve,
  output logic        pred_reserve,

  output logic [1:0]  sel_slot,
  output logic [1:0]  sel_model,
  output logic [1:0]  sel_kind,
  output logic        sel_bank,
  output logic        sel_sx,
  output logic        sel_sy,

  output logic        iss_valid,
  output logic        iss_regen,
  output logic [15:0] iss_tag,
  output logic [1:0]  iss_out,
  output logic        iss_sub_x,
  output logic        iss_sub_y,
  output logic        iss_w8,
  output logic        iss_h8
);

  // Map positions to blocks, block by block and raster inside each
  function automatic logic block_starts(input logic [1:0] pass, input logic [1:0] pos);
    case (pass)
      2'd0:    return pos == 2'd0;
      2'd3:    return 1'b1;
      default: return !pos[0];
    endcase
  endfunction

  function automatic logic block_ends(input logic [1:0] pass, input logic [1:0] pos);
    case (pass)
      2'd0:    return pos == 2'd3;
      2'd3:    return 1'b1;
      default: return pos[0];
    endcase
  endfunction

  function automatic logic [1:0] block_of(input logic [1:0] pass, input logic [1:0] pos);
    case (pass)
      2'd0:    return 2'd0;
      2'd3:    return pos;
      default: return {1'b0, pos[1]};
    endcase
  endfunction

  function automatic logic [1:0] position_of(input logic [1:0] pass, input logic [1:0] block,
                                             input logic [1:0] sub);
    case (pass)
      2'd0:    return sub;
      2'd3:    return block;
      default: return {block[0], sub[0]};
    endcase
  endfunction

  // Decode a candidate into output, model and mode source
  function automatic logic [5:0] cand_decode(input logic [3:0] cand);
    case (cand)
      4'd0:    return {2'd0, 2'd0, 2'd0};
      4'd1:    return {2'd0, 2'd0, 2'd1};
      4'd2:    return {2'd0, 2'd0, 2'd2};
      4'd3:    return {2'd0, 2'd0, 2'd3};
      4'd4:    return {2'd1, 2'd0, 2'd0};
      4'd5:    return {2'd1, 2'd1, 2'd0};
      4'd6:    return {2'd1, 2'd2, 2'd0};
      4'd7:    return {2'd2, 2'd0, 2'd0};
      4'd8:    return {2'd2, 2'd1, 2'd0};
      default: return {2'd2, 2'd2, 2'd0};
    endcase
  endfunction

  // Locate a position in the region, pass 2 going down the left half first
  function automatic logic [1:0] region_sub(input logic [1:0] pass, input logic [1:0] pos);
    return pass == 2'd2 ? {pos[0], pos[1]} : pos;
  endfunction

  // Track the issuing and pending passes
  logic       in_pass, active;
  logic [1:0] pos;
  logic [2:0] triple;
  logic [1:0] phase;
  logic [2:0] pass_id;
  logic       pass_bank;
  logic [5:0] gap;

  logic [2:0] grant_id;
  logic       next_bank;
  logic       pending, pending_done, pending_bank;
  logic [2:0] pending_id;

  // Keep three retained blocks in a ring
  logic [1:0] cur_slot, issue_slot, regen_slot, fill_slot;
  logic [1:0] occupied, ready;
  logic [1:0] regen_sub;
  logic [2:0] ranked;
  logic [3:0] slot_win   [3];
  logic [1:0] slot_pass  [3];
  logic [1:0] slot_block [3];
  logic       slot_bank  [3];

  // Follow the preparation order
  logic [3:0] prep_number;
  logic       prep_region;
  logic       taken;
  logic       inner_valid;
  logic [2:0] inner_id;

  // Choose the next issue position
  logic       slot_end, advancing, pass_over, continuing;
  logic [1:0] later_pos, want_pos;
  logic       later_block, new_block, block_ok, cont_ok, start_ok, pos_start, block_start;

  assign slot_end    = active && triple == 3'd4 && phase == 2'd2;
  assign advancing   = active && !slot_end;
  assign pass_over   = slot_end && pos == 2'd3;
  assign continuing  = in_pass && !advancing && !pass_over;
  assign later_pos   = active ? pos + 2'd1 : pos;
  assign later_block = block_starts(pass_id[1:0], later_pos);
  assign want_pos    = continuing ? later_pos : 2'd0;
  assign new_block   = !continuing || later_block;
  assign block_ok    = ready != 2'd0 && cand_space;
  assign cont_ok     = continuing && (!later_block || block_ok);
  assign start_ok    = !advancing && !continuing && pending && (pending_done || src_done) &&
                       gap == 6'd63 && block_ok;
  assign pos_start   = cont_ok || start_ok;
  assign block_start = pos_start && new_block;

  logic       active_n, in_pass_n;
  logic [1:0] pos_n;
  logic [2:0] triple_n;
  logic [1:0] phase_n;
  logic [2:0] pass_id_n;
  logic [1:0] cur_slot_n;

  // Step to the next slot of a position
  logic [2:0] step_triple;
  logic [1:0] step_phase;

  assign step_triple = phase == 2'd2 ? triple + 3'd1 : triple;
  assign step_phase  = phase == 2'd2 ? 2'd0 : phase + 2'd1;

  always_comb begin
    active_n   = advancing || pos_start;
    in_pass_n  = start_ok || (in_pass && !pass_over);
    pos_n      = pos_start || continuing ? want_pos : pos;
    triple_n   = triple;
    phase_n    = phase;
    if (pos_start) begin
      triple_n = 3'd0;
      phase_n  = 2'd0;
    end else if (advancing) begin
      triple_n = step_triple;
      phase_n  = step_phase;
    end
    pass_id_n  = start_ok ? pending_id : pass_id;
    cur_slot_n = block_start ? issue_slot : cur_slot;
  end

  // Fill two slots of every three with candidates
  logic       cand_next;
  logic [3:0] cand_n;

  assign cand_next = advancing ? phase != 2'd1 : pos_start;
  assign cand_n    = advancing ? {step_triple, 1'b0} + {2'd0, step_phase} : 4'd0;

  // Regenerate the oldest ranked winner in a spare slot
  logic       regen_ranked, regen_go, regen_last, release_slot;
  logic [3:0] regen_win;
  logic [1:0] regen_pos;

  assign regen_ranked = ranked[regen_slot] || (rank_done && rank_slot == regen_slot);
  assign regen_win    = ranked[regen_slot] ? slot_win[regen_slot] : rank_winner;
  assign regen_go     = !cand_next && occupied != 2'd0 && regen_ranked && pred_space;
  assign regen_pos    = position_of(slot_pass[regen_slot], slot_block[regen_slot], regen_sub);
  assign regen_last   = block_ends(slot_pass[regen_slot], regen_pos);
  assign release_slot = regen_go && regen_last;

  // Derive the candidate fields from the registered state alone. The late
  // start decision then only picks between them and the regeneration.
  logic       same_pass;
  logic [1:0] cand_pass, cand_pos, cand_slot;
  logic       cand_bank;

  assign same_pass = advancing || continuing;
  assign cand_pass = same_pass ? pass_id[1:0] : pending_id[1:0];
  assign cand_bank = same_pass ? pass_id[2] : pending_id[2];
  assign cand_pos  = advancing ? pos : want_pos;
  assign cand_slot = advancing || !new_block ? cur_slot : issue_slot;

  // Select the issue fields
  logic [1:0] issue_pass, issue_pos, issue_sub;
  logic [3:0] issue_cand;
  logic [5:0] issue_decode;
  logic [1:0] issue_slot_sel;
  logic       issue_bank;

  always_comb begin
    if (cand_next) begin
      issue_pass     = cand_pass;
      issue_pos      = cand_pos;
      issue_cand     = cand_n;
      issue_decode   = cand_decode(cand_n);
      issue_slot_sel = cand_slot;
      issue_bank     = cand_bank;
    end else begin
      issue_pass     = slot_pass[regen_slot];
      issue_pos      = regen_pos;
      issue_cand     = regen_win;
      issue_decode   = cand_decode(regen_win);
      issue_slot_sel = regen_slot;
      issue_bank     = slot_bank[regen_slot];
    end
    issue_sub = region_sub(issue_pass, issue_pos);
  end

  assign sel_slot  = issue_slot_sel;
  assign sel_model = issue_decode[3:2];
  assign sel_kind  = issue_decode[1:0];
  assign sel_bank  = issue_bank;
  assign sel_sx    = issue_sub[0];
  assign sel_sy    = issue_sub[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= cand_next || regen_go;
    end
  end

  always_ff @(posedge clk) begin
    iss_regen <= !cand_next;
    iss_tag   <= {3'd0, block_of(issue_pass, issue_pos), issue_pass, issue_bank, issue_slot_sel,
                  block_ends(issue_pass, issue_pos), block_starts(issue_pass, issue_pos), issue_cand};
    iss_out   <= issue_decode[5:4];
    iss_w8    <= !issue_pass[1];
    iss_h8    <= !issue_pass[0];
    case (issue_pass)
      2'd0: begin
        iss_sub_x <= issue_pos[0];
        iss_sub_y <= issue_pos[1];
      end
      2'd1: begin
        iss_sub_x <= issue_pos[0];
        iss_sub_y <= 1'b0;
      end
      2'd2: begin
        iss_sub_x <= 1'b0;
        iss_sub_y <= issue_pos[0];
      end
      default: begin
        iss_sub_x <= 1'b0;
        iss_sub_y <= 1'b0;
      end
    endcase
  end

  assign cand_reserve = block_start;
  assign pred_reserve = regen_go;
  assign load_next    = cont_ok;

  // Advance the issue state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_pass    <= 1'b0;
      active     <= 1'b0;
      pos        <= 2'd0;
      triple     <= 3'd0;
      phase      <= 2'd0;
      pass_id    <= 3'd0;
      pass_bank  <= 1'b0;
      gap        <= 6'd63;
      cur_slot   <= 2'd0;
      issue_slot <= 2'd0;
    end else begin
      in_pass  <= in_pass_n;
      active   <= active_n;
      pos      <= pos_n;
      triple   <= triple_n;
      phase    <= phase_n;
      pass_id  <= pass_id_n;
      cur_slot <= cur_slot_n;
      if (start_ok) begin
        pass_bank <= pending_bank;
        gap       <= 6'd0;
      end else if (gap != 6'd63) begin
        gap <= gap + 6'd1;
      end
      if (block_start) begin
        issue_slot <= issue_slot == 2'd2 ? 2'd0 : issue_slot + 2'd1;
      end
    end
  end

  // Prefetch the next position's rows
  logic [3:0] slot_n;
  logic [1:0] fetch_sub;

  assign slot_n    = {triple_n, 1'b0} + {1'b0, triple_n} + {2'd0, phase_n};
  assign fetch_sub = region_sub(pass_id_n[1:0], pos_n + 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      src_rd_en <= 1'b0;
    end else begin
      src_rd_en <= active_n && pos_n != 2'd3 && slot_n >= 4'd1 && slot_n <= 4'd4;
    end
  end

  always_ff @(posedge clk) begin
    src_rd_bank <= pass_bank;
    src_rd_addr <= {fetch_sub[1], 2'(slot_n - 4'd1), fetch_sub[0]};
  end

  // Grant the other bank while the issuing pass is at issue cycle 45, so that
  // the front's s_src_tready flop first rises at issue cycle 46.
  logic reached, grant_go;

  assign reached  = !in_pass_n || (active_n && pos_n == 2'd3);
  assign grant_go = !pending && cfg_loaded && cand_space && (grant_id[1:0] != 2'd0 || rr_valid) && reached;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_grant      <= 1'b0;
      src_grant_bank <= 1'b0;
      rr_take        <= 1'b0;
      take_bank      <= 1'b0;
      grant_id       <= 3'd0;
      next_bank      <= 1'b0;
      pending        <= 1'b0;
      pending_done   <= 1'b0;
      pending_bank   <= 1'b0;
      pending_id     <= 3'd0;
      inner_valid    <= 1'b0;
      inner_id       <= 3'd0;
    end else begin
      src_grant <= grant_go;
      rr_take   <= grant_go && grant_id[1:0] == 2'd0;
      if (grant_go) begin
        src_grant_bank <= next_bank;
        take_bank      <= grant_id[2];
        grant_id       <= grant_id + 3'd1;
        next_bank      <= !next_bank;
        pending        <= 1'b1;
        pending_done   <= 1'b0;
        pending_bank   <= next_bank;
        pending_id     <= grant_id;
      end else if (start_ok) begin
        pending <= 1'b0;
      end else if (src_done) begin
        pending_done <= 1'b1;
      end
      if (src_done) begin
        inner_valid <= 1'b1;
        inner_id    <= pending_id;
      end
    end
  end

  // Prepare the next block
  logic [1:0] number_pass, number_block;
  logic       prep_busy, slot_free, data_ok, prep_go;

  always_comb begin
    if (prep_number == 4'd0) begin
      number_pass  = 2'd0;
      number_block = 2'd0;
    end else if (prep_number < 4'd3) begin
      number_pass  = 2'd1;
      number_block = prep_number == 4'd2 ? 2'd1 : 2'd0;
    end else if (prep_number < 4'd5) begin
      number_pass  = 2'd2;
      number_block = prep_number == 4'd4 ? 2'd1 : 2'd0;
    end else begin
      number_pass  = 2'd3;
      number_block = 2'(prep_number - 4'd5);
    end
  end

  assign prep_busy = prep_valid && prep_index != 3'd5;
  assign slot_free = occupied != 2'd3 || release_slot;
  assign data_ok   = prep_number == 4'd0 ? taken :
                     number_block == 2'd0 || (inner_valid && inner_id == {prep_region, number_pass});
  assign prep_go   = !prep_busy && slot_free && data_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      prep_valid  <= 1'b0;
      prep_index  <= 3'd0;
      prep_number <= 4'd0;
      prep_region <= 1'b0;
      fill_slot   <= 2'd0;
      taken       <= 1'b0;
    end else begin
      if (prep_go) begin
        prep_valid  <= 1'b1;
        prep_index  <= 3'd0;
        prep_number <= prep_number == 4'd8 ? 4'd0 : prep_number + 4'd1;
        prep_region <= prep_region ^ (prep_number == 4'd8);
        fill_slot   <= fill_slot == 2'd2 ? 2'd0 : fill_slot + 2'd1;
      end else if (prep_valid) begin
        prep_valid <= prep_index != 3'd5;
        prep_index <= prep_index + 3'd1;
      end
      if (rr_take) begin
        taken <= 1'b1;
      end else if (prep_go && prep_number == 4'd0) begin
        taken <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prep_go) begin
      prep_slot              <= fill_slot;
      prep_pass              <= number_pass;
      prep_block             <= number_block;
      prep_bank              <= prep_region;
      slot_pass[fill_slot]   <= number_pass;
      slot_block[fill_slot]  <= number_block;
      slot_bank[fill_slot]   <= prep_region;
    end
    if (rank_done) begin
      slot_win[rank_slot] <= rank_winner;
    end
  end

  // Count slots and regenerations
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied   <= 2'd0;
      ready      <= 2'd0;
      regen_slot <= 2'd0;
      regen_sub  <= 2'd0;
      ranked     <= 3'd0;
    end else begin
      occupied <= occupied + 2'(prep_go) - 2'(release_slot);
      ready    <= ready + 2'(prep_ready) - 2'(block_start);
      if (regen_go) begin
        regen_sub <= regen_last ? 2'd0 : regen_sub + 2'd1;
      end
      if (release_slot) begin
        regen_slot <= regen_slot == 2'd2 ? 2'd0 : regen_slot + 2'd1;
      end
      for (int s = 0; s < 3; s++) begin
        if (release_slot && regen_slot == 2'(s)) begin
          ranked[s] <= 1'b0;
        end else if (rank_done && rank_slot == 2'(s)) begin
          ranked[s] <= 1'b1;
        end
      end
    end
  end

  // Check the SATD lane limit
  logic [1:0] recent_cand;

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_cand <= 2'b00;
    end else begin
      recent_cand <= {recent_cand[0], iss_valid && !iss_regen};
      assert (32'(recent_cand[0]) + 32'(recent_cand[1]) + 32'(iss_valid && !iss_regen) <= SATD_LANES);
    end
  end

endmodule
