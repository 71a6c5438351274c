module tb_egress;
  import fold_pkg::*;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic         core_reset;
  logic         program_valid;
  logic [255:0] program_data;
  logic [1:0]   program_kind;
  logic         program_last;
  logic         program_credit;
  logic         head_ready;
  logic         head_wordline_last;
  logic         head_read_valid;
  logic [6:0]   head_read_beat;
  logic         head_read_ready;
  logic [255:0] head_read_data;
  logic         head_done;
  logic         status_valid;
  logic [15:0]  status_id;
  logic [15:0]  status_failed;
  logic         status_taken;
  logic [3:0]   config_ratio;
  logic         config_reply_valid;
  logic [15:0]  config_reply_id;
  logic [19:0]  config_reply_fields;
  logic         config_reply_taken;
  logic         host_unit_ready;
  logic [6:0]   host_unit_beats;
  logic         host_read_valid;
  logic [127:0] host_read_data;
  logic         host_unit_done;
  logic         return_dropped;
  logic         return_errored;
  logic         host_bad_packet;

  egress dut (
    .scan_enable (1'b0),
    .*
  );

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
    return 1 + (unit * 37) % 64;
  endfunction

  function automatic bit wordline_end(input int k);
    return k % 12 == 11;
  endfunction

  function automatic logic [15:0] wordline_failed(input int k);
    return 16'(k * 16'h0421) ^ 16'h8001;
  endfunction

  // knobs
  int  read_stall_percent = 0;
  int  credit_percent = 100;
  bit  wordlines = 0;
  int  fold_total = 0;
  int  host_total = 0;

  // sources
  int  fold_next;
  int  host_next;
  bit  fold_open;
  int  fold_reads;
  bit  host_open;
  int  host_reads;
  bit  host_ready_stage;
  bit  fold_pipe_valid [1];
  int  fold_pipe_k [1];
  int  fold_pipe_beat [1];
  bit  host_pipe_valid [1];
  int  host_pipe_unit [1];
  int  host_pipe_row [1];
  int  status_delay;
  int  status_k;
  int  config_sent;

  // east receiver and stream checks
  int  occupancy;
  int  credits_returned;
  int  issues;
  int  read_cycle [$];
  int  worst_latency;
  bit  unit_open;
  logic [1:0] unit_kind;
  int  unit_beats;
  int  unit_item;
  int  east_fold;
  int  east_host;
  int  east_wordline;
  int  east_config;
  string order;
  int  beat_gaps;
  int  fold_first_beat;

  // counts
  int  event_cycle_dropped [$];
  int  event_cycle_errored [$];
  int  event_cycle_bad [$];
  int  report_cut;

  function automatic int events_between(ref int log [$], input int low, input int high);
    int count;
    count = 0;
    foreach (log[index]) if (log[index] > low && log[index] <= high) count++;
    return count > 65535 ? 65535 : count;
  endfunction

  always @(posedge clk) begin
    if (core_reset) begin
      head_ready <= 1'b0;
      head_read_ready <= 1'b0;
      head_read_data <= 'x;
      host_unit_ready <= 1'b0;
      host_read_data <= 'x;
      status_valid <= 1'b0;
      config_reply_valid <= 1'b0;
      program_credit <= 1'b0;
      fold_open = 0;
      fold_reads = 0;
      host_open = 0;
      host_reads = 0;
      host_ready_stage = 0;
      fold_pipe_valid[0] = 0;
      host_pipe_valid[0] = 0;
      status_delay = -1;
      occupancy = 0;
      credits_returned = 0;
      issues = 0;
      read_cycle.delete();
      unit_open = 0;
    end else begin
      // east receiver
      if (program_valid) begin
        if (occupancy >= CREDIT_POOL) fail("beat sent without a credit");
        occupancy++;
        if (!unit_open) begin
          unit_open = 1;
          unit_kind = program_kind;
          unit_beats = 0;
          case (program_kind)
            KIND_FOLD: begin
              unit_item = east_fold;
              order = {order, "F"};
              fold_first_beat = cycle;
            end
            KIND_HOST: begin
              unit_item = east_host;
              order = {order, "H"};
            end
            KIND_STATUS: begin
              if (program_data[255:252] == 4'd1) begin
                order = {order, "W"};
              end else begin
                order = {order, "C"};
              end
            end
            default: fail("kind 3 on the east stream");
          endcase
        end else if (program_kind != unit_kind) begin
          fail("units interleaved");
        end
        if (program_kind != KIND_STATUS) begin
          if (read_cycle.size() == 0) begin
            fail("east beat with no buffer read");
          end else begin
            int latency;
            latency = cycle - read_cycle.pop_front();
            if (latency > worst_latency) worst_latency = latency;
            if (latency > 5) fail($sformatf("beat left %0d cycles after its read", latency));
          end
        end
        case (unit_kind)
          KIND_FOLD: begin
            if (program_data != fold_pattern(unit_item, unit_beats)) begin
              fail($sformatf("fold k %0d beat %0d data", unit_item, unit_beats));
            end
            if (program_last != (unit_beats == 127)) fail("fold program_last misplaced");
          end
          KIND_HOST: begin
            if (program_data != {128'd0, host_pattern(unit_item, unit_beats)}) begin
              fail($sformatf("host unit %0d row %0d data", unit_item, unit_beats));
            end
            if (program_last != (unit_beats == host_length(unit_item))) fail("host program_last misplaced");
          end
          default: begin
            if (!program_last) fail("status without program_last");
            if (program_data[255:252] == 4'd1) begin
              logic [255:0] expected;
              int cut;
              cut = cycle - 5;
              expected = '0;
              expected[255:252] = 4'd1;
              expected[251:236] = 16'h5000 + 16'(east_wordline);
              expected[15:0] = wordline_failed(east_wordline);
              expected[31:16] = 16'(events_between(event_cycle_dropped, report_cut, cut));
              expected[47:32] = 16'(events_between(event_cycle_errored, report_cut, cut));
              expected[63:48] = 16'(events_between(event_cycle_bad, report_cut, cut));
              if (program_data != expected) fail($sformatf("wordline reply %h, expected %h", program_data, expected));
              report_cut = cut;
              east_wordline++;
            end else begin
              logic [255:0] expected;
              expected = '0;
              expected[255:252] = 4'd2;
              expected[251:236] = 16'hC000 + 16'(east_config);
              expected[19:0] = 20'h4_1348 + 20'(east_config);
              if (program_data != expected) fail($sformatf("configuration reply %h", program_data));
              east_config++;
            end
          end
        endcase
        unit_beats++;
        if (program_last) begin
          if (unit_kind == KIND_FOLD) begin
            if (cycle - fold_first_beat > 127) beat_gaps++;
            east_fold++;
          end
          if (unit_kind == KIND_HOST) east_host++;
          unit_open = 0;
        end
      end
      program_credit <= 1'b0;
      if (occupancy > 0 && $urandom_range(99) < credit_percent) begin
        occupancy--;
        credits_returned++;
        program_credit <= 1'b1;
      end

      // reorder head
      if (head_read_valid) begin
        if (!fold_open && !head_ready) fail("head read with no head");
        if (head_read_ready) begin
          if (int'(head_read_beat) != fold_reads) fail($sformatf("head beat %0d, expected %0d", head_read_beat, fold_reads));
          issues++;
          if (issues > CREDIT_POOL + credits_returned) fail("buffer read with no credit in hand");
          read_cycle.push_back(cycle);
          fold_open = 1;
          fold_reads++;
        end
      end
      // a read accepted in cycle c drives data in cycle c + 2
      head_read_data <= fold_pipe_valid[0] ? fold_pattern(fold_pipe_k[0], fold_pipe_beat[0]) : 'x;
      fold_pipe_valid[0] = head_read_valid && head_read_ready;
      fold_pipe_k[0] = fold_next;
      fold_pipe_beat[0] = int'(head_read_beat);
      if (head_done) begin
        if (fold_reads != 128) fail($sformatf("head_done after %0d reads", fold_reads));
        if (wordlines && wordline_end(fold_next)) begin
          status_delay = 2 + $urandom_range(6);
          status_k = fold_next;
        end
        fold_next++;
        fold_open = 0;
        fold_reads = 0;
      end
      head_ready <= fold_next < fold_total;
      head_wordline_last <= wordlines && wordline_end(fold_next);
      head_read_ready <= $urandom_range(99) >= read_stall_percent;

      // host buffer, ready one cycle late after a unit is done
      if (host_read_valid) begin
        if (!host_unit_ready && !host_open) fail("host read with no unit");
        issues++;
        if (issues > CREDIT_POOL + credits_returned) fail("host read with no credit in hand");
        read_cycle.push_back(cycle);
        host_open = 1;
        host_reads++;
      end
      host_read_data <= host_pipe_valid[0] ? host_pattern(host_pipe_unit[0], host_pipe_row[0]) : 'x;
      host_pipe_valid[0] = host_read_valid;
      host_pipe_unit[0] = host_next;
      host_pipe_row[0] = host_reads - 1;
      if (host_unit_done) begin
        if (host_reads != host_length(host_next) + 1) fail($sformatf("host_unit_done after %0d reads", host_reads));
        host_next++;
        host_open = 0;
        host_reads = 0;
      end
      host_unit_ready <= host_ready_stage;
      host_ready_stage = host_next < host_total;
      host_unit_beats <= 7'(host_length(host_next));

      // wordline status from the scoreboard
      if (status_taken) begin
        if (!status_valid) fail("status_taken with no status");
        status_valid <= 1'b0;
      end
      if (status_delay > 0) begin
        status_delay--;
      end else if (status_delay == 0) begin
        status_delay = -1;
        status_valid <= 1'b1;
        status_id <= 16'h5000 + 16'(status_k / 12);
        status_failed <= wordline_failed(status_k / 12);
      end

      // configuration replies
      if (config_reply_taken) begin
        if (!config_reply_valid) fail("config_reply_taken with no reply");
        config_reply_valid <= 1'b0;
        config_sent++;
      end
    end
  end

  // status events, sampled as the egress sees them
  always @(posedge clk) begin
    if (!core_reset) begin
      if (return_dropped) event_cycle_dropped.push_back(cycle);
      if (return_errored) event_cycle_errored.push_back(cycle);
      if (host_bad_packet) event_cycle_bad.push_back(cycle);
    end
  end

  // no unknown value on control outputs after reset
  always @(posedge clk) begin
    if (!core_reset) begin
      if ($isunknown({program_valid, program_last, program_kind, head_read_valid, head_read_beat, head_done,
                      status_taken, config_reply_taken, host_read_valid, host_unit_done})) fail("unknown control output");
      if (program_valid && $isunknown(program_data)) fail("unknown program data");
    end
  end

  task automatic reset_all();
    core_reset = 1'b1;
    repeat (4) @(negedge clk);
    fold_next = 0;
    host_next = 0;
    fold_total = 0;
    host_total = 0;
    east_fold = 0;
    east_host = 0;
    east_wordline = 0;
    east_config = 0;
    config_sent = 0;
    order = "";
    beat_gaps = 0;
    worst_latency = 0;
    report_cut = cycle;
    core_reset = 1'b0;
    @(negedge clk);
  endtask

  task automatic run_until_idle(input int limit);
    int quiet;
    quiet = 0;
    while (quiet < 50 && limit > 0) begin
      @(negedge clk);
      limit--;
      if (program_valid || head_ready || host_unit_ready || status_valid || config_reply_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    if (limit == 0) fail("stream did not go idle");
  endtask

  function automatic string expected_order(input int ratio, input int folds, input int hosts, input bit with_wordlines);
    string result;
    int since;
    int k;
    result = "";
    since = 0;
    k = 0;
    while (k < folds || hosts > 0) begin
      if (k < folds && (since < ratio || hosts == 0)) begin
        result = {result, "F"};
        if (since < 15) since++;
        if (with_wordlines && wordline_end(k)) result = {result, "W"};
        k++;
      end else begin
        result = {result, "H"};
        since = 0;
        hosts--;
      end
    end
    return result;
  endfunction

  task automatic order_phase(input int ratio, input int folds, input int hosts, input bit with_wordlines, input string name);
    string expected;
    reset_all();
    config_ratio = 4'(ratio);
    wordlines = with_wordlines;
    fold_total = folds;
    host_total = hosts;
    run_until_idle(200_000);
    expected = expected_order(ratio, folds, hosts, with_wordlines);
    if (order != expected) fail($sformatf("%s: order %s, expected %s", name, order, expected));
    if (east_fold != folds || east_host != hosts) fail($sformatf("%s: %0d folds and %0d hosts left", name, east_fold, east_host));
    $display("done: %s, order %s", name, order);
  endtask

  initial begin
    core_reset = 1'b1;
    config_ratio = 4'd4;
    config_reply_id = '0;
    config_reply_fields = '0;
    return_dropped = 1'b0;
    return_errored = 1'b0;
    host_bad_packet = 1'b0;

    // interleave at ratios 1, 15 and 4, with full credit return
    order_phase(1, 12, 8, 1'b0, "ratio 1");
    order_phase(15, 40, 3, 1'b0, "ratio 15");
    order_phase(4, 36, 6, 1'b1, "ratio 4 with wordline replies");
    if (beat_gaps != 0) fail("fold units not at full rate with credits and reads free");
    order_phase(3, 0, 4, 1'b0, "host units alone");

    // configuration replies at the next boundary, after a pending wordline reply
    reset_all();
    config_ratio = 4'd2;
    wordlines = 1'b1;
    fold_total = 24;
    host_total = 4;
    config_reply_valid = 1'b1;
    config_reply_id = 16'hC000;
    config_reply_fields = 20'h4_1348;
    begin
      int injected;
      int units_then;
      injected = 0;
      while (order.len() < 40 && cycle < 200_000) begin
        @(negedge clk);
        if (injected == 0 && east_fold == 11 && unit_open && unit_kind == KIND_FOLD && unit_beats == 60) begin
          injected = 1;
          units_then = order.len();
          config_reply_valid = 1'b1;
          config_reply_id = 16'hC001;
          config_reply_fields = 20'h4_1349;
        end
        if (!program_valid && !head_ready && !host_unit_ready && !status_valid && !config_reply_valid && !unit_open && fold_next == fold_total) break;
      end
      run_until_idle(20_000);
      if (order.substr(0, 0) != "C") fail($sformatf("first reply not at the first boundary: %s", order));
      if (order.substr(units_then, units_then + 1) != "WC") fail($sformatf("reply after a wordline unit: %s", order));
      if (east_config != 2) fail("configuration replies missing");
      $display("done: configuration replies, order %s", order);
    end

    // credit starvation
    reset_all();
    config_ratio = 4'd1;
    credit_percent = 3;
    read_stall_percent = 30;
    fold_total = 3;
    host_total = 3;
    run_until_idle(200_000);
    if (east_fold != 3 || east_host != 3) fail("starved stream did not finish");
    $display("done: credit starvation, worst read-to-beat latency %0d cycles", worst_latency);
    credit_percent = 100;
    read_stall_percent = 0;

    // counts, saturation and clearing
    reset_all();
    wordlines = 1'b1;
    fold_total = 12;
    @(negedge clk);
    return_dropped = 1'b1;
    repeat (70_000) @(negedge clk);
    return_dropped = 1'b0;
    repeat (3) begin
      return_errored = 1'b1;
      @(negedge clk);
      return_errored = 1'b0;
      @(negedge clk);
    end
    host_bad_packet = 1'b1;
    @(negedge clk);
    host_bad_packet = 1'b0;
    run_until_idle(20_000);
    fold_total = 24;
    repeat (200) begin
      @(negedge clk);
      return_dropped = $urandom_range(3) == 0;
      return_errored = $urandom_range(5) == 0;
      host_bad_packet = $urandom_range(7) == 0;
    end
    return_dropped = 1'b0;
    return_errored = 1'b0;
    host_bad_packet = 1'b0;
    run_until_idle(20_000);
    if (east_wordline != 2) fail("wordline replies missing");
    $display("done: counts saturate at 65535 and clear when reported");

    // core reset in mid-unit
    reset_all();
    fold_total = 2;
    while (!(unit_open && unit_beats == 50)) @(negedge clk);
    core_reset = 1'b1;
    @(negedge clk);
    if (program_last) fail("program_last after core reset");
    repeat (3) @(negedge clk);
    if (program_valid) fail("beat during core reset");
    if (dut.credits != 5'(CREDIT_POOL)) fail("credits not 16 in reset");
    reset_all();
    fold_total = 1;
    run_until_idle(20_000);
    if (order != "F") fail($sformatf("after reset: %s", order));
    $display("done: core reset drops the unit in flight");

    if (worst_latency > 5) fail("five-cycle bound");
    if (errors == 0) begin
      $display("PASS tb_egress");
    end else begin
      $display("FAIL tb_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
