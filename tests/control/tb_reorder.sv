module tb_reorder;

  localparam int LANES = 4;
  localparam int WINDOW = 2 * LANES + 3;
  localparam int CODEWORDS = 4200;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic                   core_reset;
  logic [LANES-1:0]       drain_request;
  logic [LANES*12-1:0]    drain_seq;
  logic [LANES-1:0]       drain_wordline_last;
  logic [LANES-1:0]       drain_grant;
  logic [LANES-1:0]       drain_valid;
  logic [LANES*7-1:0]     drain_beat;
  logic [LANES*256-1:0]   drain_data;
  logic                   head_ready;
  logic                   head_wordline_last;
  logic                   head_read_valid;
  logic [6:0]             head_read_beat;
  logic                   head_read_ready;
  logic [255:0]           head_read_data;
  logic                   head_done;
  logic                   streamed_valid;

  reorder_buffer #(.NUM_LANES(LANES)) dut (
    .scan_enable (1'b0),
    .*
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] pattern(input int k, input int beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = 32'(k) * 32'h9E37_79B9 ^ 32'(beat) * 32'h0101_0007 ^ 32'(word) * 32'h1234_0000;
    end
    return value;
  endfunction

  // knobs
  int drain_gap_percent = 30;
  int read_gap_percent = 20;
  int decode_least = 40;
  int decode_spread = 400;
  int total = CODEWORDS;

  // bench view of e
  int streamed_count;
  int next_unassigned;
  bit assigned [CODEWORDS];

  // lanes: two slots each, one decode at a time, drain lowest k first
  int   slot_k [LANES][2];
  bit   slot_valid [LANES][2];
  int   slot_timer [LANES][2];
  bit   draining [LANES];
  int   drain_k [LANES];
  int   drain_next_beat [LANES];
  int   shown_k [LANES];
  int   presented_k [LANES];
  int   assign_cooldown;

  function automatic bit lane_idle(input int lane);
    bit free;
    bit decoding;
    free = 0;
    decoding = 0;
    for (int slot = 0; slot < 2; slot++) begin
      if (!slot_valid[lane][slot]) free = 1;
      if (slot_valid[lane][slot] && slot_timer[lane][slot] > 0) decoding = 1;
    end
    return free && !decoding;
  endfunction

  // egress model
  bit streaming;
  int stream_k;
  int read_next;
  bit read_pipe_valid [2];
  int read_pipe_k [2];
  int read_pipe_beat [2];
  bit expect_streamed;
  int expect_streamed_k;
  int read_stalls;

  // reorder model: predicts the grant one cycle ahead
  typedef enum {FREE, RESERVED, FULL} slot_state_t;
  slot_state_t model_slot [4];
  int  model_slot_lane [4];
  int  pair_owner [2];
  bit  lane_busy [LANES];
  logic [LANES-1:0] expected_grant;
  int  multi_eligible;
  int  pair_conflicts;
  int  outside_window;
  int  grants;

  always @(posedge clk) begin
    if (core_reset) begin
      drain_request <= '0;
      drain_seq <= '0;
      drain_wordline_last <= '0;
      drain_valid <= '0;
      drain_beat <= '0;
      drain_data <= '0;
      head_read_valid <= 1'b0;
      head_read_beat <= '0;
      head_done <= 1'b0;
      next_unassigned = 0;
      assign_cooldown = 0;
      for (int k = 0; k < CODEWORDS; k++) assigned[k] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        slot_valid[lane][0] = 0;
        slot_valid[lane][1] = 0;
        draining[lane] = 0;
        lane_busy[lane] = 0;
      end
      for (int slot = 0; slot < 4; slot++) model_slot[slot] = FREE;
      pair_owner[0] = -1;
      pair_owner[1] = -1;
      expected_grant = '0;
      streaming = 0;
      streamed_count = 0;
      read_pipe_valid[0] = 0;
      read_pipe_valid[1] = 0;
      expect_streamed = 0;
    end else begin
      int head_pair;
      int eligible_count;
      logic [LANES-1:0] eligible;

      // outputs of this cycle against the model
      if (drain_grant != expected_grant) begin
        fail($sformatf("grant %b, expected %b", drain_grant, expected_grant));
      end
      head_pair = streamed_count % 2;
      if (head_read_ready == (pair_owner[head_pair] >= 0 && drain_valid[pair_owner[head_pair]])) begin
        fail("head_read_ready does not follow the drain write of the head pair");
      end
      if (head_ready != (model_slot[streamed_count % 4] == FULL)) fail("head_ready differs from the slot model");

      // lanes the buffer may grant from this cycle's requests
      eligible = '0;
      eligible_count = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        int k;
        bit in_window;
        k = shown_k[lane];
        in_window = (12'(k) - 12'(streamed_count)) < 12'd4;
        if (drain_request[lane] && !in_window) outside_window++;
        if (drain_request[lane] && !lane_busy[lane] && in_window && model_slot[k % 4] == FREE) begin
          if (pair_owner[k % 2] < 0) begin
            eligible[lane] = 1'b1;
            eligible_count++;
          end else begin
            pair_conflicts++;
          end
        end
      end
      if (eligible_count > 1) multi_eligible++;
      expected_grant = eligible & ~(eligible - LANES'(1));

      // model state at the end of this cycle
      for (int pair = 0; pair < 2; pair++) begin
        int owner;
        owner = pair_owner[pair];
        if (owner >= 0 && drain_valid[owner] && drain_beat[owner*7 +: 7] == 7'd127) begin
          model_slot[drain_k[owner] % 4] = FULL;
          pair_owner[pair] = -1;
          lane_busy[owner] = 0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected_grant[lane]) begin
          grants++;
          model_slot[shown_k[lane] % 4] = RESERVED;
          pair_owner[shown_k[lane] % 2] = lane;
          lane_busy[lane] = 1;
        end
      end
      if (head_done) model_slot[streamed_count % 4] = FREE;

      // lanes
      for (int lane = 0; lane < LANES; lane++) begin
        // the grant answers what was shown in the cycle before it
        if (drain_grant[lane]) begin
          draining[lane] = 1;
          drain_k[lane] = presented_k[lane];
          drain_next_beat[lane] = 0;
        end
        presented_k[lane] = shown_k[lane];

        for (int slot = 0; slot < 2; slot++) begin
          if (slot_valid[lane][slot] && slot_timer[lane][slot] > 0) slot_timer[lane][slot]--;
        end

        drain_valid[lane] <= 1'b0;
        if (draining[lane] && $urandom_range(99) >= drain_gap_percent) begin
          drain_valid[lane] <= 1'b1;
          drain_beat[lane*7 +: 7] <= 7'(drain_next_beat[lane]);
          drain_data[lane*256 +: 256] <= pattern(drain_k[lane], drain_next_beat[lane]);
          drain_next_beat[lane]++;
          if (drain_next_beat[lane] == 128) begin
            draining[lane] = 0;
            for (int slot = 0; slot < 2; slot++) begin
              if (slot_valid[lane][slot] && slot_k[lane][slot] == drain_k[lane]) slot_valid[lane][slot] = 0;
            end
          end
        end

        begin
          int best;
          best = -1;
          if (!draining[lane] && !drain_grant[lane]) begin
            for (int slot = 0; slot < 2; slot++) begin
              if (slot_valid[lane][slot] && slot_timer[lane][slot] == 0 && (best < 0 || slot_k[lane][slot] < best)) begin
                best = slot_k[lane][slot];
              end
            end
          end
          drain_request[lane] <= best >= 0;
          if (best >= 0) begin
            shown_k[lane] = best;
            drain_seq[lane*12 +: 12] <= 12'(best);
            drain_wordline_last[lane] <= best % 12 == 11;
          end
        end
      end

      // dispatcher: any unassigned k inside the loading window, to the lowest idle lane
      if (assign_cooldown > 0) begin
        assign_cooldown--;
      end else begin
        int candidates [$];
        candidates.delete();
        for (int k = streamed_count; k < streamed_count + WINDOW && k < total; k++) begin
          if (!assigned[k]) candidates.push_back(k);
        end
        if (candidates.size() > 0) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_idle(lane)) begin
              int k;
              k = candidates[$urandom_range(candidates.size() - 1)];
              assigned[k] = 1;
              for (int slot = 0; slot < 2; slot++) begin
                if (!slot_valid[lane][slot]) begin
                  slot_valid[lane][slot] = 1;
                  slot_k[lane][slot] = k;
                  slot_timer[lane][slot] = decode_least + $urandom_range(decode_spread);
                  break;
                end
              end
              assign_cooldown = $urandom_range(20);
              break;
            end
          end
        end
      end

      // egress
      if (read_pipe_valid[1] && head_read_data != pattern(read_pipe_k[1], read_pipe_beat[1])) begin
        fail($sformatf("k %0d beat %0d data mismatch", read_pipe_k[1], read_pipe_beat[1]));
      end
      read_pipe_valid[1] = read_pipe_valid[0];
      read_pipe_k[1] = read_pipe_k[0];
      read_pipe_beat[1] = read_pipe_beat[0];
      read_pipe_valid[0] = head_read_valid && head_read_ready;
      read_pipe_k[0] = stream_k;
      read_pipe_beat[0] = int'(head_read_beat);

      if (expect_streamed) begin
        if (!streamed_valid) begin
          fail($sformatf("streamed pulse for k %0d missing or wrong", expect_streamed_k));
        end
      end else if (streamed_valid) begin
        fail("unexpected streamed pulse");
      end
      expect_streamed = head_done;
      expect_streamed_k = stream_k;

      if (head_read_valid && !head_read_ready) read_stalls++;

      head_done <= 1'b0;
      if (head_done) begin
        streaming = 0;
        streamed_count++;
      end else if (!streaming && head_ready) begin
        streaming = 1;
        stream_k = streamed_count;
        read_next = 0;
        if (head_wordline_last != (stream_k % 12 == 11)) begin
          fail($sformatf("head for k %0d has the wrong wordline flag", stream_k));
        end
      end

      if (head_read_valid && head_read_ready) begin
        read_next++;
      end
      if (streaming && read_next < 128 && $urandom_range(99) >= read_gap_percent) begin
        head_read_valid <= 1'b1;
        head_read_beat <= 7'(read_next);
      end else begin
        head_read_valid <= 1'b0;
      end
      if (streaming && read_next == 128 && !head_done) begin
        head_done <= 1'b1;
      end
    end
  end

  // no unknown value on control outputs after reset
  always @(posedge clk) begin
    if (!core_reset) begin
      if ($isunknown({drain_grant, head_ready, head_read_ready, streamed_valid})) fail("unknown control output");
      if (head_ready && $isunknown(head_wordline_last)) fail("unknown head");
    end
  end

  initial begin
    core_reset = 1'b1;
    total = 4;
    repeat (5) @(negedge clk);
    core_reset = 1'b0;

    // four lanes finish together, k 0 and 2 share pair 0, k 1 and 3 pair 1
    @(negedge clk);
    begin
      automatic int script [LANES] = '{2, 1, 3, 0};
      for (int lane = 0; lane < LANES; lane++) begin
        assigned[script[lane]] = 1;
        slot_valid[lane][0] = 1;
        slot_k[lane][0] = script[lane];
        slot_timer[lane][0] = 30;
      end
    end
    while (streamed_count < total && cycle < 10_000) @(negedge clk);
    if (streamed_count != total) fail("scripted codewords did not stream");
    if (multi_eligible == 0 || pair_conflicts == 0) fail("scripted grants did not compete");
    $display("done: four lanes at once, grants in lane order with pair conflicts");

    total = CODEWORDS;
    while (streamed_count < total && cycle < 2_000_000) @(negedge clk);
    if (streamed_count != total) fail($sformatf("only %0d of %0d codewords streamed", streamed_count, total));
    $display("done: %0d codewords in order, grants %0d, requests outside the window in %0d cycles, pair conflicts %0d, read stalls %0d",
             streamed_count, grants, outside_window, pair_conflicts, read_stalls);
    if (outside_window == 0 || pair_conflicts == 0 || read_stalls == 0) fail("a case was never reached");

    // reset in mid-drain, then a short run from k 0
    repeat (300) @(negedge clk);
    total = 200;
    core_reset = 1'b1;
    repeat (5) @(negedge clk);
    if (head_ready || drain_grant != '0 || streamed_valid) fail("state left after core reset");
    core_reset = 1'b0;
    while (streamed_count < total && cycle < 3_000_000) @(negedge clk);
    if (streamed_count != total) fail($sformatf("after reset only %0d of %0d streamed", streamed_count, total));
    $display("done: core reset in mid-drain, %0d codewords after it", streamed_count);

    if (errors == 0) begin
      $display("PASS tb_reorder");
    end else begin
      $display("FAIL tb_reorder: %0d errors", errors);
    end
    $finish;
  end

endmodule
