module return_write (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             return_valid,
  input  logic [255:0]     return_data,
  input  logic [15:0]      return_tag,
  input  logic             return_last,
  output logic             ready,
  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [255:0]     write_data,
  output logic [7:0]       write_pointer,
  input  logic [7:0]       read_pointer,
  input  logic             partner_hold,
  output logic             request,
  output logic             held,
  output logic [1:0][15:0] tags,
  output logic [1:0]       errors
);

  // held is a state bit, so it crosses without decode glitches
  typedef enum logic [1:0] {
    LINK_RUN  = 2'b00,
    LINK_STOP = 2'b01,
    LINK_HELD = 2'b10
  } link_state_t;

  typedef enum logic [1:0] {
    MODE_TAKE    = 2'b00,
    MODE_PAD     = 2'b01,
    MODE_DISCARD = 2'b10
  } mode_t;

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

  link_state_t link;
  mode_t       mode;
  mode_t       mode_next;
  logic [7:0]  fill;
  logic [7:0]  published;
  logic [7:0]  published_next;
  logic        in_return;

  logic [7:0]  read_binary;
  logic [7:0]  used;
  logic        space;
  logic        row_last;
  logic        accept;
  logic        take;
  logic        short_end;
  logic        long_end;
  logic        pad_write;
  logic        write_now;
  logic        clear;
  logic        run_next;
  logic        ready_next;

  assign held = link[1];

  // occupancy against the synchronized read pointer
  assign read_binary = from_gray(read_pointer);
  assign used = fill - read_binary;
  assign space = !used[7];
  assign row_last = fill[6:0] == 7'd127;

  // beat handling
  assign accept = return_valid && ready && !reset;
  assign take = accept && mode == MODE_TAKE;
  assign short_end = take && return_last && !row_last;
  assign long_end = take && !return_last && row_last;
  assign pad_write = link == LINK_RUN && !reset && mode == MODE_PAD && space;
  assign write_now = take || pad_write;

  // the pointer may be cleared only while the core side is held
  assign clear = link == LINK_STOP && partner_hold && !reset;
  assign run_next = !reset && !partner_hold
                    && (link == LINK_RUN || (link == LINK_HELD && read_pointer == 8'd0));

  always_comb begin
    mode_next = mode;
    if (short_end) begin
      mode_next = MODE_PAD;
    end else if (long_end) begin
      mode_next = MODE_DISCARD;
    end else if (pad_write && row_last) begin
      mode_next = MODE_TAKE;
    end else if (mode == MODE_DISCARD && accept && return_last) begin
      mode_next = MODE_TAKE;
    end
  end

  always_comb begin
    case (mode_next)
      MODE_TAKE:    ready_next = write_now ? used < 8'd127 : space;
      MODE_DISCARD: ready_next = 1'b1;
      default:      ready_next = 1'b0;
    endcase
  end

  assign published_next = published + {7'd0, write_enable};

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

  // framing survives a core reset, so the rest of a cut return is dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      in_return <= 1'b0;
    end else if (accept) begin
      in_return <= !return_last;
    end
  end

  // macro write stage
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    write_enable <= write_now;
  end

  always_ff @(posedge write_clk) begin
    write_address <= fill[6:0];
    write_data <= take ? return_data : '0;
  end

  // pointers and tag buffer
  always_ff @(posedge clk) begin
    if (clear) begin
      fill <= 8'd0;
      published <= 8'd0;
      write_pointer <= 8'd0;
      mode <= in_return ? MODE_DISCARD : MODE_TAKE;
      tags <= '0;
      errors <= '0;
    end else begin
      if (write_now) begin
        fill <= fill + 8'd1;
      end
      published <= published_next;
      write_pointer <= to_gray(published_next);
      mode <= mode_next;
      if (take && fill[6:0] == 7'd0) begin
        tags[fill[7]] <= return_tag;
        errors[fill[7]] <= 1'b0;
      end
      if (short_end || long_end) begin
        errors[fill[7]] <= 1'b1;
      end
    end
  end

endmodule
