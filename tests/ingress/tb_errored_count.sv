`timescale 1ps / 1ps

module tb_errored_count;

  import fold_pkg::*;

  localparam int     NUM_LANES = 4;
  localparam longint CORE_PERIOD = 709;
  localparam longint CHAN_PERIOD = 1250;
  localparam longint RESET_LENGTH = 20000;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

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

  // clocks, started at random phases off time 0
  logic   core_clk = 1'b0;
  logic   chan_clk = 1'b0;
  longint core_phase;
  longint chan_phase;

  initial begin
    core_phase = 1 + $urandom_range(int'(CORE_PERIOD) - 2);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    chan_phase = 1 + $urandom_range(int'(CHAN_PERIOD) - 2);
    #(chan_phase);
    forever begin
      chan_clk = 1'b1;
      #(CHAN_PERIOD / 2);
      chan_clk = 1'b0;
      #(CHAN_PERIOD - CHAN_PERIOD / 2);
    end
  end

  // the count-th rising edge strictly after time t
  function automatic longint edge_after(input longint t, input longint phase, input longint period,
                                        input int count);
    longint passed;
    passed = t < phase ? -1 : (t - phase) / period;
    return phase + (passed + count) * period;
  endfunction

  function automatic longint core_edge_after(input longint t, input int count);
    return edge_after(t, core_phase, CORE_PERIOD, count);
  endfunction

  function automatic longint chan_edge_after(input longint t, input int count);
    return edge_after(t, chan_phase, CHAN_PERIOD, count);
  endfunction

  function automatic bit on_edge(input longint t);
    return (t - core_phase) % CORE_PERIOD == 0 || (t - chan_phase) % CHAN_PERIOD == 0;
  endfunction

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

  // read-return ingress
  logic                 return_valid = 1'b0;
  logic [255:0]         return_data = '0;
  logic [15:0]          return_tag = '0;
  logic                 return_last = 1'b0;
  logic                 return_ready;
  logic [NUM_LANES-1:0] lane_busy = '0;
  logic [NUM_LANES-1:0] load_lane;
  logic                 load_valid;
  logic [255:0]         load_data;
  logic [6:0]           load_beat;
  logic [8:0]           load_index;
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
  logic                 load_done_valid;
  logic [8:0]           load_done_index;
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
    .lane_idle           (~lane_busy),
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
    .query_seq           (12'd0),
    .query_wordline_last (1'b0),
    .load_done_valid     (load_done_valid),
    .load_done_tag       (load_done_index),
    .load_done_error     (load_done_error),
    .chan_reset_seen     (chan_reset_seen),
    .return_dropped      (return_dropped),
    .return_errored      (return_errored)
  );

  // egress, with status and configuration replies only
  logic         program_valid;
  logic [255:0] program_data;
  logic [1:0]   program_kind;
  logic         program_last;
  logic         program_credit = 1'b0;
  logic         status_valid = 1'b0;
  logic [15:0]  status_id = '0;
  logic         status_taken;
  logic         config_reply_valid = 1'b0;
  logic [15:0]  config_reply_id = '0;
  logic [27:0]  config_reply_fields = '0;
  logic         config_reply_taken;
  logic         head_read_valid;
  logic [6:0]   head_read_beat;
  logic         head_done;
  logic         host_read_valid;
  logic         host_unit_done;

  egress u_egress (
    .clk                 (core_clk),
    .core_reset          (core_reset),
    .scan_enable         (1'b0),
    .program_valid       (program_valid),
    .program_data        (program_data),
    .program_kind        (program_kind),
    .program_last        (program_last),
    .program_credit      (program_credit),
    .head_ready          (1'b0),
    .head_wordline_last  (1'b0),
    .head_read_valid     (head_read_valid),
    .head_read_beat      (head_read_beat),
    .head_read_ready     (1'b0),
    .head_read_data      ('0),
    .head_done           (head_done),
    .status_valid        (status_valid),
    .status_id           (status_id),
    .status_failed       (16'd0),
    .status_taken        (status_taken),
    .config_ratio        (4'd1),
    .config_spacing      (8'd0),
    .config_reply_valid  (config_reply_valid),
    .config_reply_id     (config_reply_id),
    .config_reply_fields (config_reply_fields),
    .config_reply_taken  (config_reply_taken),
    .host_unit_ready     (1'b0),
    .host_unit_beats     (7'd0),
    .host_read_valid     (host_read_valid),
    .host_read_data      ('0),
    .host_unit_done      (host_unit_done),
    .return_dropped      (return_dropped),
    .return_errored      (return_errored),
    .host_bad_packet     (1'b0)
  );

  int errors = 0;
  int window_errors = 0;
  int reply_errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  // bookkeeping per tag
  plan_t   plan [int];
  int      holds_left [int];
  return_t sent [int];
  longint  first_time [int];
  longint  end_beat_time [int];
  return_t queue [$];
  int      next_tag = 1;
  int      accepted_tag [512];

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
    queue.push_back(item);
    return item.tag;
  endfunction

  // read path: holds each beat until taken, resets with the port
  return_t current;
  bit      busy = 1'b0;
  int      beat_index = 0;
  int      gap_percent = 10;
  bit      sender_reset = 1'b0;

  always @(negedge chan_rst_n) begin
    sender_reset = 1'b1;
  end

  always @(posedge chan_clk) begin
    if (return_valid && return_ready) begin
      if (!chan_rst_n) begin
        report_error("beat taken while chan_rst_n is low");
      end
      if (beat_index == 0) begin
        first_time[current.tag] = $time;
      end
      // the row that ends an errored return: its short last beat, or beat 127 of a long one
      if (current.errored && beat_index == (current.last_at < 127 ? current.last_at : 127)) begin
        end_beat_time[current.tag] = $time;
      end
      beat_index++;
      if (beat_index == current.beats) begin
        busy = 1'b0;
      end
    end
    if (!chan_rst_n || sender_reset) begin
      sender_reset = !chan_rst_n;
      busy = 1'b0;
      return_valid <= 1'b0;
      return_last <= 1'b0;
    end else begin
      if (!busy && queue.size() != 0 && !(return_valid && !return_ready)) begin
        current = queue.pop_front();
        busy = 1'b1;
        beat_index = 0;
      end
      if (busy && (return_valid && !return_ready || $urandom_range(99) >= gap_percent)) begin
        return_valid <= 1'b1;
        return_data <= {8{32'(current.tag * 32'h9e3779b1 + beat_index)}};
        return_tag <= beat_index == 0 ? 16'(current.tag) : 16'($urandom);
        return_last <= beat_index == current.last_at;
      end else begin
        return_valid <= 1'b0;
        return_last <= 1'b0;
      end
    end
  end

  // scoreboard model: answers one cycle after each query
  always @(posedge core_clk) begin
    query_done <= 1'b0;
    query_accept <= 1'b0;
    query_hold <= 1'b0;
    if (!core_reset && query_valid) begin
      query_done <= 1'b1;
      if (!plan.exists(int'(query_tag))) begin
        report_error($sformatf("query for tag %0d, which no return carried", query_tag));
      end else if (plan[int'(query_tag)] == PLAN_ACCEPT
                   || plan[int'(query_tag)] == PLAN_HOLD && holds_left[int'(query_tag)] == 0) begin
        query_accept <= 1'b1;
        accepted_tag[query_tag[8:0]] = int'(query_tag);
      end else if (plan[int'(query_tag)] == PLAN_HOLD) begin
        holds_left[int'(query_tag)]--;
        query_hold <= 1'b1;
      end
    end
  end

  // lanes: idle falls one to three cycles after load_end and stays low a while
  int lane_lag [NUM_LANES];
  int lane_wait [NUM_LANES];
  int lane_busy_max = 60;

  always @(posedge core_clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (core_reset) begin
        lane_busy[l] <= 1'b0;
        lane_lag[l] = 0;
        lane_wait[l] = 0;
      end else begin
        if (lane_wait[l] > 0) begin
          lane_wait[l]--;
          if (lane_wait[l] == 0) begin
            lane_busy[l] <= 1'b0;
          end
        end
        if (lane_lag[l] > 0) begin
          lane_lag[l]--;
          if (lane_lag[l] == 0) begin
            lane_busy[l] <= 1'b1;
            lane_wait[l] = 1 + $urandom_range(lane_busy_max);
          end
        end
        if (load_lane[l] && load_end) begin
          lane_lag[l] = 1 + $urandom_range(2);
        end
      end
    end
  end

  // Errored load ends and counts, each at the edge where the dispatcher set it.
  // The bench samples a register one edge after it was set.
  longint errored_end_time [$];
  int     errored_end_tag [$];
  longint count_time [$];

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (load_end && load_error) begin
        errored_end_time.push_back($time - CORE_PERIOD);
        errored_end_tag.push_back(accepted_tag[load_index]);
      end
      if (return_errored) begin
        count_time.push_back($time - CORE_PERIOD);
      end
    end
  end

  // east receiver: one credit back for every beat
  always @(posedge core_clk) begin
    program_credit <= program_valid && !core_reset;
  end

  // Replies. Each count is due in the first wordline-complete reply transferred
  // six or more core_clk edges after the edge of its load's end.
  longint unreported [$];
  int     replies = 0;
  int     config_replies = 0;
  int     carried_total = 0;
  int     carried_at [16];
  int     held_back_at [16];
  int     next_status_id = 1;
  int     next_config_id = 1;
  int     expected_status_id [$];
  int     expected_config_id [$];

  always @(posedge core_clk) begin
    if (core_reset) begin
      unreported.delete();
    end else begin
      if (return_errored) begin
        unreported.push_back($time - CORE_PERIOD);
      end
      if (program_valid && program_kind == KIND_STATUS) begin
        if (program_data[255:252] == 4'd1) begin
          int due;
          int carried;
          due = 0;
          foreach (unreported[n]) begin
            int distance;
            distance = int'(($time - unreported[n]) / CORE_PERIOD);
            if (distance >= 6) begin
              due++;
              carried_at[distance < 15 ? distance : 15]++;
            end else begin
              held_back_at[distance]++;
            end
          end
          carried = int'(program_data[47:32]);
          if (carried != due) begin
            reply_errors++;
            report_error($sformatf("REPLY wordline reply %0d carries %0d errored returns, %0d due", program_data[251:236],
                                   carried, due));
          end
          carried_total += carried;
          while (unreported.size() != 0 && ($time - unreported[0]) / CORE_PERIOD >= 6) begin
            void'(unreported.pop_front());
          end
          if (expected_status_id.size() == 0 || int'(program_data[251:236]) != expected_status_id[0]) begin
            report_error($sformatf("wordline reply %0d not expected", program_data[251:236]));
          end else begin
            void'(expected_status_id.pop_front());
          end
          replies++;
        end else if (program_data[255:252] == 4'd2) begin
          if (expected_config_id.size() == 0 || int'(program_data[251:236]) != expected_config_id[0]) begin
            report_error($sformatf("configuration reply %0d not expected", program_data[251:236]));
          end else begin
            void'(expected_config_id.pop_front());
          end
          config_replies++;
        end else begin
          report_error($sformatf("reply of type %0d", program_data[255:252]));
        end
      end
    end
  end

  // A reply is aimed at each errored load's end: raised on the edge that sets
  // load_end, it is transferred five edges later if the egress is free.
  int aim_countdown = -1;
  int aim_delay = 0;
  int random_reply_percent = 2;

  always @(posedge core_clk) begin
    if (core_reset) begin
      status_valid <= 1'b0;
      config_reply_valid <= 1'b0;
      aim_countdown = -1;
    end else begin
      if (status_taken) begin
        status_valid <= 1'b0;
      end
      if (config_reply_taken) begin
        config_reply_valid <= 1'b0;
      end
      if (load_valid && load_beat == 7'd127 && load_lane != '0 && sent.exists(accepted_tag[load_index])
          && sent[accepted_tag[load_index]].errored) begin
        aim_countdown = aim_delay;
        aim_delay = (aim_delay + 1) % 3;
      end
      if (!status_valid && !status_taken && (aim_countdown == 0 || $urandom_range(99) < random_reply_percent)) begin
        status_valid <= 1'b1;
        status_id <= 16'(next_status_id);
        expected_status_id.push_back(next_status_id);
        next_status_id++;
      end
      if (!config_reply_valid && !config_reply_taken && $urandom_range(999) < 3) begin
        config_reply_valid <= 1'b1;
        config_reply_id <= 16'(next_config_id);
        config_reply_fields <= 28'($urandom);
        expected_config_id.push_back(next_config_id);
        next_config_id++;
      end
      if (aim_countdown >= 0) begin
        aim_countdown--;
      end
    end
  end

  // bench tasks
  function automatic bit links_running();
    return dut.u_write.link == 2'b00 && dut.u_dispatch.link == 2'b00 && chan_rst_n && core_rst_n;
  endfunction

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_quiet(input int limit_cycles);
    int waited;
    waited = 0;
    while ((queue.size() != 0 || busy || dut.u_dispatch.step != 3'd0 || dut.write_pointer != dut.read_pointer
            || !links_running()) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles) begin
      report_error("traffic did not settle");
    end
  endtask

  // window classes over the sweep
  int class_before = 0;
  int class_by_first = 0;
  int class_free_counted = 0;
  int class_free_uncounted = 0;
  int class_late = 0;
  int class_cut = 0;

  // chan_rst_n falls at a. A load that ends by the second core_clk edge after a
  // counts, none ends after the third core_clk edge after the second chan_clk
  // edge after a, and between the two the outcome is free.
  task automatic judge_window(input int tag, input longint step_start, input longint assertion);
    longint first_bound;
    longint last_bound;
    longint earliest;
    longint ended;
    int     ends;
    int     counts;
    first_bound = core_edge_after(assertion, 2);
    last_bound = core_edge_after(chan_edge_after(assertion, 2), 3);

    // the load cannot end before the sixth core_clk edge after its last row is written,
    // at the (128 - b)th chan_clk edge after its last beat b
    earliest = NEVER;
    if (end_beat_time.exists(tag) && end_beat_time[tag] < assertion) begin
      earliest = core_edge_after(end_beat_time[tag] + (128 - (sent[tag].last_at < 127 ? sent[tag].last_at : 127))
                                 * CHAN_PERIOD, 6);
    end

    ends = 0;
    ended = NEVER;
    foreach (errored_end_time[n]) begin
      if (errored_end_time[n] >= step_start) begin
        ends++;
        ended = errored_end_time[n];
        if (errored_end_tag[n] != tag) begin
          report_error($sformatf("WINDOW errored load of tag %0d, only tag %0d was errored", errored_end_tag[n], tag));
          window_errors++;
        end
      end
    end
    counts = 0;
    foreach (count_time[n]) begin
      if (count_time[n] >= step_start) begin
        bit matched;
        counts++;
        matched = 1'b0;
        foreach (errored_end_time[m]) begin
          if (errored_end_time[m] == count_time[n]) begin
            matched = 1'b1;
          end
        end
        if (!matched) begin
          report_error($sformatf("WINDOW return_errored at %0t without an errored load end", count_time[n]));
          window_errors++;
        end
      end
    end

    if (ends > 1 || counts > 1) begin
      report_error($sformatf("WINDOW tag %0d: %0d errored load ends and %0d counts", tag, ends, counts));
      window_errors++;
    end
    if (ends != counts) begin
      report_error($sformatf("WINDOW tag %0d: %0d errored load ends but %0d counts", tag, ends, counts));
      window_errors++;
    end
    if (ended != NEVER && ended < earliest && earliest != NEVER) begin
      report_error($sformatf("WINDOW tag %0d: load ended at %0t, before the earliest edge %0t", tag, ended, earliest));
      window_errors++;
    end
    if (ended != NEVER && ended > last_bound) begin
      report_error($sformatf("WINDOW tag %0d: load ended at %0t, after the window's end %0t (chan_rst_n fell at %0t)",
                             tag, ended, last_bound, assertion));
      window_errors++;
    end
    if (earliest > last_bound && counts != 0) begin
      report_error($sformatf("WINDOW tag %0d counted at %0t, but its load could not end before %0t, after the window's end %0t (chan_rst_n fell at %0t)",
                             tag, count_time[count_time.size() - 1], earliest, last_bound, assertion));
      window_errors++;
    end

    if (ended != NEVER && ended < assertion) begin
      class_before++;
    end else if (ended != NEVER && ended <= first_bound) begin
      class_by_first++;
    end else if (earliest == NEVER) begin
      class_cut++;
    end else if (earliest > last_bound) begin
      class_late++;
    end else if (counts != 0) begin
      class_free_counted++;
    end else begin
      class_free_uncounted++;
    end
  endtask

  // One errored return, then chan_rst_n at offset from the earliest end of its
  // load, which the bench predicts from the port. Long returns are aimed from
  // their first beat.
  task automatic window_step(input int kind, input int shape, input longint offset, input bit ahead,
                             input int hold_count);
    longint step_start;
    longint aim;
    longint assertion;
    int     tag;
    step_start = $time;
    if (ahead) begin
      void'(add_return(PLAN_ACCEPT, 0, 0, 0));
    end
    tag = add_return(hold_count > 0 ? PLAN_HOLD : PLAN_ACCEPT, kind, shape, hold_count);
    if (kind == 1) begin
      while (!end_beat_time.exists(tag)) begin
        @(posedge chan_clk);
      end
      aim = core_edge_after(end_beat_time[tag] + (128 - shape) * CHAN_PERIOD, 6);
    end else begin
      while (!first_time.exists(tag)) begin
        @(posedge chan_clk);
      end
      aim = core_edge_after(first_time[tag] + 128 * CHAN_PERIOD, 6);
    end
    assertion = aim + offset;
    if (assertion <= $time) begin
      assertion = $time + 1;
    end
    while (on_edge(assertion)) begin
      assertion++;
    end
    #(assertion - $time);
    chan_rst_n = 1'b0;
    #(RESET_LENGTH);
    chan_rst_n = 1'b1;
    while (!links_running() || !return_ready) begin
      @(posedge core_clk);
    end
    wait_core(300);
    judge_window(tag, step_start, assertion);
  endtask

  // test sequence
  int sweep_steps = 120;
  int offset_step;

  initial begin
    if ($value$plusargs("sweep=%d", sweep_steps)) begin
      $display("sweep of %0d steps", sweep_steps);
    end

    // power-up: both resets together, at the minimum length
    #1;
    chan_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    chan_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!links_running()) begin
      @(posedge core_clk);
    end

    // errored returns without resets, with replies aimed at the end of each load
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: void'(add_return(PLAN_ACCEPT, 1, $urandom_range(126), 0));
        1: void'(add_return(PLAN_ACCEPT, 2, 1 + $urandom_range(20), 0));
        2: void'(add_return(PLAN_HOLD, 1, $urandom_range(126), 1 + $urandom_range(10)));
        default: void'(add_return(PLAN_ACCEPT, 0, 0, 0));
      endcase
      if (i % 8 == 7) begin
        void'(add_return(PLAN_DROP, 1, $urandom_range(126), 0));
      end
    end
    wait_quiet(200000);
    $display("%0t errored returns done, %0d counts", $time, count_time.size());

    // chan_rst_n walked across the end of a short return's load, 11 core cycles
    // ahead of its earliest end to 3 after, in steps that are no fraction of either period
    gap_percent = 0;
    offset_step = int'((14 * CORE_PERIOD) / sweep_steps) | 1;
    for (int step = 0; step < sweep_steps; step++) begin
      window_step(1, $urandom_range(100), -11 * CORE_PERIOD + step * offset_step, step % 3 == 1,
                  step % 5 == 4 ? 2 : 0);
    end
    $display("%0t short return sweep done", $time);

    for (int step = 0; step < sweep_steps / 2; step++) begin
      window_step(2, 1 + $urandom_range(10), -11 * CORE_PERIOD + step * 2 * offset_step, step % 3 == 1, 0);
    end
    $display("%0t long return sweep done", $time);

    // chan_rst_n anywhere in the transfer, the padding or the load
    for (int step = 0; step < 30; step++) begin
      window_step(1 + step % 2, step % 2 == 0 ? $urandom_range(60) : 1 + $urandom_range(5),
                  -longint'($urandom_range(150 * int'(CHAN_PERIOD))), 1'b0, 0);
    end
    gap_percent = 10;
    $display("%0t resets at random points done", $time);

    // normal traffic again, so every count still owed is reported
    for (int i = 0; i < 6; i++) begin
      void'(add_return(PLAN_ACCEPT, 1, $urandom_range(126), 0));
    end
    wait_quiet(200000);
    random_reply_percent = 20;
    wait_core(400);
    random_reply_percent = 0;
    wait_core(100);

    $display("window classes: ended before the reset %0d, by the second core_clk edge %0d, free and counted %0d, free and not counted %0d, could not end in the window %0d, cut before the last row %0d",
             class_before, class_by_first, class_free_counted, class_free_uncounted, class_late, class_cut);
    $display("replies: %0d wordline-complete, %0d configuration, %0d errored counts carried of %0d",
             replies, config_replies, carried_total, count_time.size());
    $display("reply edges after the load's end: not carrying at 3, 4, 5: %0d %0d %0d; carrying at 6, 7, 8: %0d %0d %0d",
             held_back_at[3], held_back_at[4], held_back_at[5], carried_at[6], carried_at[7], carried_at[8]);

    // a check that saw none of its cases fails
    if (class_late == 0 || class_by_first == 0 || class_cut == 0) begin
      report_error("WINDOW sweep did not reach every class");
      window_errors++;
    end
    if (held_back_at[5] == 0 || carried_at[6] == 0) begin
      report_error("REPLY no reply five and six edges after a load's end");
      reply_errors++;
    end
    if (carried_total != count_time.size()) begin
      report_error($sformatf("REPLY %0d counts, %0d carried", count_time.size(), carried_total));
      reply_errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_errored_count");
    end else begin
      $display("FAIL tb_errored_count: %0d errors (window %0d, reply %0d)", errors, window_errors, reply_errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL tb_errored_count: time limit");
    $fatal(1);
  end

endmodule
