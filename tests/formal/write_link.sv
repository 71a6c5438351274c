// the buffer rows are cut out, so reads return any value
(* blackbox *)
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);
endmodule

module write_link #(
  parameter int CORE_HALF_MIN = 2,
  parameter int CORE_HALF_MAX = 3,
  parameter int CHAN_HALF_MIN = 3,
  parameter int CHAN_HALF_MAX = 5,
  parameter int RESET_STEPS = 56,
  parameter bit REACH = 0
) (
  input logic         step,
  input logic         core_toggle,
  input logic         chan_toggle,
  input logic         core_rst_n,
  input logic         chan_rst_n,
  input logic         return_valid,
  input logic [255:0] return_data,
  input logic [15:0]  return_tag,
  input logic         return_last,
  input logic [3:0]   lane_idle,
  input logic         query_done,
  input logic         query_accept,
  input logic         query_hold,
  input logic [11:0]  query_seq,
  input logic         query_wordline_last
);

  // A step is 125 ps. Every half period of core_clk takes 2 or 3 steps and every
  // half period of chan_clk 3 to 5, chosen afresh each time, so the clocks cover
  // 709 ps, 1000 ps and 1250 ps in any phase. Resets last at least 56 steps (7 ns),
  // against the 20 ns of the interface.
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

  // reset pulses, both low at the start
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

  logic core_reset;
  logic chan_reset;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_sync u_chan_reset_sync (
    .clk        (chan_clk),
    .reset_n_in (chan_rst_n),
    .reset      (chan_reset)
  );

  return_ingress #(.NUM_LANES(4)) u_ingress (
    .chan_clk            (chan_clk),
    .chan_reset          (chan_reset),
    .chan_rst_n          (chan_rst_n),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_enable         (1'b0),
    .return_valid        (return_valid),
    .return_data         (return_data),
    .return_tag          (return_tag),
    .return_last         (return_last),
    .return_ready        (),
    .lane_idle           (lane_idle),
    .load_lane           (),
    .load_valid          (),
    .load_data           (),
    .load_beat           (),
    .load_tag            (),
    .load_seq            (),
    .load_wordline_last  (),
    .load_end            (),
    .load_error          (),
    .load_abort          (),
    .query_valid         (),
    .query_tag           (),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (),
    .load_done_tag       (),
    .load_done_error     (),
    .chan_reset_seen     (),
    .return_dropped      (),
    .return_errored      ()
  );

  // the port must open again after a chan_clk reset, or the proof would be empty
  logic chan_released;

  always_ff @(posedge step) begin
    if (!started) begin
      chan_released <= 1'b0;
    end else if (chan_rst_n && !chan_rst_n_last && core_rst_n) begin
      chan_released <= 1'b1;
    end
  end

  // with REACH set this must fail
  always_comb begin
    if (REACH) begin
      ready_after_reset: assert (!(chan_released && u_ingress.return_ready));
    end
  end

  // the condition under which run_next would read LINK_STOP as LINK_RUN
  always_comb begin
    if (started) begin
      stopped_while_held: assert (!(u_ingress.u_write.link == 2'b01 && !u_ingress.u_write.reset
                                   && !u_ingress.u_write.partner_hold));
    end
  end

endmodule
