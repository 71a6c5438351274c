// A load end must close the load that the scoreboard accepted last, with no core
// reset and no chan_clk reset report since the accept or in its own cycle, and no
// query may come while the load is open. An accept counts only when the report was
// low in that cycle and the two before it, because the scoreboard clears a requested
// codeword on the report one cycle late. The dispatcher proof asserts this and the
// scoreboard proofs assume it.
module load_end_watch #(
  parameter bit ASSUME = 0
) (
  input logic       clk,
  input logic       core_reset,
  input logic [8:0] query_tag,
  input logic       query_accept,
  input logic       query_valid,
  input logic       chan_reset_seen,
  input logic       load_done_valid,
  input logic [8:0] load_done_tag
);

  logic [8:0] query_tag_last;
  logic [1:0] seen_last;
  logic       open;
  logic [8:0] open_tag;
  logic       accept_counts;

  assign accept_counts = query_accept && !chan_reset_seen && seen_last == 2'b00;

  always_ff @(posedge clk) begin
    query_tag_last <= query_tag;
    seen_last <= {seen_last[0], chan_reset_seen};
    if (core_reset) begin
      open <= 1'b0;
    end else if (accept_counts) begin
      open <= 1'b1;
      open_tag <= query_tag_last;
    end else if (load_done_valid || chan_reset_seen) begin
      open <= 1'b0;
    end
  end

  always_comb begin
    if (ASSUME) begin
      assume (!load_done_valid || open && load_done_tag == open_tag);
      assume (!(query_valid && open));
      assume (!(load_done_valid && chan_reset_seen));
    end else begin
      load_end_of_accept: assert (!load_done_valid || open && load_done_tag == open_tag);
      no_query_in_load: assert (!(query_valid && open));
      no_end_in_reset: assert (!(load_done_valid && chan_reset_seen));
    end
  end

endmodule
