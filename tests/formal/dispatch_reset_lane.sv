module dispatch_reset_lane (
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

  logic design_hold;
  logic [7:0] design_read_pointer;
  logic design_read_enable;
  logic [6:0] design_read_address;
  logic [3:0] design_load_lane;
  logic design_load_valid;
  logic [255:0] design_load_data;
  logic [6:0] design_load_beat;
  logic [8:0] design_load_tag;
  logic [11:0] design_load_seq;
  logic design_load_wordline_last;
  logic design_load_end;
  logic design_load_error;
  logic design_load_abort;
  logic design_query_valid;
  logic [15:0] design_query_tag;
  logic design_load_done_valid;
  logic [8:0] design_load_done_tag;
  logic design_load_done_error;
  logic design_chan_reset_seen;
  logic design_return_dropped;
  logic design_return_errored;

  logic mutant_hold;
  logic [7:0] mutant_read_pointer;
  logic mutant_read_enable;
  logic [6:0] mutant_read_address;
  logic [3:0] mutant_load_lane;
  logic mutant_load_valid;
  logic [255:0] mutant_load_data;
  logic [6:0] mutant_load_beat;
  logic [8:0] mutant_load_tag;
  logic [11:0] mutant_load_seq;
  logic mutant_load_wordline_last;
  logic mutant_load_end;
  logic mutant_load_error;
  logic mutant_load_abort;
  logic mutant_query_valid;
  logic [15:0] mutant_query_tag;
  logic mutant_load_done_valid;
  logic [8:0] mutant_load_done_tag;
  logic mutant_load_done_error;
  logic mutant_chan_reset_seen;
  logic mutant_return_dropped;
  logic mutant_return_errored;

  // design as written
  return_dispatch #(.NUM_LANES(4)) u_design (
    .clk                 (clk),
    .reset               (reset),
    .write_pointer       (write_pointer),
    .partner_request     (partner_request),
    .partner_held        (partner_held),
    .hold                (design_hold),
    .read_pointer        (design_read_pointer),
    .tags                (tags),
    .errors              (errors),
    .read_enable         (design_read_enable),
    .read_address        (design_read_address),
    .read_data           (read_data),
    .lane_idle           (lane_idle),
    .load_lane           (design_load_lane),
    .load_valid          (design_load_valid),
    .load_data           (design_load_data),
    .load_beat           (design_load_beat),
    .load_tag            (design_load_tag),
    .load_seq            (design_load_seq),
    .load_wordline_last  (design_load_wordline_last),
    .load_end            (design_load_end),
    .load_error          (design_load_error),
    .load_abort          (design_load_abort),
    .query_valid         (design_query_valid),
    .query_tag           (design_query_tag),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (design_load_done_valid),
    .load_done_tag       (design_load_done_tag),
    .load_done_error     (design_load_done_error),
    .chan_reset_seen     (design_chan_reset_seen),
    .return_dropped      (design_return_dropped),
    .return_errored      (design_return_errored)
  );

  // copy with the reset value of recent_lane changed
  return_dispatch_mutant #(.NUM_LANES(4)) u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .write_pointer       (write_pointer),
    .partner_request     (partner_request),
    .partner_held        (partner_held),
    .hold                (mutant_hold),
    .read_pointer        (mutant_read_pointer),
    .tags                (tags),
    .errors              (errors),
    .read_enable         (mutant_read_enable),
    .read_address        (mutant_read_address),
    .read_data           (read_data),
    .lane_idle           (lane_idle),
    .load_lane           (mutant_load_lane),
    .load_valid          (mutant_load_valid),
    .load_data           (mutant_load_data),
    .load_beat           (mutant_load_beat),
    .load_tag            (mutant_load_tag),
    .load_seq            (mutant_load_seq),
    .load_wordline_last  (mutant_load_wordline_last),
    .load_end            (mutant_load_end),
    .load_error          (mutant_load_error),
    .load_abort          (mutant_load_abort),
    .query_valid         (mutant_query_valid),
    .query_tag           (mutant_query_tag),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (mutant_load_done_valid),
    .load_done_tag       (mutant_load_done_tag),
    .load_done_error     (mutant_load_done_error),
    .chan_reset_seen     (mutant_chan_reset_seen),
    .return_dropped      (mutant_return_dropped),
    .return_errored      (mutant_return_errored)
  );

  always_comb begin
    same_outputs: assert ({design_hold, design_read_pointer, design_read_enable,
                            design_read_address, design_load_lane, design_load_valid,
                            design_load_data, design_load_beat, design_load_tag,
                            design_load_seq, design_load_wordline_last, design_load_end,
                            design_load_error, design_load_abort, design_query_valid,
                            design_query_tag, design_load_done_valid, design_load_done_tag,
                            design_load_done_error, design_chan_reset_seen,
                            design_return_dropped, design_return_errored}
                          == {mutant_hold, mutant_read_pointer, mutant_read_enable,
                            mutant_read_address, mutant_load_lane, mutant_load_valid,
                            mutant_load_data, mutant_load_beat, mutant_load_tag,
                            mutant_load_seq, mutant_load_wordline_last, mutant_load_end,
                            mutant_load_error, mutant_load_abort, mutant_query_valid,
                            mutant_query_tag, mutant_load_done_valid, mutant_load_done_tag,
                            mutant_load_done_error, mutant_chan_reset_seen,
                            mutant_return_dropped, mutant_return_errored});
  end

endmodule
