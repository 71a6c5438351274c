`timescale 1ns / 1ps

module lane_tb;
  import fold_pkg::*;

  localparam int TIMEOUT_CYCLES = 20000;
  localparam int ITERATION_CYCLES = 258;
  localparam int DONE_AFTER_END = 4;
  localparam int PARITY_BLOCKS [4] = '{190, 191, 254, 255};
  localparam int FREE_BITS [4] = '{24575, 32639, 32766, 32767};

  // the shift law, kept apart from fold_pkg so that the bench can check it
  localparam int LAW_A [4] = '{27, 41, 100, 94};
  localparam int LAW_B [4] = '{125, 7, 120, 11};
  localparam int LAW_C [4] = '{40, 17, 17, 40};
  localparam int LAW_SPAN = 64;

  logic         clk = 1'b0;
  logic         core_reset = 1'b1;
  logic         load_select = 1'b0;
  logic         load_valid = 1'b0;
  logic [255:0] load_data = '0;
  logic [6:0]   load_beat = '0;
  logic [8:0]   load_tag = '0;
  logic [11:0]  load_seq = '0;
  logic         load_wordline_last = 1'b0;
  logic         load_end = 1'b0;
  logic         load_error = 1'b0;
  logic         load_abort = 1'b0;
  logic         idle;
  logic         done_valid;
  logic [8:0]   done_tag;
  logic         done_failed;
  logic         drain_request;
  logic [11:0]  drain_seq;
  logic         drain_wordline_last;
  logic         drain_grant = 1'b0;
  logic         drain_valid;
  logic [6:0]   drain_beat;
  logic [255:0] drain_data;
  logic [3:0]   config_iteration_limit = 4'd8;
  logic [2:0]   config_threshold_first = 3'd4;
  logic [2:0]   config_threshold_later = 3'd3;

  always #5 clk = ~clk;

  decode_lane #(.LANE_INDEX(0)) dut (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (1'b0),
    .load_select            (load_select),
    .load_valid             (load_valid),
    .load_data              (load_data),
    .load_beat              (load_beat),
    .load_tag               (load_tag),
    .load_seq               (load_seq),
    .load_wordline_last     (load_wordline_last),
    .load_end               (load_end),
    .load_error             (load_error),
    .load_abort             (load_abort),
    .idle                   (idle),
    .empty                  (),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .drain_request          (drain_request),
    .drain_seq              (drain_seq),
    .drain_wordline_last    (drain_wordline_last),
    .drain_grant            (drain_grant),
    .drain_valid            (drain_valid),
    .drain_beat             (drain_beat),
    .drain_data             (drain_data),
    .config_iteration_limit (config_iteration_limit),
    .config_threshold_first (config_threshold_first),
    .config_threshold_later (config_threshold_later)
  );

  int passes = 0;
  int failures = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    failures++;
    $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passes++;
    end else begin
      fail(what);
    end
  endtask

  // the code, the decoder schedule and the encoding
  class codeword;
    bit [127:0] block [COLUMN_BLOCKS];
    bit [127:0] check [ROW_BLOCKS];
    int         free_bits [$];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (block[j]) begin
        block[j] = '0;
      end
    endfunction

    function void copy(codeword other);
      foreach (block[j]) begin
        block[j] = other.block[j];
      end
    endfunction

    function void random_message();
      foreach (block[j]) begin
        block[j] = {$urandom, $urandom, $urandom, $urandom};
      end
    endfunction

    function void flip(int column_block, int bit_index);
      block[column_block][bit_index] ^= 1'b1;
    endfunction

    static function bit [127:0] rotate_up(bit [127:0] value, int amount);
      if (amount == 0) begin
        return value;
      end
      return (value << amount) | (value >> (BLOCK_BITS - amount));
    endfunction

    static function bit [127:0] rotate_down(bit [127:0] value, int amount);
      if (amount == 0) begin
        return value;
      end
      return (value >> amount) | (value << (BLOCK_BITS - amount));
    endfunction

    function void compute_syndrome();
      foreach (check[r]) begin
        check[r] = '0;
      end
      for (int j = 0; j < COLUMN_BLOCKS; j++) begin
        for (int r = 0; r < ROW_BLOCKS; r++) begin
          check[r] ^= rotate_up(block[j], shift(r, j));
        end
      end
    endfunction

    function bit syndrome_zero();
      return (check[0] | check[1] | check[2] | check[3]) == '0;
    endfunction

    function void apply_flips(bit [127:0] flips, int column_block);
      block[column_block] ^= flips;
      for (int r = 0; r < ROW_BLOCKS; r++) begin
        check[r] ^= rotate_up(flips, shift(r, column_block));
      end
    endfunction

    // the decoder schedule: block j decides with the flips of j - 2 but not of j - 1
    function void decode(int threshold_first, int threshold_later, int limit,
                         output int iterations, output bit failed);
      bit [127:0] pending;
      compute_syndrome();
      iterations = 0;
      failed = 1'b0;
      while (!syndrome_zero()) begin
        int threshold;
        if (iterations >= limit) begin
          failed = 1'b1;
          return;
        end
        iterations++;
        threshold = iterations == 1 ? threshold_first : threshold_later;
        pending = '0;
        for (int j = 0; j < COLUMN_BLOCKS; j++) begin
          bit [127:0] aligned [ROW_BLOCKS];
          bit [127:0] decided;
          bit [127:0] one;
          bit [127:0] two;
          bit [127:0] three;
          bit [127:0] four;
          for (int r = 0; r < ROW_BLOCKS; r++) begin
            aligned[r] = rotate_down(check[r], shift(r, j));
          end
          one = aligned[0] | aligned[1] | aligned[2] | aligned[3];
          two = ((aligned[0] | aligned[1]) & (aligned[2] | aligned[3]))
              | (aligned[0] & aligned[1]) | (aligned[2] & aligned[3]);
          three = (aligned[0] & aligned[1] & (aligned[2] | aligned[3]))
                | ((aligned[0] | aligned[1]) & aligned[2] & aligned[3]);
          four = aligned[0] & aligned[1] & aligned[2] & aligned[3];
          case (threshold)
            1: decided = one;
            2: decided = two;
            3: decided = three;
            4: decided = four;
            default: decided = '0;
          endcase
          if (j > 0) begin
            apply_flips(pending, j - 1);
          end
          pending = decided;
        end
        apply_flips(pending, COLUMN_BLOCKS - 1);
      end
    endfunction

    // parity in blocks 190, 191, 254, 255, pivots in increasing bit order, free bits 0
    // target gives the syndrome wanted, bit 128 r + x for row x of row block r
    function int encode(bit [511:0] target = '0);
      bit [511:0] equations [512];
      bit         right_side [512];
      int         pivot_column [512];
      int         rank;
      int         pivot;
      bit [511:0] solution;
      for (int m = 0; m < 4; m++) begin
        block[PARITY_BLOCKS[m]] = '0;
      end
      compute_syndrome();
      for (int e = 0; e < 512; e++) begin
        equations[e] = '0;
        right_side[e] = check[e / 128][e % 128] ^ target[e];
      end
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < BLOCK_BITS; i++) begin
          for (int r = 0; r < ROW_BLOCKS; r++) begin
            equations[128 * r + (i + shift(r, PARITY_BLOCKS[m])) % 128][128 * m + i] = 1'b1;
          end
        end
      end
      rank = 0;
      for (int q = 0; q < 512; q++) begin
        int found;
        found = -1;
        for (int e = rank; e < 512; e++) begin
          if (equations[e][q]) begin
            found = e;
            break;
          end
        end
        if (found >= 0) begin
          bit [511:0] row;
          bit         side;
          row = equations[found];
          side = right_side[found];
          equations[found] = equations[rank];
          right_side[found] = right_side[rank];
          equations[rank] = row;
          right_side[rank] = side;
          for (int e = 0; e < 512; e++) begin
            if (e != rank && equations[e][q]) begin
              equations[e] ^= row;
              right_side[e] ^= side;
            end
          end
          pivot_column[rank] = q;
          rank++;
        end
      end
      solution = '0;
      for (int k = 0; k < rank; k++) begin
        solution[pivot_column[k]] = right_side[k];
      end
      free_bits.delete();
      pivot = 0;
      for (int q = 0; q < 512; q++) begin
        if (pivot < rank && pivot_column[pivot] == q) begin
          pivot++;
        end else begin
          free_bits.push_back(128 * PARITY_BLOCKS[q / 128] + q % 128);
        end
      end
      for (int m = 0; m < 4; m++) begin
        block[PARITY_BLOCKS[m]] = solution[128 * m +: 128];
      end
      return rank;
    endfunction

    // an error cluster: a bit and others that share one of its checks
    function void cluster(int size);
      int column_block;
      int bit_index;
      column_block = $urandom_range(COLUMN_BLOCKS - 1);
      bit_index = $urandom_range(BLOCK_BITS - 1);
      flip(column_block, bit_index);
      for (int k = 1; k < size; k++) begin
        int row_block;
        int other;
        row_block = $urandom_range(ROW_BLOCKS - 1);
        other = (column_block + 1 + $urandom_range(COLUMN_BLOCKS - 2)) % COLUMN_BLOCKS;
        flip(other, (bit_index + shift(row_block, column_block) - shift(row_block, other) + 256) % 128);
      end
    endfunction

    // an error pattern that takes exactly the wanted iterations, or that fails
    function bit find_pattern(int iterations_wanted, int threshold_first, int threshold_later,
                              int limit, bit want_failure);
      codeword trial;
      trial = new();
      for (int attempt = 0; attempt < 400; attempt++) begin
        int iterations;
        bit failed;
        clear();
        for (int c = 0; c < 1 + attempt % 6; c++) begin
          cluster(2 + $urandom_range(3));
        end
        for (int e = 0; e < (want_failure ? 150 + attempt : attempt % 5); e++) begin
          flip($urandom_range(COLUMN_BLOCKS - 1), $urandom_range(BLOCK_BITS - 1));
        end
        trial.copy(this);
        trial.decode(threshold_first, threshold_later, limit, iterations, failed);
        if (want_failure ? failed : (!failed && iterations == iterations_wanted)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // expectations, by tag

  codeword expected [64];
  bit      expected_failed [64];
  int      expected_iterations [64];
  bit      expected_at_limit [64];
  int      expected_seq [64];
  bit      expected_wordline_last [64];
  bit      expected_done [64];
  int      end_cycle [64];
  int      next_tag = 1;
  int      next_seq = 0;
  int      tag_of_seq [int];

  // the lane requests a drain by number alone, so the bench finds the tag
  function automatic int drain_tag();
    return tag_of_seq.exists(int'(drain_seq)) ? tag_of_seq[int'(drain_seq)] : -1;
  endfunction

  function automatic void expect_result(codeword word, int tag, int seq, bit wordline_last,
                                        int threshold_first, int threshold_later, int limit);
    int index;
    index = tag % 64;
    if (expected[index] == null) begin
      expected[index] = new();
    end
    expected[index].copy(word);
    expected[index].decode(threshold_first, threshold_later, limit, expected_iterations[index],
                           expected_failed[index]);
    expected_at_limit[index] = expected_iterations[index] >= limit;
    expected_seq[index] = seq;
    tag_of_seq[seq] = tag;
    expected_wordline_last[index] = wordline_last;
    expected_done[index] = 1'b0;
  endfunction

  // dispatcher side

  int gap_percent = 40;

  task automatic clear_load();
    load_valid = 1'b0;
    load_end = 1'b0;
    load_error = 1'b0;
    load_abort = 1'b0;
    load_beat = 7'($urandom);
    load_data = {8{$urandom}};
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (idle !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail("time-out waiting for idle");
        finish_run();
      end
    end
  endtask

  // end_delay 0 puts load_end on the last beat; abort_after >= 0 aborts before that beat
  task automatic load_codeword(codeword word, int tag, int seq, bit wordline_last, int end_delay,
                               bit error, int abort_after);
    int beat;
    wait_idle();
    beat = 0;
    while (beat < BEATS) begin
      @(negedge clk);
      if (beat == 3) begin
        check(idle === 1'b0, "not idle while loading");
      end
      clear_load();
      load_select = 1'b1;
      load_tag = 9'(tag);
      load_seq = 12'(seq);
      load_wordline_last = wordline_last;
      if (beat == abort_after) begin
        load_select = 1'($urandom);
        load_abort = 1'b1;
        break;
      end
      if (beat > 0 && $urandom_range(99) < gap_percent) begin
        load_select = 1'($urandom);
        continue;
      end
      load_valid = 1'b1;
      load_beat = 7'(beat);
      load_data = {word.block[2 * beat + 1], word.block[2 * beat]};
      if (beat == BEATS - 1 && end_delay == 0) begin
        load_end = 1'b1;
        load_error = error;
        end_cycle[tag % 64] = cycle;
      end
      beat++;
    end
    if (abort_after < 0 && end_delay > 0) begin
      repeat (end_delay - 1) begin
        @(negedge clk);
        clear_load();
        load_select = 1'($urandom);
      end
      @(negedge clk);
      clear_load();
      load_select = 1'($urandom);
      load_end = 1'b1;
      load_error = error;
      end_cycle[tag % 64] = cycle;
    end
    @(negedge clk);
    clear_load();
    load_select = 1'b0;
  endtask

  // a codeword with its expectation under the current settings, with a random end
  task automatic run_codeword(codeword word, output int tag);
    int seq;
    tag = next_tag;
    seq = next_seq;
    next_tag++;
    next_seq = (next_seq + 1) % 4096;
    expect_result(word, tag, seq, 1'(tag % 3 == 0), int'(config_threshold_first),
                  int'(config_threshold_later), int'(config_iteration_limit));
    load_codeword(word, tag, seq, 1'(tag % 3 == 0), $urandom_range(3) == 0 ? $urandom_range(1, 4) : 0,
                  1'b0, -1);
  endtask

  // a codeword with a chosen number and no random end
  task automatic run_numbered(codeword word, int seq, output int tag);
    tag = next_tag;
    next_tag++;
    expect_result(word, tag, seq, 1'b0, int'(config_threshold_first),
                  int'(config_threshold_later), int'(config_iteration_limit));
    load_codeword(word, tag, seq, 1'b0, 0, 1'b0, -1);
  endtask

  // reorder-buffer side: same-cycle or one-cycle-late grants, optionally for one number only

  bit grant_enable = 1'b1;
  bit grant_late = 1'b0;
  int grant_only_seq = -1;
  int grant_delay_max = 0;
  bit grant_on_done = 1'b0;
  int grant_wait = 0;
  int grant_delay = 0;
  bit late_pending = 1'b0;
  int late_tag;
  int granted_tags [$];
  int grant_order [$];
  int withdrawals = 0;
  bit request_seen = 1'b0;

  always @(negedge clk) begin
    drain_grant = 1'b0;
    if (late_pending) begin
      drain_grant = 1'b1;
      granted_tags.push_back(late_tag);
      grant_order.push_back(late_tag);
      late_pending = 1'b0;
    end else if (drain_request === 1'b1) begin
      bit allowed;
      allowed = grant_enable && (grant_only_seq < 0 || int'(drain_seq) == grant_only_seq);
      if (grant_on_done && done_valid === 1'b1) begin
        late_pending = 1'b1;
        late_tag = drain_tag();
        grant_on_done = 1'b0;
      end else if (allowed) begin
        if (grant_wait >= grant_delay) begin
          if (grant_late) begin
            late_pending = 1'b1;
            late_tag = drain_tag();
          end else begin
            drain_grant = 1'b1;
            granted_tags.push_back(drain_tag());
            grant_order.push_back(drain_tag());
          end
          grant_wait = 0;
          grant_delay = $urandom_range(grant_delay_max);
        end else begin
          grant_wait++;
        end
      end
    end
    if (request_seen && drain_request === 1'b0 && !drain_grant && !late_pending) begin
      withdrawals++;
    end
    request_seen = drain_request === 1'b1 && !drain_grant && !late_pending;
  end

  // request fields against the expectation
  always @(negedge clk) begin
    if (!core_reset && drain_request === 1'b1) begin
      int index;
      index = drain_tag() % 64;
      if (!expected_done[index]) begin
        fail($sformatf("drain request for tag %0d before its done", drain_tag()));
      end
      if (int'(drain_seq) != expected_seq[index]
          || drain_wordline_last !== expected_wordline_last[index]) begin
        fail($sformatf("drain request fields of tag %0d", drain_tag()));
      end
    end
  end

  // done pulses, and the first cycle after each decode
  // A converged codeword stops in the first cycle of the pass after its last, with that
  // pass counted, and reports done in the next cycle. A decode that ends at the limit
  // stops a cycle earlier and counts no extra pass.
  int done_order [$];
  bit drain_issue_at_done [64];
  int decode_left_cycle = -1;
  bit decoding_seen = 1'b0;

  always @(negedge clk) begin
    if (!core_reset) begin
      if (decoding_seen && dut.phase == 3'd0) begin
        decode_left_cycle = cycle;
      end
      decoding_seen = dut.phase != 3'd0;
    end
    if (!core_reset && done_valid === 1'b1) begin
      int index;
      int counted;
      index = int'(done_tag) % 64;
      done_order.push_back(int'(done_tag));
      drain_issue_at_done[index] = dut.drain_issue;
      if (expected_done[index]) begin
        fail($sformatf("second done for tag %0d", done_tag));
      end
      expected_done[index] = 1'b1;
      check(done_failed === expected_failed[index],
            $sformatf("tag %0d failed flag %0b, expected %0b", done_tag, done_failed,
                      expected_failed[index]));
      counted = expected_iterations[index] + (expected_at_limit[index] ? 0 : 1);
      check(int'(dut.iteration) == counted,
            $sformatf("tag %0d counted %0d iterations, expected %0d", done_tag, dut.iteration,
                      counted));
      check(cycle - end_cycle[index] == DONE_AFTER_END + ITERATION_CYCLES * expected_iterations[index],
            $sformatf("tag %0d done %0d cycles after its end", done_tag, cycle - end_cycle[index]));
      check(cycle - decode_left_cycle == (expected_at_limit[index] ? 1 : 0),
            $sformatf("tag %0d left its decode %0d cycles before its done", done_tag,
                      cycle - decode_left_cycle));
    end
  end

  // drained rows
  int  drain_next_beat = 0;
  int  drained_codewords = 0;
  int  drain_gaps = 0;
  int  drained_tags [$];
  bit  drain_mismatch = 1'b0;

  always @(negedge clk) begin
    if (!core_reset && drain_valid === 1'b1) begin
      int tag;
      int index;
      if (granted_tags.size() == 0) begin
        fail("drain row without a grant");
      end else begin
        tag = granted_tags[0];
        index = tag % 64;
        if (int'(drain_beat) != drain_next_beat) begin
          fail($sformatf("tag %0d drained beat %0d, expected %0d", tag, drain_beat, drain_next_beat));
        end
        if (drain_data !== {expected[index].block[2 * drain_beat + 1], expected[index].block[2 * drain_beat]}) begin
          drain_mismatch = 1'b1;
        end
        if (drain_next_beat == BEATS - 1) begin
          check(!drain_mismatch, $sformatf("drained data of tag %0d", tag));
          drain_mismatch = 1'b0;
          drain_next_beat = 0;
          drained_codewords++;
          drained_tags.push_back(tag);
          void'(granted_tags.pop_front());
        end else begin
          drain_next_beat++;
        end
      end
    end else if (!core_reset && drain_next_beat != 0) begin
      drain_gaps++;
    end
  end

  // control outputs stay defined after reset
  always @(negedge clk) begin
    if (!core_reset && $isunknown({idle, done_valid, drain_request, drain_valid, drain_beat,
                                   done_tag, done_failed, drain_seq,
                                   drain_wordline_last})) begin
      fail("unknown value on a control output");
    end
  end

  task automatic wait_drained(input int count);
    int waited;
    waited = 0;
    while (drained_codewords < count) begin
      @(negedge clk);
      waited++;
      if (waited > 4 * TIMEOUT_CYCLES) begin
        fail($sformatf("time-out waiting for %0d drained codewords", count));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic finish_run();
    $display("%0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  endtask

  initial begin
    codeword word;
    int      tag;
    int      first_tag;
    int      drained_before;
    int      rank;
    int      law_misses;
    string   free_list;

    word = new();
    clear_load();
    repeat (5) @(negedge clk);
    core_reset = 1'b0;
    @(negedge clk);
    check(idle === 1'b1, "idle after reset");

    // shift law of the design package
    law_misses = 0;
    for (int r = 0; r < ROW_BLOCKS; r++) begin
      for (int j = 0; j < COLUMN_BLOCKS; j++) begin
        law_misses += shift(r, j) != (LAW_A[r] * j + LAW_B[r] + LAW_C[r] * (j / LAW_SPAN)) % 128;
      end
    end
    check(law_misses == 0, $sformatf("fold_pkg shift() differs from the law in %0d places", law_misses));

    // single errors in every column block, grants at once
    grant_enable = 1'b1;
    grant_delay_max = 0;
    drained_before = drained_codewords;
    for (int j = 0; j < COLUMN_BLOCKS; j++) begin
      word.clear();
      word.flip(j, $urandom_range(BLOCK_BITS - 1));
      run_codeword(word, tag);
      check(expected_iterations[tag % 64] == 1 && !expected_failed[tag % 64],
            $sformatf("reference corrects a single error in block %0d in one iteration", j));
    end
    wait_drained(drained_before + COLUMN_BLOCKS);

    // the encoding and codewords with random messages
    word.clear();
    word.compute_syndrome();
    check(word.syndrome_zero(), "zero word is a codeword");
    for (int k = 0; k < 6; k++) begin
      word.random_message();
      rank = word.encode();
      check(rank == 508, $sformatf("parity blocks have rank %0d", rank));
      free_list = "";
      foreach (word.free_bits[n]) begin
        free_list = $sformatf("%s %0d", free_list, word.free_bits[n]);
      end
      check(word.free_bits.size() == 4 && word.free_bits[0] == FREE_BITS[0]
            && word.free_bits[1] == FREE_BITS[1] && word.free_bits[2] == FREE_BITS[2]
            && word.free_bits[3] == FREE_BITS[3],
            $sformatf("parity bits without a pivot:%s", free_list));
      word.compute_syndrome();
      check(word.syndrome_zero(), "encoded word has a zero syndrome");
      for (int e = 0; e < k; e++) begin
        word.flip($urandom_range(COLUMN_BLOCKS - 1), $urandom_range(BLOCK_BITS - 1));
      end
      if (k >= 4) begin
        word.cluster(3);
      end
      run_codeword(word, tag);
    end
    wait_drained(drained_before + COLUMN_BLOCKS + 6);

    // two and three iterations, then failures at the limit
    grant_delay_max = 30;
    for (int wanted = 2; wanted <= 3; wanted++) begin
      for (int k = 0; k < 3; k++) begin
        check(word.find_pattern(wanted, 4, 3, 8, 1'b0),
              $sformatf("found a pattern needing %0d iterations", wanted));
        run_codeword(word, tag);
        check(expected_iterations[tag % 64] == wanted, "pattern took the wanted iterations");
      end
    end
    config_iteration_limit = 4'd1;
    check(word.find_pattern(2, 4, 3, 8, 1'b0), "found a pattern for the limit of 1");
    run_codeword(word, tag);
    check(expected_failed[tag % 64] && expected_iterations[tag % 64] == 1, "failure at the limit of 1");
    config_iteration_limit = 4'd4;
    check(word.find_pattern(0, 4, 3, 4, 1'b1), "found a pattern that fails at the limit of 4");
    run_codeword(word, tag);
    check(expected_failed[tag % 64] && expected_iterations[tag % 64] == 4, "failure at the limit of 4");
    config_iteration_limit = 4'd8;
    wait_drained(drained_before + COLUMN_BLOCKS + 6 + 8);

    // thresholds 1 to 4
    for (int threshold = 1; threshold <= 4; threshold++) begin
      config_threshold_first = 3'(threshold);
      config_threshold_later = 3'(threshold);
      config_iteration_limit = 4'd3;
      for (int k = 0; k < 2; k++) begin
        word.clear();
        word.cluster(2 + k);
        word.flip($urandom_range(COLUMN_BLOCKS - 1), $urandom_range(BLOCK_BITS - 1));
        run_codeword(word, tag);
      end
    end
    config_threshold_first = 3'd4;
    config_threshold_later = 3'd3;
    config_iteration_limit = 4'd8;
    wait_drained(drained_before + COLUMN_BLOCKS + 6 + 8 + 8);

    // settings are sampled at decode start
    check(word.find_pattern(3, 4, 3, 8, 1'b0), "found a pattern for the settings case");
    run_codeword(word, tag);
    wait_cycles(10);
    config_threshold_first = 3'd1;
    config_threshold_later = 3'd1;
    config_iteration_limit = 4'd1;
    wait_cycles(600);
    config_threshold_first = 3'd4;
    config_threshold_later = 3'd3;
    config_iteration_limit = 4'd8;
    wait_drained(drained_before + COLUMN_BLOCKS + 6 + 8 + 8 + 1);

    // errored and aborted loads free their slot
    drained_before = drained_codewords;
    word.clear();
    word.flip(3, 5);
    tag = next_tag;
    next_tag++;
    load_codeword(word, tag, 100, 1'b0, 0, 1'b1, -1);
    wait_cycles(3);
    check(idle === 1'b1, "idle after an errored load");
    tag = next_tag;
    next_tag++;
    load_codeword(word, tag, 101, 1'b0, 2, 1'b1, -1);
    wait_cycles(3);
    check(idle === 1'b1, "idle after an errored load with a late end");
    tag = next_tag;
    next_tag++;
    load_codeword(word, tag, 102, 1'b0, 0, 1'b0, 50);
    wait_cycles(3);
    check(idle === 1'b1, "idle after an aborted load");
    check(done_order.size() == COLUMN_BLOCKS + 6 + 8 + 8 + 1, "no done for errored or aborted loads");
    // an abort while the other slot holds a decoded codeword
    grant_enable = 1'b0;
    word.clear();
    word.flip(200, 7);
    run_codeword(word, first_tag);
    tag = next_tag;
    next_tag++;
    load_codeword(word, tag, 103, 1'b0, 0, 1'b0, 127);
    wait_cycles(3);
    check(idle === 1'b1, "idle after an abort beside a decoded codeword");
    word.clear();
    word.flip(201, 9);
    run_codeword(word, tag);
    wait_cycles(600);
    check(idle === 1'b0, "not idle with both slots decoded");
    grant_enable = 1'b1;
    wait_drained(drained_before + 2);
    check(drained_tags[drained_tags.size() - 2] == first_tag, "older codeword drains first");

    // load overlapping drain
    drained_before = drained_codewords;
    grant_enable = 1'b0;
    word.clear();
    word.flip(0, 1);
    word.flip(255, 127);
    run_codeword(word, first_tag);
    wait_cycles(600);
    grant_enable = 1'b1;
    gap_percent = 45;
    drain_gaps = 0;
    word.clear();
    word.flip(1, 100);
    word.flip(254, 0);
    run_codeword(word, tag);
    check(drain_gaps > 0, "drain paused by load");
    wait_drained(drained_before + 2);
    gap_percent = 40;

    // back to back through both slots, drained in order of their numbers
    drained_before = drained_codewords;
    grant_enable = 1'b0;
    for (int k = 0; k < 2; k++) begin
      check(word.find_pattern(2, 4, 3, 8, 1'b0), "found a pattern for back to back");
      run_codeword(word, tag);
      if (k == 0) begin
        first_tag = tag;
      end
    end
    wait_cycles(600);
    grant_enable = 1'b1;
    for (int k = 0; k < 6; k++) begin
      word.clear();
      word.cluster(2);
      run_codeword(word, tag);
    end
    wait_drained(drained_before + 8);
    check(drained_tags[drained_before] == first_tag, "first of both slots drains first");

    // an older codeword that finishes later takes the request over
    drained_before = drained_codewords;
    withdrawals = 0;
    grant_enable = 1'b1;
    grant_only_seq = 30;
    word.clear();
    word.flip(17, 3);
    run_numbered(word, 40, first_tag);
    word.clear();
    word.flip(18, 4);
    run_numbered(word, 30, tag);
    wait_cycles(600);
    check(withdrawals == 1, $sformatf("request withdrawn once, seen %0d", withdrawals));
    check(grant_order[grant_order.size() - 1] == tag, "older codeword granted first");
    grant_only_seq = -1;
    wait_drained(drained_before + 2);
    check(drained_tags[drained_before] == tag && drained_tags[drained_before + 1] == first_tag,
          "older codeword drained first");

    // a grant that arrives just after the request is withdrawn still holds
    drained_before = drained_codewords;
    grant_enable = 1'b0;
    word.clear();
    word.flip(19, 3);
    run_numbered(word, 60, first_tag);
    grant_on_done = 1'b1;
    word.clear();
    word.flip(20, 4);
    run_numbered(word, 50, tag);
    wait_cycles(600);
    grant_enable = 1'b1;
    grant_late = 1'b1;
    wait_drained(drained_before + 2);
    check(drained_tags[drained_before] == first_tag && drained_tags[drained_before + 1] == tag,
          "late grant drains the withdrawn codeword");
    grant_late = 1'b0;

    // late grants with random delays
    drained_before = drained_codewords;
    grant_late = 1'b1;
    grant_delay_max = 200;
    for (int k = 0; k < 10; k++) begin
      word.clear();
      word.cluster(1 + k % 3);
      run_codeword(word, tag);
    end
    wait_drained(drained_before + 10);

    // converged after 0 iterations, at the limit and before it, and failed at the limit
    drained_before = drained_codewords;
    grant_late = 1'b0;
    grant_delay_max = 0;
    word.clear();
    run_codeword(word, tag);
    check(expected_iterations[tag % 64] == 0 && !expected_failed[tag % 64], "zero word takes 0 iterations");
    word.random_message();
    void'(word.encode());
    run_codeword(word, tag);
    check(expected_iterations[tag % 64] == 0 && !expected_failed[tag % 64], "encoded word takes 0 iterations");
    config_iteration_limit = 4'd0;
    run_codeword(word, tag);
    check(expected_at_limit[tag % 64] && !expected_failed[tag % 64], "converged at the limit of 0");
    word.flip(77, 9);
    run_codeword(word, tag);
    check(expected_failed[tag % 64] && expected_iterations[tag % 64] == 0, "failure at the limit of 0");
    config_iteration_limit = 4'd1;
    run_codeword(word, tag);
    check(!expected_failed[tag % 64] && expected_iterations[tag % 64] == 1, "converged at the limit of 1");
    config_iteration_limit = 4'd2;
    check(word.find_pattern(2, 4, 3, 2, 1'b0), "found a pattern for the limit of 2");
    run_codeword(word, tag);
    check(!expected_failed[tag % 64] && expected_at_limit[tag % 64], "converged at the limit of 2");
    check(word.find_pattern(0, 4, 3, 2, 1'b1), "found a pattern that fails at the limit of 2");
    run_codeword(word, tag);
    check(expected_failed[tag % 64] && expected_iterations[tag % 64] == 2, "failure at the limit of 2");
    config_iteration_limit = 4'd8;
    check(word.find_pattern(2, 4, 3, 8, 1'b0), "found a pattern for two iterations");
    run_codeword(word, tag);
    check(!expected_failed[tag % 64] && !expected_at_limit[tag % 64], "converged after 2 of 8 iterations");
    wait_drained(drained_before + 8);

    // A drain granted while the other slot decodes starts in the first cycle after a
    // converged stop, where a write-back of the extra pass would take its bank.
    drained_before = drained_codewords;
    grant_enable = 1'b0;
    word.random_message();
    void'(word.encode());
    run_codeword(word, first_tag);
    while (!expected_done[first_tag % 64]) begin
      wait_cycles(1);
    end
    word.random_message();
    void'(word.encode());
    word.flip(0, 3);
    word.flip(131, 70);
    run_codeword(word, tag);
    grant_enable = 1'b1;
    wait_drained(drained_before + 2);
    check(expected_iterations[tag % 64] == 1 && !expected_failed[tag % 64], "second codeword takes 1 iteration");
    check(drain_issue_at_done[tag % 64], "drain starts in the cycle of the done");
    check(drained_tags[drained_before] == first_tag, "granted codeword drains first");

    // Each codeword leaves two checks unsatisfied within one part of the zero check, as
    // the syndrome register holds them for block 0, and fails at the limit of 1.
    drained_before = drained_codewords;
    config_iteration_limit = 4'd1;
    for (int part = 0; part < 16; part++) begin
      bit [511:0] target;
      int         row_block;
      target = '0;
      row_block = part / 4;
      for (int k = 1; k <= 3; k += 2) begin
        target[128 * row_block + (32 * (part % 4) + k + shift(row_block, 0)) % 128] = 1'b1;
      end
      word.random_message();
      void'(word.encode(target));
      word.compute_syndrome();
      check({word.check[3], word.check[2], word.check[1], word.check[0]} == target,
            $sformatf("word with its syndrome in part %0d", part));
      run_codeword(word, tag);
      check(expected_failed[tag % 64] && expected_iterations[tag % 64] == 1,
            $sformatf("syndrome in part %0d fails at the limit of 1", part));
    end
    config_iteration_limit = 4'd8;
    wait_drained(drained_before + 16);

    wait_cycles(20);
    check(idle === 1'b1, "idle at the end");
    check(granted_tags.size() == 0, "every grant drained");
    finish_run();
  end

endmodule
