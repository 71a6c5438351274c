`timescale 1ps / 1ps

module tb_return_ingress;

  localparam int NUM_LANES = 4;
  localparam int CORE_PERIOD = 709;
  localparam int CHAN_PERIOD = 1250;
  localparam int RESET_LENGTH = 20000;

  typedef enum int {
    PLAN_ACCEPT,
    PLAN_DROP,
    PLAN_HOLD
  } plan_t;

  typedef struct {
    int tag;
    int beats;
    int last_at;
    bit errored;
  } return_t;

  // clocks, started at random phases
  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  int   core_phase;
  int   chan_phase;

  initial begin
    core_phase = $urandom_range(CORE_PERIOD - 1);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    chan_phase = $urandom_range(CHAN_PERIOD - 1);
    #(chan_phase);
    forever begin
      chan_clk = 1'b1;
      #(CHAN_PERIOD / 2);
      chan_clk = 1'b0;
      #(CHAN_PERIOD - CHAN_PERIOD / 2);
    end
  end

  // resets as the top makes them
  logic core_rst_n = 1'b1;
  logic chan_rst_n = 1'b1;
  logic core_reset;
  logic chan_reset;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_sync u_chan_reset (
    .clk        (chan_clk),
    .reset_n_in (chan_rst_n),
    .reset      (chan_reset)
  );

  // device under test
  logic                 return_valid = 1'b0;
  logic [255:0]         return_data = '0;
  logic [15:0]          return_tag = '0;
  logic                 return_last = 1'b0;
  logic                 return_ready;
  logic [NUM_LANES-1:0] lane_idle;
  logic [NUM_LANES-1:0] load_lane;
  logic                 load_valid;
  logic [255:0]         load_data;
  logic [6:0]           load_beat;
  logic [8:0]           load_index;
  logic [15:0]          load_tag;
  logic [11:0]          load_seq;
  logic                 load_wordline_last;
  logic                 load_end;
  logic                 load_error;
  logic                 load_abort;
  logic                 query_valid;
  logic [15:0]          query_tag;
  logic                 query_done = 1'b0;
  logic                 query_accept = 1'b0;
  logic                 query_hold = 1'b0;
  logic [11:0]          query_seq = '0;
  logic                 query_wordline_last = 1'b0;
  logic                 load_done_valid;
  logic [8:0]           load_done_index;
  logic [15:0]          load_done_tag;
  logic                 load_done_error;
  logic                 chan_reset_seen;
  logic                 return_dropped;
  logic                 return_errored;

  return_ingress #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .chan_clk            (chan_clk),
    .chan_reset          (chan_reset),
    .chan_rst_n          (chan_rst_n),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_enable         (1'b0),
    .return_valid        (return_valid),
    .return_data         (return_data),
    .return_tag          (return_tag),
    .return_last         (return_last),
    .return_ready        (return_ready),
    .lane_idle           (lane_idle),
    .load_lane           (load_lane),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_beat           (load_beat),
    .load_tag            (load_index),
    .load_seq            (load_seq),
    .load_wordline_last  (load_wordline_last),
    .load_end            (load_end),
    .load_error          (load_error),
    .load_abort          (load_abort),
    .query_valid         (query_valid),
    .query_tag           (query_tag),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (load_done_valid),
    .load_done_tag       (load_done_index),
    .load_done_error     (load_done_error),
    .chan_reset_seen     (chan_reset_seen),
    .return_dropped      (return_dropped),
    .return_errored      (return_errored)
  );

  // bookkeeping per tag
  int        errors = 0;
  plan_t     plan [int];
  int        holds_left [int];
  return_t   sent [int];
  int        beats_taken [int];
  bit        uncertain [int];
  bit        cut [int];
  int        loaded_good [int];
  int        loaded_bad [int];
  int        done_count [int];
  int        done_error [int];
  int        dropped [int];
  int        errored [int];
  int        queries [int];
  return_t   queue [$];
  int        next_tag = 1;
  int        reset_epoch = 0;
  int        first_epoch [int];

  int        accepted_in_core_reset = 0;
  int        worst_core_reset_beats = 0;
  int        core_reset_beats = 0;
  bit        resets_settled = 1'b0;
  bit        disturbed = 1'b0;
  int        drop_pulses = 0;
  int        error_pulses = 0;

  function automatic logic [255:0] beat_pattern(input int tag, input int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[w*32 +: 32] = (tag * 32'h9e3779b1) ^ (beat * 32'h85ebca77) ^ (w * 32'hc2b2ae3d) ^ 32'h27d4eb2f;
    end
    return value;
  endfunction

  function automatic logic [11:0] seq_of(input int tag);
    return 12'(tag * 7 + 3);
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // queue a return: kind 0 normal, 1 short (last at beat shape), 2 long (shape extra beats)
  function automatic int add_return(input plan_t decision, input int kind, input int shape, input int hold_count);
    return_t item;
    item.tag = next_tag;
    next_tag++;
    item.errored = kind != 0;
    if (kind == 1) begin
      item.beats = shape + 1;
      item.last_at = shape;
    end else if (kind == 2) begin
      item.beats = 128 + shape;
      item.last_at = 127 + shape;
    end else begin
      item.beats = 128;
      item.last_at = 127;
    end
    plan[item.tag] = decision;
    holds_left[item.tag] = hold_count;
    sent[item.tag] = item;
    beats_taken[item.tag] = 0;
    queue.push_back(item);
    return item.tag;
  endfunction

  // read path: holds each beat until taken, random gaps, garbage tag after the first beat
  return_t current;
  bit      busy = 1'b0;
  int      beat_index = 0;
  int      gap_percent = 10;
  bit      sender_reset = 1'b0;
  longint  port_reset_time = -1;

  always @(negedge chan_rst_n) begin
    port_reset_time = $time;
  end

  always @(negedge chan_rst_n) begin
    sender_reset = 1'b1;
  end
  int      first_beat_time [int];

  always @(posedge chan_clk) begin
    if (return_valid && return_ready) begin
      // a reset that falls in the very step of the edge races the handshake, as in silicon
      if (!chan_rst_n && port_reset_time != $time) begin
        report_error("beat taken while chan_rst_n is low");
      end
      if (dut.u_write.link != 2'b00) begin
        report_error("beat taken while the write side is held");
      end
      if (!core_rst_n) begin
        accepted_in_core_reset++;
        core_reset_beats++;
      end
      beats_taken[current.tag]++;
      if (disturbed) begin
        uncertain[current.tag] = 1'b1;
      end
      if (beat_index == 0) begin
        first_beat_time[current.tag] = $time;
        first_epoch[current.tag] = reset_epoch;
      end else if (first_epoch[current.tag] != reset_epoch) begin
        cut[current.tag] = 1'b1;
      end
      beat_index++;
      if (beat_index == current.beats) begin
        busy = 1'b0;
      end
    end
    // the sender is reset with the port, however short the pulse
    if (!chan_rst_n || sender_reset) begin
      sender_reset = !chan_rst_n;
      if (busy) begin
        uncertain[current.tag] = 1'b1;
        busy = 1'b0;
      end
      return_valid <= 1'b0;
    end else begin
      if (!busy && queue.size() != 0 && !(return_valid && !return_ready)) begin
        current = queue.pop_front();
        busy = 1'b1;
        beat_index = 0;
      end
      if (busy && (return_valid && !return_ready || $urandom_range(99) >= gap_percent)) begin
        return_valid <= 1'b1;
        return_data <= beat_pattern(current.tag, beat_index);
        return_tag <= beat_index == 0 ? 16'(current.tag) : 16'($urandom);
        return_last <= beat_index == current.last_at;
      end else begin
        return_valid <= 1'b0;
        return_last <= 1'b0;
        return_tag <= 16'($urandom);
      end
    end
  end

  // The dispatcher passes on only the codeword bits of an accepted tag, so the
  // bench restores the whole tag from its own answers.
  int accepted_tag [512];

  assign load_tag = 16'(accepted_tag[load_index]);
  assign load_done_tag = 16'(accepted_tag[load_done_index]);

  // scoreboard model: answers one cycle after each query
  always @(posedge core_clk) begin
    query_done <= 1'b0;
    query_accept <= 1'b0;
    query_hold <= 1'b0;
    if (!core_reset && query_valid) begin
      if (queries.exists(int'(query_tag))) begin
        queries[int'(query_tag)]++;
      end else begin
        queries[int'(query_tag)] = 1;
      end
      query_done <= 1'b1;
      query_seq <= seq_of(int'(query_tag));
      query_wordline_last <= query_tag[0];
      if (!plan.exists(int'(query_tag))) begin
        report_error($sformatf("query for tag %0d, which no return carried on its first beat", query_tag));
        query_accept <= 1'b0;
      end else if (plan[int'(query_tag)] == PLAN_ACCEPT) begin
        query_accept <= 1'b1;
        accepted_tag[query_tag[8:0]] = int'(query_tag);
      end else if (plan[int'(query_tag)] == PLAN_HOLD) begin
        if (holds_left[int'(query_tag)] > 0) begin
          holds_left[int'(query_tag)]--;
          query_hold <= 1'b1;
        end else begin
          query_accept <= 1'b1;
          accepted_tag[query_tag[8:0]] = int'(query_tag);
        end
      end
    end
  end

  // query protocol: one-cycle requests, never while one is open
  bit query_open = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset || dut.u_dispatch.link != 2'b00) begin
      query_open = 1'b0;
    end else begin
      if (query_done) begin
        query_open = 1'b0;
      end
      if (query_valid) begin
        if (query_open) begin
          report_error("query while another is open");
        end
        query_open = 1'b1;
      end
    end
  end

  // event counts
  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (return_dropped) begin
        drop_pulses++;
        dropped[int'(query_tag)] = dropped.exists(int'(query_tag)) ? dropped[int'(query_tag)] + 1 : 1;
      end
      if (return_errored) begin
        error_pulses++;
        errored[int'(load_done_tag)] = errored.exists(int'(load_done_tag)) ? errored[int'(load_done_tag)] + 1 : 1;
        if (!load_done_valid || !load_done_error) begin
          report_error("return_errored without an errored load_done");
        end
      end
      if (load_done_valid) begin
        done_count[int'(load_done_tag)] = done_count.exists(int'(load_done_tag)) ? done_count[int'(load_done_tag)] + 1 : 1;
        done_error[int'(load_done_tag)] = int'(load_done_error);
        if (!load_end) begin
          report_error("load_done_valid without load_end");
        end
      end
    end
  end

  // lane models
  logic [NUM_LANES-1:0] lane_busy;
  int                   lane_wait [NUM_LANES];
  int                   lane_lag [NUM_LANES];
  bit                   lane_taken [NUM_LANES];
  int                   lane_count [NUM_LANES];
  bit                   lane_data_good [NUM_LANES];
  int                   lane_busy_max = 200;
  logic [NUM_LANES-1:0] idle_history [4];

  assign lane_idle = ~lane_busy;

  always @(posedge core_clk) begin
    idle_history[3] <= idle_history[2];
    idle_history[2] <= idle_history[1];
    idle_history[1] <= idle_history[0];
    idle_history[0] <= lane_idle;
  end

  always @(posedge core_clk) begin
    if (resets_settled && $countones(load_lane) > 1) begin
      report_error("load_lane is not one-hot");
    end
    if (resets_settled && (load_valid || load_end || load_abort) && load_lane == '0 && !core_reset) begin
      if (load_end || load_abort) begin
        report_error("load_end or load_abort with no lane selected");
      end
    end
    if (resets_settled && load_valid && load_end) begin
      report_error("load_valid together with load_end");
    end
    for (int l = 0; l < NUM_LANES; l++) begin
      if (core_reset) begin
        lane_busy[l] <= 1'b0;
        lane_taken[l] = 1'b0;
        lane_lag[l] = 0;
        lane_wait[l] = 0;
        lane_count[l] = 0;
        lane_data_good[l] = 1'b1;
      end else begin
        if (lane_wait[l] > 0) begin
          lane_wait[l]--;
          if (lane_wait[l] == 0) begin
            lane_busy[l] <= 1'b0;
            lane_taken[l] = 1'b0;
          end
        end
        if (load_lane[l] && load_valid) begin
          if ((lane_busy[l] || lane_taken[l]) && lane_count[l] == 0) begin
            report_error($sformatf("lane %0d loaded while busy", l));
          end
          if (int'(load_beat) != lane_count[l]) begin
            report_error($sformatf("lane %0d beat %0d, expected %0d", l, load_beat, lane_count[l]));
          end
          if (sent.exists(int'(load_tag))) begin
            if (int'(load_beat) <= sent[int'(load_tag)].last_at) begin
              if (load_data != beat_pattern(int'(load_tag), int'(load_beat))) begin
                lane_data_good[l] = 1'b0;
              end
            end else if (load_data != '0) begin
              report_error($sformatf("lane %0d pad row %0d of tag %0d is not zero", l, load_beat, load_tag));
            end
            if (load_seq != seq_of(int'(load_tag)) || load_wordline_last != load_tag[0]) begin
              report_error("load_seq or load_wordline_last does not match the answer");
            end
          end else begin
            lane_data_good[l] = 1'b0;
          end
          lane_count[l]++;
        end
        if (load_lane[l] && load_abort) begin
          lane_count[l] = 0;
          lane_data_good[l] = 1'b1;
        end
        if (load_lane[l] && load_end) begin
          if (lane_count[l] != 128) begin
            report_error($sformatf("lane %0d ended after %0d beats", l, lane_count[l]));
          end
          if (!load_error) begin
            if (!lane_data_good[l]) begin
              report_error($sformatf("lane %0d loaded tag %0d with wrong data", l, load_tag));
            end
            loaded_good[int'(load_tag)] = loaded_good.exists(int'(load_tag)) ? loaded_good[int'(load_tag)] + 1 : 1;
          end else begin
            loaded_bad[int'(load_tag)] = loaded_bad.exists(int'(load_tag)) ? loaded_bad[int'(load_tag)] + 1 : 1;
          end
          lane_count[l] = 0;
          lane_data_good[l] = 1'b1;
          lane_taken[l] = 1'b1;
          lane_lag[l] = 1 + $urandom_range(2);
          lane_wait[l] = 0;
        end
        // idle falls up to three cycles after load_end, as late as the dispatcher allows
        if (lane_lag[l] > 0) begin
          lane_lag[l]--;
          if (lane_lag[l] == 0) begin
            lane_busy[l] <= 1'b1;
            lane_wait[l] = 1 + $urandom_range(lane_busy_max);
          end
        end
      end
    end
  end

  // lowest idle lane: compare against the idle state the dispatcher registered
  logic [NUM_LANES-1:0] previous_lane = '0;

  always @(posedge core_clk) begin
    previous_lane <= load_lane;
    if (!core_reset && previous_lane == '0 && load_lane != '0) begin
      if ((idle_history[1] & load_lane) == '0) begin
        report_error("lane chosen while not idle");
      end
      if ((idle_history[1] & (load_lane - 1'b1) & ~dut.u_dispatch.recent_lane) != '0) begin
        report_error("a lower idle lane was passed over");
      end
    end
  end

  // pointer monitors: no jump, no overfill, under a running reader; with crossing
  // delays up to one core period, two writes can land in one core cycle and
  // three reads in one chan_clk cycle
  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [7:0] core_view = '0;
  bit         core_view_valid = 1'b0;
  logic [7:0] chan_view = '0;
  bit         chan_view_valid = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_dispatch.link == 2'b00 && !core_reset) begin
      if (core_view_valid) begin
        if (8'(from_gray(dut.write_pointer_core) - from_gray(core_view)) > 8'd2) begin
          report_error("write pointer moved back or by more than two steps under the dispatcher");
        end
      end
      if (8'(from_gray(dut.write_pointer_core) - dut.u_dispatch.read_count) > 8'd128) begin
        report_error("dispatcher sees more than 128 rows");
      end
      core_view <= dut.write_pointer_core;
      core_view_valid <= 1'b1;
    end else begin
      core_view_valid <= 1'b0;
    end
  end

  always @(posedge chan_clk) begin
    if (dut.u_write.link == 2'b00 && !chan_reset) begin
      if (chan_view_valid) begin
        if (8'(from_gray(dut.read_pointer_chan) - from_gray(chan_view)) > 8'd3) begin
          report_error("read pointer moved back or by more than three steps under the write side");
        end
      end
      if (8'(dut.u_write.fill - from_gray(dut.read_pointer_chan)) > 8'd128) begin
        report_error("write side holds more than 128 rows");
      end
      chan_view <= dut.read_pointer_chan;
      chan_view_valid <= 1'b1;
    end else begin
      chan_view_valid <= 1'b0;
    end
  end

  // control outputs are never unknown once both resets have been released
  always @(posedge core_clk) begin
    if (resets_settled) begin
      if ($isunknown({load_lane, load_valid, load_end, load_error, load_abort, query_valid,
                      load_done_valid, load_done_error, chan_reset_seen, return_dropped,
                      return_errored, load_beat, load_index, load_seq, load_wordline_last,
                      query_tag, load_done_index})) begin
        report_error("unknown value on a core control output");
      end
    end
  end

  always @(posedge chan_clk) begin
    if (resets_settled && $isunknown(return_ready)) begin
      report_error("unknown value on return_ready");
    end
  end

  // chan_reset_seen covers the core side's hold after a chan_clk reset
  logic request_seen = 1'b0;

  always @(posedge core_clk) begin
    request_seen <= dut.request_core;
    if (!core_reset && dut.u_dispatch.link == 2'b11 && dut.request_core && request_seen
        && !chan_reset_seen) begin
      report_error("core side held by a chan_clk reset without chan_reset_seen");
    end
    if (resets_settled && chan_reset_seen && !dut.u_dispatch.link[1]) begin
      report_error("chan_reset_seen while the core side runs");
    end
  end

  // every reset, however short, takes one side or the other out of its running state
  bit saw_stop = 1'b0;
  longint release_time;
  int recovery;
  int worst_recovery [3] = '{0, 0, 0};

  always @(posedge chan_clk) begin
    if (dut.u_write.link != 2'b00 || dut.u_dispatch.link != 2'b00) begin
      saw_stop = 1'b1;
    end
  end

  // every chan_rst_n assertion without a core_clk reset shows up as chan_reset_seen
  bit seen_owed = 1'b0;

  always @(negedge chan_rst_n) begin
    if (core_rst_n && !core_reset) begin
      seen_owed = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (chan_reset_seen || core_reset) begin
      seen_owed = 1'b0;
    end
  end

  // bench tasks
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit links_running();
    return dut.u_write.link == 2'b00 && dut.u_dispatch.link == 2'b00 && chan_rst_n && core_rst_n;
  endfunction

  function automatic bit outcome_known(input int tag);
    return (loaded_good.exists(tag) || loaded_bad.exists(tag) || dropped.exists(tag));
  endfunction

  task automatic settle(input int limit_ns);
    int waited;
    waited = 0;
    while (waited < limit_ns * 1000) begin
      bit open;
      open = queue.size() != 0 || busy;
      foreach (sent[tag]) begin
        if (!uncertain.exists(tag) && !outcome_known(tag)) begin
          open = 1'b1;
        end
      end
      if (!open) begin
        break;
      end
      #(10000);
      waited += 10000;
    end
    if (waited >= limit_ns * 1000) begin
      report_error("traffic did not settle");
      foreach (sent[tag]) begin
        if (!uncertain.exists(tag) && !outcome_known(tag)) begin
          $display("  open tag %0d (taken %0d of %0d beats)", tag, beats_taken[tag], sent[tag].beats);
        end
      end
    end
  endtask

  // mark everything in flight as uncertain, then reset
  task automatic pulse_reset(input bit chan, input bit core, input int length);
    disturbed = 1'b1;
    foreach (sent[tag]) begin
      if (!outcome_known(tag) && beats_taken[tag] != 0) begin
        uncertain[tag] = 1'b1;
        if (beats_taken[tag] != 0 && beats_taken[tag] < sent[tag].beats) begin
          cut[tag] = 1'b1;
        end
      end
    end
    core_reset_beats = 0;
    saw_stop = 1'b0;
    reset_epoch++;
    if (chan) begin
      chan_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    #(length);
    chan_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_time = $time;
    if (core_reset_beats > worst_core_reset_beats) begin
      worst_core_reset_beats = core_reset_beats;
    end
    while (!saw_stop || !links_running()) begin
      @(posedge core_clk);
    end
    disturbed = 1'b0;
    if (seen_owed) begin
      report_error("a chan_clk reset never raised chan_reset_seen");
    end
    while (!return_ready) begin
      @(posedge core_clk);
    end
    if (length >= RESET_LENGTH) begin
      recovery = int'($time - release_time);
      if (chan && !core && recovery > worst_recovery[0]) begin
        worst_recovery[0] = recovery;
      end
      if (core && !chan && recovery > worst_recovery[1]) begin
        worst_recovery[1] = recovery;
      end
      if (chan && core && recovery > worst_recovery[2]) begin
        worst_recovery[2] = recovery;
      end
    end
  endtask

  task automatic wait_first_beat(input int tag);
    while (!first_beat_time.exists(tag)) begin
      @(posedge chan_clk);
    end
  endtask

  // final check of every return sent
  task automatic check_outcomes();
    foreach (sent[tag]) begin
      int good;
      int bad;
      int drops;
      int marks;
      good = loaded_good.exists(tag) ? loaded_good[tag] : 0;
      bad = loaded_bad.exists(tag) ? loaded_bad[tag] : 0;
      drops = dropped.exists(tag) ? dropped[tag] : 0;
      marks = errored.exists(tag) ? errored[tag] : 0;
      if (good + bad + drops > 1) begin
        report_error($sformatf("tag %0d has %0d outcomes", tag, good + bad + drops));
      end
      if (cut.exists(tag) && good != 0) begin
        report_error($sformatf("tag %0d was cut by a reset but loaded", tag));
      end
      if (uncertain.exists(tag)) begin
        continue;
      end
      if (plan[tag] == PLAN_DROP) begin
        if (drops != 1 || good != 0 || bad != 0 || marks != 0) begin
          report_error($sformatf("stale tag %0d: dropped %0d, loaded %0d/%0d", tag, drops, good, bad));
        end
      end else if (sent[tag].errored) begin
        if (bad != 1 || good != 0 || drops != 0 || marks != 1) begin
          report_error($sformatf("errored tag %0d: loaded %0d/%0d, dropped %0d, errored %0d", tag, good, bad, drops, marks));
        end
        if (!done_count.exists(tag) || done_error[tag] != 1) begin
          report_error($sformatf("errored tag %0d: no errored load_done", tag));
        end
      end else begin
        if (good != 1 || bad != 0 || drops != 0 || marks != 0) begin
          report_error($sformatf("tag %0d: loaded %0d/%0d, dropped %0d, errored %0d", tag, good, bad, drops, marks));
        end
        if (!done_count.exists(tag) || done_count[tag] != 1 || done_error[tag] != 0) begin
          report_error($sformatf("tag %0d: no clean load_done", tag));
        end
      end
    end
    foreach (loaded_good[tag]) begin
      if (!sent.exists(tag)) begin
        report_error($sformatf("tag %0d loaded but never sent", tag));
      end
    end
  endtask

  // test sequence
  int scratch;
  int sweep_steps = 140;
  int storm_first;
  int certain_before;

  initial begin
    if ($value$plusargs("sweep=%d", sweep_steps)) begin
      $display("sweep of %0d steps", sweep_steps);
    end
    lane_busy = '0;

    // power-up: all resets together, at the minimum length
    #1;
    chan_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    chan_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!links_running()) begin
      @(posedge core_clk);
    end
    resets_settled = 1'b1;

    // normal returns
    for (int i = 0; i < 24; i++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
    end
    settle(200000);
    $display("%0t normal returns done", $time);

    // stale tags and holds, mixed
    for (int i = 0; i < 30; i++) begin
      case ($urandom_range(2))
        0: scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
        1: scratch = add_return(PLAN_DROP, 0, 0, 0);
        default: scratch = add_return(PLAN_HOLD, 0, 0, 1 + $urandom_range(40));
      endcase
    end
    settle(300000);
    $display("%0t stale and held returns done", $time);

    // short returns at the edges and at random
    scratch = add_return(PLAN_ACCEPT, 1, 0, 0);
    scratch = add_return(PLAN_ACCEPT, 1, 1, 0);
    scratch = add_return(PLAN_ACCEPT, 1, 63, 0);
    scratch = add_return(PLAN_ACCEPT, 1, 126, 0);
    scratch = add_return(PLAN_DROP, 1, 0, 0);
    scratch = add_return(PLAN_DROP, 1, 100, 0);
    scratch = add_return(PLAN_HOLD, 1, 50, 5);
    for (int i = 0; i < 6; i++) begin
      scratch = add_return($urandom_range(1) == 0 ? PLAN_ACCEPT : PLAN_DROP, 1, $urandom_range(126), 0);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
    end
    settle(300000);
    $display("%0t short returns done", $time);

    // long returns
    scratch = add_return(PLAN_ACCEPT, 2, 1, 0);
    scratch = add_return(PLAN_ACCEPT, 2, 7, 0);
    scratch = add_return(PLAN_DROP, 2, 3, 0);
    for (int i = 0; i < 6; i++) begin
      scratch = add_return($urandom_range(1) == 0 ? PLAN_ACCEPT : PLAN_DROP, 2, 1 + $urandom_range(20), 0);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
    end
    settle(300000);
    $display("%0t long returns done", $time);

    // lanes busy for long: the buffer fills and the port stalls
    lane_busy_max = 3000;
    gap_percent = 0;
    for (int i = 0; i < 16; i++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
    end
    settle(600000);
    lane_busy_max = 200;
    gap_percent = 10;
    $display("%0t stalled returns done", $time);

    // chan_clk reset in each beat of a transfer, at the minimum length
    for (int step = 0; step < sweep_steps; step++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      wait_first_beat(scratch);
      #(step * CHAN_PERIOD + (step * 97) % CHAN_PERIOD);
      pulse_reset(1'b1, 1'b0, RESET_LENGTH);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      scratch = add_return(PLAN_DROP, 0, 0, 0);
      settle(200000);
    end
    $display("%0t chan_clk reset sweep done", $time);

    // core_clk reset in each beat of a transfer, at the minimum length
    for (int step = 0; step < sweep_steps; step++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      wait_first_beat(scratch);
      #(step * CHAN_PERIOD + (step * 89) % CHAN_PERIOD);
      pulse_reset(1'b0, 1'b1, RESET_LENGTH);
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      scratch = add_return(PLAN_HOLD, 0, 0, 3);
      settle(200000);
    end
    $display("%0t core_clk reset sweep done (at most %0d beats taken after core_rst_n fell)",
             $time, worst_core_reset_beats);

    // both together, and pulses far shorter than the minimum
    for (int step = 0; step < 20; step++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      wait_first_beat(scratch);
      #($urandom_range(200000));
      case (step % 3)
        0: pulse_reset(1'b1, 1'b1, RESET_LENGTH);
        1: pulse_reset(1'b1, 1'b0, 1 + $urandom_range(3000));
        default: pulse_reset(1'b0, 1'b1, 1 + $urandom_range(3000));
      endcase
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      settle(200000);
    end
    $display("%0t combined and short resets done", $time);

    // a second reset in each cycle of the release of the first, with beats waiting
    gap_percent = 0;
    for (int step = 0; step < 48; step++) begin
      for (int i = 0; i < 3; i++) begin
        scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      end
      wait_first_beat(scratch - 2);
      #(1 + $urandom_range(600));
      reset_epoch++;
      disturbed = 1'b1;
      if (step % 2 == 0) begin
        core_rst_n = 1'b0;
      end else begin
        chan_rst_n = 1'b0;
      end
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      chan_rst_n = 1'b1;
      while (dut.u_dispatch.link != 2'b01) begin
        @(posedge core_clk);
      end
      #((step / 2) * 300 + $urandom_range(299));
      pulse_reset(step % 4 < 2, step % 4 >= 2, 1 + $urandom_range(2000));
      foreach (sent[tag]) begin
        if (tag >= scratch - 2) begin
          uncertain[tag] = 1'b1;
        end
      end
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      settle(200000);
    end
    gap_percent = 10;
    $display("%0t resets within a release done", $time);

    // reset storm: resets of every kind and length at random times under traffic,
    // often before the last handshake has finished
    storm_first = next_tag;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(3))
        0: scratch = add_return(PLAN_DROP, 0, 0, 0);
        1: scratch = add_return(PLAN_ACCEPT, 1 + $urandom_range(1), 1 + $urandom_range(60), 0);
        default: scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
      endcase
    end
    disturbed = 1'b1;
    for (int i = 0; i < 150; i++) begin
      #(1 + $urandom_range(30000));
      reset_epoch++;
      scratch = $urandom_range(2);
      if (scratch != 1) begin
        chan_rst_n = 1'b0;
      end
      if (scratch != 0) begin
        core_rst_n = 1'b0;
      end
      #(1 + $urandom_range(25000));
      chan_rst_n = 1'b1;
      core_rst_n = 1'b1;
    end
    queue.delete();
    foreach (sent[tag]) begin
      if (tag >= storm_first) begin
        uncertain[tag] = 1'b1;
      end
    end
    while (!links_running() || busy) begin
      @(posedge core_clk);
    end
    disturbed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      scratch = add_return(PLAN_ACCEPT, 0, 0, 0);
    end
    settle(300000);
    $display("%0t reset storm done", $time);

    check_outcomes();
    certain_before = 0;
    foreach (sent[tag]) begin
      if (!uncertain.exists(tag)) begin
        certain_before++;
      end
    end
    $display("returns %0d (%0d checked exactly), dropped pulses %0d, errored pulses %0d",
             sent.size(), certain_before, drop_pulses, error_pulses);
    $display("beats taken while core_rst_n was low: %0d in all, at most %0d after one assertion",
             accepted_in_core_reset, worst_core_reset_beats);
    $display("release to return_ready high, at most: chan_rst_n %0d ps, core_rst_n %0d ps, both %0d ps",
             worst_recovery[0], worst_recovery[1], worst_recovery[2]);
    // the write side learns of a core_clk reset through its synchronizers, and the
    // interface allows it up to five beats before its ready drops
    if (worst_core_reset_beats > 5) begin
      $display("MISS R7: %0d beats were taken after one core_rst_n assertion", worst_core_reset_beats);
    end
    if (errors == 0 && worst_core_reset_beats <= 5) begin
      $display("PASS tb_return_ingress");
    end else begin
      $display("FAIL tb_return_ingress: %0d errors, at most %0d beats after core_rst_n", errors,
               worst_core_reset_beats);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(600_000_000);
    report_error("time limit");
    $display("FAIL tb_return_ingress: time limit");
    $finish;
  end

endmodule
