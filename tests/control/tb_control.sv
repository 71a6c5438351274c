module tb_control;
  import fold_pkg::*;

  localparam int LANES = 4;
  localparam int WINDOW = 2 * LANES + 3;
  localparam int JOBS = 40;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic core_reset;
  logic [6:0] generation;

  // units
  logic                  request_valid;
  logic [63:0]           request_data;
  logic                  request_ready;
  logic                  job_valid;
  logic [15:0]           job_id;
  logic [127:0]          job_pages;
  logic                  job_pages_per_wordline;
  logic                  job_ready;
  logic                  query_valid;
  logic [15:0]           query_tag;
  logic                  query_done;
  logic                  query_accept;
  logic                  query_hold;
  logic [11:0]           query_seq;
  logic                  query_wordline_last;
  logic                  load_done_valid;
  logic [8:0]            load_done_tag;
  logic                  load_done_error;
  logic                  chan_reset_seen;
  logic [LANES-1:0]      done_valid;
  logic [LANES*9-1:0]    done_tag;
  logic [LANES-1:0]      done_failed;
  logic                  streamed_valid;
  logic                  status_valid;
  logic [15:0]           status_id;
  logic [15:0]           status_failed;
  logic                  status_taken;
  logic [LANES-1:0]      drain_request;
  logic [LANES*12-1:0]   drain_seq;
  logic [LANES-1:0]      drain_wordline_last;
  logic [LANES-1:0]      drain_grant;
  logic [LANES-1:0]      drain_valid;
  logic [LANES*7-1:0]    drain_beat;
  logic [LANES*256-1:0]  drain_data;
  logic                  head_ready;
  logic                  head_wordline_last;
  logic                  head_read_valid;
  logic [6:0]            head_read_beat;
  logic                  head_read_ready;
  logic [255:0]          head_read_data;
  logic                  head_done;
  logic                  program_valid;
  logic [255:0]          program_data;
  logic [1:0]            program_kind;
  logic                  program_last;
  logic                  program_credit;
  logic [3:0]            config_ratio;
  logic [7:0]            config_spacing;
  logic                  config_reply_valid;
  logic [15:0]           config_reply_id;
  logic [27:0]           config_reply_fields;
  logic                  config_reply_taken;
  logic                  host_unit_ready;
  logic [6:0]            host_unit_beats;
  logic                  host_read_valid;
  logic [127:0]          host_read_data;
  logic                  host_unit_done;
  logic                  return_dropped;
  logic                  return_errored;
  logic                  host_bad_packet;

  fold_scoreboard #(.NUM_LANES(LANES)) u_scoreboard (.clk, .core_reset, .scan_enable(1'b0), .generation,
    .request_valid, .request_data, .request_ready, .job_valid, .job_id, .job_pages, .job_pages_per_wordline, .job_ready,
    .query_valid, .query_tag, .query_done, .query_accept, .query_hold, .query_seq, .query_wordline_last,
    .load_done_valid, .load_done_tag, .load_done_error, .chan_reset_seen, .chan_reset_synced(1'b0), .done_valid, .done_tag, .done_failed,
    .streamed_valid, .status_valid, .status_id, .status_failed, .status_taken);

  reorder_buffer #(.NUM_LANES(LANES)) u_reorder (.clk, .core_reset, .scan_enable(1'b0),
    .drain_request, .drain_seq, .drain_wordline_last, .drain_grant,
    .drain_valid, .drain_beat, .drain_data, .head_ready, .head_wordline_last,
    .head_read_valid, .head_read_beat, .head_read_ready, .head_read_data, .head_done, .streamed_valid);

  egress u_egress (.clk, .core_reset, .scan_enable(1'b0),
    .program_valid, .program_data, .program_kind, .program_last, .program_credit,
    .head_ready, .head_wordline_last,
    .head_read_valid, .head_read_beat, .head_read_ready, .head_read_data, .head_done,
    .status_valid, .status_id, .status_failed, .status_taken,
    .config_ratio, .config_spacing, .config_reply_valid, .config_reply_id, .config_reply_fields, .config_reply_taken,
    .host_unit_ready, .host_unit_beats, .host_read_valid, .host_read_data, .host_unit_done,
    .return_dropped, .return_errored, .host_bad_packet);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] fold_pattern(input int k, input int beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = 32'(k) * 32'h9E37_79B9 ^ 32'(beat) * 32'h0001_0003 ^ 32'(word) * 32'h0F0F_0000;
    end
    return value;
  endfunction

  function automatic logic [127:0] host_pattern(input int unit, input int row);
    logic [127:0] value;
    for (int word = 0; word < 4; word++) begin
      value[word*32 +: 32] = 32'(unit) * 32'h7F4A_7C15 ^ 32'(row) * 32'h0100_0001 ^ 32'(word);
    end
    return value;
  endfunction

  function automatic int host_length(input int unit);
    return 1 + (unit * 23) % 64;
  endfunction

  // jobs
  int          job_base [JOBS];
  bit          job_four [JOBS];
  int          jobs_sent;
  int          total_codewords;
  logic [15:0] expected_failed [JOBS];

  function automatic int job_of(input int k);
    for (int job = 0; job < JOBS; job++) begin
      if (k >= job_base[job] && k < job_base[job] + (job_four[job] ? 16 : 12)) return job;
    end
    return -1;
  endfunction

  // the ring wraps once in this run: job j + 32 takes entry j only after job j has left
  function automatic int k_of(input logic [15:0] tag);
    int job;
    job = int'(tag[8:4]);
    if (jobs_sent > job + 32) job += 32;
    if (int'(tag[3:0]) >= (job_four[job] ? 16 : 12)) return -1;
    return job_base[job] + int'(tag[3:0]);
  endfunction

  int jobs_taken;
  always @(posedge clk) begin
    if (core_reset) begin
      jobs_taken <= 0;
    end else if (job_valid && job_ready) begin
      jobs_taken <= jobs_taken + 1;
    end
  end

  // read path
  typedef struct {
    logic [15:0] tag;
    int          due;
  } pending_t;

  pending_t pending [$];
  bit       outstanding [600];
  int       requested_k [$];
  bit       sensed [32][4];
  int       streamed;
  int       sense_latency = 300;

  // dispatcher and lanes
  typedef enum {FREE, LOADING, WAITING, DECODING, DECODED, DRAINING} slot_state_t;
  slot_state_t slot_state [LANES][2];
  logic [15:0] slot_tag [LANES][2];
  int          slot_k [LANES][2];
  bit          slot_last [LANES][2];
  logic        chan_reset_previous;
  logic [1:0]  last_unit_kind;
  bit          slot_failed [LANES][2];
  int          slot_timer [LANES][2];
  int          shown [LANES];
  int          presented [LANES];
  int          drain_slot [LANES];
  int          drain_next [LANES];

  typedef enum {D_IDLE, D_QUERY, D_WAIT, D_LOAD, D_DISCARD, D_BACKOFF} dispatch_state_t;
  dispatch_state_t dispatch;
  pending_t    head_return;
  int          dispatch_timer;
  int          dispatch_lane;
  int          dispatch_slot;
  bit          dispatch_error;

  // east
  int  occupancy;
  bit  unit_open;
  logic [1:0] unit_kind;
  int  unit_beats;
  int  unit_item;
  int  east_fold;
  int  east_host;
  int  east_wordline;
  int  drops;
  int  errored;
  int  reported_drops;
  int  reported_errored;
  int  holds;
  int  host_next;
  int  host_reads;
  int  host_total = 30;
  bit  host_pipe_valid;
  int  host_pipe_unit;
  int  host_pipe_row;
  bit  host_ready_stage;

  function automatic bit lane_idle(input int lane);
    bit free;
    bit busy;
    free = 0;
    busy = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_state[lane][slot] == FREE) free = 1;
      if (slot_state[lane][slot] inside {LOADING, WAITING, DECODING}) busy = 1;
    end
    return free && !busy;
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      request_ready <= 1'b0;
      query_valid <= 1'b0;
      load_done_valid <= 1'b0;
      done_valid <= '0;
      drain_request <= '0;
      drain_valid <= '0;
      program_credit <= 1'b0;
      return_dropped <= 1'b0;
      return_errored <= 1'b0;
      host_bad_packet <= 1'b0;
      host_unit_ready <= 1'b0;
      host_read_data <= 'x;
      config_reply_valid <= 1'b0;
      dispatch = D_IDLE;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_state[lane][0] = FREE;
        slot_state[lane][1] = FREE;
        drain_slot[lane] = -1;
        shown[lane] = -1;
        presented[lane] = -1;
      end
      occupancy = 0;
      unit_open = 0;
      host_pipe_valid = 0;
      host_ready_stage = 0;
    end else begin
      // generation as the top keeps it; a channel reset loses some returns in flight
      if (chan_reset_seen && !chan_reset_previous) begin
        generation <= generation + 7'd1;
        for (int entry = 0; entry < 32; entry++) for (int page = 0; page < 4; page++) sensed[entry][page] = 0;
        for (int index = pending.size() - 1; index >= 0; index--) if ($urandom_range(1) == 1) pending.delete(index);
      end
      chan_reset_previous <= chan_reset_seen;

      // east receiver
      if (program_valid) begin
        if (occupancy >= CREDIT_POOL) fail("beat without a credit");
        occupancy++;
        if (!unit_open) begin
          unit_open = 1;
          unit_kind = program_kind;
          unit_beats = 0;
          unit_item = unit_kind == KIND_FOLD ? east_fold : east_host;
        end else if (program_kind != unit_kind) begin
          fail("units interleaved");
        end
        case (unit_kind)
          KIND_FOLD: begin
            if (program_data != fold_pattern(unit_item % 4096, unit_beats)) begin
              fail($sformatf("fold k %0d beat %0d data", unit_item, unit_beats));
            end
            if (program_last != (unit_beats == 127)) fail("fold last misplaced");
          end
          KIND_HOST: begin
            if (program_data != {128'd0, host_pattern(unit_item, unit_beats)}) fail($sformatf("host unit %0d row %0d", unit_item, unit_beats));
            if (program_last != (unit_beats == host_length(unit_item))) fail("host last misplaced");
          end
          default: begin
            int job;
            job = east_wordline;
            if (program_data[255:252] != 4'd1) fail("unexpected reply type");
            if (last_unit_kind != KIND_FOLD) fail("wordline reply not right after a fold unit");
            if (program_data[251:236] != 16'h6000 + 16'(job)) fail($sformatf("reply id %h for job %0d", program_data[251:236], job));
            if (program_data[15:0] != expected_failed[job]) fail($sformatf("job %0d failed mask %h, expected %h", job, program_data[15:0], expected_failed[job]));
            if (east_fold != job_base[job] + (job_four[job] ? 16 : 12)) fail($sformatf("reply of job %0d after %0d fold units", job, east_fold));
            if (program_data[235:64] != '0 || program_data[63:48] != '0) fail("reply reserved bits");
            reported_drops += int'(program_data[31:16]);
            reported_errored += int'(program_data[47:32]);
            east_wordline++;
          end
        endcase
        unit_beats++;
        if (program_last) begin
          unit_open = 0;
          last_unit_kind = unit_kind;
          if (unit_kind == KIND_FOLD) east_fold++;
          if (unit_kind == KIND_HOST) east_host++;
        end
      end
      program_credit <= 1'b0;
      if (occupancy > 0 && $urandom_range(99) < 60) begin
        occupancy--;
        program_credit <= 1'b1;
      end

      // requests
      if (streamed_valid) streamed++;
      request_ready <= $urandom_range(99) < 70;
      if (request_valid && request_ready) begin
        logic [15:0] tag;
        tag = request_data[61:46];
        if (request_data[63:62] == REQUEST_SENSE) begin
          if (sensed[tag[8:4]][tag[3:2]]) fail($sformatf("page sensed twice, tag %h", tag));
          sensed[tag[8:4]][tag[3:2]] = 1;
        end else begin
          int k;
          k = k_of(tag);
          if (k < 0) begin
            fail($sformatf("transfer for unknown tag %h", tag));
          end else begin
            if (!sensed[tag[8:4]][tag[3:2]]) fail($sformatf("transfer before sense, k %0d", k));
            if (k >= streamed + TRANSFER_WINDOW) fail($sformatf("transfer k %0d with e at %0d", k, streamed));
            pending.push_back('{tag, cycle + sense_latency + $urandom_range(400)});
            outstanding[k] = 1;
          end
        end
      end

      // dispatcher, one return at a time, keeping the return-order rule
      query_valid <= 1'b0;
      load_done_valid <= 1'b0;
      return_dropped <= 1'b0;
      return_errored <= 1'b0;
      if (chan_reset_seen && dispatch inside {D_QUERY, D_WAIT, D_BACKOFF, D_DISCARD}) dispatch = D_IDLE;
      case (dispatch)
        D_IDLE: if (!chan_reset_seen) begin
          // codeword k may come back once nothing at k - W or lower is still to load
          int pick;
          int lowest;
          lowest = streamed;
          while (lowest < total_codewords && !outstanding[lowest]) lowest++;
          pick = -1;
          foreach (pending[index]) begin
            int k;
            k = k_of(pending[index].tag);
            if (pending[index].due <= cycle && k < lowest + WINDOW && (pick < 0 || $urandom_range(1) == 1)) pick = index;
          end
          if (pick >= 0) begin
            bit any_idle;
            any_idle = 0;
            for (int lane = 0; lane < LANES; lane++) if (lane_idle(lane)) any_idle = 1;
            if (any_idle) begin
              head_return = pending[pick];
              pending.delete(pick);
              dispatch = D_QUERY;
            end
          end
        end
        D_QUERY: begin
          query_valid <= 1'b1;
          query_tag <= head_return.tag;
          dispatch = D_WAIT;
        end
        D_WAIT: begin
          if (!query_valid) begin
            // answer arrives the cycle after the query
            if (!query_done) fail("query not answered");
            if (query_accept) begin
              dispatch_lane = -1;
              for (int lane = LANES - 1; lane >= 0; lane--) if (lane_idle(lane)) dispatch_lane = lane;
              for (int slot = 1; slot >= 0; slot--) if (slot_state[dispatch_lane][slot] == FREE) dispatch_slot = slot;
              slot_state[dispatch_lane][dispatch_slot] = LOADING;
              slot_tag[dispatch_lane][dispatch_slot] = head_return.tag;
              slot_k[dispatch_lane][dispatch_slot] = int'(query_seq);
              slot_last[dispatch_lane][dispatch_slot] = query_wordline_last;
              if (int'(query_seq) != k_of(head_return.tag) % 4096) fail("query_seq differs from the tag's k");
              dispatch_error = $urandom_range(99) < 3;
              dispatch_timer = 128;
              dispatch = D_LOAD;
            end else if (query_hold) begin
              holds++;
              dispatch_timer = 20;
              dispatch = D_BACKOFF;
            end else begin
              dispatch_timer = 128;
              dispatch = D_DISCARD;
              return_dropped <= 1'b1;
              drops++;
            end
          end
        end
        D_BACKOFF: begin
          dispatch_timer--;
          if (dispatch_timer == 0) dispatch = D_QUERY;
        end
        D_DISCARD: begin
          dispatch_timer--;
          if (dispatch_timer == 0) dispatch = D_IDLE;
        end
        default: begin
          dispatch_timer--;
          if (chan_reset_seen) begin
            slot_state[dispatch_lane][dispatch_slot] = FREE;
            dispatch = D_IDLE;
          end else if (dispatch_timer == 0) begin
            load_done_valid <= 1'b1;
            load_done_tag <= head_return.tag[8:0];
            load_done_error <= dispatch_error;
            if (dispatch_error) begin
              return_errored <= 1'b1;
              errored++;
              slot_state[dispatch_lane][dispatch_slot] = FREE;
            end else begin
              slot_state[dispatch_lane][dispatch_slot] = WAITING;
              outstanding[k_of(head_return.tag)] = 0;
            end
            dispatch = D_IDLE;
          end
        end
      endcase

      // lanes
      done_valid <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bit decoding;
        int best;
        decoding = 0;
        for (int slot = 0; slot < 2; slot++) begin
          if (slot_state[lane][slot] == DECODING) begin
            decoding = 1;
            slot_timer[lane][slot]--;
            if (slot_timer[lane][slot] == 0) begin
              int k;
              slot_state[lane][slot] = DECODED;
              slot_failed[lane][slot] = $urandom_range(99) < 8;
              done_valid[lane] <= 1'b1;
              done_tag[lane*9 +: 9] <= slot_tag[lane][slot][8:0];
              done_failed[lane] <= slot_failed[lane][slot];
              k = k_of(slot_tag[lane][slot]);
              if (slot_failed[lane][slot]) expected_failed[job_of(k)][k - job_base[job_of(k)]] = 1'b1;
            end
          end
        end
        if (!decoding) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (!decoding && slot_state[lane][slot] == WAITING) begin
              slot_state[lane][slot] = DECODING;
              slot_timer[lane][slot] = 150 + $urandom_range(500);
              decoding = 1;
            end
          end
        end

        if (drain_grant[lane]) begin
          drain_slot[lane] = presented[lane];
          drain_next[lane] = 0;
          slot_state[lane][drain_slot[lane]] = DRAINING;
        end
        presented[lane] = shown[lane];
        drain_valid[lane] <= 1'b0;
        if (drain_slot[lane] >= 0 && !decoding && $urandom_range(99) < 80) begin
          drain_valid[lane] <= 1'b1;
          drain_beat[lane*7 +: 7] <= 7'(drain_next[lane]);
          drain_data[lane*256 +: 256] <= fold_pattern(slot_k[lane][drain_slot[lane]], drain_next[lane]);
          drain_next[lane]++;
          if (drain_next[lane] == 128) begin
            slot_state[lane][drain_slot[lane]] = FREE;
            drain_slot[lane] = -1;
          end
        end
        best = -1;
        if (drain_slot[lane] < 0 && !drain_grant[lane]) begin
          for (int slot = 0; slot < 2; slot++) begin
            if (slot_state[lane][slot] == DECODED
                && (best < 0 || 12'(slot_k[lane][slot] - streamed) < 12'(slot_k[lane][best] - streamed))) begin
              best = slot;
            end
          end
        end
        shown[lane] = best;
        drain_request[lane] <= best >= 0;
        if (best >= 0) begin
          drain_seq[lane*12 +: 12] <= 12'(slot_k[lane][best]);
          drain_wordline_last[lane] <= slot_last[lane][best];
        end
      end

      // host buffer
      if (host_read_valid) host_reads++;
      host_read_data <= host_pipe_valid ? host_pattern(host_pipe_unit, host_pipe_row) : 'x;
      host_pipe_valid = host_read_valid;
      host_pipe_unit = host_next;
      host_pipe_row = host_reads - 1;
      if (host_unit_done) begin
        if (host_reads != host_length(host_next) + 1) fail("host unit read count");
        host_next++;
        host_reads = 0;
      end
      host_unit_ready <= host_ready_stage;
      host_ready_stage = host_next < host_total && cycle > 3000 && cycle % 4000 < 2500;
      host_unit_beats <= 7'(host_length(host_next));
    end
  end

  // no unknown value on control outputs after reset
  always @(posedge clk) begin
    if (!core_reset) begin
      if ($isunknown({request_valid, job_ready, query_done, query_accept, query_hold, status_valid,
                      drain_grant, head_ready, head_read_ready, streamed_valid,
                      program_valid, program_last, program_kind, head_read_valid, head_done,
                      status_taken, config_reply_taken, host_read_valid, host_unit_done})) fail("unknown control output");
      if (program_valid && $isunknown(program_data)) fail("unknown program data");
      if (request_valid && $isunknown(request_data)) fail("unknown request data");
    end
  end

  initial begin
    #3_000_000;
    $display("FAIL tb_control: time-out at cycle %0d, %0d codewords, %0d replies, %0d returns waiting, dispatcher %s",
             cycle, east_fold, east_wordline, pending.size(), dispatch.name());
    $finish;
  end

  initial begin
    core_reset = 1'b1;
    generation = 7'd20;
    chan_reset_previous = 1'b0;
    last_unit_kind = KIND_FOLD;
    config_ratio = 4'd3;
    // release 1.3: no fold spacing here, so the stream is that of release 1.2
    config_spacing = 8'd0;
    chan_reset_seen = 1'b0;
    job_valid = 1'b0;
    config_reply_id = '0;
    config_reply_fields = '0;
    host_next = 0;
    host_reads = 0;
    total_codewords = 0;
    for (int job = 0; job < JOBS; job++) begin
      job_four[job] = job % 3 == 1;
      job_base[job] = total_codewords;
      total_codewords += job_four[job] ? 16 : 12;
      expected_failed[job] = '0;
    end
    repeat (5) @(negedge clk);
    core_reset = 1'b0;

    fork
      begin
        for (int job = 0; job < JOBS; job++) begin
          job_valid = 1'b1;
          job_id = 16'h6000 + 16'(job);
          job_pages_per_wordline = job_four[job];
          for (int page = 0; page < 4; page++) job_pages[page*32 +: 32] = 32'hB000_0000 + 32'(job * 4 + page);
          while (jobs_taken == job) @(negedge clk);
          jobs_sent = job + 1;
          for (int page = 0; page < 4; page++) sensed[job % 32][page] = 0;
          job_valid = 1'b0;
          repeat ($urandom_range(300)) @(negedge clk);
        end
      end
      begin
        // a channel reset while transfers are out
        wait (streamed > 60);
        @(negedge clk);
        chan_reset_seen = 1'b1;
        repeat (30) @(negedge clk);
        chan_reset_seen = 1'b0;
      end
    join

    while (east_fold < total_codewords && cycle < 1_500_000) @(negedge clk);
    repeat (2000) @(negedge clk);
    if (east_fold != total_codewords) fail($sformatf("%0d of %0d codewords left", east_fold, total_codewords));
    if (east_wordline != JOBS) fail($sformatf("%0d of %0d wordline replies", east_wordline, JOBS));
    if (east_host != host_total) fail($sformatf("%0d of %0d host units", east_host, host_total));
    if (reported_drops > drops || reported_errored != errored) begin
      fail($sformatf("counts reported %0d/%0d, seen %0d/%0d", reported_drops, reported_errored, drops, errored));
    end
    $display("done: %0d codewords, %0d wordlines, %0d host units, %0d holds, %0d drops (%0d reported), %0d errored",
             east_fold, east_wordline, east_host, holds, drops, reported_drops, errored);
    if (holds == 0 || drops == 0 || errored == 0) fail("a case was never reached");
    if (errors == 0) begin
      $display("PASS tb_control");
    end else begin
      $display("FAIL tb_control: %0d errors", errors);
    end
    $finish;
  end

endmodule
