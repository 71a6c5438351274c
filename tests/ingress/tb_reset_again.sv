`timescale 1ps / 1ps

module tb_reset_again;

  localparam longint CORE_PERIOD = 709;
  localparam longint CHAN_PERIOD = 1250;
  localparam longint HOST_PERIOD = 1000;
  localparam longint RESET_LENGTH = 20000;

  // clocks, started at random phases off time 0
  logic   core_clk = 1'b0;
  logic   chan_clk = 1'b0;
  logic   host_clk = 1'b0;
  longint core_phase;
  longint chan_phase;
  longint host_phase;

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

  initial begin
    host_phase = 1 + $urandom_range(int'(HOST_PERIOD) - 2);
    #(host_phase);
    forever begin
      host_clk = 1'b1;
      #(HOST_PERIOD / 2);
      host_clk = 1'b0;
      #(HOST_PERIOD - HOST_PERIOD / 2);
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

  function automatic longint host_edge_after(input longint t, input int count);
    return edge_after(t, host_phase, HOST_PERIOD, count);
  endfunction

  function automatic bit on_edge(input longint t);
    return (t - core_phase) % CORE_PERIOD == 0 || (t - chan_phase) % CHAN_PERIOD == 0
           || (t - host_phase) % HOST_PERIOD == 0;
  endfunction

  // device under test
  logic         core_rst_n = 1'b1;
  logic         chan_rst_n = 1'b1;
  logic         host_rst_n = 1'b1;
  logic         return_valid = 1'b0;
  logic [255:0] return_data = '0;
  logic [15:0]  return_tag = '0;
  logic         return_last = 1'b0;
  logic         return_ready;
  logic         host_ready;
  logic         request_valid;
  logic [63:0]  request_data;
  logic         program_valid;
  logic [255:0] program_data;
  logic [1:0]   program_kind;
  logic         program_last;
  logic         program_credit = 1'b0;
  logic [15:0]  scan_out;

  fold_engine dut (
    .core_clk       (core_clk),
    .chan_clk       (chan_clk),
    .host_clk       (host_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .chan_rst_n     (chan_rst_n),
    .host_rst_n     (host_rst_n),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_tag     (return_tag),
    .return_last    (return_last),
    .return_ready   (return_ready),
    .host_valid     (1'b0),
    .host_data      ('0),
    .host_last      (1'b0),
    .host_ready     (host_ready),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_ready  (1'b1),
    .program_valid  (program_valid),
    .program_data   (program_data),
    .program_kind   (program_kind),
    .program_last   (program_last),
    .program_credit (program_credit),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  int errors = 0;
  int again_errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 40) begin
      $display("%0t ERROR %s", $time, text);
    end
  endtask

  task automatic again_error(input string text);
    again_errors++;
    report_error({"AGAIN ", text});
  endtask

  // reset history: the latest assertion and release of each
  longint core_fall = -1;
  longint latest_release = -1;
  int     beats_in_core_reset = 0;
  int     worst_beats_in_core_reset = 0;

  always @(negedge core_rst_n) begin
    core_fall = $time;
    beats_in_core_reset = 0;
  end

  always @(posedge core_rst_n or posedge chan_rst_n) begin
    latest_release = $time;
  end

  // read path: returns of 128 beats back to back, each with its own tag, and
  // reset with the port
  longint first_time [int];
  int     next_tag = 1;
  int     tag_now = 0;
  int     beat_index = 0;
  bit     sender_reset = 1'b0;
  int     beats_taken = 0;

  always @(negedge chan_rst_n) begin
    sender_reset = 1'b1;
  end

  always @(posedge chan_clk) begin
    if (!chan_rst_n && return_ready) begin
      again_error("return_ready high while chan_rst_n is low");
    end
    if (return_valid && return_ready) begin
      beats_taken++;
      if (!chan_rst_n) begin
        again_error("return beat taken while chan_rst_n is low");
      end
      if (dut.u_return_ingress.u_write.link != 2'b00) begin
        again_error("return beat taken while the write side is held");
      end
      if (!core_rst_n) begin
        beats_in_core_reset++;
        if (beats_in_core_reset > worst_beats_in_core_reset) begin
          worst_beats_in_core_reset = beats_in_core_reset;
        end
        if (beats_in_core_reset > 5) begin
          again_error($sformatf("return beat %0d taken after core_rst_n fell at %0t", beats_in_core_reset, core_fall));
        end
      end
      if (beat_index == 0) begin
        first_time[tag_now] = $time;
      end
      beat_index++;
      if (beat_index == 128) begin
        beat_index = 0;
        tag_now = 0;
      end
    end
    if (!chan_rst_n || sender_reset) begin
      sender_reset = !chan_rst_n;
      beat_index = 0;
      tag_now = 0;
      return_valid <= 1'b0;
      return_last <= 1'b0;
    end else begin
      if (tag_now == 0 && !(return_valid && !return_ready)) begin
        tag_now = next_tag;
        next_tag = next_tag % 65535 + 1;
      end
      if (return_valid && !return_ready || $urandom_range(99) >= 10) begin
        return_valid <= 1'b1;
        return_data <= {8{32'(tag_now * 32'h9e3779b1 + beat_index)}};
        return_tag <= beat_index == 0 ? 16'(tag_now) : 16'($urandom);
        return_last <= beat_index == 127;
      end else begin
        return_valid <= 1'b0;
        return_last <= 1'b0;
      end
    end
  end

  // the read-return buffer is emptied: after a release the dispatcher asks only
  // about returns that started after it
  int fresh_queries = 0;

  always @(posedge core_clk) begin
    if (dut.query_valid && !dut.core_reset) begin
      int tag;
      tag = int'(dut.query_tag);
      if (!first_time.exists(tag)) begin
        again_error($sformatf("query for tag %0d, which no return carried", tag));
      end else if (latest_release >= 0 && first_time[tag] < latest_release && $time > latest_release) begin
        again_error($sformatf("query for tag %0d, which started at %0t, before the release at %0t", tag,
                              first_time[tag], latest_release));
      end else if (first_time[tag] > latest_release) begin
        fresh_queries++;
      end
    end
  end

  // east receiver: one credit back for every beat
  always @(posedge core_clk) begin
    program_credit <= program_valid;
  end

  // readies: the time of each rise
  longint return_ready_rise = -1;
  longint host_ready_rise = -1;

  always @(posedge return_ready) begin
    return_ready_rise = $time;
  end

  always @(posedge host_ready) begin
    host_ready_rise = $time;
  end

  // the generation moves by one at a time
  logic [6:0] generation_seen;
  bit         powered_up = 1'b0;

  always @(posedge core_clk) begin
    generation_seen <= dut.generation;
    if (powered_up && dut.generation != generation_seen && dut.generation != 7'(generation_seen + 7'd1)) begin
      again_error($sformatf("generation moved from %0d to %0d", generation_seen, dut.generation));
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit links_running();
    return dut.u_return_ingress.u_write.link == 2'b00 && dut.u_return_ingress.u_dispatch.link == 2'b00
           && core_rst_n && chan_rst_n;
  endfunction

  // results over the sweep, core_rst_n first
  int     late_steps [2] = '{0, 0};
  int     early_steps [2] = '{0, 0};
  int     kept [2] = '{0, 0};
  longint longest_kept [2] = '{-1, -1};
  longint shortest_advanced [2] = '{-1, -1};
  int     bound_checks = 0;
  int     rows_at_second = 0;

  // A reset held for the minimum and asserted again gap ps after its release.
  // The block sees the new assertion once the release has reached the first stage
  // of the generation's synchronizer: four core_clk edges after a core_rst_n
  // release, three chan_clk edges and two core_clk edges after a chan_rst_n
  // release. Later it must advance the generation, earlier it may not.
  task automatic reset_pair(input bit core, input longint first_length, input longint gap);
    logic [6:0] generation_start;
    logic [6:0] generation_end;
    longint     release_time;
    longint     seen_from;
    longint     assertion;
    longint     second_release;
    longint     return_bound;
    longint     host_bound;
    longint     gap_seen;
    int         advance;
    int         kind;
    string      name;
    name = core ? "core_rst_n" : "chan_rst_n";
    generation_start = dut.generation;

    assertion = $time + 1;
    while (on_edge(assertion)) begin
      assertion++;
    end
    #(assertion - $time);
    if (core) core_rst_n = 1'b0; else chan_rst_n = 1'b0;
    release_time = assertion + first_length;
    while (on_edge(release_time)) begin
      release_time++;
    end
    #(release_time - $time);
    if (core) core_rst_n = 1'b1; else chan_rst_n = 1'b1;
    seen_from = core ? core_edge_after(release_time, 4) : core_edge_after(chan_edge_after(release_time, 3), 2);

    assertion = release_time + gap;
    while (on_edge(assertion)) begin
      assertion++;
    end
    #(assertion - $time);
    if (core) core_rst_n = 1'b0; else chan_rst_n = 1'b0;
    if (dut.u_return_ingress.u_write.fill != 8'(dut.u_return_ingress.u_dispatch.read_count)) begin
      rows_at_second++;
    end
    second_release = assertion + RESET_LENGTH;
    while (on_edge(second_release)) begin
      second_release++;
    end
    #(second_release - $time);
    if (core) core_rst_n = 1'b1; else chan_rst_n = 1'b1;

    // readies after the later release
    return_bound = chan_edge_after(core_edge_after(chan_edge_after(second_release, 5), 4), 4);
    host_bound = host_edge_after(core_edge_after(host_edge_after(second_release, 5), 4), 4);
    #(return_bound - $time + 1);
    if (!return_ready || return_ready_rise < second_release) begin
      again_error($sformatf("return_ready not high again by %0t after %s was released at %0t", return_bound, name,
                            second_release));
    end
    if (core) begin
      if (host_bound > $time) begin
        #(host_bound - $time + 1);
      end
      if (!host_ready || host_ready_rise < second_release) begin
        again_error($sformatf("host_ready not high again by %0t after core_rst_n was released at %0t", host_bound,
                              second_release));
      end
    end
    bound_checks++;

    while (!links_running()) begin
      @(posedge core_clk);
    end
    wait_core(40);
    generation_end = dut.generation;
    advance = int'(7'(generation_end - generation_start));

    gap_seen = assertion - release_time;
    kind = core ? 0 : 1;
    if (assertion > seen_from) begin
      late_steps[kind]++;
      if (advance != 2) begin
        again_error($sformatf("%s asserted again %0d ps after its release, after the edge at %0t, moved the generation by %0d, not 2",
                              name, gap_seen, seen_from, advance));
      end
    end else begin
      early_steps[kind]++;
      if (advance != 1 && advance != 2) begin
        again_error($sformatf("%s asserted again %0d ps after its release moved the generation by %0d, not 1 or 2",
                              name, gap_seen, advance));
      end
    end
    if (advance == 1) begin
      kept[kind]++;
      if (gap_seen > longest_kept[kind]) begin
        longest_kept[kind] = gap_seen;
      end
    end else if (advance == 2 && (shortest_advanced[kind] < 0 || gap_seen < shortest_advanced[kind])) begin
      shortest_advanced[kind] = gap_seen;
    end
  endtask

  // test sequence
  int steps = 60;

  initial begin
    if ($value$plusargs("steps=%d", steps)) begin
      $display("%0d steps for each reset", steps);
    end

    // power-up: all three resets together, which also clears the generation
    #1;
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    chan_rst_n = 1'b1;
    host_rst_n = 1'b1;
    while (!links_running()) begin
      @(posedge core_clk);
    end
    wait_core(40);
    if (dut.generation != 7'd0) begin
      report_error($sformatf("generation %0d after all three resets", dut.generation));
    end
    powered_up = 1'b1;

    // each reset asserted again up to 21 ns after its release, half the steps
    // in the first 7 ns
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < steps; step++) begin
        longint gap;
        if (step < steps / 2) begin
          gap = 1 + step * (7000 / (steps / 2)) + $urandom_range(7000 / (steps / 2) - 1);
        end else begin
          gap = 7000 + (step - steps / 2) * (14000 / (steps - steps / 2)) + $urandom_range(14000 / (steps - steps / 2) - 1);
        end
        reset_pair(kind == 0, RESET_LENGTH + $urandom_range(4000), gap);
        wait_core(20 + $urandom_range(40));
      end
      $display("%0t %s pairs done", $time, kind == 0 ? "core_rst_n" : "chan_rst_n");
    end

    for (int kind = 0; kind < 2; kind++) begin
      $display("%s again: %0d after the manual's edge (each advanced twice), %0d before it; %0d advanced once, the longest such gap %0d ps; the shortest gap that advanced twice %0d ps",
               kind == 0 ? "core_rst_n" : "chan_rst_n", late_steps[kind], early_steps[kind], kept[kind],
               longest_kept[kind], shortest_advanced[kind]);
    end
    $display("readies checked after %0d releases; at most %0d beats taken after a core_rst_n fall; rows in the buffer at %0d second assertions; %0d queries after a release, %0d return beats",
             bound_checks, worst_beats_in_core_reset, rows_at_second, fresh_queries, beats_taken);

    // a check that saw none of its cases fails
    if (late_steps[0] == 0 || early_steps[0] == 0 || late_steps[1] == 0 || early_steps[1] == 0 || fresh_queries == 0
        || rows_at_second == 0) begin
      again_error("the sweep did not reach both sides of the edge");
    end

    if (errors == 0) begin
      $display("PASS tb_reset_again");
    end else begin
      $display("FAIL tb_reset_again: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("FAIL tb_reset_again: time limit");
    $fatal(1);
  end

endmodule
