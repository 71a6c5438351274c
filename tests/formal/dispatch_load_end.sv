module dispatch_load_end #(
  parameter bit FREE_ANSWERS = 0,
  parameter bit END_NEVER = 0
) (
  input logic             clk,
  input logic             reset,
  input logic [7:0]       write_pointer,
  input logic             partner_request,
  input logic             partner_held,
  input logic [1:0][15:0] tags,
  input logic [1:0]       errors,
  input logic [255:0]     read_data,
  input logic [3:0]       lane_idle,
  input logic             query_done,
  input logic             query_accept,
  input logic             query_hold,
  input logic [11:0]      query_seq,
  input logic             query_wordline_last
);

  logic        query_valid;
  logic [15:0] query_tag;
  logic        load_done_valid;
  logic [8:0]  load_done_tag;
  logic        chan_reset_seen;

  return_dispatch #(.NUM_LANES(4)) u_dispatch (
    .clk                 (clk),
    .reset               (reset),
    .write_pointer       (write_pointer),
    .partner_request     (partner_request),
    .partner_held        (partner_held),
    .hold                (),
    .read_pointer        (),
    .tags                (tags),
    .errors              (errors),
    .read_enable         (),
    .read_address        (),
    .read_data           (read_data),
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
    .query_valid         (query_valid),
    .query_tag           (query_tag),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (load_done_valid),
    .load_done_tag       (load_done_tag),
    .load_done_error     (),
    .chan_reset_seen     (chan_reset_seen),
    .return_dropped      (),
    .return_errored      ()
  );

  // answers as the scoreboard gives them, one cycle after each query, accept or hold.
  // FREE_ANSWERS lets them come at any time, which must fail.
  logic query_valid_last;

  always_ff @(posedge clk) begin
    query_valid_last <= !reset && query_valid;
  end

  always_comb begin
    if (!FREE_ANSWERS) begin
      assume (query_done == query_valid_last);
    end
    assume (!(query_accept && query_hold));
    assume (!(query_accept || query_hold) || query_done);
  end

  load_end_watch u_watch (
    .clk             (clk),
    .core_reset      (reset),
    .query_tag       (query_tag[8:0]),
    .query_accept    (query_accept),
    .query_valid     (query_valid),
    .chan_reset_seen (chan_reset_seen),
    .load_done_valid (load_done_valid),
    .load_done_tag   (load_done_tag)
  );

  // with END_NEVER this must fail, or the answers above would rule out every load
  always_comb begin
    if (END_NEVER) begin
      no_load_end: assert (!load_done_valid);
    end
  end

endmodule
