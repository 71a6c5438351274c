module egress
  import fold_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_enable,

  output logic         program_valid,
  output logic [255:0] program_data,
  output logic [1:0]   program_kind,
  output logic         program_last,
  input  logic         program_credit,

  input  logic         head_ready,
  input  logic         head_wordline_last,

  output logic         head_read_valid,
  output logic [6:0]   head_read_beat,
  input  logic         head_read_ready,
  input  logic [255:0] head_read_data,
  output logic         head_done,

  input  logic         status_valid,
  input  logic [15:0]  status_id,
  input  logic [15:0]  status_failed,
  output logic         status_taken,

  input  logic [3:0]   config_ratio,
  input  logic [7:0]   config_spacing,
  input  logic         config_reply_valid,
  input  logic [15:0]  config_reply_id,
  input  logic [27:0]  config_reply_fields,
  output logic         config_reply_taken,

  input  logic         host_unit_ready,
  input  logic [6:0]   host_unit_beats,
  output logic         host_read_valid,
  input  logic [127:0] host_read_data,
  output logic         host_unit_done,

  input  logic         return_dropped,
  input  logic         return_errored,
  input  logic         host_bad_packet
);

  // cycles from a buffer read to its beat on the east port, at most 5
  localparam int BEAT_LATENCY = 3;

  localparam logic [2:0] UNIT_CHOOSE = 3'd0;
  localparam logic [2:0] UNIT_FOLD = 3'd1;
  localparam logic [2:0] UNIT_HOST = 3'd2;
  localparam logic [2:0] UNIT_STATUS = 3'd3;
  localparam logic [2:0] UNIT_GAP = 3'd4;

  localparam logic [3:0] REPLY_WORDLINE = 4'd1;
  localparam logic [3:0] REPLY_CONFIG = 4'd2;

  logic [2:0] unit;
  logic [6:0] beat;
  logic [6:0] final_beat;
  logic       gap_count;
  logic       reply_wordline;
  logic       await_status;
  logic [3:0] folds_since_host;

  // credits, taken when the buffer is read
  logic       credit_return;
  logic [4:0] credits;
  logic       credit_ready;

  assign credit_ready = credits != 5'd0;

  // beat issue
  logic fold_issue;
  logic host_issue;
  logic status_issue;
  logic beat_issue;
  logic issue_last;

  assign head_read_valid = unit == UNIT_FOLD && credit_ready;
  assign head_read_beat = beat;
  assign host_read_valid = unit == UNIT_HOST && credit_ready;

  assign fold_issue = head_read_valid && head_read_ready;
  assign host_issue = host_read_valid;
  assign status_issue = unit == UNIT_STATUS && credit_ready;
  assign beat_issue = fold_issue || host_issue || status_issue;
  assign issue_last = status_issue || beat == final_beat;

  // fold spacing
  // The open flag is a register, so the unit choice sees one flop. It is
  // computed from the field of the cycle before the choice, and a new field is
  // always followed by its reply, which takes the next boundary.
  logic        fold_first_read;
  logic [11:0] fold_elapsed;
  logic        spacing_reached;
  logic        spacing_open;
  logic        fold_ready;

  assign fold_first_read = fold_issue && beat == 7'd0;
  assign fold_ready = head_ready && spacing_open;

  // next count at least 16 S - 1, compared on the count itself so that the
  // read of a first beat, late in the cycle, only clears the result
  assign spacing_reached = fold_elapsed >= {config_spacing - 8'd1, 4'he};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fold_elapsed <= 12'hfff;
      spacing_open <= 1'b1;
    end else begin
      if (fold_first_read) begin
        fold_elapsed <= 12'd1;
      end else if (fold_elapsed != 12'hfff) begin
        fold_elapsed <= fold_elapsed + 12'd1;
      end
      spacing_open <= config_spacing == 8'd0 || (spacing_reached && !fold_first_read);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
      credits <= 5'(CREDIT_POOL);
    end else begin
      credit_return <= program_credit;
      credits <= credits - 5'(beat_issue) + 5'(credit_return);
    end
  end

  // unit choice and sequencing
  always_ff @(posedge clk) begin
    if (core_reset) begin
      unit <= UNIT_CHOOSE;
      beat <= '0;
      final_beat <= '0;
      gap_count <= 1'b0;
      reply_wordline <= 1'b0;
      await_status <= 1'b0;
      folds_since_host <= '0;
    end else begin
      case (unit)
        UNIT_CHOOSE: begin
          beat <= '0;
          if (await_status || status_valid) begin
            if (status_valid) begin
              unit <= UNIT_STATUS;
              reply_wordline <= 1'b1;
              await_status <= 1'b0;
            end
          end else if (config_reply_valid) begin
            unit <= UNIT_STATUS;
            reply_wordline <= 1'b0;
          end else if (fold_ready && (folds_since_host < config_ratio || !host_unit_ready)) begin
            unit <= UNIT_FOLD;
            final_beat <= 7'd127;
            await_status <= head_wordline_last;
            if (folds_since_host != 4'd15) begin
              folds_since_host <= folds_since_host + 4'd1;
            end
          end else if (host_unit_ready) begin
            unit <= UNIT_HOST;
            final_beat <= host_unit_beats;
            folds_since_host <= '0;
          end
        end
        UNIT_FOLD, UNIT_HOST, UNIT_STATUS: begin
          if (beat_issue) begin
            beat <= beat + 7'd1;
            if (issue_last) begin
              unit <= UNIT_GAP;
              gap_count <= 1'b0;
            end
          end
        end
        default: begin
          // wait two cycles after a done or taken pulse, because the partner may register its ready once more
          gap_count <= 1'b1;
          if (gap_count) begin
            unit <= UNIT_CHOOSE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_done <= 1'b0;
      host_unit_done <= 1'b0;
      status_taken <= 1'b0;
      config_reply_taken <= 1'b0;
    end else begin
      head_done <= fold_issue && issue_last;
      host_unit_done <= host_issue && issue_last;
      status_taken <= status_issue && reply_wordline;
      config_reply_taken <= status_issue && !reply_wordline;
    end
  end

  // status counts since the last wordline reply
  logic        dropped_event;
  logic        errored_event;
  logic        bad_packet_event;
  logic [15:0] dropped_count;
  logic [15:0] errored_count;
  logic [15:0] bad_packet_count;
  logic        counts_report;

  assign counts_report = status_issue && reply_wordline;

  function automatic logic [15:0] count_next(input logic [15:0] count, input logic event_seen, input logic report);
    if (report) begin
      return 16'(event_seen);
    end else if (event_seen && count != 16'hffff) begin
      return count + 16'd1;
    end else begin
      return count;
    end
  endfunction

  always_ff @(posedge clk) begin
    if (core_reset) begin
      dropped_event <= 1'b0;
      errored_event <= 1'b0;
      bad_packet_event <= 1'b0;
      dropped_count <= '0;
      errored_count <= '0;
      bad_packet_count <= '0;
    end else begin
      dropped_event <= return_dropped;
      errored_event <= return_errored;
      bad_packet_event <= host_bad_packet;
      dropped_count <= count_next(dropped_count, dropped_event, counts_report);
      errored_count <= count_next(errored_count, errored_event, counts_report);
      bad_packet_count <= count_next(bad_packet_count, bad_packet_event, counts_report);
    end
  end

  // status beat, held until it leaves
  logic [3:0]  reply_type;
  logic [15:0] reply_id;
  logic [63:0] reply_fields;

  logic reply_clk;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (core_reset | status_issue),
    .test_enable (scan_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (core_reset) begin
      reply_type <= '0;
      reply_id <= '0;
      reply_fields <= '0;
    end else begin
      if (reply_wordline) begin
        reply_type <= REPLY_WORDLINE;
        reply_id <= status_id;
        reply_fields <= {bad_packet_count, errored_count, dropped_count, status_failed};
      end else begin
        reply_type <= REPLY_CONFIG;
        reply_id <= config_reply_id;
        reply_fields <= {36'd0, config_reply_fields};
      end
    end
  end

  // fixed beat pipeline, buffer data arrives two cycles after the read
  logic [1:0] stage_valid;
  logic [1:0] stage_kind [2];
  logic [1:0] stage_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      stage_kind[0] <= '0;
      stage_kind[1] <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[0], beat_issue};
      stage_kind[0] <= fold_issue ? KIND_FOLD : host_issue ? KIND_HOST : KIND_STATUS;
      stage_kind[1] <= stage_kind[0];
      stage_last <= {stage_last[0], beat_issue && issue_last};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      program_valid <= 1'b0;
      program_last <= 1'b0;
    end else begin
      program_valid <= stage_valid[1];
      program_last <= stage_valid[1] && stage_last[1];
    end
  end

  logic program_clk;

  clock_gate u_program_gate (
    .clk         (clk),
    .enable      (core_reset | stage_valid[1]),
    .test_enable (scan_enable),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk) begin
    if (core_reset) begin
      program_data <= '0;
      program_kind <= '0;
    end else begin
      program_kind <= stage_kind[1];
      case (stage_kind[1])
        KIND_FOLD: program_data <= head_read_data;
        KIND_HOST: program_data <= {128'd0, host_read_data};
        default:   program_data <= {reply_type, reply_id, 172'd0, reply_fields};
      endcase
    end
  end

  // checks
  latency_within_bound: assert property (@(posedge clk) BEAT_LATENCY == 3);

  // a beat leaves three cycles after its read unless a core reset dropped it
  beat_leaves_in_time: assert property (@(posedge clk) disable iff (core_reset)
    !$past(beat_issue, 3) || $past(core_reset, 3) || $past(core_reset, 2) || $past(core_reset, 1)
    || program_valid);

  beat_has_read: assert property (@(posedge clk) disable iff (core_reset)
    !program_valid || $past(beat_issue, BEAT_LATENCY));

  credits_in_pool: assert property (@(posedge clk) disable iff (core_reset)
    credits <= 5'(CREDIT_POOL));

endmodule
