module decode_lane
  import fold_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_enable,
  input  logic         load_select,
  input  logic         load_valid,
  input  logic [255:0] load_data,
  input  logic [6:0]   load_beat,
  input  logic [8:0]   load_tag,
  input  logic [11:0]  load_seq,
  input  logic         load_wordline_last,
  input  logic         load_end,
  input  logic         load_error,
  input  logic         load_abort,
  output logic         idle,
  output logic         empty,
  output logic         done_valid,
  output logic [8:0]   done_tag,
  output logic         done_failed,
  output logic         drain_request,
  output logic [11:0]  drain_seq,
  output logic         drain_wordline_last,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [6:0]   drain_beat,
  output logic [255:0] drain_data,
  input  logic [3:0]   config_iteration_limit,
  input  logic [2:0]   config_threshold_first,
  input  logic [2:0]   config_threshold_later
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_DECODING,
    SLOT_DECODED,
    SLOT_GRANTED
  } slot_state_t;

  typedef enum logic [2:0] {
    PHASE_NONE,
    PHASE_ABSORB,
    PHASE_CHECK,
    PHASE_RUN,
    PHASE_END
  } phase_t;

  localparam logic [7:0] LAST_BLOCK = 8'(COLUMN_BLOCKS - 1);
  localparam logic [6:0] LAST_BEAT = 7'(BEATS - 1);
  localparam logic [7:0] SPAN_MASK = 8'(SHIFT_SPAN - 1);
  localparam logic [6:0] SPAN_BEAT_MASK = 7'(SHIFT_SPAN / 2 - 1);

  // syndrome select positions, see lane_syndrome
  localparam int TURN_KEEP = 0;
  localparam int TURN_STEP = 1;
  localparam int TURN_STEP_UP = 2;
  localparam int TURN_STEP_DOWN = 3;
  localparam int TURN_PAIR = 4;
  localparam int TURN_PAIR_UP = 5;
  localparam int TURN_PAIR_DOWN = 6;
  localparam int FLIP_PAIR = 0;
  localparam int FLIP_PAIR_UP = 1;
  localparam int FLIP_PAIR_DOWN = 2;
  localparam int FLIP_STEP_DOWN = 3;
  localparam int ABSORB_PAIR = 0;
  localparam int ABSORB_PAIR_UP = 1;
  localparam int ABSORB_PAIR_DOWN = 2;

  // a grant may still arrive for a request this many cycles after it was withdrawn
  localparam logic [1:0] WITHDRAW_CYCLES = 2'd2;

  // slots
  slot_state_t slot_state [2];
  slot_state_t slot_state_next [2];
  logic [8:0]  slot_tag [2];
  logic [11:0] slot_seq [2];
  logic        slot_wordline_last [2];

  // load
  logic loading;
  logic loading_next;
  logic load_slot;
  logic beat_taken;
  logic first_beat;
  logic abort_now;
  logic end_now;
  logic beat_write;
  logic beat_slot;
  logic new_load;
  logic beat_accepted;

  // decode
  phase_t     phase;
  phase_t     phase_next;
  logic       decode_slot;
  logic [7:0] block;
  logic [7:0] block_next;
  logic [3:0] iteration;
  logic [3:0] iteration_limit;
  logic [2:0] threshold_first;
  logic [2:0] threshold_later;
  logic [3:0] threshold;
  logic [2:0] threshold_value;
  logic       zero;
  logic       limit_stop;
  logic       zero_stop;
  logic       stop_now;
  logic       continue_now;
  logic       zero_check;
  logic       limit_check;
  logic       done_now;
  logic       fetch_valid;
  logic [7:0] fetch_block;
  logic       write_valid;
  logic [7:0] write_block;

  // syndrome control
  logic [6:0]   turn_select;
  logic [6:0]   turn_select_next;
  logic [3:0]   flip_select;
  logic [3:0]   flip_select_next;
  logic         load_beat_span_end;
  logic         span_end;
  logic         span_start;
  logic [2:0]   absorb_select;
  logic [2:0]   absorb_select_next;
  logic         syndrome_busy;
  logic [127:0] flips;

  // banks
  logic         bank_enable [2];
  logic         bank_write [2];
  logic [7:0]   bank_address [2];
  logic [127:0] bank_write_data [2];
  logic [127:0] bank_read_data [2];
  logic         read_capture [2];
  logic [127:0] read_data [2];
  logic         write_here [2];
  logic         fetch_here [2];

  // drain
  logic       drain_active;
  logic       drain_active_next;
  logic       drain_slot;
  logic       drain_slot_next;
  logic [6:0] drain_row;
  logic [6:0] drain_row_next;
  logic       queued_valid;
  logic       queued_valid_next;
  logic       queued_slot;
  logic       queued_slot_next;
  logic       drain_issue;
  logic       drain_last;
  logic       pin_drain_valid;
  logic [6:0] pin_drain_beat;
  logic       macro_drain_valid;
  logic [6:0] macro_drain_beat;

  // idle
  logic       slot_freed;
  logic       idle_next;

  // drain request
  logic       request_slot;
  logic [1:0] withdraw_count;
  logic       withdrawn_slot;
  logic       grant_taken;
  logic       grant_slot;
  logic       other_slot;
  logic       other_older;
  logic       decoded_either;
  logic       pick_slot;

  // load control
  assign beat_taken = load_select & load_valid;
  assign first_beat = load_beat == '0;
  assign abort_now = load_abort & loading;
  assign end_now = load_end & loading & ~abort_now;

  // A beat goes in while the lane is not decoding and loads or has a free slot, and
  // never in an abort cycle. The condition is kept in a flop because the load inputs
  // arrive late and fan out to both banks.
  assign beat_write = beat_taken && !load_abort && beat_accepted;
  assign new_load = beat_write && !loading;
  assign beat_slot = loading ? load_slot : slot_state[0] != SLOT_FREE;

  always_comb begin
    loading_next = loading;
    if (abort_now || end_now) begin
      loading_next = 1'b0;
    end else if (new_load) begin
      loading_next = 1'b1;
    end
  end

  // decode sequence
  // The zero flags of a check are read in the next cycle, the first of the next pass,
  // so a converged codeword stops there. A stop at the limit needs no flags and keeps
  // the check cycle, but its done waits a cycle for the failed flag.
  assign limit_stop = phase == PHASE_CHECK && iteration >= iteration_limit;
  assign zero_stop = zero_check && zero;
  assign stop_now = limit_stop || zero_stop;
  assign continue_now = phase == PHASE_CHECK && !limit_stop;
  assign done_now = zero_stop || limit_check;

  always_comb begin
    phase_next = phase;
    block_next = block;
    case (phase)
      PHASE_NONE: begin
        if (end_now && !load_error) begin
          phase_next = PHASE_ABSORB;
        end
      end
      PHASE_ABSORB: begin
        phase_next = PHASE_CHECK;
      end
      PHASE_CHECK: begin
        block_next = '0;
        if (limit_stop) begin
          phase_next = PHASE_NONE;
        end else begin
          phase_next = PHASE_RUN;
        end
      end
      PHASE_RUN: begin
        block_next = block + 8'd1;
        if (zero_stop) begin
          phase_next = PHASE_NONE;
        end else if (block == LAST_BLOCK) begin
          phase_next = PHASE_END;
        end
      end
      PHASE_END: begin
        phase_next = PHASE_CHECK;
      end
      default: begin
        phase_next = PHASE_NONE;
      end
    endcase
  end

  // reads run two blocks ahead of the decision, and block 0 is read before the check
  // a converged stop leaves the reads of blocks 1 and 2 unused
  always_comb begin
    fetch_valid = 1'b0;
    fetch_block = '0;
    case (phase)
      PHASE_ABSORB: begin
        fetch_valid = 1'b1;
      end
      PHASE_END: begin
        fetch_valid = 1'b1;
      end
      PHASE_CHECK: begin
        fetch_valid = continue_now;
        fetch_block = 8'd1;
      end
      PHASE_RUN: begin
        fetch_valid = block < LAST_BLOCK - 8'd1;
        fetch_block = block + 8'd2;
      end
      default: begin
        fetch_valid = 1'b0;
      end
    endcase
  end

  assign threshold_value = iteration == '0 ? threshold_first : threshold_later;

  // span edges, where the turn takes c_r more
  assign load_beat_span_end = (load_beat & SPAN_BEAT_MASK) == SPAN_BEAT_MASK && load_beat != LAST_BEAT;
  assign span_end = (block_next & SPAN_MASK) == SPAN_MASK && block_next != LAST_BLOCK;
  assign span_start = (block_next & SPAN_MASK) == '0 && block_next != '0;

  // syndrome selects for the next cycle
  always_comb begin
    turn_select_next = '0;
    flip_select_next = '0;
    absorb_select_next = '0;
    if (beat_write) begin
      if (load_beat_span_end) begin
        turn_select_next[TURN_PAIR_UP] = 1'b1;
        absorb_select_next[ABSORB_PAIR_UP] = 1'b1;
      end else if (load_beat == LAST_BEAT) begin
        turn_select_next[TURN_PAIR_DOWN] = 1'b1;
        absorb_select_next[ABSORB_PAIR_DOWN] = 1'b1;
      end else begin
        turn_select_next[TURN_PAIR] = !first_beat;
        absorb_select_next[ABSORB_PAIR] = 1'b1;
      end
    end else if (phase_next == PHASE_RUN) begin
      if (span_end) begin
        turn_select_next[TURN_STEP_UP] = 1'b1;
      end else if (block_next == LAST_BLOCK) begin
        turn_select_next[TURN_STEP_DOWN] = 1'b1;
      end else begin
        turn_select_next[TURN_STEP] = 1'b1;
      end
      if (span_end || span_start) begin
        flip_select_next[FLIP_PAIR_UP] = 1'b1;
      end else if (block_next == LAST_BLOCK) begin
        flip_select_next[FLIP_PAIR_DOWN] = 1'b1;
      end else if (block_next != '0) begin
        flip_select_next[FLIP_PAIR] = 1'b1;
      end
    end else if (phase_next == PHASE_END) begin
      turn_select_next[TURN_KEEP] = 1'b1;
      flip_select_next[FLIP_STEP_DOWN] = 1'b1;
    end else begin
      turn_select_next[TURN_KEEP] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= PHASE_NONE;
      loading <= 1'b0;
      beat_accepted <= 1'b0;
      load_slot <= 1'b0;
      decode_slot <= 1'b0;
      block <= '0;
      iteration <= '0;
      iteration_limit <= '0;
      threshold_first <= '0;
      threshold_later <= '0;
      threshold <= '0;
      write_valid <= 1'b0;
      write_block <= '0;
      zero_check <= 1'b0;
      limit_check <= 1'b0;
      turn_select <= '0;
      flip_select <= '0;
      absorb_select <= '0;
      syndrome_busy <= 1'b0;
    end else begin
      phase <= phase_next;
      loading <= loading_next;
      beat_accepted <= phase_next == PHASE_NONE
                    && (loading_next
                        || slot_state[0] == SLOT_FREE
                        || slot_state[1] == SLOT_FREE
                        || slot_freed);
      block <= block_next;
      write_block <= block;
      zero_check <= continue_now;
      limit_check <= limit_stop;

      // Block 0 of a converged pass is not written back. Its flips are zero, and the
      // write would take the bank port in the first cycle that a load beat or a drain
      // may use.
      write_valid <= phase == PHASE_RUN && !zero_stop;
      turn_select <= turn_select_next;
      flip_select <= flip_select_next;
      absorb_select <= absorb_select_next;
      syndrome_busy <= beat_write || phase_next != PHASE_NONE;

      if (new_load) begin
        load_slot <= beat_slot;
      end

      // settings hold from decode start to done
      if (phase == PHASE_NONE && phase_next == PHASE_ABSORB) begin
        decode_slot <= load_slot;
        iteration_limit <= config_iteration_limit;
        threshold_first <= config_threshold_first;
        threshold_later <= config_threshold_later;
      end

      if (phase == PHASE_ABSORB) begin
        iteration <= '0;
      end else if (continue_now) begin
        iteration <= iteration + 4'd1;
      end

      // thresholds other than 1 to 4 flip nothing
      if (continue_now) begin
        threshold <= '0;
        if (threshold_value >= 3'd1 && threshold_value <= 3'd4) begin
          threshold[2'(threshold_value - 3'd1)] <= 1'b1;
        end
      end else if (zero_stop || (phase == PHASE_RUN && block == LAST_BLOCK)) begin
        threshold <= '0;
      end
    end
  end

  lane_syndrome u_syndrome (
    .clk           (clk),
    .scan_enable   (scan_enable),
    .clock_enable  (syndrome_busy | core_reset),
    .turn_select   (turn_select),
    .flip_select   (flip_select),
    .absorb_select (absorb_select),
    .absorb_blocks ({bank_write_data[1], bank_write_data[0]}),
    .threshold     (threshold),
    .flips         (flips),
    .zero          (zero)
  );

  // bank ports: write-back, then decode read, then load, then drain
  for (genvar p = 0; p < 2; p++) begin : g_bank
    logic         write_clk;
    logic         read_clk;
    logic [127:0] write_data;
    logic [127:0] captured;

    assign bank_write_data[p] = write_data;
    assign read_data[p] = captured;

    assign write_here[p] = write_valid && write_block[0] == 1'(p);
    assign fetch_here[p] = fetch_valid && fetch_block[0] == 1'(p);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        bank_enable[p] <= 1'b0;
        bank_write[p] <= 1'b0;
        bank_address[p] <= '0;
        read_capture[p] <= 1'b0;
      end else begin
        read_capture[p] <= bank_enable[p] && !bank_write[p];
        if (write_here[p]) begin
          bank_enable[p] <= 1'b1;
          bank_write[p] <= 1'b1;
          bank_address[p] <= {decode_slot, write_block[7:1]};
        end else if (fetch_here[p]) begin
          bank_enable[p] <= 1'b1;
          bank_write[p] <= 1'b0;
          bank_address[p] <= {decode_slot, fetch_block[7:1]};
        end else if (beat_write) begin
          bank_enable[p] <= 1'b1;
          bank_write[p] <= 1'b1;
          bank_address[p] <= {beat_slot, load_beat};
        end else if (drain_issue) begin
          bank_enable[p] <= 1'b1;
          bank_write[p] <= 1'b0;
          bank_address[p] <= {drain_slot, drain_row};
        end else begin
          bank_enable[p] <= 1'b0;
          bank_write[p] <= 1'b0;
        end
      end
    end

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_here[p] | beat_write),
      .test_enable (scan_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (write_here[p]) begin
        write_data <= captured ^ flips;
      end else begin
        write_data <= load_data[p * 128 +: 128];
      end
    end

    sram_256x128 u_bank (
      .clk         (clk),
      .test_enable (scan_enable),
      .enable      (bank_enable[p]),
      .write       (bank_write[p]),
      .address     (bank_address[p]),
      .write_data  (write_data),
      .read_data   (bank_read_data[p])
    );

    // only a read captures, so undefined macro output never enters the lane
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_capture[p]),
      .test_enable (scan_enable),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
      captured <= bank_read_data[p];
    end
  end

  // drain, in grant order, paused by load and decode
  assign drain_issue = drain_active && phase == PHASE_NONE && !beat_taken;
  assign drain_last = drain_issue && drain_row == LAST_BEAT;

  always_comb begin
    drain_active_next = drain_active;
    drain_slot_next = drain_slot;
    drain_row_next = drain_row;
    queued_valid_next = queued_valid;
    queued_slot_next = queued_slot;
    if (drain_issue) begin
      drain_row_next = drain_row + 7'd1;
    end
    if (drain_last) begin
      if (queued_valid) begin
        drain_slot_next = queued_slot;
        queued_valid_next = 1'b0;
      end else begin
        drain_active_next = 1'b0;
      end
    end
    if (grant_taken) begin
      if (!drain_active_next) begin
        drain_active_next = 1'b1;
        drain_slot_next = grant_slot;
        drain_row_next = '0;
      end else begin
        queued_valid_next = 1'b1;
        queued_slot_next = grant_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_active <= 1'b0;
      drain_slot <= 1'b0;
      drain_row <= '0;
      queued_valid <= 1'b0;
      queued_slot <= 1'b0;
      pin_drain_valid <= 1'b0;
      pin_drain_beat <= '0;
      macro_drain_valid <= 1'b0;
      macro_drain_beat <= '0;
      drain_valid <= 1'b0;
      drain_beat <= '0;
    end else begin
      drain_active <= drain_active_next;
      drain_slot <= drain_slot_next;
      drain_row <= drain_row_next;
      queued_valid <= queued_valid_next;
      queued_slot <= queued_slot_next;
      pin_drain_valid <= drain_issue;
      pin_drain_beat <= drain_row;
      macro_drain_valid <= pin_drain_valid;
      macro_drain_beat <= pin_drain_beat;
      drain_valid <= macro_drain_valid;
      drain_beat <= macro_drain_beat;
    end
  end

  assign drain_data = {read_data[1], read_data[0]};

  // codeword numbers wrap, and both slots lie within one window of each other
  function automatic logic older(input logic [11:0] first, input logic [11:0] second);
    return 12'(first - second) >= 12'h800;
  endfunction

  // drain request, oldest codeword first
  // A newer request gives way to an older codeword of the other slot, because the
  // older one may be the oldest in the engine and no reorder slot opens until it
  // leaves. A grant in the withdrawal cycles still counts for the withdrawn slot.
  assign other_slot = !request_slot;
  assign other_older = slot_state[other_slot] == SLOT_DECODED
                    && older(slot_seq[other_slot], slot_seq[request_slot]);
  assign grant_taken = drain_grant && (drain_request || withdraw_count != '0);
  assign grant_slot = drain_request ? request_slot : withdrawn_slot;
  assign decoded_either = slot_state[0] == SLOT_DECODED || slot_state[1] == SLOT_DECODED;

  always_comb begin
    pick_slot = slot_state[1] == SLOT_DECODED;
    if (slot_state[0] == SLOT_DECODED && slot_state[1] == SLOT_DECODED) begin
      pick_slot = older(slot_seq[1], slot_seq[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_request <= 1'b0;
      request_slot <= 1'b0;
      withdraw_count <= '0;
      withdrawn_slot <= 1'b0;
      drain_seq <= '0;
      drain_wordline_last <= 1'b0;
    end else if (drain_request) begin
      if (drain_grant) begin
        drain_request <= 1'b0;
      end else if (other_older) begin
        drain_request <= 1'b0;
        withdraw_count <= WITHDRAW_CYCLES;
        withdrawn_slot <= request_slot;
      end
    end else if (withdraw_count != '0) begin
      if (drain_grant) begin
        withdraw_count <= '0;
      end else begin
        withdraw_count <= withdraw_count - 2'd1;
      end
    end else if (decoded_either) begin
      drain_request <= 1'b1;
      request_slot <= pick_slot;
      drain_seq <= slot_seq[pick_slot];
      drain_wordline_last <= slot_wordline_last[pick_slot];
    end
  end

  // slot states
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_state_next[s] = slot_state[s];
      if (new_load && beat_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_LOADING;
      end else if ((abort_now || (end_now && load_error)) && load_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_FREE;
      end else if (end_now && load_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_DECODING;
      end else if (done_now && decode_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_DECODED;
      end else if (grant_taken && grant_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_GRANTED;
      end else if (drain_last && drain_slot == 1'(s)) begin
        slot_state_next[s] = SLOT_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (core_reset) begin
        slot_state[s] <= SLOT_FREE;
        slot_tag[s] <= '0;
        slot_seq[s] <= '0;
        slot_wordline_last[s] <= 1'b0;
      end else begin
        slot_state[s] <= slot_state_next[s];
        // a free slot follows the load fields, so a new load finds them in place
        if (slot_state[s] == SLOT_FREE) begin
          slot_tag[s] <= load_tag;
          slot_seq[s] <= load_seq;
          slot_wordline_last[s] <= load_wordline_last;
        end
      end
    end
  end

  // idle from shallow terms: any beat taken counts as a load in progress
  assign slot_freed = drain_last || abort_now || (end_now && load_error);
  assign idle_next = !beat_taken
                  && !(loading && !abort_now && !end_now)
                  && (phase == PHASE_NONE || stop_now)
                  && !(end_now && !load_error)
                  && (slot_state[0] == SLOT_FREE || slot_state[1] == SLOT_FREE || slot_freed);

  // empty: both slots free, so the lane neither loads, decodes, holds a decoded
  // codeword nor drains one
  assign empty = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE;

  // done and idle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      done_failed <= 1'b0;
      idle <= 1'b0;
    end else begin
      done_valid <= done_now;
      if (done_now) begin
        done_tag <= slot_tag[decode_slot];
        done_failed <= !zero;
      end
      idle <= idle_next;
    end
  end

  // protocol checks
  always @(posedge clk) begin
    if (!core_reset) begin
      load_while_decoding : assert (!beat_taken || phase == PHASE_NONE);
      load_without_slot : assert (!beat_taken || load_abort || beat_write);
      load_starts_at_zero : assert (!new_load || first_beat);
      grant_without_request : assert (!drain_grant || drain_request || withdraw_count != '0);
      drain_meets_write_back : assert (!pin_drain_valid
                                       || (!write_valid && phase != PHASE_RUN && phase != PHASE_END));
      zero_check_at_pass_start : assert (!zero_check || (phase == PHASE_RUN && block == '0));
      limit_check_after_stop : assert (!limit_check || phase == PHASE_NONE);
    end
  end

endmodule
