// the page macro is cut out after elaboration, and both copies read the same free data
(* blackbox *)
module sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module scoreboard_states_miter #(
  parameter int PART = 0,
  parameter bit LANE_RULE = 1
) (
  input logic         clk,
  input logic         core_reset,
  input logic         scan_enable,
  input logic [6:0]   generation,
  input logic         request_ready,
  input logic         job_valid,
  input logic [15:0]  job_id,
  input logic [127:0] job_pages,
  input logic         job_pages_per_wordline,
  input logic         query_valid,
  input logic [15:0]  query_tag,
  input logic         load_done_valid,
  input logic [8:0]   load_done_tag,
  input logic         load_done_error,
  input logic         chan_reset_seen,
  input logic         chan_reset_synced,
  input logic [3:0]   done_valid,
  input logic [35:0]  done_tag,
  input logic [3:0]   done_failed,
  input logic         streamed_valid,
  input logic         status_taken
);

  logic        design_request_valid;
  logic [63:0] design_request_data;
  logic        design_job_ready;
  logic        design_query_done;
  logic        design_query_accept;
  logic        design_query_hold;
  logic [11:0] design_query_seq;
  logic        design_query_wordline_last;
  logic        design_status_valid;
  logic [15:0] design_status_id;
  logic [15:0] design_status_failed;

  logic        mutant_request_valid;
  logic [63:0] mutant_request_data;
  logic        mutant_job_ready;
  logic        mutant_query_done;
  logic        mutant_query_accept;
  logic        mutant_query_hold;
  logic [11:0] mutant_query_seq;
  logic        mutant_query_wordline_last;
  logic        mutant_status_valid;
  logic [15:0] mutant_status_id;
  logic [15:0] mutant_status_failed;

  // design as written
  fold_scoreboard #(.NUM_LANES(4)) u_design (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (scan_enable),
    .generation             (generation),
    .request_valid          (design_request_valid),
    .request_data           (design_request_data),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (design_job_ready),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (design_query_done),
    .query_accept           (design_query_accept),
    .query_hold             (design_query_hold),
    .query_seq              (design_query_seq),
    .query_wordline_last    (design_query_wordline_last),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_synced),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (design_status_valid),
    .status_id              (design_status_id),
    .status_failed          (design_status_failed),
    .status_taken           (status_taken)
  );

  // copy with one codeword-state condition changed
  fold_scoreboard_mutant #(.NUM_LANES(4)) u_mutant (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (scan_enable),
    .generation             (generation),
    .request_valid          (mutant_request_valid),
    .request_data           (mutant_request_data),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (mutant_job_ready),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (mutant_query_done),
    .query_accept           (mutant_query_accept),
    .query_hold             (mutant_query_hold),
    .query_seq              (mutant_query_seq),
    .query_wordline_last    (mutant_query_wordline_last),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_synced),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (mutant_status_valid),
    .status_id              (mutant_status_id),
    .status_failed          (mutant_status_failed),
    .status_taken           (status_taken)
  );

  // dispatcher, proved in dispatch_load_end.sby
  load_end_watch #(.ASSUME(1)) u_watch (
    .clk             (clk),
    .core_reset      (core_reset),
    .query_tag       (query_tag[8:0]),
    .query_accept    (design_query_accept),
    .query_valid     (query_valid),
    .chan_reset_seen (chan_reset_seen),
    .load_done_valid (load_done_valid),
    .load_done_tag   (load_done_tag)
  );

  // reorder buffer and return path, not proved
  logic [6:0] generation_last;
  logic [6:0] generation_before;

  always_ff @(posedge clk) begin
    generation_last <= generation;
    generation_before <= generation_last;
  end

  always_comb begin
    if (query_valid && query_tag[15:9] == generation) begin
      assume (generation == generation_last && generation_last == generation_before);
    end
    if (u_design.streamed_pending) begin
      assume (u_design.head_entry != u_design.tail_entry);
    end
  end

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_REQUESTED = 3'd1;
  localparam logic [2:0] STATE_LOADING = 3'd2;
  localparam logic [2:0] STATE_DECODING = 3'd3;
  localparam logic [2:0] STATE_DECODED = 3'd4;
  localparam logic [2:0] STATE_FAILED = 3'd5;

  // The invariants of scoreboard_conditions.sv on the design copy, with every
  // register of both copies equal.
  logic [511:0][2:0] state;
  logic [5:0]        used;
  logic [5:0]        head_offset;
  logic [8:0]        head_index;
  logic              accept_clear;

  assign state = u_design.codeword_state;
  assign used = u_design.entries_used;
  assign head_offset = u_design.head_entry - u_design.oldest_entry;
  assign head_index = {u_design.head_entry[4:0], u_design.head_page, u_design.head_codeword};
  assign accept_clear = u_design.query_accept && u_watch.seen_last == 2'b00;

  logic conditions_ok;
  logic ring_ok;
  logic behind_ok;
  logic busy_ok;
  logic freed_ok;
  logic sensed_ok;
  logic looks_ok;
  logic load_ok;
  logic watch_ok;

  always_comb begin
    // lane and head rules, written out for each codeword
    for (int index = 0; index < 512; index++) begin
      if (LANE_RULE && u_design.done_apply && u_design.done_apply_index == 9'(index)) begin
        assume (state[index] == STATE_DECODING);
      end
      if (u_design.streamed_pending && head_index == 9'(index)) begin
        assume (state[index] inside {STATE_DECODED, STATE_FAILED});
      end
    end

    ring_ok = used == 6'(u_design.tail_entry - u_design.oldest_entry)
              && used <= 6'd32 && head_offset <= used
              && (!u_design.writing || used < 6'd32)
              && (!u_design.status_valid || head_offset != 6'd0)
              && (u_design.head_entry != u_design.tail_entry
                  || {u_design.head_page, u_design.head_codeword} == 4'd0);
    conditions_ok = 1'b1;
    behind_ok = 1'b1;
    busy_ok = 1'b1;
    freed_ok = 1'b1;
    sensed_ok = 1'b1;
    looks_ok = 1'b1;
    load_ok = 1'b1;
    for (int entry = 0; entry < 32; entry++) begin
      logic [5:0] offset;
      logic       behind;
      logic       at_head;
      logic [1:0] limit;
      offset = 6'(5'(5'(entry) - u_design.oldest_entry[4:0]));
      behind = offset < head_offset;
      at_head = 5'(entry) == u_design.head_entry[4:0] && head_offset < used;
      limit = u_design.entry_four_pages[entry] ? 2'd3 : 2'd2;
      ring_ok &= u_design.entry_valid[entry] == (offset < used);
      sensed_ok &= u_design.entry_four_pages[entry] || !u_design.entry_sensed[entry][3];
      // the sense walk decides only on a valid entry with the page unsensed
      if (u_design.sense_decide && u_design.sense_look_needed
          && u_design.sense_entry[4:0] == 5'(entry)) begin
        looks_ok &= u_design.entry_valid[entry]
                    && !u_design.entry_sensed[entry][u_design.sense_page]
                    && (u_design.sense_page != 2'd3 || u_design.entry_four_pages[entry]);
      end
      if (u_design.scan_decide && u_design.scan_look_idle && u_design.scan_look_sensed
          && u_design.scan_entry[4:0] == 5'(entry)) begin
        looks_ok &= u_design.entry_valid[entry]
                    && (u_design.restart_pending || u_design.entry_sensed[entry][u_design.scan_page]);
      end
      for (int page = 0; page < 4; page++) begin
        logic loaded;
        loaded = 1'b1;
        for (int codeword = 0; codeword < 4; codeword++) begin
          int         index;
          logic [2:0] value;
          logic       finished;
          index = entry*16 + page*4 + codeword;
          value = state[index];
          finished = value == STATE_DECODED || value == STATE_FAILED;
          loaded &= value inside {STATE_DECODING, STATE_DECODED, STATE_FAILED};
          // passed by the head, so decoded or failed
          if ((behind && 2'(page) <= limit)
              || (at_head && 4'(page*4 + codeword) < {u_design.head_page, u_design.head_codeword})) begin
            behind_ok &= finished;
          end
          // requested or loading only in a valid entry on a sensed page
          if (value == STATE_REQUESTED || value == STATE_LOADING) begin
            busy_ok &= u_design.entry_valid[entry] && u_design.entry_sensed[entry][page];
          end
          // a freed entry keeps its sensed pages decoded
          if (!u_design.entry_valid[entry] && u_design.entry_sensed[entry][page]) begin
            freed_ok &= finished;
          end
          // the conditions of the mutants
          if (u_design.load_done_pending && !u_design.load_done_errored
              && u_design.load_done_index == 9'(index)) begin
            conditions_ok &= value inside {STATE_IDLE, STATE_REQUESTED, STATE_LOADING};
          end
          if (u_design.transfer_go && u_design.scan_index == 9'(index)) begin
            conditions_ok &= value == STATE_IDLE;
          end
          // the scan look, the open load, its end and the accept that opened it
          if (u_design.scan_decide && u_design.scan_look_idle && u_design.scan_index == 9'(index)) begin
            looks_ok &= value == STATE_IDLE;
          end
          if (u_watch.open && u_watch.open_tag == 9'(index)) begin
            load_ok &= value == STATE_LOADING;
          end
          if (u_design.load_done_pending && u_design.load_done_index == 9'(index)) begin
            load_ok &= value == STATE_LOADING;
          end
          if (accept_clear && u_design.accept_index == 9'(index)) begin
            load_ok &= value == STATE_REQUESTED;
          end
        end
        if (u_design.entry_valid[entry] && loaded) begin
          sensed_ok &= u_design.entry_sensed[entry][page];
        end
      end
    end

    watch_ok = (!u_watch.open || !u_watch.seen_last[0])
               && (!u_watch.open || !u_design.load_done_pending
                   || u_design.load_done_index != u_watch.open_tag)
               && (!u_watch.open || !u_design.query_accept
                   || u_design.accept_index != u_watch.open_tag)
               && (!u_design.load_done_pending || !u_design.chan_reset_held)
               && (!u_design.query_accept || u_design.accept_index == u_watch.query_tag_last)
               && (!accept_clear || !u_design.generation_changed)
               && (!u_design.chan_reset_held || u_watch.seen_last[0])
               && u_design.generation_seen == generation_last
               && (!u_design.generation_changed || generation_last != generation_before);
  end


  logic       same_registers;
  logic       same_memories;
  logic [3:0] same_codewords;
  logic       outputs_ok;

  always_comb begin
    same_registers = u_design.entry_valid == u_mutant.entry_valid
                     && u_design.entry_four_pages == u_mutant.entry_four_pages
                     && u_design.oldest_entry == u_mutant.oldest_entry
                     && u_design.tail_entry == u_mutant.tail_entry
                     && u_design.tail_seq == u_mutant.tail_seq
                     && u_design.entries_used == u_mutant.entries_used
                     && u_design.head_entry == u_mutant.head_entry
                     && u_design.head_page == u_mutant.head_page
                     && u_design.head_codeword == u_mutant.head_codeword
                     && u_design.chan_reset_held == u_mutant.chan_reset_held
                     && u_design.generation_seen == u_mutant.generation_seen
                     && u_design.generation_changed == u_mutant.generation_changed
                     && u_design.load_done_pending == u_mutant.load_done_pending
                     && u_design.load_done_index == u_mutant.load_done_index
                     && u_design.load_done_errored == u_mutant.load_done_errored
                     && u_design.streamed_pending == u_mutant.streamed_pending
                     && u_design.done_waiting == u_mutant.done_waiting
                     && u_design.done_failing == u_mutant.done_failing
                     && u_design.window_head_entry == u_mutant.window_head_entry
                     && u_design.window_next_entry == u_mutant.window_next_entry
                     && u_design.window_head_start == u_mutant.window_head_start
                     && u_design.window_head_end == u_mutant.window_head_end
                     && u_design.window_next_end == u_mutant.window_next_end
                     && u_design.query_done == u_mutant.query_done
                     && u_design.query_accept == u_mutant.query_accept
                     && u_design.query_hold == u_mutant.query_hold
                     && u_design.query_wordline_last == u_mutant.query_wordline_last
                     && u_design.accept_index == u_mutant.accept_index
                     && u_design.writing == u_mutant.writing
                     && u_design.write_row == u_mutant.write_row
                     && u_design.job_pages_held == u_mutant.job_pages_held
                     && u_design.job_id_held == u_mutant.job_id_held
                     && u_design.job_four_held == u_mutant.job_four_held
                     && u_design.status_valid == u_mutant.status_valid
                     && u_design.status_id == u_mutant.status_id
                     && u_design.status_failed == u_mutant.status_failed
                     && u_design.sense_outstanding == u_mutant.sense_outstanding
                     && u_design.sense_entry == u_mutant.sense_entry
                     && u_design.sense_page == u_mutant.sense_page
                     && u_design.sense_decide == u_mutant.sense_decide
                     && u_design.sense_look_allocated == u_mutant.sense_look_allocated
                     && u_design.sense_look_needed == u_mutant.sense_look_needed
                     && u_design.sense_look_last == u_mutant.sense_look_last
                     && u_design.scan_entry == u_mutant.scan_entry
                     && u_design.scan_page == u_mutant.scan_page
                     && u_design.scan_codeword == u_mutant.scan_codeword
                     && u_design.scan_distance == u_mutant.scan_distance
                     && u_design.scan_decide == u_mutant.scan_decide
                     && u_design.scan_look_allocated == u_mutant.scan_look_allocated
                     && u_design.scan_look_idle == u_mutant.scan_look_idle
                     && u_design.scan_look_sensed == u_mutant.scan_look_sensed
                     && u_design.scan_look_last == u_mutant.scan_look_last
                     && u_design.restart_pending == u_mutant.restart_pending
                     && u_design.engine_busy == u_mutant.engine_busy
                     && u_design.issue_kind == u_mutant.issue_kind
                     && u_design.issue_tag == u_mutant.issue_tag
                     && u_design.read_first == u_mutant.read_first
                     && u_design.read_second == u_mutant.read_second
                     && u_design.request_valid == u_mutant.request_valid
                     && u_design.request_data == u_mutant.request_data
                     && u_design.memory_enable == u_mutant.memory_enable
                     && u_design.memory_write == u_mutant.memory_write
                     && u_design.memory_address == u_mutant.memory_address
                     && u_design.memory_write_data == u_mutant.memory_write_data
                     && u_design.query_seq == u_mutant.query_seq;
    same_memories = 1'b1;
    for (int entry = 0; entry < 32; entry++) begin
      same_memories &= u_design.entry_job[entry] == u_mutant.entry_job[entry]
                       && u_design.entry_sensed[entry] == u_mutant.entry_sensed[entry];
      same_memories &= u_design.entry_base[entry] == u_mutant.entry_base[entry];
    end
    for (int lane = 0; lane < 4; lane++) begin
      same_memories &= u_design.done_index[lane] == u_mutant.done_index[lane];
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      same_codewords[quarter] = u_design.codeword_state[quarter*128 +: 128]
                                == u_mutant.codeword_state[quarter*128 +: 128];
    end

    outputs_ok = {design_request_valid, design_request_data, design_job_ready, design_query_done,
                  design_query_accept, design_query_hold, design_query_seq, design_query_wordline_last,
                  design_status_valid, design_status_id, design_status_failed}
                 == {mutant_request_valid, mutant_request_data, mutant_job_ready, mutant_query_done,
                  mutant_query_accept, mutant_query_hold, mutant_query_seq, mutant_query_wordline_last,
                  mutant_status_valid, mutant_status_id, mutant_status_failed};
  end

  // Each part is proved in a task of its own, which assumes every part in the cycle
  // before and so covers them all by induction over time. PART 0 compares the
  // outputs alone, for the failing task without the lane rule.
  logic parts_ok;
  logic parts_ok_last = 1'b1;

  assign parts_ok = outputs_ok && same_registers && same_memories && &same_codewords
                    && conditions_ok && ring_ok && behind_ok && busy_ok && freed_ok && sensed_ok
                    && looks_ok && load_ok && watch_ok;

  always_ff @(posedge clk) begin
    parts_ok_last <= parts_ok;
  end

  always_comb begin
    if (PART != 0) begin
      assume (parts_ok_last);
    end
    case (PART)
      0: outputs_alone: assert (outputs_ok);
      1: same_outputs: assert (outputs_ok);
      2: registers: assert (same_registers);
      3: memories: assert (same_memories);
      4: codewords_low: assert (same_codewords[0]);
      5: codewords_second: assert (same_codewords[1]);
      6: codewords_third: assert (same_codewords[2]);
      7: codewords_high: assert (same_codewords[3]);
      8: conditions: assert (conditions_ok);
      9: ring: assert (ring_ok);
      10: behind_head: assert (behind_ok);
      11: busy_entries: assert (busy_ok);
      12: freed_entries: assert (freed_ok);
      13: sensed_pages: assert (sensed_ok);
      14: looks: assert (looks_ok);
      15: loads: assert (load_ok);
      default: watch_agrees: assert (watch_ok);
    endcase
  end

endmodule
