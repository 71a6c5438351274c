module fold_scoreboard
  import fold_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_enable,
  input  logic [6:0]              generation,

  output logic                    request_valid,
  output logic [63:0]             request_data,
  input  logic                    request_ready,

  input  logic                    job_valid,
  input  logic [15:0]             job_id,
  input  logic [127:0]            job_pages,
  input  logic                    job_pages_per_wordline,
  output logic                    job_ready,

  input  logic                    query_valid,
  input  logic [15:0]             query_tag,
  output logic                    query_done,
  output logic                    query_accept,
  output logic                    query_hold,
  output logic [11:0]             query_seq,
  output logic                    query_wordline_last,

  input  logic                    load_done_valid,
  input  logic [8:0]              load_done_tag,
  input  logic                    load_done_error,

  input  logic                    chan_reset_seen,
  input  logic                    chan_reset_synced,

  input  logic [NUM_LANES-1:0]    done_valid,
  input  logic [NUM_LANES*9-1:0]  done_tag,
  input  logic [NUM_LANES-1:0]    done_failed,

  input  logic                    streamed_valid,

  output logic                    status_valid,
  output logic [15:0]             status_id,
  output logic [15:0]             status_failed,
  input  logic                    status_taken
);

  localparam int WINDOW = 2 * NUM_LANES + 3;
  localparam int CODEWORDS = ENTRIES * 16;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_REQUESTED = 3'd1;
  localparam logic [2:0] STATE_LOADING = 3'd2;
  localparam logic [2:0] STATE_DECODING = 3'd3;
  localparam logic [2:0] STATE_DECODED = 3'd4;
  localparam logic [2:0] STATE_FAILED = 3'd5;

  // wordline entries
  // packed, so that each codeword's state is a plain register with one next value
  logic [CODEWORDS-1:0][2:0] codeword_state;
  logic [CODEWORDS-1:0][2:0] codeword_state_next;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_four_pages;
  logic [15:0]       entry_job [ENTRIES];
  logic [11:0]       entry_base [ENTRIES];
  logic [3:0]        entry_sensed [ENTRIES];

  logic [CODEWORDS-1:0] codeword_idle;
  logic [CODEWORDS-1:0] codeword_requested;
  logic [CODEWORDS-1:0] codeword_failed;
  logic [CODEWORDS-1:0] codeword_unloaded;

  always_comb begin
    for (int index = 0; index < CODEWORDS; index++) begin
      codeword_idle[index] = codeword_state[index] == STATE_IDLE;
      codeword_requested[index] = codeword_state[index] == STATE_REQUESTED;
      codeword_failed[index] = codeword_state[index] == STATE_FAILED;
      codeword_unloaded[index] = codeword_state[index] == STATE_IDLE
                                 || codeword_state[index] == STATE_REQUESTED
                                 || codeword_state[index] == STATE_LOADING;
    end
  end

  // ring pointers, bit 5 tells a full ring from an empty one
  logic [5:0]  oldest_entry;
  logic [5:0]  tail_entry;
  logic [11:0] tail_seq;
  logic [5:0]  entries_used;

  logic [5:0]  head_entry;
  logic [1:0]  head_page;
  logic [1:0]  head_codeword;

  // registered events
  logic        chan_reset_held;
  logic [6:0]  generation_seen;
  logic        generation_changed;
  logic        load_done_pending;
  logic [8:0]  load_done_index;
  logic        load_done_errored;
  logic        streamed_pending;

  always_ff @(posedge clk) begin
    generation_seen <= generation;
    if (core_reset) begin
      chan_reset_held <= 1'b0;
      generation_changed <= 1'b0;
      load_done_pending <= 1'b0;
      load_done_index <= '0;
      load_done_errored <= 1'b0;
      streamed_pending <= 1'b0;
    end else begin
      chan_reset_held <= chan_reset_seen;
      generation_changed <= generation != generation_seen;
      load_done_pending <= load_done_valid;
      load_done_index <= load_done_tag;
      load_done_errored <= load_done_error;
      streamed_pending <= streamed_valid;
    end
  end

  // lane completions, one applied per cycle
  logic [NUM_LANES-1:0] done_waiting;
  logic [8:0]           done_index [NUM_LANES];
  logic [NUM_LANES-1:0] done_failing;
  logic [NUM_LANES-1:0] done_pick;
  logic                 done_apply;
  logic [8:0]           done_apply_index;
  logic                 done_apply_failed;

  always_comb begin
    done_pick = '0;
    done_apply = 1'b0;
    done_apply_index = '0;
    done_apply_failed = 1'b0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (done_waiting[lane]) begin
        done_pick = '0;
        done_pick[lane] = 1'b1;
        done_apply = 1'b1;
        done_apply_index = done_index[lane];
        done_apply_failed = done_failing[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (core_reset) begin
        done_waiting[lane] <= 1'b0;
        done_index[lane] <= '0;
        done_failing[lane] <= 1'b0;
      end else if (done_valid[lane]) begin
        done_waiting[lane] <= 1'b1;
        done_index[lane] <= done_tag[lane*9 +: 9];
        done_failing[lane] <= done_failed[lane];
      end else if (done_pick[lane]) begin
        done_waiting[lane] <= 1'b0;
      end
    end
  end

  // head position (codeword e)
  logic       head_last_page;
  logic [1:0] head_page_limit;

  assign head_page_limit = entry_four_pages[head_entry[4:0]] ? 2'd3 : 2'd2;
  assign head_last_page = head_page == head_page_limit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_entry <= '0;
      head_page <= '0;
      head_codeword <= '0;
    end else if (streamed_pending) begin
      head_codeword <= head_codeword + 2'd1;
      if (head_codeword == 2'd3) begin
        if (head_last_page) begin
          head_page <= '0;
          head_entry <= head_entry + 6'd1;
        end else begin
          head_page <= head_page + 2'd1;
        end
      end
    end
  end

  // loading window around e, one cycle behind it
  logic [4:0] window_head_entry;
  logic [4:0] window_next_entry;
  logic [3:0] window_head_start;
  logic [4:0] window_head_end;
  logic [4:0] window_next_end;
  logic [5:0] next_end_signed;

  assign next_end_signed = 6'({head_page, head_codeword}) + 6'(WINDOW)
                           - (entry_four_pages[head_entry[4:0]] ? 6'd16 : 6'd12);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      window_head_entry <= '0;
      window_next_entry <= '0;
      window_head_start <= '0;
      window_head_end <= '0;
      window_next_end <= '0;
    end else begin
      window_head_entry <= head_entry[4:0];
      window_next_entry <= head_entry[4:0] + 5'd1;
      window_head_start <= {head_page, head_codeword};
      window_head_end <= 5'({head_page, head_codeword}) + 5'(WINDOW);
      window_next_end <= next_end_signed[5] ? 5'd0 : next_end_signed[4:0];
    end
  end

  // query answer
  logic [4:0] query_entry;
  logic [3:0] query_index;
  logic       query_in_head;
  logic       query_in_next;
  logic       query_live;
  logic       query_recent;
  logic [8:0] accept_index;
  logic [1:0] query_page_limit;

  assign query_entry = query_tag[8:4];
  assign query_index = query_tag[3:0];
  assign query_page_limit = entry_four_pages[query_entry] ? 2'd3 : 2'd2;
  assign query_in_head = query_entry == window_head_entry
                         && query_index >= window_head_start
                         && 5'(query_index) < window_head_end;
  assign query_in_next = query_entry == window_next_entry
                         && 5'(query_index) < window_next_end;

  // drop a repeat of last cycle's accepted tag, whose state is written only now
  assign query_recent = query_accept && accept_index == query_tag[8:0];
  assign query_live = query_valid
                      && query_tag[15:9] == generation
                      && codeword_requested[query_tag[8:0]]
                      && !query_recent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      query_done <= 1'b0;
      query_accept <= 1'b0;
      query_hold <= 1'b0;
      query_seq <= '0;
      query_wordline_last <= 1'b0;
      accept_index <= '0;
    end else begin
      query_done <= query_valid;
      query_accept <= query_live && (query_in_head || query_in_next);
      query_hold <= query_live && !(query_in_head || query_in_next);
      query_seq <= entry_base[query_entry] + 12'(query_index);
      query_wordline_last <= query_tag[1:0] == 2'd3 && query_tag[3:2] == query_page_limit;
      accept_index <= query_tag[8:0];
    end
  end

  // source page macro
  logic        memory_enable;
  logic        memory_write;
  logic [6:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [63:0] memory_read_data;

  sram_128x64 u_pages (
    .clk         (clk),
    .test_enable (scan_enable),
    .enable      (memory_enable),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  ({32'd0, memory_write_data}),
    .read_data   (memory_read_data)
  );

  // job acceptance
  logic         writing;
  logic [1:0]   write_row;
  logic [127:0] job_pages_held;
  logic [15:0]  job_id_held;
  logic         job_four_held;
  logic         allocate;

  assign job_ready = !writing && !entries_used[5] && !core_reset;
  assign allocate = writing && write_row == 2'd3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      writing <= 1'b0;
      write_row <= '0;
    end else if (job_valid && job_ready) begin
      writing <= 1'b1;
      write_row <= '0;
    end else if (writing) begin
      write_row <= write_row + 2'd1;
      if (allocate) begin
        writing <= 1'b0;
      end
    end
  end

  logic job_clk;

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (core_reset | (job_valid & job_ready)),
    .test_enable (scan_enable),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (core_reset) begin
      job_pages_held <= '0;
      job_id_held <= '0;
      job_four_held <= 1'b0;
    end else begin
      job_pages_held <= job_pages;
      job_id_held <= job_id;
      job_four_held <= job_pages_per_wordline;
    end
  end

  // status of the oldest entry
  logic status_pending;
  logic free_entry;

  assign status_pending = oldest_entry != head_entry;
  assign free_entry = status_valid && status_taken;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_valid <= 1'b0;
      status_id <= '0;
      status_failed <= '0;
    end else if (free_entry) begin
      status_valid <= 1'b0;
    end else if (!status_valid && status_pending) begin
      status_valid <= 1'b1;
      status_id <= entry_job[oldest_entry[4:0]];
      status_failed <= codeword_failed[oldest_entry[4:0]*16 +: 16];
    end
  end

  // entry bookkeeping
  always_ff @(posedge clk) begin
    if (core_reset) begin
      oldest_entry <= '0;
      tail_entry <= '0;
      tail_seq <= '0;
      entries_used <= '0;
    end else begin
      if (allocate) begin
        tail_entry <= tail_entry + 6'd1;
        tail_seq <= tail_seq + (job_four_held ? 12'd16 : 12'd12);
      end
      if (free_entry) begin
        oldest_entry <= oldest_entry + 6'd1;
      end
      entries_used <= entries_used + 6'(allocate) - 6'(free_entry);
    end
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (core_reset | allocate | free_entry),
    .test_enable (scan_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (core_reset) begin
        entry_valid[entry] <= 1'b0;
        entry_four_pages[entry] <= 1'b0;
        entry_job[entry] <= '0;
        entry_base[entry] <= '0;
      end else if (allocate && tail_entry[4:0] == 5'(entry)) begin
        entry_valid[entry] <= 1'b1;
        entry_four_pages[entry] <= job_four_held;
        entry_job[entry] <= job_id_held;
        entry_base[entry] <= tail_seq;
      end else if (free_entry && oldest_entry[4:0] == 5'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  // pages still to sense, for the priority of sense over transfer
  logic sense_outstanding;
  logic sense_outstanding_next;

  always_comb begin
    sense_outstanding_next = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int page = 0; page < 4; page++) begin
        if (entry_valid[entry] && !entry_sensed[entry][page] && (page < 3 || entry_four_pages[entry])) begin
          sense_outstanding_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sense_outstanding <= 1'b0;
    end else begin
      sense_outstanding <= sense_outstanding_next;
    end
  end

  // request engine
  logic        engine_busy;
  logic        engine_free;
  logic        sense_go;
  logic        transfer_go;
  logic        read_first;
  logic        read_second;
  logic [1:0]  issue_kind;
  logic [15:0] issue_tag;

  // The generation advances on the synchronized chan_clk reset, some cycles
  // before the buffer's handshake reports it, so requests stop on the former.
  // Otherwise a page could be requested in the new generation before its sense
  // flag clears, and its tag requested twice.
  assign engine_free = !engine_busy && !writing && !chan_reset_held && !chan_reset_seen && !chan_reset_synced;

  // sense walk, one page every two cycles
  logic [5:0] sense_entry;
  logic [1:0] sense_page;
  logic       sense_decide;
  logic       sense_look_allocated;
  logic       sense_look_needed;
  logic       sense_look_last;
  logic       sense_advance;
  logic [1:0] sense_page_limit;

  assign sense_page_limit = entry_four_pages[sense_entry[4:0]] ? 2'd3 : 2'd2;
  assign sense_go = engine_free && sense_decide && sense_look_allocated && sense_look_needed;
  assign sense_advance = sense_decide && sense_look_allocated && (!sense_look_needed || sense_go);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sense_entry <= '0;
      sense_page <= '0;
      sense_decide <= 1'b0;
      sense_look_allocated <= 1'b0;
      sense_look_needed <= 1'b0;
      sense_look_last <= 1'b0;
    end else if (chan_reset_held) begin
      sense_entry <= head_entry;
      sense_page <= '0;
      sense_decide <= 1'b0;
    end else if (!sense_decide) begin
      sense_look_allocated <= sense_entry != tail_entry;
      sense_look_needed <= entry_valid[sense_entry[4:0]]
                           && !entry_sensed[sense_entry[4:0]][sense_page]
                           && sense_page <= sense_page_limit;
      sense_look_last <= sense_page == sense_page_limit;
      sense_decide <= 1'b1;
    end else if (!sense_look_allocated || sense_advance) begin
      sense_decide <= 1'b0;
      if (sense_advance) begin
        if (sense_look_last) begin
          sense_entry <= sense_entry + 6'd1;
          sense_page <= '0;
        end else begin
          sense_page <= sense_page + 2'd1;
        end
      end
    end
  end

  logic sensed_clk;

  clock_gate u_sensed_gate (
    .clk         (clk),
    .enable      (core_reset | allocate | chan_reset_held | sense_go),
    .test_enable (scan_enable),
    .gated_clk   (sensed_clk)
  );

  always_ff @(posedge sensed_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int page = 0; page < 4; page++) begin
        if (core_reset) begin
          entry_sensed[entry][page] <= 1'b0;
        end else if (allocate && tail_entry[4:0] == 5'(entry)) begin
          entry_sensed[entry][page] <= 1'b0;
        end else if (chan_reset_held && |codeword_unloaded[entry*16 + page*4 +: 4]) begin
          entry_sensed[entry][page] <= 1'b0;
        end else if (sense_go && sense_entry[4:0] == 5'(entry) && sense_page == 2'(page)) begin
          entry_sensed[entry][page] <= 1'b1;
        end
      end
    end
  end

  // transfer scan from e upward, restarted whenever a codeword falls back to idle
  logic [5:0] scan_entry;
  logic [1:0] scan_page;
  logic [1:0] scan_codeword;
  logic [7:0] scan_distance;  // k of the scan less e, negative while the scan trails e
  logic       scan_decide;
  logic       scan_look_allocated;
  logic       scan_look_idle;
  logic       scan_look_sensed;
  logic       scan_look_last;
  logic       scan_advance;
  logic       scan_in_window;
  logic       restart_pending;
  logic       restart_event;
  logic       restart_now;
  logic [1:0] scan_page_limit;
  logic [8:0] scan_index;

  assign scan_index = {scan_entry[4:0], scan_page, scan_codeword};
  assign scan_page_limit = entry_four_pages[scan_entry[4:0]] ? 2'd3 : 2'd2;
  assign scan_in_window = scan_distance[7] || scan_distance < 8'(TRANSFER_WINDOW);
  assign restart_event = (load_done_pending && load_done_errored) || chan_reset_held || generation_changed;
  assign restart_now = restart_pending && !chan_reset_held;

  assign transfer_go = engine_free && !sense_go && !sense_outstanding && !restart_pending
                       && scan_decide && scan_look_allocated && scan_look_idle && scan_look_sensed
                       && scan_in_window;
  assign scan_advance = scan_decide && scan_look_allocated && (!scan_look_idle || transfer_go);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      restart_pending <= 1'b0;
    end else begin
      restart_pending <= (restart_pending && !restart_now) || restart_event;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scan_entry <= '0;
      scan_page <= '0;
      scan_codeword <= '0;
      scan_distance <= '0;
      scan_decide <= 1'b0;
      scan_look_allocated <= 1'b0;
      scan_look_idle <= 1'b0;
      scan_look_sensed <= 1'b0;
      scan_look_last <= 1'b0;
    end else if (restart_now) begin
      scan_entry <= head_entry;
      scan_page <= head_page;
      scan_codeword <= head_codeword;
      scan_distance <= streamed_pending ? 8'hff : 8'h00;
      scan_decide <= 1'b0;
    end else begin
      scan_distance <= scan_distance + 8'(scan_advance) - 8'(streamed_pending);
      if (!scan_decide) begin
        scan_look_allocated <= scan_entry != tail_entry;
        scan_look_idle <= codeword_idle[scan_index];
        scan_look_sensed <= entry_sensed[scan_entry[4:0]][scan_page];
        scan_look_last <= scan_page == scan_page_limit;
        scan_decide <= 1'b1;
      end else begin
        scan_decide <= 1'b0;
        if (scan_advance) begin
          scan_codeword <= scan_codeword + 2'd1;
          if (scan_codeword == 2'd3) begin
            if (scan_look_last) begin
              scan_entry <= scan_entry + 6'd1;
              scan_page <= '0;
            end else begin
              scan_page <= scan_page + 2'd1;
            end
          end
        end
      end
    end
  end

  // one request from selection to acceptance
  always_ff @(posedge clk) begin
    if (core_reset) begin
      engine_busy <= 1'b0;
      issue_kind <= '0;
      issue_tag <= '0;
      read_first <= 1'b0;
      read_second <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      read_first <= sense_go || transfer_go;
      read_second <= read_first;
      if (sense_go) begin
        engine_busy <= 1'b1;
        issue_kind <= REQUEST_SENSE;
        issue_tag <= {generation, sense_entry[4:0], sense_page, 2'd0};
      end else if (transfer_go) begin
        engine_busy <= 1'b1;
        issue_kind <= REQUEST_TRANSFER;
        issue_tag <= {generation, scan_index};
      end else if (request_valid && request_ready) begin
        engine_busy <= 1'b0;
      end
      if (read_second) begin
        request_valid <= 1'b1;
      end else if (request_ready) begin
        request_valid <= 1'b0;
      end
    end
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (core_reset | read_second),
    .test_enable (scan_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_reset) begin
      request_data <= '0;
    end else begin
      request_data <= {issue_kind, issue_tag, 14'd0, memory_read_data[31:0]};
    end
  end

  // macro port, job writes first
  always_ff @(posedge clk) begin
    if (core_reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_write_data <= '0;
    end else if (writing) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b1;
      memory_address <= {tail_entry[4:0], write_row};
      memory_write_data <= job_pages_held[write_row*32 +: 32];
    end else if (sense_go || transfer_go) begin
      memory_enable <= 1'b1;
      memory_write <= 1'b0;
      memory_address <= sense_go ? {sense_entry[4:0], sense_page} : {scan_entry[4:0], scan_page};
    end else begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end
  end

  // codeword states
  logic [ENTRIES-1:0] allocate_hit;
  logic [ENTRIES-1:0] issue_entry_hit;
  logic [15:0]        issue_slot_hit;
  logic [ENTRIES-1:0] accept_entry_hit;
  logic [15:0]        accept_slot_hit;
  logic [ENTRIES-1:0] load_entry_hit;
  logic [15:0]        load_slot_hit;
  logic [ENTRIES-1:0] done_entry_hit;
  logic [15:0]        done_slot_hit;
  logic               clear_requested;

  assign allocate_hit = allocate ? ENTRIES'(1) << tail_entry[4:0] : '0;
  assign issue_entry_hit = transfer_go ? ENTRIES'(1) << scan_entry[4:0] : '0;
  assign issue_slot_hit = 16'(1) << {scan_page, scan_codeword};
  assign accept_entry_hit = query_accept ? ENTRIES'(1) << accept_index[8:4] : '0;
  assign accept_slot_hit = 16'(1) << accept_index[3:0];
  assign load_entry_hit = load_done_pending ? ENTRIES'(1) << load_done_index[8:4] : '0;
  assign load_slot_hit = 16'(1) << load_done_index[3:0];
  assign done_entry_hit = done_apply ? ENTRIES'(1) << done_apply_index[8:4] : '0;
  assign done_slot_hit = 16'(1) << done_apply_index[3:0];
  // a new generation alone also returns requested codewords to idle, since their returns will be dropped
  assign clear_requested = chan_reset_held || generation_changed;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < 16; slot++) begin
        logic [2:0] state;
        logic [2:0] next;
        state = codeword_state[entry*16 + slot];
        next = state;
        if (issue_entry_hit[entry] && issue_slot_hit[slot] && state == STATE_IDLE) begin
          next = STATE_REQUESTED;
        end
        if (accept_entry_hit[entry] && accept_slot_hit[slot] && state == STATE_REQUESTED) begin
          next = STATE_LOADING;
        end
        if (clear_requested && state == STATE_REQUESTED) begin
          next = STATE_IDLE;
        end
        if (chan_reset_held && state == STATE_LOADING) begin
          next = STATE_IDLE;
        end
        // a completed load wins over a channel reset, because the lane already holds the codeword
        if (load_entry_hit[entry] && load_slot_hit[slot]) begin
          if (load_done_errored) begin
            if (state == STATE_LOADING) begin
              next = STATE_IDLE;
            end
          end else if (state == STATE_IDLE || state == STATE_REQUESTED || state == STATE_LOADING) begin
            next = STATE_DECODING;
          end
        end
        if (done_entry_hit[entry] && done_slot_hit[slot]) begin
          next = done_apply_failed ? STATE_FAILED : STATE_DECODED;
        end
        if (allocate_hit[entry]) begin
          next = STATE_IDLE;
        end
        codeword_state_next[entry*16 + slot] = next;
      end
    end
  end

  // one gate for the whole array, because its events come in about 1% of cycles and a gate
  // per entry would cost more than the extra cycles it saves
  logic state_load;
  logic state_clk;

  assign state_load = core_reset | allocate | transfer_go | query_accept | load_done_pending
                      | done_apply | clear_requested;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    for (int index = 0; index < CODEWORDS; index++) begin
      if (core_reset) begin
        codeword_state[index] <= STATE_IDLE;
      end else begin
        codeword_state[index] <= codeword_state_next[index];
      end
    end
  end

  // checks
  lanes_in_range: assert property (@(posedge clk) NUM_LANES >= 2 && NUM_LANES <= 5);

  // no codeword at or beyond e + W is ever loaded, whatever the read path does
  logic [11:0] oldest_seq;

  assign oldest_seq = entry_base[head_entry[4:0]] + 12'({head_page, head_codeword});

  load_within_window: assert property (@(posedge clk) disable iff (core_reset)
    !query_accept || 12'(query_seq - oldest_seq) < 12'(WINDOW));

  done_not_overrun: assert property (@(posedge clk) disable iff (core_reset)
    (done_valid & done_waiting & ~done_pick) == '0);

endmodule
