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
  logic [7:0]   config_spacing;
  logic         config_reply_valid;
  logic [15:0]  config_reply_id;
  logic [27:0]  config_reply_fields;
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
  int  credit_budget = -1;
  int  status_wait = -1;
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
  logic [15:0] config_expect_id [$];
  logic [27:0] config_expect_fields [$];

  // east receiver and stream checks
  int  occupancy;
  int  credits_returned;
  int  issues;
  int  read_cycle [$];
  int  worst_latency;
  int  release_edge;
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
              if (east_config < config_expect_id.size()) begin
                expected[251:236] = config_expect_id[east_config];
                expected[27:0] = config_expect_fields[east_config];
              end
              if (program_data != expected) fail($sformatf("configuration reply %h, expected %h", program_data, expected));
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
      if (occupancy > 0 && credit_budget != 0 && $urandom_range(99) < credit_percent) begin
        occupancy--;
        credits_returned++;
        program_credit <= 1'b1;
        if (credit_budget > 0) credit_budget--;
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
          status_delay = status_wait >= 0 ? status_wait : 2 + $urandom_range(6);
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

  // ---------------------------------------------------------------------------------------
  // Release 1.3: the unit choice at every boundary, judged from the interface rules.
  //
  // Every beat leaves three cycles after its read, so a unit whose first beat is on the port
  // at edge E was read first at E - 3 and chosen at E - 4. After a unit's last read at L the
  // egress chooses from edge L + 3 on (two gap cycles, as in release 1.2), which is the edge
  // of that unit's last beat on the port. From there, at each edge, the egress must choose
  // the first unit that may go, in the order of the interface: a wordline-complete reply
  // (and nothing else while one is owed after a wordline's last codeword), a configuration
  // reply, a fold unit if fewer than ratio fold units have left since the last host unit, a
  // host unit, a fold unit. A fold unit may go at edge c only if its first read, at c + 1,
  // comes at least 16 S cycles after the previous fold unit's first read, with S the field at
  // edge c; core_reset ends the interval. The monitor keeps the inputs of every edge and
  // judges each unit when its first beat shows: no edge between the boundary and the choice
  // may have had a unit that could go, and the choice must be the first that may go. Units
  // are judged only while credits and buffer reads are free, where the choice edge is seen.
  // The spacing rule itself (first read to first read at least 16 S) is judged always.
  localparam int HIST = 8192;
  bit         check_choice = 1;
  bit         h_status [HIST];
  bit         h_config [HIST];
  bit         h_head [HIST];
  bit         h_head_last [HIST];
  bit         h_host [HIST];
  bit         h_judge [HIST];
  logic [7:0] h_spacing [HIST];
  logic [3:0] h_ratio [HIST];
  bit         m_in_unit;
  int         m_boundary;
  int         m_fold_read = -1;
  int         m_since;
  bit         m_owed;
  bit         m_host_for_held;
  int         m_fold_count = 0;
  int         m_fold_reads [$];
  int         m_unit_edges [$];  // first reads, from the release of core_reset
  string      m_units;
  int         m_judged = 0;
  // cases reached
  int         cov_host_for_held = 0;
  int         cov_fold_after_restart = 0;
  int         cov_fold_at_bound = 0;
  int         cov_wordline_while_held = 0;
  int         cov_config_while_held = 0;
  int         cov_not_judged = 0;

  function automatic bit fold_allowed(int c);
    return m_fold_read < 0 || c + 1 - m_fold_read >= 16 * int'(h_spacing[c % HIST]);
  endfunction

  function automatic string may_go(int c);
    int i;
    bit fold_ok;
    i = c % HIST;
    if (m_owed) return h_status[i] ? "W" : "";
    if (h_status[i]) return "W";
    if (h_config[i]) return "C";
    fold_ok = h_head[i] && fold_allowed(c);
    if (fold_ok && (m_since < int'(h_ratio[i]) || !h_host[i])) return "F";
    if (h_host[i]) return "H";
    return "";
  endfunction

  always @(posedge clk) begin
    int c;
    int i;
    c = cycle;
    i = c % HIST;
    h_status[i] = status_valid;
    h_config[i] = config_reply_valid;
    h_head[i] = head_ready;
    h_head_last[i] = head_wordline_last;
    h_host[i] = host_unit_ready;
    h_spacing[i] = config_spacing;
    h_ratio[i] = config_ratio;
    h_judge[i] = check_choice && credit_percent == 100 && read_stall_percent == 0 && credit_budget < 0;
    if (core_reset) begin
      m_in_unit = 0;
      m_boundary = c + 1;
      m_fold_read = -1;
      m_since = 0;
      m_owed = 0;
      m_host_for_held = 0;
    end else if (program_valid) begin
      if (!m_in_unit) begin
        string kind;
        int choice;
        bit judged;
        kind = program_kind == KIND_FOLD ? "F" : program_kind == KIND_HOST ? "H" : program_data[255:252] == 4'd1 ? "W" : "C";
        choice = c - 4;
        judged = c - m_boundary < HIST - 8;
        for (int e = m_boundary; e <= c && judged; e++) if (!h_judge[e % HIST]) judged = 0;
        if (!judged) begin
          cov_not_judged++;
        end else if (choice < m_boundary) begin
          fail($sformatf("%s unit chosen at edge %0d, before the boundary at %0d", kind, choice, m_boundary));
        end else begin
          string expected;
          m_judged++;
          for (int e = m_boundary; e < choice; e++) begin
            string could;
            could = may_go(e);
            if (could != "") begin
              fail($sformatf("egress waited at edge %0d while a %s unit could go (spacing %0d, %0d cycles after the last fold read, %0d folds since host); it chose %s at %0d",
                             e, could, h_spacing[e % HIST], m_fold_read < 0 ? -1 : e + 1 - m_fold_read, m_since, kind, choice));
              break;
            end
          end
          expected = may_go(choice);
          if (expected != kind) begin
            fail($sformatf("egress chose %s at edge %0d where %s was due (spacing %0d, %0d cycles after the last fold read, %0d folds since host, ratio %0d, fold %0d host %0d status %0d config %0d)",
                           kind, choice, expected == "" ? "nothing" : expected, h_spacing[choice % HIST],
                           m_fold_read < 0 ? -1 : choice + 1 - m_fold_read, m_since, h_ratio[choice % HIST],
                           h_head[choice % HIST], h_host[choice % HIST], h_status[choice % HIST], h_config[choice % HIST]));
          end
          // cases reached
          if (kind == "H" && h_head[choice % HIST] && !fold_allowed(choice) && m_since < int'(h_ratio[choice % HIST]))
            cov_host_for_held++;
          if (kind == "F" && m_host_for_held && h_host[choice % HIST] && m_since < int'(h_ratio[choice % HIST]))
            cov_fold_after_restart++;
          if (kind == "F" && choice > m_boundary && m_fold_read >= 0 && choice + 1 - m_fold_read == 16 * int'(h_spacing[choice % HIST])
              && !h_host[choice % HIST])
            cov_fold_at_bound++;
          if (kind == "W" && h_head[choice % HIST] && !fold_allowed(choice))
            cov_wordline_while_held++;
          if (kind == "C" && h_head[choice % HIST] && !fold_allowed(choice))
            cov_config_while_held++;
        end
        // the spacing rule, judged always: first read to first read
        if (kind == "F") begin
          if (m_fold_read >= 0 && c - 3 - m_fold_read < 16 * int'(h_spacing[choice % HIST]))
            fail($sformatf("fold unit read first at edge %0d, %0d cycles after the previous one, spacing %0d", c - 3,
                           c - 3 - m_fold_read, h_spacing[choice % HIST]));
          if (judged) m_host_for_held = 0;
          m_fold_read = c - 3;
          m_fold_count++;
          m_fold_reads.push_back(c - 3);
          if (m_since < 15) m_since++;
          m_owed = h_head_last[choice % HIST];
        end else if (kind == "H") begin
          m_host_for_held = judged && h_head[choice % HIST] && !fold_allowed(choice) && m_since < int'(h_ratio[choice % HIST]);
          m_since = 0;
        end else if (kind == "W") begin
          m_owed = 0;
        end
        m_units = {m_units, kind};
        m_unit_edges.push_back(c - 3 - release_edge);
        m_in_unit = 1;
      end
      if (program_last) begin
        m_in_unit = 0;
        m_boundary = c;
      end
    end
  end

  // a configuration reply with the fields as the parser applies them: the spacing in 27:20
  task automatic raise_config(input int spacing);
    logic [27:0] fields;
    fields = {8'(spacing), 20'h4_1348 + 20'(config_expect_id.size())};
    config_spacing = 8'(spacing);
    config_reply_valid = 1'b1;
    config_reply_id = 16'hC000 + 16'(config_expect_id.size());
    config_reply_fields = fields;
    config_expect_id.push_back(config_reply_id);
    config_expect_fields.push_back(fields);
  endtask

  task automatic wait_folds(input int count, input int limit);
    while (m_fold_count < count && limit > 0) begin
      @(negedge clk);
      limit--;
    end
    if (limit == 0) fail($sformatf("fold unit %0d never started", count));
  endtask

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
    config_expect_id.delete();
    config_expect_fields.delete();
    order = "";
    beat_gaps = 0;
    worst_latency = 0;
    report_cut = cycle;
    m_fold_count = 0;
    m_fold_reads.delete();
    m_unit_edges.delete();
    m_units = "";
    core_reset = 1'b0;
    release_edge = cycle;
    @(negedge clk);
  endtask

  localparam int SMALL_SPACING[4] = '{0, 1, 7, 8};
  localparam int EXACT_SPACING[5] = '{9, 10, 16, 100, 255};

  // one stream from a core reset: the spacing's reply first, then the traffic
  task automatic spacing_phase(input int spacing, input int ratio, input int folds, input int hosts, input bit with_wordlines);
    reset_all();
    config_ratio = 4'(ratio);
    raise_config(spacing);
    wordlines = with_wordlines;
    fold_total = folds;
    host_total = hosts;
    run_until_idle(200_000);
    if (east_fold != folds || east_host != hosts || east_config != 1)
      fail($sformatf("spacing %0d: %0d folds, %0d hosts and %0d replies left", spacing, east_fold, east_host, east_config));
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
    config_spacing = 8'd0;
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
    raise_config(0);
    begin
      int injected;
      int units_then;
      injected = 0;
      while (order.len() < 40 && cycle < 200_000) begin
        @(negedge clk);
        if (injected == 0 && east_fold == 11 && unit_open && unit_kind == KIND_FOLD && unit_beats == 60) begin
          injected = 1;
          units_then = order.len();
          raise_config(0);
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

    // ---------------------------------------------------------------------------------------
    // release 1.3: the fold spacing at each unit-boundary case

    // the same traffic at spacing 0 and at 1, 7 and 8: 8 or less never holds a fold unit,
    // so the units and their first reads are those of spacing 0, cycle for cycle
    begin
      string base_units;
      int base_edges [$];
      int unspaced;
      status_wait = 5;
      foreach (SMALL_SPACING[n]) begin
        spacing_phase(SMALL_SPACING[n], 2, 14, 6, 1'b1);
        if (n == 0) begin
          base_units = m_units;
          base_edges = m_unit_edges;
        end else if (m_units != base_units || m_unit_edges != base_edges) begin
          fail($sformatf("spacing %0d changed the stream: %s, at spacing 0 %s", SMALL_SPACING[n], m_units, base_units));
        end
      end
      status_wait = -1;
      $display("done: spacing 0, 1, 7 and 8 give the same stream, %s", base_units);

      // fold units alone: first read to first read is max(16 S, the unspaced interval)
      spacing_phase(0, 4, 5, 0, 1'b0);
      unspaced = m_fold_reads[1] - m_fold_reads[0];
      foreach (EXACT_SPACING[n]) begin
        int folds;
        folds = EXACT_SPACING[n] > 100 ? 3 : 5;
        spacing_phase(EXACT_SPACING[n], 4, folds, 0, 1'b0);
        if (m_fold_reads.size() != folds) fail($sformatf("spacing %0d: %0d fold units", EXACT_SPACING[n], m_fold_reads.size()));
        for (int k = 1; k < m_fold_reads.size(); k++) begin
          int want;
          want = 16 * EXACT_SPACING[n] > unspaced ? 16 * EXACT_SPACING[n] : unspaced;
          if (m_fold_reads[k] - m_fold_reads[k - 1] != want)
            fail($sformatf("spacing %0d: fold unit %0d read first %0d cycles after the previous one, expected %0d",
                           EXACT_SPACING[n], k, m_fold_reads[k] - m_fold_reads[k - 1], want));
        end
      end
      $display("done: fold units alone at spacing 9, 10, 16, 100 and 255 are max(16 S, %0d) cycles apart", unspaced);
    end

    // fold units held while host units wait: the host unit goes in place of the held fold unit
    // and restarts the ratio count; wordline replies are not held
    spacing_phase(16, 2, 14, 10, 1'b1);
    $display("done: spacing 16 at ratio 2 with host units waiting, %s", m_units);
    spacing_phase(12, 1, 10, 8, 1'b1);
    $display("done: spacing 12 at ratio 1 with host units waiting, %s", m_units);
    spacing_phase(20, 15, 8, 5, 1'b0);
    $display("done: spacing 20 at ratio 15 with host units waiting, %s", m_units);

    // a change of S in mid-interval, and a configuration reply while a fold unit is held
    begin
      int first;
      int start;
      reset_all();
      config_ratio = 4'd4;
      raise_config(255);
      fold_total = 5;
      wait_folds(1, 1000);
      first = m_fold_reads[0];
      while (cycle < first + 600) @(negedge clk);
      raise_config(255);
      while (cycle < first + 1200) @(negedge clk);
      // shorter: 255 to 16 releases the held unit at the boundary after the reply
      start = cycle;
      raise_config(16);
      wait_folds(2, 5000);
      if (m_fold_reads[1] - start > 12)
        fail($sformatf("255 to 16: the held fold unit was read %0d cycles after the change", m_fold_reads[1] - start));
      wait_folds(3, 5000);
      if (m_fold_reads[2] - m_fold_reads[1] != 256)
        fail($sformatf("after 255 to 16: %0d cycles between fold units", m_fold_reads[2] - m_fold_reads[1]));
      // longer: 16 to 255 in mid-unit holds the next unit to 4,080 cycles after this one
      while (cycle < m_fold_reads[2] + 40) @(negedge clk);
      raise_config(255);
      wait_folds(4, 6000);
      if (m_fold_reads[3] - m_fold_reads[2] != 4080)
        fail($sformatf("16 to 255: %0d cycles between fold units, expected 4080", m_fold_reads[3] - m_fold_reads[2]));
      // and 255 to 0 releases the next one at once
      while (cycle < m_fold_reads[3] + 1000) @(negedge clk);
      start = cycle;
      raise_config(0);
      wait_folds(5, 5000);
      if (m_fold_reads[4] - start > 12)
        fail($sformatf("255 to 0: the held fold unit was read %0d cycles after the change", m_fold_reads[4] - start));
      run_until_idle(20_000);
      if (m_units != "CFCCFFCFCF") fail($sformatf("changes of the spacing: units %s", m_units));
      $display("done: spacing changed in mid-interval, units %s", m_units);
    end

    // a core reset in mid-interval ends it: the first fold unit after it is not held, though
    // 255 is configured at once
    begin
      int first;
      reset_all();
      raise_config(255);
      fold_total = 3;
      wait_folds(1, 1000);
      first = m_fold_reads[0];
      while (cycle < first + 500) @(negedge clk);
      reset_all();
      raise_config(255);
      fold_total = 2;
      wait_folds(1, 1000);
      if (m_fold_reads[0] - release_edge > 12)
        fail($sformatf("first fold unit after the core reset read %0d cycles after the release", m_fold_reads[0] - release_edge));
      wait_folds(2, 6000);
      if (m_fold_reads[1] - m_fold_reads[0] != 4080)
        fail($sformatf("after the core reset: %0d cycles between fold units, expected 4080", m_fold_reads[1] - m_fold_reads[0]));
      run_until_idle(20_000);
      $display("done: a core reset ends the interval, units %s", m_units);
    end

    // credits withheld: the interval runs from the first read, not from the choice. Fold unit
    // 0 runs dry of credits in mid-unit and gets back only the credits it still needs, so fold
    // unit 1 is chosen with none in hand and read first 40 cycles late; unit 2 must then wait
    // 256 cycles from that late read.
    begin
      int dry_edge;
      reset_all();
      config_ratio = 4'd4;
      raise_config(16);
      fold_total = 3;
      wait_folds(1, 1000);
      while (fold_reads < 64) @(negedge clk);
      credit_budget = 0;
      while (!(occupancy == CREDIT_POOL && cycle > m_fold_reads[0] + 300)) @(negedge clk);
      credit_budget = 128 - fold_reads;
      while (fold_next < 1) @(negedge clk);
      dry_edge = cycle;
      repeat (40) @(negedge clk);
      if (m_fold_count != 1) fail("fold unit 1 was read with no credit in hand");
      credit_budget = -1;
      wait_folds(3, 2000);
      if (m_fold_reads[1] - dry_edge < 40)
        fail($sformatf("fold unit 1 read %0d cycles after fold unit 0 ended, with no credits for 40", m_fold_reads[1] - dry_edge));
      if (m_fold_reads[2] - m_fold_reads[1] != 256)
        fail($sformatf("credits withheld: %0d cycles from the late first read to the next, expected 256",
                       m_fold_reads[2] - m_fold_reads[1]));
      run_until_idle(20_000);
      $display("done: spacing with credits withheld, intervals %0d and %0d", m_fold_reads[1] - m_fold_reads[0],
               m_fold_reads[2] - m_fold_reads[1]);
    end

    // every case of the boundary was reached and judged
    $display("done: %0d units judged at their boundary, %0d not (credits or reads not free); %0d host units for held fold units, %0d fold units after the restart, %0d fold units at the bound, %0d wordline and %0d configuration replies while a fold unit was held",
             m_judged, cov_not_judged, cov_host_for_held, cov_fold_after_restart, cov_fold_at_bound, cov_wordline_while_held,
             cov_config_while_held);
    if (cov_host_for_held == 0 || cov_fold_after_restart == 0 || cov_fold_at_bound == 0 || cov_wordline_while_held == 0 ||
        cov_config_while_held == 0)
      fail("a case of the spacing was never reached");

    if (worst_latency > 5) fail("five-cycle bound");
    if (errors == 0) begin
      $display("PASS tb_egress");
    end else begin
      $display("FAIL tb_egress: %0d errors", errors);
    end
    $finish;
  end

endmodule
