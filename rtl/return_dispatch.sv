module return_dispatch #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_enable,
  input  logic [7:0]           write_pointer,
  input  logic                 partner_request,
  input  logic                 partner_held,
  output logic                 hold,
  output logic [7:0]           read_pointer,
  input  logic [1:0][15:0]     tags,
  input  logic [1:0]           errors,
  output logic                 read_enable,
  output logic [6:0]           read_address,
  input  logic [255:0]         read_data,
  input  logic [NUM_LANES-1:0] lane_idle,
  input  logic [NUM_LANES-1:0] lane_empty,
  output logic [NUM_LANES-1:0] load_lane,
  output logic                 load_valid,
  output logic [255:0]         load_data,
  output logic [6:0]           load_beat,
  output logic [8:0]           load_tag,
  output logic [11:0]          load_seq,
  output logic                 load_wordline_last,
  output logic                 load_end,
  output logic                 load_error,
  output logic                 load_abort,
  output logic                 query_valid,
  output logic [15:0]          query_tag,
  input  logic                 query_done,
  input  logic                 query_accept,
  input  logic                 query_hold,
  input  logic [11:0]          query_seq,
  input  logic                 query_wordline_last,
  output logic                 load_done_valid,
  output logic [8:0]           load_done_tag,
  output logic                 load_done_error,
  output logic                 chan_reset_seen,
  output logic                 return_dropped,
  output logic                 return_errored
);

  // hold is the top state bit, so it crosses without decode glitches
  typedef enum logic [1:0] {
    LINK_RUN     = 2'b00,
    LINK_STOP    = 2'b10,
    LINK_CLEARED = 2'b11,
    LINK_RELEASE = 2'b01
  } link_state_t;

  typedef enum logic [2:0] {
    STEP_TAG    = 3'd0,
    STEP_ANSWER = 3'd1,
    STEP_LANE   = 3'd2,
    STEP_LOAD   = 3'd3,
    STEP_FINISH = 3'd4,
    STEP_DROP   = 3'd5
  } step_t;

  // cycles after load_end before the loaded lane may be chosen again
  localparam logic [2:0] LANE_SETTLE = 3'd4;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  link_state_t          link;
  link_state_t          link_next;
  logic                 pending;
  step_t                step;
  logic [7:0]           read_count;
  logic [7:0]           read_count_next;
  logic                 fetch_valid;
  logic [6:0]           fetch_beat;
  logic                 error_flag;
  logic [NUM_LANES-1:0] lane_idle_seen;
  logic [NUM_LANES-1:0] recent_lane;
  logic [2:0]           settle;
  logic [NUM_LANES-1:0] candidates;
  logic [NUM_LANES-1:0] lane_ready_seen;
  logic [NUM_LANES-1:0] preferred;
  logic [NUM_LANES-1:0] open_lanes;
  logic [NUM_LANES-1:0] chosen;

  logic                 running;
  logic                 available;
  logic                 last_row;
  logic                 advance;

  assign hold = link[1];

  // link handshake
  // a reset that arrives during a release lets the release finish first, so the
  // next acknowledgement from the write side is never a stale one
  always_comb begin
    link_next = link;
    if (reset) begin
      link_next = (link == LINK_RELEASE && partner_held) ? LINK_RELEASE : LINK_STOP;
    end else begin
      case (link)
        LINK_RUN: begin
          if (partner_request) begin
            link_next = LINK_STOP;
          end
        end
        LINK_STOP: begin
          if (partner_held) begin
            link_next = LINK_CLEARED;
          end
        end
        LINK_CLEARED: begin
          if (!partner_request && partner_held && write_pointer == 8'd0) begin
            link_next = LINK_RELEASE;
          end
        end
        default: begin
          if (!partner_held) begin
            link_next = (partner_request || pending) ? LINK_STOP : LINK_RUN;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    link <= link_next;
    pending <= link == LINK_RELEASE && link_next == LINK_RELEASE && (pending || partner_request);
    chan_reset_seen <= !reset && link_next[1] && (chan_reset_seen || partner_request || pending);
  end

  assign running = link == LINK_RUN && !partner_request && !reset;
  assign available = write_pointer != read_pointer;
  assign last_row = read_count[6:0] == 7'd127;
  assign advance = running && available && (step == STEP_LOAD || step == STEP_DROP);
  assign read_count_next = read_count + 8'd1;

  // An idle lane that is empty, neither draining nor holding a decoded codeword,
  // goes ahead of the other idle lanes, which are left out of lane_idle_seen while
  // a lane was idle and empty in the cycle before. The lowest of these is loaded,
  // skipping the one loaded last until its idle has settled.
  assign preferred = lane_idle & lane_ready_seen;
  assign open_lanes = lane_ready_seen != '0 ? preferred : lane_idle;
  assign candidates = lane_idle_seen & ~(settle != 3'd0 ? recent_lane : '0);
  assign chosen = candidates & (~candidates + 1'b1);

  // read pointer, cleared only while the write side is held
  always_ff @(posedge clk) begin
    if (!reset && link == LINK_STOP && partner_held) begin
      read_count <= 8'd0;
      read_pointer <= 8'd0;
    end else if (advance) begin
      read_count <= read_count_next;
      read_pointer <= to_gray(read_count_next);
    end
  end

  // macro read and load data pipeline
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      read_enable <= 1'b0;
      fetch_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      read_enable <= advance && step == STEP_LOAD;
      fetch_valid <= read_enable;
      load_valid <= fetch_valid;
    end
    if (advance) begin
      read_address <= read_count[6:0];
    end
    fetch_beat <= read_address;
  end

  // load data has no reset, so the gate enable takes no reset term
  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_enable),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_data <= read_data;
  end

  // A lane both idle and empty is registered for the next cycle's choice. The
  // register needs no reset, because the lanes reset their idle and slot states.
  always_ff @(posedge clk) begin
    lane_ready_seen <= lane_idle & lane_empty;
  end

  // dispatcher
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_TAG;
      query_valid <= 1'b0;
      query_tag <= 16'd0;
      load_lane <= '0;
      load_beat <= 7'd0;
      load_tag <= 9'd0;
      load_seq <= 12'd0;
      load_wordline_last <= 1'b0;
      load_end <= 1'b0;
      load_error <= 1'b0;
      load_abort <= 1'b0;
      load_done_valid <= 1'b0;
      load_done_tag <= 9'd0;
      load_done_error <= 1'b0;
      return_dropped <= 1'b0;
      return_errored <= 1'b0;
      error_flag <= 1'b0;
      lane_idle_seen <= '0;
      recent_lane <= '0;
      settle <= 3'd0;
    end else begin
      query_valid <= 1'b0;
      load_end <= 1'b0;
      load_abort <= 1'b0;
      load_done_valid <= 1'b0;
      return_dropped <= 1'b0;
      return_errored <= 1'b0;
      lane_idle_seen <= open_lanes;
      if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (fetch_valid) begin
        load_beat <= fetch_beat;
      end
      if (load_end || load_abort) begin
        load_lane <= '0;
      end

      if (!running) begin
        step <= STEP_TAG;
        if (load_lane != '0 && !load_end && !load_abort) begin
          load_abort <= 1'b1;
        end
      end else begin
        case (step)
          STEP_TAG: begin
            if (available) begin
              query_tag <= tags[read_count[7]];
              query_valid <= 1'b1;
              step <= STEP_ANSWER;
            end
          end
          STEP_ANSWER: begin
            if (query_done) begin
              if (query_accept) begin
                load_tag <= query_tag[8:0];
                load_seq <= query_seq;
                load_wordline_last <= query_wordline_last;
                step <= STEP_LANE;
              end else if (query_hold) begin
                query_valid <= 1'b1;
              end else begin
                return_dropped <= 1'b1;
                step <= STEP_DROP;
              end
            end
          end
          STEP_LANE: begin
            if (candidates != '0) begin
              load_lane <= chosen;
              step <= STEP_LOAD;
            end
          end
          STEP_LOAD: begin
            if (available && last_row) begin
              error_flag <= errors[read_count[7]];
              step <= STEP_FINISH;
            end
          end
          STEP_FINISH: begin
            if (load_valid && load_beat == 7'd127) begin
              load_end <= 1'b1;
              load_error <= error_flag;
              load_done_valid <= 1'b1;
              load_done_tag <= load_tag;
              load_done_error <= error_flag;
              return_errored <= error_flag;
              recent_lane <= load_lane;
              settle <= LANE_SETTLE;
              step <= STEP_TAG;
            end
          end
          STEP_DROP: begin
            if (available && last_row) begin
              step <= STEP_TAG;
            end
          end
          default: begin
            step <= STEP_TAG;
          end
        endcase
      end
    end
  end

endmodule
