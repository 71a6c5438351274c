module host_parser
  import fold_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic [7:0]   packet_count,
  input  logic [3:0]   bad_count,
  input  logic         partner_request,
  input  logic         partner_held,
  output logic         hold,
  output logic [7:0]   read_pointer,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data,
  output logic         job_valid,
  output logic [15:0]  job_id,
  output logic [127:0] job_pages,
  output logic         job_pages_per_wordline,
  input  logic         job_ready,
  output logic [3:0]   config_iteration_limit,
  output logic [2:0]   config_threshold_first,
  output logic [2:0]   config_threshold_later,
  output logic [3:0]   config_ratio,
  output logic [7:0]   config_spacing,
  output logic         config_reply_valid,
  output logic [15:0]  config_reply_id,
  output logic [27:0]  config_reply_fields,
  input  logic         config_reply_taken,
  output logic         host_unit_ready,
  output logic [6:0]   host_unit_beats,
  input  logic         host_read_valid,
  output logic [127:0] host_read_data,
  input  logic         host_unit_done,
  output logic         host_bad_packet
);

  // hold is the top state bit, so it crosses without decode glitches
  typedef enum logic [1:0] {
    LINK_RUN     = 2'b00,
    LINK_STOP    = 2'b10,
    LINK_CLEARED = 2'b11,
    LINK_RELEASE = 2'b01
  } link_state_t;

  typedef enum logic [1:0] {
    STEP_IDLE    = 2'd0,
    STEP_HEADER  = 2'd1,
    STEP_PAYLOAD = 2'd2,
    STEP_UNIT    = 2'd3
  } step_t;

  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int i = 6; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  link_state_t  link;
  link_state_t  link_next;
  logic         pending;
  logic [1:0]   stop_age;
  step_t        step;
  logic [7:0]   packets_written;
  logic [7:0]   packets_taken;
  logic [3:0]   bad_binary;
  logic [3:0]   bad_seen;
  logic [7:0]   head;
  logic [7:0]   free;
  logic [7:0]   free_target;
  logic [7:0]   free_next;
  logic [7:0]   unit_next;
  logic [6:0]   unit_left;
  logic         fetch_valid;
  logic         data_valid;
  logic [127:0] data;
  logic         config_pages_per_wordline;

  logic         running;
  logic         clear;
  logic         count_open;
  logic         available;
  logic [3:0]   packet_type;
  logic [6:0]   packet_length;
  logic [15:0]  packet_id;
  logic         header_ready;
  logic         issue;
  logic [6:0]   issue_row;

  assign hold = link[1];
  assign host_read_data = data;
  assign job_pages = data;

  // no configuration is applied while a reply waits, so the reply reads the registers
  assign config_reply_fields = {config_spacing, config_ratio, 3'd0, config_pages_per_wordline, 1'b0,
                                config_threshold_later, 1'b0, config_threshold_first,
                                config_iteration_limit};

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
          if (partner_held && !host_unit_ready) begin
            link_next = LINK_CLEARED;
          end
        end
        LINK_CLEARED: begin
          if (!partner_request && partner_held && packet_count == 8'd0 && bad_count == 4'd0) begin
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

  assign clear = !reset && link == LINK_STOP && link_next == LINK_CLEARED;

  always_ff @(posedge clk) begin
    link <= link_next;
    pending <= link == LINK_RELEASE && link_next == LINK_RELEASE && (pending || partner_request);
    if (reset) begin
      stop_age <= 2'd3;
    end else if (link == LINK_STOP) begin
      stop_age <= stop_age + {1'b0, stop_age != 2'd3};
    end else begin
      stop_age <= 2'd0;
    end
  end

  assign running = link == LINK_RUN && !partner_request && !reset;

  // synchronized packet and bad-packet counts in binary
  always_ff @(posedge clk) begin
    packets_written <= from_gray(packet_count);
    bad_binary[3] <= bad_count[3];
    bad_binary[2] <= ^bad_count[3:2];
    bad_binary[1] <= ^bad_count[3:1];
    bad_binary[0] <= ^bad_count;
  end

  // bad-packet pulses
  // counting goes on for two cycles into a hold, because the last count can land
  // just behind the reset request and the write side clears its count three
  // cycles later at the earliest
  assign count_open = link == LINK_RUN || (link == LINK_STOP && stop_age < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      host_bad_packet <= 1'b0;
    end else begin
      host_bad_packet <= count_open && bad_binary != bad_seen;
    end
    if (clear) begin
      bad_seen <= 4'd0;
    end else if (!reset && count_open && bad_binary != bad_seen) begin
      bad_seen <= bad_seen + 4'd1;
    end
  end

  // every row of a counted packet is written, so only a configuration waits here
  assign available = packets_written != packets_taken;
  assign packet_type = data[127:124];
  assign packet_length = data[122:116];
  assign packet_id = data[115:100];
  assign header_ready = packet_type != PACKET_CONFIG || !config_reply_valid;

  // macro reads for headers, job payloads and unit rows
  // a unit row is fetched at the read before it, so its data comes two cycles after its own read
  always_comb begin
    issue = 1'b0;
    issue_row = head[6:0];
    case (step)
      STEP_IDLE: begin
        issue = running && !job_valid && available;
      end
      STEP_HEADER: begin
        issue = running && data_valid && packet_type == PACKET_JOB;
        issue_row = head[6:0] + 7'd1;
      end
      STEP_UNIT: begin
        issue = host_read_valid && unit_left != 7'd0;
        issue_row = unit_next[6:0];
      end
      default: begin
        issue = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
      fetch_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_enable <= issue;
      fetch_valid <= read_enable;
      if (issue) begin
        data_valid <= 1'b0;
      end else if (fetch_valid) begin
        data_valid <= 1'b1;
      end
    end
    if (issue) begin
      read_address <= issue_row;
    end
  end

  // data has no reset, so the gate enable takes no reset term
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= read_data;
  end

  // read pointer steps up to the rows already fetched
  assign free_target = step == STEP_UNIT ? unit_next : head;
  assign free_next = free + {7'd0, free != free_target};

  always_ff @(posedge clk) begin
    if (clear) begin
      free <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      free <= free_next;
      read_pointer <= to_gray(free_next);
    end
  end

  // parser
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= STEP_IDLE;
      job_valid <= 1'b0;
      job_id <= 16'd0;
      job_pages_per_wordline <= 1'b0;
      config_iteration_limit <= 4'd8;
      config_threshold_first <= 3'd4;
      config_threshold_later <= 3'd3;
      config_pages_per_wordline <= 1'b0;
      config_ratio <= 4'd4;
      config_spacing <= 8'd0;
      config_reply_valid <= 1'b0;
      config_reply_id <= 16'd0;
      host_unit_ready <= 1'b0;
      host_unit_beats <= 7'd0;
      unit_left <= 7'd0;
    end else begin
      if (job_valid && job_ready) begin
        job_valid <= 1'b0;
      end
      if (config_reply_valid && config_reply_taken) begin
        config_reply_valid <= 1'b0;
      end
      if (issue && step == STEP_UNIT) begin
        unit_next <= unit_next + 8'd1;
        unit_left <= unit_left - 7'd1;
      end

      case (step)
        STEP_IDLE: begin
          if (issue) begin
            step <= STEP_HEADER;
          end
        end
        STEP_HEADER: begin
          if (!running) begin
            step <= STEP_IDLE;
          end else if (data_valid && header_ready) begin
            case (packet_type)
              PACKET_WRITE: begin
                host_unit_ready <= 1'b1;
                host_unit_beats <= packet_length;
                unit_next <= head + 8'd1;
                unit_left <= packet_length;
                step <= STEP_UNIT;
              end
              PACKET_JOB: begin
                job_id <= packet_id;
                job_pages_per_wordline <= config_pages_per_wordline;
                step <= STEP_PAYLOAD;
              end
              default: begin
                config_iteration_limit <= data[3:0];
                config_threshold_first <= data[6:4];
                config_threshold_later <= data[10:8];
                config_pages_per_wordline <= data[12];
                config_ratio <= data[19:16];
                config_spacing <= data[27:20];
                config_reply_valid <= 1'b1;
                config_reply_id <= packet_id;
                head <= head + 8'd1;
                packets_taken <= packets_taken + 8'd1;
                step <= STEP_IDLE;
              end
            endcase
          end
        end
        STEP_PAYLOAD: begin
          if (!running) begin
            step <= STEP_IDLE;
          end else if (data_valid) begin
            job_valid <= 1'b1;
            head <= head + 8'd2;
            packets_taken <= packets_taken + 8'd1;
            step <= STEP_IDLE;
          end
        end
        default: begin
          if (host_unit_done) begin
            host_unit_ready <= 1'b0;
            head <= head + {1'b0, host_unit_beats} + 8'd1;
            packets_taken <= packets_taken + 8'd1;
            step <= STEP_IDLE;
          end
        end
      endcase
    end

    if (clear) begin
      head <= 8'd0;
      packets_taken <= 8'd0;
    end
  end

endmodule
