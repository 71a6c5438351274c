// the page macro's read data reaches only request_data, which no check reads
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

module scoreboard_conditions #(
  parameter int CHECK = 0,
  parameter int PART = 0,
  parameter bit WATCH_RULE = 1,
  parameter bit LANE_RULE = 1,
  parameter bit FRESH_RULE = 1,
  parameter bit HEAD_RULE = 1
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

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_REQUESTED = 3'd1;
  localparam logic [2:0] STATE_LOADING = 3'd2;
  localparam logic [2:0] STATE_DECODING = 3'd3;
  localparam logic [2:0] STATE_DECODED = 3'd4;
  localparam logic [2:0] STATE_FAILED = 3'd5;

  logic query_accept;

  fold_scoreboard #(.NUM_LANES(4)) u_scoreboard (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (scan_enable),
    .generation             (generation),
    .request_valid          (),
    .request_data           (),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (),
    .query_accept           (query_accept),
    .query_hold             (),
    .query_seq              (),
    .query_wordline_last    (),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_synced),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (),
    .status_id              (),
    .status_failed          (),
    .status_taken           (status_taken)
  );

  // dispatcher, proved in dispatch_load_end.sby
  if (WATCH_RULE) begin : g_watch
    load_end_watch #(.ASSUME(1)) u_watch (
      .clk             (clk),
      .core_reset      (core_reset),
      .query_tag       (query_tag[8:0]),
      .query_accept    (query_accept),
      .query_valid     (query_valid),
      .chan_reset_seen (chan_reset_seen),
      .load_done_valid (load_done_valid),
      .load_done_tag   (load_done_tag)
    );
  end

  // lanes, reorder buffer and return path, not proved
  logic [6:0] generation_last;
  logic [6:0] generation_before;

  always_ff @(posedge clk) begin
    generation_last <= generation;
    generation_before <= generation_last;
  end

  always_comb begin
    if (FRESH_RULE && query_valid && query_tag[15:9] == generation) begin
      assume (generation == generation_last && generation_last == generation_before);
    end
    if (HEAD_RULE && u_scoreboard.streamed_pending) begin
      assume (u_scoreboard.head_entry != u_scoreboard.tail_entry);
    end
  end

  // entries written since the last core reset
  logic [31:0] allocated;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allocated <= '0;
    end else if (u_scoreboard.allocate) begin
      allocated[u_scoreboard.tail_entry[4:0]] <= 1'b1;
    end
  end

  // CHECK 0, mutant 27, and the answers that the dispatcher proof assumes
  if (CHECK == 0) begin : g_base
    logic query_valid_last;

    always_ff @(posedge clk) begin
      query_valid_last <= !core_reset && query_valid;
    end

    always_comb begin
      answer_after_query: assert (u_scoreboard.query_done == query_valid_last
                                  && !(query_accept && u_scoreboard.query_hold)
                                  && (!(query_accept || u_scoreboard.query_hold) || u_scoreboard.query_done));

      base_written: assert (!(u_scoreboard.query_live && u_scoreboard.query_entry == 5'd15)
                            || allocated[15]);

      // until then entry 15 is never valid, sensed or requested
      if (!allocated[15]) begin
        base_unused: assert (!u_scoreboard.entry_valid[15] && u_scoreboard.entry_sensed[15] == '0
                             && !(u_scoreboard.scan_decide && u_scoreboard.scan_entry[4:0] == 5'd15
                                  && u_scoreboard.scan_look_sensed)
                             && !(u_scoreboard.sense_decide && u_scoreboard.sense_entry[4:0] == 5'd15
                                  && u_scoreboard.sense_look_needed)
                             && u_scoreboard.codeword_requested[15*16 +: 16] == '0);
      end
    end
  end

  // CHECK 1, mutants 24, 94 and 31
  // Every claim on a codeword chosen by a register is written out for each codeword,
  // which keeps the solver away from 512-way selections.
  if (CHECK == 1) begin : g_states
    logic [511:0][2:0] state;
    logic [5:0]        used;
    logic [5:0]        head_offset;
    logic [8:0]        head_index;
    logic              accept_clear;

    assign state = u_scoreboard.codeword_state;
    assign used = u_scoreboard.entries_used;
    assign head_offset = u_scoreboard.head_entry - u_scoreboard.oldest_entry;
    assign head_index = {u_scoreboard.head_entry[4:0], u_scoreboard.head_page, u_scoreboard.head_codeword};
    assign accept_clear = u_scoreboard.query_accept && g_watch.u_watch.seen_last == 2'b00;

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
        if (LANE_RULE && u_scoreboard.done_apply && u_scoreboard.done_apply_index == 9'(index)) begin
          assume (state[index] == STATE_DECODING);
        end
        if (HEAD_RULE && u_scoreboard.streamed_pending && head_index == 9'(index)) begin
          assume (state[index] inside {STATE_DECODED, STATE_FAILED});
        end
      end

      ring_ok = used == 6'(u_scoreboard.tail_entry - u_scoreboard.oldest_entry)
                && used <= 6'd32 && head_offset <= used
                && (!u_scoreboard.writing || used < 6'd32)
                && (!u_scoreboard.status_valid || head_offset != 6'd0)
                && (u_scoreboard.head_entry != u_scoreboard.tail_entry
                    || {u_scoreboard.head_page, u_scoreboard.head_codeword} == 4'd0);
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
        offset = 6'(5'(5'(entry) - u_scoreboard.oldest_entry[4:0]));
        behind = offset < head_offset;
        at_head = 5'(entry) == u_scoreboard.head_entry[4:0] && head_offset < used;
        limit = u_scoreboard.entry_four_pages[entry] ? 2'd3 : 2'd2;
        ring_ok &= u_scoreboard.entry_valid[entry] == (offset < used);
        sensed_ok &= u_scoreboard.entry_four_pages[entry] || !u_scoreboard.entry_sensed[entry][3];
        // the sense walk decides only on a valid entry with the page unsensed
        if (u_scoreboard.sense_decide && u_scoreboard.sense_look_needed
            && u_scoreboard.sense_entry[4:0] == 5'(entry)) begin
          looks_ok &= u_scoreboard.entry_valid[entry]
                      && !u_scoreboard.entry_sensed[entry][u_scoreboard.sense_page]
                      && (u_scoreboard.sense_page != 2'd3 || u_scoreboard.entry_four_pages[entry]);
        end
        if (u_scoreboard.scan_decide && u_scoreboard.scan_look_idle && u_scoreboard.scan_look_sensed
            && u_scoreboard.scan_entry[4:0] == 5'(entry)) begin
          looks_ok &= u_scoreboard.entry_valid[entry]
                      && (u_scoreboard.restart_pending || u_scoreboard.entry_sensed[entry][u_scoreboard.scan_page]);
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
                || (at_head && 4'(page*4 + codeword) < {u_scoreboard.head_page, u_scoreboard.head_codeword})) begin
              behind_ok &= finished;
            end
            // requested or loading only in a valid entry on a sensed page
            if (value == STATE_REQUESTED || value == STATE_LOADING) begin
              busy_ok &= u_scoreboard.entry_valid[entry] && u_scoreboard.entry_sensed[entry][page];
            end
            // a freed entry keeps its sensed pages decoded
            if (!u_scoreboard.entry_valid[entry] && u_scoreboard.entry_sensed[entry][page]) begin
              freed_ok &= finished;
            end
            // the conditions of the mutants
            if (u_scoreboard.load_done_pending && !u_scoreboard.load_done_errored
                && u_scoreboard.load_done_index == 9'(index)) begin
              conditions_ok &= value inside {STATE_IDLE, STATE_REQUESTED, STATE_LOADING};
            end
            if (u_scoreboard.transfer_go && u_scoreboard.scan_index == 9'(index)) begin
              conditions_ok &= value == STATE_IDLE;
            end
            // the scan look, the open load, its end and the accept that opened it
            if (u_scoreboard.scan_decide && u_scoreboard.scan_look_idle && u_scoreboard.scan_index == 9'(index)) begin
              looks_ok &= value == STATE_IDLE;
            end
            if (g_watch.u_watch.open && g_watch.u_watch.open_tag == 9'(index)) begin
              load_ok &= value == STATE_LOADING;
            end
            if (u_scoreboard.load_done_pending && u_scoreboard.load_done_index == 9'(index)) begin
              load_ok &= value == STATE_LOADING;
            end
            if (accept_clear && u_scoreboard.accept_index == 9'(index)) begin
              load_ok &= value == STATE_REQUESTED;
            end
          end
          if (u_scoreboard.entry_valid[entry] && loaded) begin
            sensed_ok &= u_scoreboard.entry_sensed[entry][page];
          end
        end
      end

      watch_ok = (!g_watch.u_watch.open || !g_watch.u_watch.seen_last[0])
                 && (!g_watch.u_watch.open || !u_scoreboard.load_done_pending
                     || u_scoreboard.load_done_index != g_watch.u_watch.open_tag)
                 && (!g_watch.u_watch.open || !u_scoreboard.query_accept
                     || u_scoreboard.accept_index != g_watch.u_watch.open_tag)
                 && (!u_scoreboard.load_done_pending || !u_scoreboard.chan_reset_held)
                 && (!u_scoreboard.query_accept || u_scoreboard.accept_index == g_watch.u_watch.query_tag_last)
                 && (!accept_clear || !u_scoreboard.generation_changed)
                 && (!u_scoreboard.chan_reset_held || g_watch.u_watch.seen_last[0])
                 && u_scoreboard.generation_seen == generation_last
                 && (!u_scoreboard.generation_changed || generation_last != generation_before);
    end

    // Each part is proved in a task of its own, which assumes every part in the
    // cycle before and so covers them all by induction over time. PART 0 asserts
    // the conditions alone, for the failing task.
    logic parts_ok;
    logic parts_ok_last = 1'b1;

    assign parts_ok = conditions_ok && ring_ok && behind_ok && busy_ok && freed_ok && sensed_ok
                      && looks_ok && load_ok && watch_ok;

    always_ff @(posedge clk) begin
      parts_ok_last <= parts_ok;
    end

    always_comb begin
      if (PART != 0) begin
        assume (parts_ok_last);
      end
      case (PART)
        0: conditions: assert (conditions_ok);
        1: conditions_held: assert (conditions_ok);
        2: ring: assert (ring_ok);
        3: behind_head: assert (behind_ok);
        4: busy_entries: assert (busy_ok);
        5: freed_entries: assert (freed_ok);
        6: sensed_pages: assert (sensed_ok);
        7: looks: assert (looks_ok);
        8: loads: assert (load_ok);
        default: watch_agrees: assert (watch_ok);
      endcase
    end
  end

  // CHECK 2 must fail, since an accept that reads a base is reachable. Entry 1 is
  // taken because entry 15 lies more than 100 cycles from the start.
  if (CHECK == 2) begin : g_reach
    always_comb begin
      entry_unreached: assert (!(u_scoreboard.query_live && u_scoreboard.query_entry == 5'd1));
    end
  end

endmodule
