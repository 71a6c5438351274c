module fresh_query #(
  parameter int  CORE_HALF_MIN = 2,
  parameter int  CORE_HALF_MAX = 3,
  parameter int  CHAN_HALF_MIN = 3,
  parameter int  CHAN_HALF_MAX = 5,
  parameter int  RESET_STEPS = 56,
  parameter bit  READ_PATH_RULE = 1,
  parameter bit  VALUE_CHECK = 0,
  parameter int  PART = 0
) (
  input logic         step,
  input logic         core_toggle,
  input logic         chan_toggle,
  input logic         core_rst_n,
  input logic         chan_rst_n,
  input logic         return_valid,
  input logic [255:0] return_data,
  input logic [6:0]   return_offset,
  input logic [8:0]   return_codeword,
  input logic         return_last,
  input logic         request_ready,
  input logic         program_credit
);

  // clocks
  // A step is 125 ps. Each half period of core_clk lasts 2 or 3 steps and each half
  // period of chan_clk 3 to 5, drawn afresh every time.
  logic [2:0] core_count;
  logic [2:0] chan_count;
  logic       core_clk;
  logic       chan_clk;
  logic       core_edge;
  logic       chan_edge;

  assign core_edge = core_count >= 3'(CORE_HALF_MIN - 1)
                     && (core_toggle || core_count == 3'(CORE_HALF_MAX - 1));
  assign chan_edge = chan_count >= 3'(CHAN_HALF_MIN - 1)
                     && (chan_toggle || chan_count == 3'(CHAN_HALF_MAX - 1));

  always_ff @(posedge step) begin
    core_count <= core_edge ? 3'd0 : core_count + 3'd1;
    chan_count <= chan_edge ? 3'd0 : chan_count + 3'd1;
    if (core_edge) begin
      core_clk <= !core_clk;
    end
    if (chan_edge) begin
      chan_clk <= !chan_clk;
    end
  end

  always_comb begin
    assume (core_count < 3'(CORE_HALF_MAX));
    assume (chan_count < 3'(CHAN_HALF_MAX));
  end

  // resets, both asserted at the start and each held for at least RESET_STEPS
  logic       started = 1'b0;
  logic       core_rst_n_last;
  logic       chan_rst_n_last;
  logic [6:0] core_low_steps;
  logic [6:0] chan_low_steps;

  always_ff @(posedge step) begin
    started <= 1'b1;
    core_rst_n_last <= core_rst_n;
    chan_rst_n_last <= chan_rst_n;
    core_low_steps <= core_rst_n ? 7'd0 : core_low_steps + 7'(core_low_steps != '1);
    chan_low_steps <= chan_rst_n ? 7'd0 : chan_low_steps + 7'(chan_low_steps != '1);
  end

  always_comb begin
    if (!started) begin
      assume (!core_rst_n && !chan_rst_n);
      assume (core_low_steps == '0 && chan_low_steps == '0);
    end else begin
      if (core_rst_n && !core_rst_n_last) begin
        assume (core_low_steps >= 7'(RESET_STEPS));
      end
      if (chan_rst_n && !chan_rst_n_last) begin
        assume (chan_low_steps >= 7'(RESET_STEPS));
      end
    end
  end

  // The read path gives a return's generation as an offset from the engine's, which
  // reaches every tag and keeps the generation itself out of the proof.
  logic [15:0] return_tag;

  assign return_tag = {u_engine.generation + return_offset, return_codeword};

  // block in functional mode
  fold_engine #(.NUM_LANES(4)) u_engine (
    .core_clk       (core_clk),
    .chan_clk       (chan_clk),
    .host_clk       (1'b0),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .chan_rst_n     (chan_rst_n),
    .host_rst_n     (1'b1),
    .return_valid   (return_valid),
    .return_data    (return_data),
    .return_tag     (return_tag),
    .return_last    (return_last),
    .return_ready   (),
    .host_valid     (1'b0),
    .host_data      ('0),
    .host_last      (1'b0),
    .host_ready     (),
    .request_valid  (),
    .request_data   (),
    .request_ready  (request_ready),
    .program_valid  (),
    .program_data   (),
    .program_kind   (),
    .program_last   (),
    .program_credit (program_credit),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // read path
  // No return may carry a tag one generation ahead of the engine's. The tag is the
  // one the write side takes from the first beat.
  logic tag_taken;

  assign tag_taken = u_engine.u_return_ingress.u_write.take
                     && u_engine.u_return_ingress.u_write.fill[6:0] == 7'd0;

  always_comb begin
    if (READ_PATH_RULE && tag_taken) begin
      assume (return_offset != 7'd1);
    end
  end

  // generation events, on the edges where the generation register takes them
  logic event_now;
  logic event_toggle = 1'b0;
  logic event_toggle_seen = 1'b0;
  logic event_plus = 1'b0;
  logic event_last;
  logic event_before;

  always_ff @(posedge core_clk) begin
    if (u_engine.all_reset || u_engine.generation_advance) begin
      event_toggle <= !event_toggle;
      event_plus <= !u_engine.all_reset;
    end
    event_last <= u_engine.all_reset || u_engine.generation_advance;
    event_before <= event_last;
  end

  always_ff @(posedge step) begin
    event_toggle_seen <= event_toggle;
  end

  assign event_now = event_toggle != event_toggle_seen;

  // Each tag register of the write side and the dispatcher's query tag carry the
  // generation events counted since they were written (up to two), whether all of
  // them were advances by one, whether a take wrote them, and whether the tag was one
  // generation ahead when written (taken as so for a clear and at the start). The
  // counts change only on those events, so the proof needs no relation between tag
  // values and the generation.
  logic [1:0]      write_toggle = '0;
  logic [1:0]      write_toggle_seen = '0;
  logic [1:0]      write_take = '0;
  logic [1:0]      write_ahead = '1;
  logic [1:0][1:0] tag_events = {2'd2, 2'd2};
  logic [1:0]      tag_plus = '0;
  logic [1:0][1:0] tag_events_now;
  logic [1:0]      tag_plus_now;

  always_ff @(posedge chan_clk) begin
    for (int block = 0; block < 2; block++) begin
      if (u_engine.u_return_ingress.u_write.clear) begin
        write_toggle[block] <= !write_toggle[block];
        write_take[block] <= 1'b0;
        write_ahead[block] <= 1'b1;
      end else if (tag_taken && u_engine.u_return_ingress.u_write.fill[7] == 1'(block)) begin
        write_toggle[block] <= !write_toggle[block];
        write_take[block] <= 1'b1;
        write_ahead[block] <= return_offset == 7'd1;
      end
    end
  end

  always_comb begin
    for (int block = 0; block < 2; block++) begin
      tag_events_now[block] = tag_events[block];
      tag_plus_now[block] = tag_plus[block];
      if (write_toggle[block] != write_toggle_seen[block]) begin
        tag_events_now[block] = 2'(event_now);
        tag_plus_now[block] = !event_now || event_plus;
      end else if (event_now) begin
        tag_events_now[block] = tag_events[block] == 2'd0 ? 2'd1 : 2'd2;
        tag_plus_now[block] = tag_plus[block] && event_plus;
      end
    end
  end

  always_ff @(posedge step) begin
    write_toggle_seen <= write_toggle;
    tag_events <= tag_events_now;
    tag_plus <= tag_plus_now;
  end

  // the query tag takes the counts of its source, or starts afresh at a reset
  logic       query_toggle = 1'b0;
  logic       query_toggle_seen = 1'b0;
  logic       query_take = 1'b0;
  logic       query_ahead = 1'b1;
  logic [1:0] query_events_loaded = 2'd2;
  logic       query_plus_loaded = 1'b0;
  logic [1:0] query_events = 2'd2;
  logic       query_plus = 1'b0;
  logic [1:0] query_events_now;
  logic       query_plus_now;
  logic       query_load;
  logic       query_source;

  assign query_source = u_engine.u_return_ingress.u_dispatch.read_count[7];
  assign query_load = u_engine.u_return_ingress.u_dispatch.running
                      && u_engine.u_return_ingress.u_dispatch.step == 3'd0
                      && u_engine.u_return_ingress.u_dispatch.available;

  always_ff @(posedge core_clk) begin
    if (u_engine.core_reset) begin
      query_toggle <= !query_toggle;
      query_take <= 1'b0;
      query_ahead <= 1'b1;
      query_events_loaded <= '0;
      query_plus_loaded <= 1'b1;
    end else if (query_load) begin
      query_toggle <= !query_toggle;
      query_take <= write_take[query_source];
      query_ahead <= write_ahead[query_source];
      query_events_loaded <= tag_events_now[query_source];
      query_plus_loaded <= tag_plus_now[query_source];
    end
  end

  always_comb begin
    query_events_now = query_events;
    query_plus_now = query_plus;
    if (query_toggle != query_toggle_seen) begin
      query_events_now = query_events_loaded;
      query_plus_now = query_plus_loaded;
      if (event_now) begin
        query_events_now = query_events_loaded == 2'd0 ? 2'd1 : 2'd2;
        query_plus_now = query_plus_loaded && event_plus;
      end
    end else if (event_now) begin
      query_events_now = query_events == 2'd0 ? 2'd1 : 2'd2;
      query_plus_now = query_plus && event_plus;
    end
  end

  always_ff @(posedge step) begin
    query_toggle_seen <= query_toggle;
    query_events <= query_events_now;
    query_plus <= query_plus_now;
  end

  // the rule, on the scoreboard's inputs
  // A query in the two cycles after a generation event carries a tag taken from a
  // return in the generation just before, with a single advance since, so the tag is
  // current only if it was one ahead when taken, which the read path rule excludes.
  // VALUE_CHECK compares the tag's generation itself, for the task that must fail.
  logic       core_started = 1'b0;
  logic [6:0] generation_last;
  logic [6:0] generation_before;

  always_ff @(posedge core_clk) begin
    if (u_engine.core_reset) begin
      core_started <= 1'b1;
    end
    generation_last <= u_engine.generation;
    generation_before <= generation_last;
  end

  // PART 1 proves that a query carries a taken tag, PART 2 the count of events under
  // PART 1, and PART 3 that a taken tag was not one ahead; PART 0 checks all three.
  always_comb begin
    if (core_started && u_engine.query_valid) begin
      if (VALUE_CHECK) begin
        if (u_engine.query_tag[15:9] == u_engine.generation) begin
          query_after_change: assert (u_engine.generation == generation_last
                                      && generation_last == generation_before);
        end
      end else begin
        if (PART == 2) begin
          assume (query_take);
        end
        if (PART inside {0, 1}) begin
          query_of_take: assert (query_take);
        end
        if (PART inside {0, 3}) begin
          query_not_ahead: assert (!query_take || !query_ahead);
        end
        if (PART inside {0, 2} && (event_last || event_before)) begin
          query_of_one_advance: assert (query_events_now == 2'd1 && query_plus_now);
        end
      end
    end
  end

endmodule
