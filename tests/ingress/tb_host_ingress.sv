`timescale 1ps / 1ps

module tb_host_ingress;

  localparam int CORE_PERIOD = 709;
  localparam int HOST_PERIOD = 1000;
  localparam int RESET_LENGTH = 20000;

  typedef enum int {
    KIND_WRITE,
    KIND_JOB,
    KIND_CONFIG,
    KIND_BAD
  } kind_t;

  typedef struct {
    int           id;
    kind_t        kind;
    int           length;
    logic [127:0] beats [$];
    bit           lasts [$];
  } packet_t;

  // clocks, started at random phases
  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  int   core_phase;
  int   host_phase;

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
    host_phase = $urandom_range(HOST_PERIOD - 1);
    #(host_phase);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD - HOST_PERIOD / 2);
    end
  end

  // resets as the top makes them
  logic core_rst_n = 1'b1;
  logic host_rst_n = 1'b1;
  logic core_reset;
  logic host_reset;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_sync u_host_reset (
    .clk        (host_clk),
    .reset_n_in (host_rst_n),
    .reset      (host_reset)
  );

  // device under test
  logic         host_valid = 1'b0;
  logic [127:0] host_data = '0;
  logic         host_last = 1'b0;
  logic         host_ready;
  logic         job_valid;
  logic [15:0]  job_id;
  logic [127:0] job_pages;
  logic         job_pages_per_wordline;
  logic         job_ready = 1'b0;
  logic [3:0]   config_iteration_limit;
  logic [2:0]   config_threshold_first;
  logic [2:0]   config_threshold_later;
  logic [3:0]   config_ratio;
  logic         config_reply_valid;
  logic [15:0]  config_reply_id;
  logic [19:0]  config_reply_fields;
  logic         config_reply_taken = 1'b0;
  logic         host_unit_ready;
  logic [6:0]   host_unit_beats;
  logic         host_read_valid = 1'b0;
  logic [127:0] host_read_data;
  logic         host_unit_done = 1'b0;
  logic         host_bad_packet;

  host_ingress dut (
    .host_clk               (host_clk),
    .host_reset             (host_reset),
    .host_rst_n             (host_rst_n),
    .core_clk               (core_clk),
    .core_reset             (core_reset),
    .scan_enable            (1'b0),
    .host_valid             (host_valid),
    .host_data              (host_data),
    .host_last              (host_last),
    .host_ready             (host_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (job_ready),
    .config_iteration_limit (config_iteration_limit),
    .config_threshold_first (config_threshold_first),
    .config_threshold_later (config_threshold_later),
    .config_ratio           (config_ratio),
    .config_reply_valid     (config_reply_valid),
    .config_reply_id        (config_reply_id),
    .config_reply_fields    (config_reply_fields),
    .config_reply_taken     (config_reply_taken),
    .host_unit_ready        (host_unit_ready),
    .host_unit_beats        (host_unit_beats),
    .host_read_valid        (host_read_valid),
    .host_read_data         (host_read_data),
    .host_unit_done         (host_unit_done),
    .host_bad_packet        (host_bad_packet)
  );

  // bookkeeping per packet identifier
  int      errors = 0;
  packet_t sent [int];
  int      beats_taken [int];
  bit      uncertain [int];
  bit      cut [int];
  int      parsed [int];
  int      delivered [int];
  packet_t queue [$];
  int      next_id = 1;
  int      reset_epoch = 0;
  int      first_epoch [int];
  int      last_parsed_id = 0;
  int      bad_sent = 0;
  int      bad_pulses = 0;
  int      accepted_in_core_reset = 0;
  int      core_reset_beats = 0;
  int      worst_core_reset_beats = 0;
  bit      resets_settled = 1'b0;
  bit      disturbed = 1'b0;
  logic    pages_per_wordline = 1'b0;

  function automatic logic [127:0] payload_pattern(input int id, input int beat);
    logic [127:0] value;
    for (int w = 0; w < 4; w++) begin
      value[w*32 +: 32] = (id * 32'h9e3779b1) ^ (beat * 32'h85ebca77) ^ (w * 32'hc2b2ae3d) ^ 32'h165667b1;
    end
    return value;
  endfunction

  task automatic report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  function automatic logic [127:0] header(input int packet_type, input int length, input int id,
                                          input logic [99:0] rest);
    return {4'(packet_type), 8'(length), 16'(id), rest};
  endfunction

  function automatic logic [19:0] random_fields();
    logic [19:0] value;
    value = 20'($urandom);
    value[3:0] = 4'(1 + $urandom_range(14));
    value[6:4] = 3'(1 + $urandom_range(3));
    value[10:8] = 3'(1 + $urandom_range(3));
    value[19:16] = 4'(1 + $urandom_range(14));
    return value;
  endfunction

  function automatic int add_packet(input packet_t item);
    item.id = next_id;
    next_id++;
    if (item.kind == KIND_BAD) begin
      bad_sent++;
    end
    item.beats[0][115:100] = 16'(item.id);
    sent[item.id] = item;
    beats_taken[item.id] = 0;
    queue.push_back(item);
    return item.id;
  endfunction

  // a write packet; payload beat special_index (if not 0) carries special
  function automatic int add_write(input int length, input logic [127:0] special, input int special_index);
    packet_t item;
    item.kind = KIND_WRITE;
    item.length = length;
    item.beats.push_back(header(1, length, 0, {$urandom, $urandom, $urandom, 4'($urandom)}));
    item.lasts.push_back(1'b0);
    for (int b = 1; b <= length; b++) begin
      item.beats.push_back(b == special_index ? special : payload_pattern(next_id, b));
      item.lasts.push_back(b == length);
    end
    return add_packet(item);
  endfunction

  function automatic int add_job();
    packet_t item;
    item.kind = KIND_JOB;
    item.length = 1;
    item.beats.push_back(header(2, 1, 0, 100'd0));
    item.lasts.push_back(1'b0);
    item.beats.push_back({$urandom, $urandom, $urandom, $urandom});
    item.lasts.push_back(1'b1);
    return add_packet(item);
  endfunction

  function automatic int add_config(input logic [19:0] fields);
    packet_t item;
    item.kind = KIND_CONFIG;
    item.length = 0;
    item.beats.push_back(header(3, 0, 0, {16'($urandom), $urandom, $urandom, fields}));
    item.lasts.push_back(1'b1);
    return add_packet(item);
  endfunction

  // a bad packet: a header, then beats up to the first last
  function automatic int add_bad(input logic [127:0] first, input int last_at);
    packet_t item;
    item.kind = KIND_BAD;
    item.length = last_at;
    item.beats.push_back(first);
    item.lasts.push_back(last_at == 0);
    for (int b = 1; b <= last_at; b++) begin
      item.beats.push_back(payload_pattern(next_id, b));
      item.lasts.push_back(b == last_at);
    end
    return add_packet(item);
  endfunction

  // every kind of bad packet, each followed by a good one
  task automatic add_every_bad();
    int scratch;
    logic [19:0] fields;
    for (int t = 0; t < 16; t++) begin
      if (t < 1 || t > 3) begin
        scratch = add_bad(header(t, 1, 0, 100'd0), 1);
        scratch = add_config(random_fields());
      end
    end
    scratch = add_bad(header(1, 0, 0, 100'd0), 0);
    scratch = add_bad(header(1, 65, 0, 100'd0), 65);
    scratch = add_bad(header(1, 255, 0, 100'd0), 2);
    scratch = add_bad(header(2, 0, 0, 100'd0), 0);
    scratch = add_bad(header(2, 2, 0, 100'd0), 2);
    scratch = add_bad(header(3, 1, 0, {80'd0, random_fields()}), 1);
    scratch = add_job();
    for (int f = 0; f < 8; f++) begin
      fields = random_fields();
      case (f)
        0: fields[3:0] = 4'd0;
        1: fields[6:4] = 3'd0;
        2: fields[6:4] = 3'd5;
        3: fields[6:4] = 3'd7;
        4: fields[10:8] = 3'd0;
        5: fields[10:8] = 3'd5;
        6: fields[10:8] = 3'd7;
        default: fields[19:16] = 4'd0;
      endcase
      scratch = add_bad(header(3, 0, 0, {80'd0, fields}), 0);
      scratch = add_write(1 + $urandom_range(5), '0, 0);
    end
    // host_last early: on a header, on a payload beat
    scratch = add_bad(header(1, 4, 0, 100'd0), 0);
    scratch = add_bad(header(2, 1, 0, 100'd0), 0);
    scratch = add_bad(header(1, 10, 0, 100'd0), 5);
    scratch = add_job();
    // host_last missing: on a configuration header, on the last payload beat
    scratch = add_bad(header(3, 0, 0, {80'd0, random_fields()}), 3);
    scratch = add_bad(header(1, 3, 0, 100'd0), 6);
    scratch = add_bad(header(2, 1, 0, 100'd0), 2);
    scratch = add_config(random_fields());
    // tails longer than the buffer
    scratch = add_bad(header(1, 64, 0, 100'd0), 300);
    scratch = add_bad(header(0, 0, 0, 100'd0), 200);
    scratch = add_write(64, '0, 0);
  endtask

  // host driver: holds each beat until taken, random gaps
  packet_t current;
  bit      busy = 1'b0;
  int      beat_index = 0;
  int      gap_percent = 10;
  bit      sender_reset = 1'b0;
  longint  port_reset_time = -1;

  always @(negedge host_rst_n) begin
    port_reset_time = $time;
  end

  always @(negedge host_rst_n) begin
    sender_reset = 1'b1;
  end
  int      pause_index = -1;

  always @(posedge host_clk) begin
    if (host_valid && host_ready) begin
      // a reset that falls in the very step of the edge races the handshake, as in silicon
      if (!host_rst_n && port_reset_time != $time) begin
        report_error("beat taken while host_rst_n is low");
      end
      if (dut.u_write.link != 2'b00) begin
        report_error("beat taken while the write side is held");
      end
      if (!core_rst_n) begin
        accepted_in_core_reset++;
        core_reset_beats++;
      end
      beats_taken[current.id]++;
      if (disturbed) begin
        uncertain[current.id] = 1'b1;
      end
      if (beat_index == 0) begin
        first_epoch[current.id] = reset_epoch;
      end else if (first_epoch[current.id] != reset_epoch) begin
        cut[current.id] = 1'b1;
      end
      beat_index++;
      if (beat_index == current.beats.size()) begin
        busy = 1'b0;
      end
    end
    // the sender is reset with the port, however short the pulse
    if (!host_rst_n || sender_reset) begin
      sender_reset = !host_rst_n;
      if (busy) begin
        uncertain[current.id] = 1'b1;
        busy = 1'b0;
      end
      host_valid <= 1'b0;
    end else begin
      if (!busy && queue.size() != 0 && !(host_valid && !host_ready)) begin
        current = queue.pop_front();
        busy = 1'b1;
        beat_index = 0;
      end
      if (busy && (host_valid && !host_ready
                   || $urandom_range(99) >= gap_percent && beat_index != pause_index)) begin
        host_valid <= 1'b1;
        host_data <= current.beats[beat_index];
        host_last <= current.lasts[beat_index];
      end else begin
        host_valid <= 1'b0;
        host_last <= 1'b0;
        host_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // parse order: every packet is parsed once, in the order sent
  task automatic note_parsed(input int id, input kind_t kind);
    if (!sent.exists(id)) begin
      report_error($sformatf("parsed packet %0d was never sent", id));
      return;
    end
    if (sent[id].kind != kind) begin
      report_error($sformatf("packet %0d parsed as the wrong kind", id));
    end
    if (cut.exists(id)) begin
      report_error($sformatf("packet %0d was cut by a reset but parsed", id));
    end
    if (id <= last_parsed_id) begin
      report_error($sformatf("packet %0d parsed after packet %0d", id, last_parsed_id));
    end
    last_parsed_id = id;
    parsed[id] = parsed.exists(id) ? parsed[id] + 1 : 1;
  endtask

  task automatic note_delivered(input int id);
    delivered[id] = delivered.exists(id) ? delivered[id] + 1 : 1;
  endtask

  // bad-packet verdicts of the write side against the pulses in core_clk
  int verdicts = 0;
  int verdict_mark = 0;
  int verdict_pulse_mark = 0;

  always @(posedge host_clk) begin
    if (dut.u_write.bad && !dut.u_write.clear) begin
      verdicts++;
    end
  end

  task automatic check_verdicts(input string phase);
    if (verdicts - verdict_mark != bad_pulses - verdict_pulse_mark) begin
      report_error($sformatf("%s: %0d bad-packet verdicts, %0d pulses", phase, verdicts - verdict_mark,
                             bad_pulses - verdict_pulse_mark));
    end
    verdict_mark = verdicts;
    verdict_pulse_mark = bad_pulses;
  endtask

  // scoreboard and egress models
  logic         job_seen = 1'b0;
  logic         reply_seen = 1'b0;
  logic         unit_seen = 1'b0;
  int           job_ready_percent = 50;
  int           reply_delay = 0;
  int           read_percent = 60;
  bit           unit_active = 1'b0;
  bit           unit_ending = 1'b0;
  int           unit_id = 0;
  int           unit_reads = 0;
  int           unit_rows = 0;
  int           unit_received = 0;
  bit           read_pipe [3];
  logic [127:0] unit_header;
  int           bad_window = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      job_ready <= 1'b0;
      config_reply_taken <= 1'b0;
      host_read_valid <= 1'b0;
      host_unit_done <= 1'b0;
      job_seen <= 1'b0;
      reply_seen <= 1'b0;
      unit_seen <= 1'b0;
      unit_active = 1'b0;
      read_pipe[0] = 1'b0;
      read_pipe[1] = 1'b0;
      read_pipe[2] = 1'b0;
      pages_per_wordline = 1'b0;
    end else begin
      job_seen <= job_valid;
      reply_seen <= config_reply_valid;
      unit_seen <= host_unit_ready;

      // bad-packet pulses
      if (host_bad_packet) begin
        bad_pulses++;
      end

      // fold jobs
      if (job_valid && !job_seen) begin
        note_parsed(int'(job_id), KIND_JOB);
        if (job_pages_per_wordline != pages_per_wordline) begin
          report_error($sformatf("job %0d carries pages per wordline %0d", job_id, job_pages_per_wordline));
        end
      end
      if (job_valid && job_ready) begin
        note_delivered(int'(job_id));
        if (sent.exists(int'(job_id)) && job_pages != sent[int'(job_id)].beats[1]) begin
          report_error($sformatf("job %0d carries the wrong pages", job_id));
        end
      end
      job_ready <= $urandom_range(99) < job_ready_percent;

      // configuration
      if (config_reply_valid && !reply_seen) begin
        note_parsed(int'(config_reply_id), KIND_CONFIG);
        if (sent.exists(int'(config_reply_id))) begin
          logic [19:0] fields;
          fields = sent[int'(config_reply_id)].beats[0][19:0];
          if (config_reply_fields != (fields & 20'hf177f)) begin
            report_error($sformatf("reply %0d fields %h, expected %h", config_reply_id, config_reply_fields, fields & 20'hf177f));
          end
          if (config_iteration_limit != fields[3:0] || config_threshold_first != fields[6:4]
              || config_threshold_later != fields[10:8] || config_ratio != fields[19:16]) begin
            report_error($sformatf("configuration %0d not applied", config_reply_id));
          end
          pages_per_wordline = fields[12];
        end
        reply_delay = $urandom_range(30);
      end
      config_reply_taken <= 1'b0;
      if (config_reply_valid && !config_reply_taken) begin
        if (reply_delay == 0) begin
          config_reply_taken <= 1'b1;
          note_delivered(int'(config_reply_id));
        end else begin
          reply_delay--;
        end
      end

      // host units: read with gaps, data two cycles after each read
      host_unit_done <= 1'b0;
      unit_ending = 1'b0;
      if (read_pipe[1]) begin
        if (unit_received == 0) begin
          unit_header = host_read_data;
          unit_id = int'(host_read_data[115:100]);
          note_parsed(unit_id, KIND_WRITE);
          if (int'(host_read_data[123:116]) != unit_rows - 1) begin
            report_error($sformatf("unit %0d offered with %0d beats", unit_id, unit_rows - 1));
          end
        end
        if (sent.exists(unit_id) && unit_received < sent[unit_id].beats.size()) begin
          if (host_read_data != sent[unit_id].beats[unit_received]) begin
            report_error($sformatf("unit %0d row %0d wrong", unit_id, unit_received));
          end
        end
        unit_received++;
        if (unit_received == unit_rows) begin
          host_unit_done <= 1'b1;
          note_delivered(unit_id);
          unit_active = 1'b0;
          unit_ending = 1'b1;
        end
      end
      read_pipe[1] = read_pipe[0];
      read_pipe[0] = host_read_valid;
      host_read_valid <= 1'b0;
      if (!unit_active && !unit_ending && host_unit_ready && !host_unit_done && unit_seen) begin
        unit_active = 1'b1;
        unit_reads = 0;
        unit_received = 0;
        unit_rows = int'(host_unit_beats) + 1;
      end
      if (unit_active && unit_reads < unit_rows && $urandom_range(99) < read_percent) begin
        host_read_valid <= 1'b1;
        unit_reads++;
      end
    end
  end

  // pointer monitors: no jump, no overfill, under a running reader; with crossing
  // delays up to one core period, two packets can land in one core cycle and
  // three reads in one host_clk cycle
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
  logic [7:0] host_view = '0;
  bit         host_view_valid = 1'b0;

  always @(posedge core_clk) begin
    if (dut.u_parser.link == 2'b00 && !core_reset) begin
      if (core_view_valid) begin
        if (8'(from_gray(dut.packet_count_core) - from_gray(core_view)) > 8'd2) begin
          report_error("packet count moved back or by more than two steps under the parser");
        end
      end
      if (8'(from_gray(dut.packet_count_core) - dut.u_parser.packets_taken) > 8'd128) begin
        report_error("parser sees more than 128 packets");
      end
      core_view <= dut.packet_count_core;
      core_view_valid <= 1'b1;
    end else begin
      core_view_valid <= 1'b0;
    end
  end

  always @(posedge host_clk) begin
    if (dut.u_write.link == 2'b00 && !host_reset) begin
      if (host_view_valid) begin
        if (8'(from_gray(dut.read_pointer_host) - from_gray(host_view)) > 8'd3) begin
          report_error("read pointer moved back or by more than three steps under the write side");
        end
      end
      if (8'(dut.u_write.fill - from_gray(dut.read_pointer_host)) > 8'd128) begin
        report_error("write side holds more than 128 rows");
      end
      host_view <= dut.read_pointer_host;
      host_view_valid <= 1'b1;
    end else begin
      host_view_valid <= 1'b0;
    end
  end

  // control outputs are never unknown once both resets have been released
  always @(posedge core_clk) begin
    if (resets_settled) begin
      if ($isunknown({job_valid, config_reply_valid, host_unit_ready, host_unit_beats,
                      host_bad_packet, job_id, job_pages_per_wordline,
                      config_iteration_limit, config_threshold_first, config_threshold_later,
                      config_ratio, config_reply_id, config_reply_fields})) begin
        report_error("unknown value on a core control output");
      end
    end
  end

  always @(posedge host_clk) begin
    if (resets_settled && $isunknown(host_ready)) begin
      report_error("unknown value on host_ready");
    end
  end

  // every reset, however short, takes one side or the other out of its running state
  bit saw_stop = 1'b0;
  longint release_time;
  int recovery;
  int worst_recovery [3] = '{0, 0, 0};

  always @(posedge host_clk) begin
    if (dut.u_write.link != 2'b00 || dut.u_parser.link != 2'b00) begin
      saw_stop = 1'b1;
    end
  end

  // bench tasks
  function automatic bit links_running();
    return dut.u_write.link == 2'b00 && dut.u_parser.link == 2'b00 && host_rst_n && core_rst_n;
  endfunction

  function automatic bit finished(input int id);
    if (sent[id].kind == KIND_BAD) begin
      return beats_taken[id] == sent[id].beats.size();
    end
    return delivered.exists(id);
  endfunction

  task automatic settle(input int limit_ns);
    int waited;
    waited = 0;
    while (waited < limit_ns * 1000) begin
      bit open;
      open = queue.size() != 0 || busy || unit_active || job_valid || config_reply_valid;
      foreach (sent[id]) begin
        if (!uncertain.exists(id) && !finished(id)) begin
          open = 1'b1;
        end
      end
      if (!open) begin
        break;
      end
      #(10000);
      waited += 10000;
    end
    #(20000);
    if (waited >= limit_ns * 1000) begin
      report_error("traffic did not settle");
      foreach (sent[id]) begin
        if (!uncertain.exists(id) && !finished(id)) begin
          $display("  open packet %0d (taken %0d of %0d beats)", id, beats_taken[id], sent[id].beats.size());
        end
      end
    end
  endtask

  // mark unparsed packets as uncertain, then reset; a host_clk reset keeps parsed work
  task automatic pulse_reset(input bit host, input bit core, input int length);
    disturbed = 1'b1;
    foreach (sent[id]) begin
      if (beats_taken[id] != 0 && !finished(id)) begin
        if (core || !parsed.exists(id)) begin
          uncertain[id] = 1'b1;
        end
        if (beats_taken[id] < sent[id].beats.size()) begin
          cut[id] = 1'b1;
        end
      end
    end
    core_reset_beats = 0;
    saw_stop = 1'b0;
    reset_epoch++;
    if (host) begin
      host_rst_n = 1'b0;
    end
    if (core) begin
      core_rst_n = 1'b0;
    end
    #(length);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    release_time = $time;
    if (core_reset_beats > worst_core_reset_beats) begin
      worst_core_reset_beats = core_reset_beats;
    end
    while (!saw_stop || !links_running()) begin
      @(posedge core_clk);
    end
    disturbed = 1'b0;
    while (!host_ready) begin
      @(posedge core_clk);
    end
    if (length >= RESET_LENGTH) begin
      recovery = int'($time - release_time);
      if (host && !core && recovery > worst_recovery[0]) begin
        worst_recovery[0] = recovery;
      end
      if (core && !host && recovery > worst_recovery[1]) begin
        worst_recovery[1] = recovery;
      end
      if (host && core && recovery > worst_recovery[2]) begin
        worst_recovery[2] = recovery;
      end
    end
  endtask

  task automatic wait_taken(input int id, input int beats);
    while (beats_taken[id] < beats) begin
      @(posedge host_clk);
    end
  endtask

  task automatic check_outcomes();
    int bad_count;
    foreach (sent[id]) begin
      int times;
      int out;
      times = parsed.exists(id) ? parsed[id] : 0;
      out = delivered.exists(id) ? delivered[id] : 0;
      if (times > 1 || out > 1) begin
        report_error($sformatf("packet %0d parsed %0d times, delivered %0d times", id, times, out));
      end
      if (sent[id].kind == KIND_BAD) begin
        if (times != 0) begin
          report_error($sformatf("bad packet %0d was parsed", id));
        end
      end else if (!uncertain.exists(id) && (times != 1 || out != 1)) begin
        report_error($sformatf("packet %0d parsed %0d times, delivered %0d times", id, times, out));
      end
    end
  endtask

  task automatic expect_bad_pulses(input int before_sent, input int before_pulses, input string phase);
    if (bad_pulses - before_pulses != bad_sent - before_sent) begin
      report_error($sformatf("%s: %0d bad-packet pulses for %0d bad packets", phase,
                             bad_pulses - before_pulses, bad_sent - before_sent));
    end
  endtask

  // test sequence
  int scratch;
  int sweep_steps = 70;
  int storm_first;
  int sent_mark;
  int pulse_mark;
  int start_time;
  int unit_count;

  initial begin
    if ($value$plusargs("sweep=%d", sweep_steps)) begin
      $display("sweep of %0d steps", sweep_steps);
    end

    // power-up: all resets together, at the minimum length
    #1;
    host_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    while (!links_running()) begin
      @(posedge core_clk);
    end
    resets_settled = 1'b1;
    if (config_iteration_limit != 4'd8 || config_threshold_first != 3'd4
        || config_threshold_later != 3'd3 || config_ratio != 4'd4) begin
      report_error("configuration defaults wrong after reset");
    end

    // every packet type, configuration fields at their limits
    sent_mark = bad_sent;
    pulse_mark = bad_pulses;
    scratch = add_job();
    scratch = add_config({4'd1, 3'd0, 1'b1, 1'b0, 3'd1, 1'b0, 3'd1, 4'd1});
    scratch = add_job();
    scratch = add_config({4'd15, 3'd7, 1'b0, 1'b1, 3'd4, 1'b1, 3'd4, 4'd15});
    scratch = add_job();
    scratch = add_write(1, '0, 0);
    scratch = add_write(64, '0, 0);
    for (int i = 0; i < 40; i++) begin
      case ($urandom_range(3))
        0: scratch = add_job();
        1: scratch = add_config(random_fields());
        default: scratch = add_write(1 + $urandom_range(63), '0, 0);
      endcase
    end
    settle(300000);
    expect_bad_pulses(sent_mark, pulse_mark, "good packets");
    $display("%0t packet types done", $time);

    // every kind of bad packet
    sent_mark = bad_sent;
    pulse_mark = bad_pulses;
    add_every_bad();
    settle(300000);
    expect_bad_pulses(sent_mark, pulse_mark, "bad packets");
    $display("%0t bad packets done (%0d)", $time, bad_sent - sent_mark);

    // maximum units back to back at full rate
    gap_percent = 0;
    read_percent = 100;
    job_ready_percent = 100;
    start_time = $time;
    unit_count = 24;
    for (int i = 0; i < unit_count; i++) begin
      scratch = add_write(64, '0, 0);
    end
    settle(300000);
    $display("%0t %0d units of 64 beats in %0d ns (%0d host cycles per beat x100)", $time, unit_count,
             ($time - start_time) / 1000, ($time - start_time) * 100 / (HOST_PERIOD * unit_count * 65));
    for (int i = 0; i < 12; i++) begin
      scratch = add_write(64, '0, 0);
      scratch = add_job();
      scratch = add_config(random_fields());
    end
    settle(300000);
    gap_percent = 10;
    read_percent = 60;
    job_ready_percent = 50;
    $display("%0t back-to-back units done", $time);

    // core_clk reset in mid-packet; the last payload beat looks like a configuration
    begin
      logic [127:0] lookalike;
      int           victim;
      lookalike = header(3, 0, 0, {80'd0, 4'd9, 3'd0, 1'b1, 1'b0, 3'd1, 1'b0, 3'd2, 4'd13});
      for (int k = 0; k < 8; k++) begin
        pause_index = 1 + k % 2;
        victim = add_write(1 + k % 2, lookalike, 1 + k % 2);
        wait_taken(victim, 1 + k % 2);
        pulse_reset(1'b0, 1'b1, RESET_LENGTH + $urandom_range(5000));
        #($urandom_range(5000));
        pause_index = -1;
        scratch = add_job();
        settle(100000);
        if (config_iteration_limit != 4'd8 || config_threshold_first != 3'd4 || config_ratio != 4'd4) begin
          report_error("a payload beat was applied as a configuration after a core_clk reset");
        end
      end
    end
    $display("%0t core_clk reset in mid-packet done", $time);

    // host_clk reset while a unit is leaving
    read_percent = 10;
    for (int k = 0; k < 12; k++) begin
      int leaving;
      leaving = add_write(64, '0, 0);
      scratch = add_write(30, '0, 0);
      scratch = add_job();
      while (!(unit_active && unit_reads > 3 + k * 4)) begin
        @(posedge core_clk);
      end
      pulse_reset(1'b1, 1'b0, RESET_LENGTH);
      if (uncertain.exists(leaving)) begin
        report_error("unit already leaving was marked uncertain");
      end
      scratch = add_config(random_fields());
      scratch = add_write(20, '0, 0);
      settle(300000);
    end
    read_percent = 60;
    $display("%0t host_clk reset while a unit leaves done", $time);

    // a host_clk reset at each point after a bad packet: its pulse is never lost
    check_verdicts("before the bad-packet sweep");
    for (int step = 0; step < 160; step++) begin
      scratch = add_bad(header(0, 0, 0, 100'd0), step % 3);
      wait_taken(scratch, 1 + step % 3);
      #((step % 40) * 100 + $urandom_range(99));
      pulse_reset(1'b1, 1'b0, RESET_LENGTH);
      settle(100000);
      check_verdicts($sformatf("host_clk reset %0d ps after a bad packet", (step % 40) * 100));
    end
    $display("%0t host_clk reset after bad packets done", $time);

    // host_clk reset in each beat of a unit transfer
    for (int step = 0; step < sweep_steps; step++) begin
      scratch = add_write(10, '0, 0);
      scratch = add_write(64, '0, 0);
      wait_taken(scratch, 1);
      #(step * HOST_PERIOD + (step * 97) % HOST_PERIOD);
      pulse_reset(1'b1, 1'b0, RESET_LENGTH);
      scratch = add_job();
      scratch = add_write(5, '0, 0);
      settle(300000);
    end
    $display("%0t host_clk reset sweep done", $time);
    check_verdicts("host_clk reset sweep");

    // core_clk reset in each beat, from a varying pointer state
    check_verdicts("before core_clk resets");
    for (int step = 0; step < sweep_steps; step++) begin
      for (int i = 0; i < $urandom_range(3); i++) begin
        scratch = add_config(random_fields());
      end
      scratch = add_job();
      scratch = add_write(64, '0, 0);
      wait_taken(scratch, 1);
      #(step * HOST_PERIOD + (step * 89) % HOST_PERIOD);
      pulse_reset(1'b0, 1'b1, RESET_LENGTH);
      scratch = add_job();
      scratch = add_write(5, '0, 0);
      settle(300000);
    end
    $display("%0t core_clk reset sweep done (at most %0d beats taken after core_rst_n fell)",
             $time, worst_core_reset_beats);

    // both together, and pulses far shorter than the minimum
    for (int step = 0; step < 20; step++) begin
      scratch = add_write(1 + $urandom_range(63), '0, 0);
      scratch = add_config(random_fields());
      wait_taken(scratch, 1);
      #($urandom_range(100000));
      case (step % 3)
        0: pulse_reset(1'b1, 1'b1, RESET_LENGTH);
        1: pulse_reset(1'b1, 1'b0, 1 + $urandom_range(3000));
        default: pulse_reset(1'b0, 1'b1, 1 + $urandom_range(3000));
      endcase
      scratch = add_job();
      settle(300000);
    end
    $display("%0t combined and short resets done", $time);

    // a second reset in each cycle of the release of the first, with beats waiting
    gap_percent = 0;
    for (int step = 0; step < 48; step++) begin
      for (int i = 0; i < 3; i++) begin
        scratch = add_write(1 + $urandom_range(20), '0, 0);
      end
      wait_taken(scratch - 2, 1);
      #(1 + $urandom_range(600));
      reset_epoch++;
      disturbed = 1'b1;
      if (step % 2 == 0) begin
        core_rst_n = 1'b0;
      end else begin
        host_rst_n = 1'b0;
      end
      #(RESET_LENGTH);
      core_rst_n = 1'b1;
      host_rst_n = 1'b1;
      while (dut.u_parser.link != 2'b01) begin
        @(posedge core_clk);
      end
      #((step / 2) * 300 + $urandom_range(299));
      pulse_reset(step % 4 < 2, step % 4 >= 2, 1 + $urandom_range(2000));
      foreach (sent[id]) begin
        if (id >= scratch - 2) begin
          uncertain[id] = 1'b1;
        end
      end
      scratch = add_job();
      settle(300000);
    end
    gap_percent = 10;
    $display("%0t resets within a release done", $time);

    // reset storm: resets of every kind and length at random times under traffic,
    // often before the last handshake has finished
    storm_first = next_id;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(4))
        0: scratch = add_job();
        1: scratch = add_config(random_fields());
        2: scratch = add_bad(header(1, 3, 0, 100'd0), $urandom_range(1) == 0 ? 1 : 4 + $urandom_range(2));
        default: scratch = add_write(1 + $urandom_range(63), '0, 0);
      endcase
    end
    disturbed = 1'b1;
    for (int i = 0; i < 150; i++) begin
      #(1 + $urandom_range(30000));
      reset_epoch++;
      scratch = $urandom_range(2);
      if (scratch != 1) begin
        host_rst_n = 1'b0;
      end
      if (scratch != 0) begin
        core_rst_n = 1'b0;
      end
      #(1 + $urandom_range(25000));
      host_rst_n = 1'b1;
      core_rst_n = 1'b1;
    end
    queue.delete();
    foreach (sent[id]) begin
      if (id >= storm_first) begin
        uncertain[id] = 1'b1;
      end
    end
    while (!links_running() || busy) begin
      @(posedge core_clk);
    end
    disturbed = 1'b0;
    for (int i = 0; i < 8; i++) begin
      scratch = add_write(1 + $urandom_range(63), '0, 0);
      scratch = add_job();
    end
    settle(300000);
    $display("%0t reset storm done", $time);

    // a final quiet phase, counted exactly
    sent_mark = bad_sent;
    pulse_mark = bad_pulses;
    verdict_mark = verdicts;
    verdict_pulse_mark = bad_pulses;
    add_every_bad();
    settle(300000);
    expect_bad_pulses(sent_mark, pulse_mark, "bad packets after resets");
    check_verdicts("final quiet phase");

    check_outcomes();
    $display("packets %0d, parsed %0d, bad packets %0d, bad-packet pulses %0d", sent.size(), parsed.size(),
             bad_sent, bad_pulses);
    $display("beats taken while core_rst_n was low: %0d in all, at most %0d after one assertion",
             accepted_in_core_reset, worst_core_reset_beats);
    $display("release to host_ready high, at most: host_rst_n %0d ps, core_rst_n %0d ps, both %0d ps",
             worst_recovery[0], worst_recovery[1], worst_recovery[2]);
    // the write side learns of a core_clk reset through its synchronizers, and the
    // interface allows it up to five beats before its ready drops
    if (worst_core_reset_beats > 5) begin
      $display("MISS R7: %0d beats were taken after one core_rst_n assertion", worst_core_reset_beats);
    end
    if (errors == 0 && worst_core_reset_beats <= 5) begin
      $display("PASS tb_host_ingress");
    end else begin
      $display("FAIL tb_host_ingress: %0d errors, at most %0d beats after core_rst_n", errors,
               worst_core_reset_beats);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(600_000_000);
    report_error("time limit");
    $display("FAIL tb_host_ingress: time limit");
    $finish;
  end

endmodule
