module host_write
  import fold_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_enable,
  input  logic         host_valid,
  input  logic [127:0] host_data,
  input  logic         host_last,
  output logic         ready,
  output logic         write_enable,
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic [7:0]   packet_count,
  output logic [3:0]   bad_count,
  input  logic [7:0]   read_pointer,
  input  logic         partner_hold,
  output logic         request,
  output logic         held
);

  // held is a state bit, so it crosses without decode glitches
  typedef enum logic [1:0] {
    LINK_RUN  = 2'b00,
    LINK_STOP = 2'b01,
    LINK_HELD = 2'b10
  } link_state_t;

  typedef enum logic [1:0] {
    MODE_HEADER  = 2'b00,
    MODE_PAYLOAD = 2'b01,
    MODE_DISCARD = 2'b10
  } mode_t;

  localparam int WRITE_MAX_BEATS = 64;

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
  mode_t        mode;
  logic         in_packet;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [6:0]   remaining;
  logic [7:0]   fill;
  logic [7:0]   commit;
  logic         committed;
  logic [7:0]   packets;
  logic [7:0]   packets_next;
  logic [3:0]   bad_binary;
  logic [3:0]   bad_next;

  logic [7:0]   read_binary;
  logic [7:0]   used;
  logic         accept;
  logic         clear;
  logic         run_next;
  logic         ready_next;
  logic         checking;

  logic [3:0]   packet_type;
  logic [7:0]   packet_length;
  logic         type_good;
  logic         length_good;
  logic         fields_good;
  logic         header_good;

  logic         store;
  logic         finish;
  logic         bad;
  logic         rollback;
  mode_t        mode_next;

  assign held = link[1];

  // occupancy, counting the beat in the check stage and the one being taken
  assign read_binary = from_gray(read_pointer);
  assign used = fill - read_binary + {7'd0, beat_valid};
  assign accept = host_valid && ready && !reset;
  assign clear = link == LINK_STOP && partner_hold && !reset;
  assign run_next = !reset && !partner_hold
                    && (link == LINK_RUN || (link == LINK_HELD && read_pointer == 8'd0));
  assign ready_next = accept ? used < 8'd127 : used < 8'd128;

  // header check
  assign packet_type = beat_data[127:124];
  assign packet_length = beat_data[123:116];

  always_comb begin
    type_good = 1'b1;
    length_good = 1'b0;
    fields_good = 1'b1;
    case (packet_type)
      PACKET_WRITE: begin
        length_good = packet_length != 8'd0 && packet_length <= 8'(WRITE_MAX_BEATS);
      end
      PACKET_JOB: begin
        length_good = packet_length == 8'd1;
      end
      PACKET_CONFIG: begin
        length_good = packet_length == 8'd0;
        fields_good = beat_data[3:0] != 4'd0
                      && beat_data[6:4] != 3'd0 && beat_data[6:4] <= 3'd4
                      && beat_data[10:8] != 3'd0 && beat_data[10:8] <= 3'd4
                      && beat_data[19:16] != 4'd0;
      end
      default: begin
        type_good = 1'b0;
      end
    endcase
  end

  assign header_good = type_good && length_good && fields_good;

  // packet check
  assign checking = beat_valid && link == LINK_RUN && !reset && !partner_hold;

  always_comb begin
    store = 1'b0;
    finish = 1'b0;
    bad = 1'b0;
    rollback = 1'b0;
    mode_next = mode;
    if (checking) begin
      case (mode)
        MODE_HEADER: begin
          if (!header_good || (packet_length == 8'd0) != beat_last) begin
            bad = 1'b1;
            mode_next = beat_last ? MODE_HEADER : MODE_DISCARD;
          end else if (beat_last) begin
            store = 1'b1;
            finish = 1'b1;
          end else begin
            store = 1'b1;
            mode_next = MODE_PAYLOAD;
          end
        end
        MODE_PAYLOAD: begin
          if ((remaining == 7'd1) != beat_last) begin
            bad = 1'b1;
            rollback = 1'b1;
            mode_next = beat_last ? MODE_HEADER : MODE_DISCARD;
          end else begin
            store = 1'b1;
            finish = beat_last;
            mode_next = beat_last ? MODE_HEADER : MODE_PAYLOAD;
          end
        end
        default: begin
          if (beat_last) begin
            mode_next = MODE_HEADER;
          end
        end
      endcase
    end
  end

  assign packets_next = packets + 8'd1;
  assign bad_next = bad_binary + 4'd1;

  // link handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      link <= LINK_STOP;
    end else begin
      case (link)
        LINK_RUN: begin
          if (partner_hold) begin
            link <= LINK_STOP;
          end
        end
        LINK_STOP: begin
          if (partner_hold) begin
            link <= LINK_HELD;
          end
        end
        default: begin
          if (run_next) begin
            link <= LINK_RUN;
          end
        end
      endcase
    end
    request <= reset || (request && link != LINK_HELD);
    ready <= run_next && ready_next;
  end

  // framing survives a core reset, so the rest of a cut packet is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !host_last;
    end
  end

  // input stage
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    beat_valid <= accept;
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= host_data;
    beat_last <= host_last;
  end

  // macro write stage
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    write_enable <= store;
  end

  always_ff @(posedge write_clk) begin
    write_address <= fill[6:0];
    write_data <= beat_data;
  end

  // pointers and counts
  // a good packet is counted in the cycle its last row is written, never earlier
  always_ff @(posedge clk) begin
    if (clear) begin
      mode <= in_packet ? MODE_DISCARD : MODE_HEADER;
      remaining <= 7'd0;
      fill <= 8'd0;
      commit <= 8'd0;
      committed <= 1'b0;
      packets <= 8'd0;
      packet_count <= 8'd0;
      bad_binary <= 4'd0;
      bad_count <= 4'd0;
    end else begin
      mode <= mode_next;
      if (checking && mode == MODE_HEADER) begin
        remaining <= packet_length[6:0];
      end else if (store) begin
        remaining <= remaining - 7'd1;
      end
      if (rollback) begin
        fill <= commit;
      end else if (store) begin
        fill <= fill + 8'd1;
      end
      if (finish) begin
        commit <= fill + 8'd1;
      end
      committed <= finish;
      if (committed) begin
        packets <= packets_next;
        packet_count <= to_gray(packets_next);
      end
      if (bad) begin
        bad_binary <= bad_next;
        bad_count <= bad_next ^ (bad_next >> 1);
      end
    end
  end

endmodule
