module tb_dispatch;

  localparam int LANES = 4;
  localparam int ROWS = 128;
  localparam int SHORT_END = 63;
  localparam int LANE_SETTLE = 4;
  localparam int LONG = 1_000_000;
  localparam int CASES = 13;

  typedef enum int {
    FREE,
    LOADING,
    DECODING,
    DECODED,
    DRAINING
  } slot_t;

  typedef struct {
    int tag;
    bit errored;
  } return_t;

  // clocks, core_clk at 667 and chan_clk at 1250
  logic clk = 1'b0;
  logic chan_clk = 1'b0;

  initial begin
    forever begin
      #333 clk = 1'b1;
      #334 clk = 1'b0;
    end
  end

  initial begin
    #211;
    forever begin
      #625 chan_clk = ~chan_clk;
    end
  end

  // dispatcher
  logic                 reset = 1'b1;
  logic                 scan_enable = 1'b0;
  logic [7:0]           write_pointer;
  logic                 partner_request;
  logic                 partner_held;
  logic                 hold;
  logic [7:0]           read_pointer;
  logic [1:0][15:0]     tags;
  logic [1:0]           errors;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic [255:0]         read_data;
  logic [LANES-1:0]     lane_idle;
  logic [LANES-1:0]     lane_empty;
  logic [LANES-1:0]     load_lane;
  logic                 load_valid;
  logic [255:0]         load_data;
  logic [6:0]           load_beat;
  logic [8:0]           load_tag;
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
  logic [8:0]           load_done_tag;
  logic                 load_done_error;
  logic                 chan_reset_seen;
  logic                 return_dropped;
  logic                 return_errored;

  // release 2.0's dispatcher has no lane_empty port, so the same bench builds on both
  return_dispatch #(.NUM_LANES(LANES)) dut (.*);

  int failures = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 40) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [255:0] row_pattern(input int tag, input int row, input bit errored);
    logic [255:0] value;
    if (errored && row > SHORT_END) return '0;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = 32'(tag) * 32'h9E37_79B9 ^ 32'(row) * 32'h85EB_CA77 ^ 32'(word) * 32'h0F0F_0000;
    end
    return value;
  endfunction

  function automatic logic [11:0] seq_of(input int tag);
    return 12'(tag * 5 + 1);
  endfunction

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  function automatic int lane_number(input logic [LANES-1:0] one_hot);
    for (int l = 0; l < LANES; l++) if (one_hot[l]) return l;
    return -1;
  endfunction

  // write side at the crossings, as return_write behaves in chan_clk
  // A short return (errored) ends at row 63 and the rest of its rows are padded.
  localparam logic [1:0] WRITE_RUN = 2'b00;
  localparam logic [1:0] WRITE_STOP = 2'b01;
  localparam logic [1:0] WRITE_HELD = 2'b10;

  logic             chan_reset = 1'b1;
  logic [1:0]       write_link = WRITE_STOP;
  logic             request = 1'b1;
  logic [7:0]       fill = '0;
  logic [7:0]       published = '0;
  logic             write_enable = 1'b0;
  logic [7:0]       write_gray = '0;
  logic [1:0][15:0] tag_rows = '0;
  logic [1:0]       error_rows = '0;
  logic [7:0]       read_pointer_chan [2] = '{default: '0};
  logic             hold_chan [2] = '{default: 1'b1};
  logic [255:0]     buffer [ROWS];

  return_t          returns [$];
  return_t          writing;
  bit               write_busy = 1'b0;
  int               write_row = 0;

  always @(posedge chan_clk) begin
    logic [7:0] used;
    logic       partner_hold;
    logic       write_now;
    logic       run_next;

    read_pointer_chan[0] <= read_pointer;
    read_pointer_chan[1] <= read_pointer_chan[0];
    hold_chan[0] <= hold;
    hold_chan[1] <= hold_chan[0];

    partner_hold = hold_chan[1];
    used = fill - from_gray(read_pointer_chan[1]);
    run_next = !chan_reset && !partner_hold
               && (write_link == WRITE_RUN || (write_link == WRITE_HELD && read_pointer_chan[1] == 8'd0));
    if (!write_busy && returns.size() != 0) begin
      writing = returns.pop_front();
      write_busy = 1'b1;
      write_row = 0;
    end
    write_now = write_link == WRITE_RUN && !chan_reset && write_busy && !used[7];

    write_enable <= write_now;
    published <= published + 8'(write_enable);
    write_gray <= to_gray(published + 8'(write_enable));
    if (write_now) begin
      buffer[fill[6:0]] <= row_pattern(writing.tag, write_row, writing.errored);
      if (write_row == 0) begin
        tag_rows[fill[7]] <= 16'(writing.tag);
        error_rows[fill[7]] <= 1'b0;
      end
      if (writing.errored && write_row == SHORT_END) begin
        error_rows[fill[7]] <= 1'b1;
      end
      fill <= fill + 8'd1;
      write_row++;
      if (write_row == ROWS) write_busy = 1'b0;
    end
    if (write_link == WRITE_STOP && partner_hold && !chan_reset) begin
      fill <= '0;
      published <= '0;
      write_gray <= '0;
      tag_rows <= '0;
      error_rows <= '0;
    end

    if (chan_reset) begin
      write_link <= WRITE_STOP;
    end else begin
      case (write_link)
        WRITE_RUN:  if (partner_hold) write_link <= WRITE_STOP;
        WRITE_STOP: if (partner_hold) write_link <= WRITE_HELD;
        default:    if (run_next) write_link <= WRITE_RUN;
      endcase
    end
    request <= chan_reset || (request && write_link != WRITE_HELD);
  end

  // synchronizers into core_clk
  logic [7:0] write_gray_core [2] = '{default: '0};
  logic       request_core [2] = '{default: 1'b1};
  logic       held_core [2] = '{default: 1'b0};

  always @(posedge clk) begin
    write_gray_core[0] <= write_gray;
    write_gray_core[1] <= write_gray_core[0];
    request_core[0] <= request;
    request_core[1] <= request_core[0];
    held_core[0] <= write_link[1];
    held_core[1] <= held_core[0];
  end

  assign write_pointer = write_gray_core[1];
  assign partner_request = request_core[1];
  assign partner_held = held_core[1];
  assign tags = tag_rows;
  assign errors = error_rows;

  // buffer read port, data on the edge after the read
  always @(posedge clk) begin
    read_data <= read_enable ? buffer[read_address] : '0;
  end

  // scoreboard, answering one cycle after each query
  int holds [int];

  always @(posedge clk) begin
    query_done <= 1'b0;
    query_accept <= 1'b0;
    query_hold <= 1'b0;
    if (!reset && query_valid) begin
      query_done <= 1'b1;
      query_seq <= seq_of(int'(query_tag));
      query_wordline_last <= query_tag[0];
      if (holds.exists(int'(query_tag)) && holds[int'(query_tag)] > 0) begin
        holds[int'(query_tag)]--;
        query_hold <= 1'b1;
      end else begin
        query_accept <= 1'b1;
      end
    end
  end

  // Lanes with two slots each and the idle and empty terms of decode_lane. Decode
  // length, drain grants and the state a case starts from are set by the cases.
  slot_t slot [LANES][2];
  bit    loading [LANES];
  int    load_slot [LANES];
  int    decode_left [LANES];
  int    decode_slot [LANES];
  int    drain_left [LANES];
  int    drain_slot [LANES];

  int    decode_cycles [LANES];
  bit    grant_open [LANES];
  int    free_at_answer [LANES];
  int    free_delay [LANES];
  int    free_countdown [LANES];
  bit    preset_due [LANES];
  slot_t preset_state [LANES][2];
  int    preset_rows [LANES];
  int    answers = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_empty
    assign lane_empty[l] = slot[l][0] == FREE && slot[l][1] == FREE;
  end

  // A case can end a lane's drain a set number of edges after the dispatcher takes
  // a given answer of the scoreboard, to place the lane's emptiness against the choice.
  always @(posedge clk) begin
    bit answer_taken;
    answer_taken = !reset && query_done;
    if (answer_taken) answers++;

    for (int l = 0; l < LANES; l++) begin
      bit    drain_end_due;
      slot_t next [2];
      bit    beat_taken;
      bit    abort_now;
      bit    end_now;
      bit    new_load;
      bit    decoding;
      bit    stop_now;
      bit    drain_issue;
      bit    drain_last;
      bit    slot_freed;
      bit    idle_next;
      int    beat_slot;
      int    next_decode_left;
      int    next_drain_left;

      next[0] = slot[l][0];
      next[1] = slot[l][1];
      beat_taken = load_lane[l] && load_valid;
      abort_now = load_abort && loading[l];
      end_now = load_end && loading[l] && !abort_now;
      new_load = beat_taken && !load_abort && !loading[l];
      beat_slot = loading[l] ? load_slot[l] : int'(slot[l][0] != FREE);
      decoding = decode_left[l] != 0;
      stop_now = decode_left[l] == 1;
      drain_issue = drain_left[l] != 0 && !decoding && !beat_taken;
      drain_last = drain_issue && drain_left[l] == 1;
      drain_end_due = free_countdown[l] == 1;
      if (free_countdown[l] > 1) free_countdown[l]--;
      else free_countdown[l] = 0;
      if (answer_taken && free_at_answer[l] == answers) begin
        if (free_delay[l] == 0) drain_end_due = 1'b1;
        else free_countdown[l] = free_delay[l];
      end
      if (drain_left[l] != 0 && drain_end_due) drain_last = 1'b1;
      slot_freed = drain_last || abort_now || (end_now && load_error);
      idle_next = !beat_taken && !(loading[l] && !abort_now && !end_now) && (!decoding || stop_now)
                  && !(end_now && !load_error) && (slot[l][0] == FREE || slot[l][1] == FREE || slot_freed);

      if (!reset && new_load) begin
        if (decoding || (slot[l][0] != FREE && slot[l][1] != FREE)) begin
          fail($sformatf("load into lane %0d, which decodes or has no free slot", l));
        end
        if (load_beat != '0) fail($sformatf("load into lane %0d starts at beat %0d", l, load_beat));
      end

      next_decode_left = decoding ? decode_left[l] - 1 : 0;
      next_drain_left = drain_last ? 0 : drain_issue ? drain_left[l] - 1 : drain_left[l];
      if (stop_now) next[decode_slot[l]] = DECODED;
      if (drain_last) next[drain_slot[l]] = FREE;
      if (new_load) begin
        next[beat_slot] = LOADING;
        loading[l] <= 1'b1;
        load_slot[l] <= beat_slot;
      end
      if (abort_now || end_now) begin
        loading[l] <= 1'b0;
        next[load_slot[l]] = (abort_now || load_error) ? FREE : DECODING;
      end
      if (end_now && !load_error) begin
        next_decode_left = decode_cycles[l];
        decode_slot[l] <= load_slot[l];
      end
      if (drain_left[l] == 0 && grant_open[l]) begin
        for (int s = 0; s < 2; s++) begin
          if (next_drain_left == 0 && slot[l][s] == DECODED) begin
            next[s] = DRAINING;
            next_drain_left = ROWS;
            drain_slot[l] <= s;
          end
        end
      end

      if (reset) begin
        next = '{FREE, FREE};
        loading[l] <= 1'b0;
        next_decode_left = 0;
        next_drain_left = 0;
        idle_next = 1'b0;
      end
      if (preset_due[l]) begin
        next = preset_state[l];
        loading[l] <= 1'b0;
        next_decode_left = 0;
        next_drain_left = 0;
        for (int s = 0; s < 2; s++) begin
          if (next[s] == DECODING) begin
            next_decode_left = preset_rows[l];
            decode_slot[l] <= s;
          end
          if (next[s] == DRAINING) begin
            next_drain_left = preset_rows[l];
            drain_slot[l] <= s;
          end
        end
      end

      slot[l][0] <= next[0];
      slot[l][1] <= next[1];
      decode_left[l] <= next_decode_left;
      drain_left[l] <= next_drain_left;
      lane_idle[l] <= idle_next;
    end
  end

  // The choice rule: the lanes idle and empty in the cycle before go ahead of the
  // other idle lanes, which stay out while any was, all seen one cycle late, less
  // the lane loaded last while its settle count runs, lowest number first.
  logic [LANES-1:0] ready_model = '0;
  logic [LANES-1:0] seen_model = '0;
  logic [LANES-1:0] recent_model = '0;
  int               settle_model = 0;
  logic [LANES-1:0] expected_choice = '0;
  logic [LANES-1:0] candidates_before = '0;
  int               settle_before = 0;
  logic [LANES-1:0] load_lane_last = '0;
  int               choice_lane [int];
  int               choice_settle [int];
  int               choices = 0;

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] set);
    return set & (~set + 1'b1);
  endfunction

  always @(posedge clk) begin
    logic [LANES-1:0] candidates;
    candidates = seen_model & ~(settle_model != 0 ? recent_model : '0);
    ready_model <= lane_idle & lane_empty;
    load_lane_last <= load_lane;
    if (reset) begin
      seen_model <= '0;
      recent_model <= '0;
      settle_model <= 0;
    end else begin
      seen_model <= ready_model != '0 ? lane_idle & ready_model : lane_idle;
      if (load_end) begin
        recent_model <= load_lane;
        settle_model <= LANE_SETTLE - 1;
      end else if (settle_model != 0) begin
        settle_model <= settle_model - 1;
      end
      if (load_lane != '0 && load_lane_last == '0) begin
        choices++;
        choice_lane[int'(load_tag)] = lane_number(load_lane);
        choice_settle[int'(load_tag)] = settle_before;
        if ((load_lane & candidates_before) == '0) begin
          fail($sformatf("codeword %0d loaded into lane %0d, which was no candidate (%b)", load_tag,
                         lane_number(load_lane), candidates_before));
        end else if (load_lane != expected_choice) begin
          fail($sformatf("codeword %0d loaded into lane %0d, lane %0d expected (candidates %b)", load_tag,
                         lane_number(load_lane), lane_number(expected_choice), candidates_before));
        end
      end
    end
    expected_choice <= lowest(candidates);
    candidates_before <= candidates;
    settle_before <= settle_model;
  end

  // loads against the returns
  bit sent_errored [int];
  int loads_done = 0;
  int beat_next = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if ($countones(load_lane) > 1) fail($sformatf("load_lane %b is not one-hot", load_lane));
      if (load_abort) fail("load aborted with no reset");
      if (return_dropped) fail($sformatf("codeword %0d dropped", query_tag));
      if (load_valid) begin
        if (load_lane == '0) fail("load beat with no lane selected");
        if (int'(load_beat) != beat_next) fail($sformatf("load beat %0d, beat %0d expected", load_beat, beat_next));
        if (load_data != row_pattern(int'(load_tag), int'(load_beat), sent_errored[int'(load_tag)])) begin
          fail($sformatf("codeword %0d beat %0d carries the wrong data", load_tag, load_beat));
        end
        beat_next++;
      end
      if (load_end) begin
        if (beat_next != ROWS) fail($sformatf("codeword %0d ends after %0d beats", load_tag, beat_next));
        if (load_error != sent_errored[int'(load_tag)]) fail($sformatf("codeword %0d ends with error %b", load_tag, load_error));
        if (load_seq != seq_of(int'(load_tag)) || load_wordline_last != load_tag[0]) begin
          fail($sformatf("codeword %0d loads with the fields of another answer", load_tag));
        end
        if (!load_done_valid || load_done_tag != load_tag || load_done_error != load_error) begin
          fail($sformatf("load done does not match the end of codeword %0d", load_tag));
        end
        if (return_errored != load_error) fail($sformatf("return_errored %b at the end of codeword %0d", return_errored, load_tag));
        beat_next = 0;
        loads_done++;
      end else if (load_done_valid) begin
        fail("load done without load end");
      end
    end
  end

  // case steps
  int next_tag = 1;
  int returns_sent = 0;
  int cases_checked = 0;

  task automatic set_lane(input int l, input slot_t first, input slot_t second, input int rows = LONG);
    preset_state[l] = '{first, second};
    preset_rows[l] = rows;
    preset_due[l] = 1'b1;
  endtask

  task automatic apply_lanes();
    @(posedge clk);
    #1;
    for (int l = 0; l < LANES; l++) preset_due[l] = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic send(output int tag, input bit errored = 1'b0, input int hold_count = 0);
    return_t item;
    tag = next_tag;
    next_tag++;
    sent_errored[tag] = errored;
    holds[tag] = hold_count;
    item.tag = tag;
    item.errored = errored;
    returns.push_back(item);
    returns_sent++;
  endtask

  task automatic wait_loads();
    int start;
    start = cycle;
    while (loads_done != returns_sent && cycle - start < 5000) @(negedge clk);
    if (loads_done != returns_sent) fail($sformatf("%0d of %0d loads ended", loads_done, returns_sent));
    repeat (LANE_SETTLE + 4) @(negedge clk);
  endtask

  task automatic expect_lane(input string name, input int tag, input int lane);
    if (!choice_lane.exists(tag)) begin
      fail($sformatf("%s: codeword %0d never given a lane", name, tag));
    end else if (choice_lane[tag] != lane) begin
      fail($sformatf("%s: codeword %0d went to lane %0d, lane %0d expected", name, tag, choice_lane[tag], lane));
    end else begin
      $display("pass: %s, codeword %0d to lane %0d", name, tag, lane);
    end
    cases_checked++;
  endtask

  task automatic expect_settling(input string name, input int tag, input bit running);
    if (!choice_settle.exists(tag) || (choice_settle[tag] != 0) != running) begin
      fail($sformatf("%s: codeword %0d was given its lane %s the settle count ran out", name, tag,
                     running ? "after" : "before"));
    end
  endtask

  task automatic clear_lanes();
    for (int l = 0; l < LANES; l++) begin
      set_lane(l, FREE, FREE, 0);
      grant_open[l] = 1'b1;
      free_at_answer[l] = 0;
      free_delay[l] = 0;
      decode_cycles[l] = 40;
    end
    apply_lanes();
  endtask

  initial begin
    int first;
    int second;

    for (int l = 0; l < LANES; l++) begin
      preset_due[l] = 1'b0;
      grant_open[l] = 1'b1;
      free_at_answer[l] = 0;
      free_delay[l] = 0;
      free_countdown[l] = 0;
      decode_cycles[l] = 40;
    end

    // reset and the link handshake
    repeat (8) @(posedge clk);
    @(negedge chan_clk) chan_reset = 1'b0;
    @(negedge clk) reset = 1'b0;
    while (!(hold == 1'b0 && partner_held == 1'b0 && partner_request == 1'b0) && cycle < 200) @(negedge clk);
    if (hold || partner_held || partner_request) fail("the link never runs after reset");
    repeat (4) @(negedge clk);

    // every lane empty
    send(first);
    wait_loads();
    expect_lane("every lane empty", first, 0);
    clear_lanes();

    // a draining lane below an empty one
    set_lane(0, DRAINING, FREE);
    set_lane(1, DECODING, FREE);
    set_lane(2, DECODING, DECODED);
    apply_lanes();
    send(first);
    wait_loads();
    expect_lane("lane 0 drains, lane 3 empty", first, 3);
    clear_lanes();

    // a lane that holds a decoded codeword below an empty one
    grant_open[0] = 1'b0;
    set_lane(0, FREE, DECODED);
    set_lane(1, DRAINING, DECODED);
    apply_lanes();
    send(first);
    wait_loads();
    expect_lane("lane 0 holds a decoded codeword, lane 2 empty", first, 2);
    clear_lanes();

    // several empty lanes
    grant_open[1] = 1'b0;
    set_lane(0, DRAINING, FREE);
    set_lane(1, DECODED, FREE);
    apply_lanes();
    send(first);
    wait_loads();
    expect_lane("lanes 2 and 3 empty", first, 2);
    clear_lanes();

    set_lane(0, DRAINING, FREE);
    apply_lanes();
    send(first);
    wait_loads();
    expect_lane("lanes 1 to 3 empty", first, 1);
    clear_lanes();

    // no empty candidate: the lowest idle lane
    grant_open[3] = 1'b0;
    set_lane(0, DECODING, FREE);
    set_lane(1, DRAINING, FREE);
    set_lane(2, DRAINING, DECODED);
    set_lane(3, DECODED, FREE);
    apply_lanes();
    send(first);
    wait_loads();
    expect_lane("no empty lane", first, 1);
    clear_lanes();

    // The errored load empties lane 1 again at once. While it settles the next
    // codeword goes to another lane that was empty, or waits for lane 1.
    grant_open[0] = 1'b0;
    set_lane(0, DECODED, FREE);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b1);
    send(second);
    wait_loads();
    expect_lane("errored load into the lowest empty lane", first, 1);
    expect_lane("lane 1 empty and settling, lane 2 empty", second, 2);
    expect_settling("lane 1 empty and settling, lane 2 empty", second, 1'b1);
    clear_lanes();

    grant_open[0] = 1'b0;
    set_lane(0, DECODED, FREE);
    set_lane(2, DECODING, FREE);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b1);
    send(second);
    wait_loads();
    expect_lane("lane 1 empty and settling, no other empty lane", second, 1);
    expect_settling("lane 1 empty and settling, no other empty lane", second, 1'b0);
    clear_lanes();

    // held answers let the settle count run out
    grant_open[0] = 1'b0;
    set_lane(0, DECODED, FREE);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b1);
    send(second, 1'b0, 3);
    wait_loads();
    expect_lane("lane 1 empty again after its settle count", second, 1);
    clear_lanes();

    // a drain ends while the answers are held
    grant_open[0] = 1'b0;
    set_lane(0, DECODED, FREE);
    set_lane(1, DECODING, FREE);
    set_lane(2, DRAINING, FREE, 30);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b0, 40);
    wait_loads();
    expect_lane("lane 2 empties while the answers are held", first, 2);
    clear_lanes();

    // A drain ends while one answer is held, three and two cycles before the
    // choice, so the lane is seen as empty only in the first.
    grant_open[0] = 1'b0;
    free_at_answer[2] = answers + 1;
    set_lane(0, DECODED, FREE);
    set_lane(1, DECODING, FREE);
    set_lane(2, DRAINING, FREE);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b0, 1);
    wait_loads();
    expect_lane("lane 2 empties three cycles before the choice", first, 2);
    clear_lanes();

    grant_open[0] = 1'b0;
    free_at_answer[2] = answers + 1;
    free_delay[2] = 1;
    set_lane(0, DECODED, FREE);
    set_lane(1, DECODING, FREE);
    set_lane(2, DRAINING, FREE);
    set_lane(3, DECODING, DECODED);
    apply_lanes();
    send(first, 1'b0, 1);
    wait_loads();
    expect_lane("lane 2 empties two cycles before the choice", first, 0);
    clear_lanes();

    if (choices != returns_sent) fail($sformatf("%0d choices for %0d codewords", choices, returns_sent));
    if (cases_checked != CASES) fail($sformatf("%0d of %0d cases checked", cases_checked, CASES));
    if (failures == 0) begin
      $display("PASS tb_dispatch");
    end else begin
      $display("FAIL tb_dispatch: %0d errors", failures);
    end
    $finish;
  end

  initial begin
    #50_000_000;
    fail("time-out");
    $display("FAIL tb_dispatch: %0d errors", failures);
    $finish;
  end

endmodule
