module fold_engine #(
  parameter int NUM_LANES = 4
) (
  input  logic         core_clk,
  input  logic         chan_clk,
  input  logic         host_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         chan_rst_n,
  input  logic         host_rst_n,

  input  logic         return_valid,
  input  logic [255:0] return_data,
  input  logic [15:0]  return_tag,
  input  logic         return_last,
  output logic         return_ready,

  input  logic         host_valid,
  input  logic [127:0] host_data,
  input  logic         host_last,
  output logic         host_ready,

  output logic         request_valid,
  output logic [63:0]  request_data,
  input  logic         request_ready,

  output logic         program_valid,
  output logic [255:0] program_data,
  output logic [1:0]   program_kind,
  output logic         program_last,
  input  logic         program_credit,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // test clock selection
  logic core_clock;
  logic chan_clock;
  logic host_clock;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (core_clock)
  );

  clock_mux u_chan_clock_mux (
    .functional_clk (chan_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (chan_clock)
  );

  clock_mux u_host_clock_mux (
    .functional_clk (host_clk),
    .test_clk       (scan_clk),
    .test_mode      (test_mode),
    .clk            (host_clock)
  );

  // reset synchronizers
  logic core_reset;
  logic chan_reset;
  logic host_reset;

  reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_sync u_chan_reset_sync (
    .clk        (chan_clock),
    .reset_n_in (chan_rst_n),
    .reset      (chan_reset)
  );

  reset_sync u_host_reset_sync (
    .clk        (host_clock),
    .reset_n_in (host_rst_n),
    .reset      (host_reset)
  );

  // scan is stitched after the floorplan
  assign scan_out = '0;

  // unit connections
  logic [NUM_LANES-1:0]     lane_idle;
  logic [NUM_LANES-1:0]     lane_empty;
  logic [NUM_LANES-1:0]     load_lane;
  logic                     load_valid;
  logic [255:0]             load_data;
  logic [6:0]               load_beat;
  logic [8:0]               load_tag;
  logic [11:0]              load_seq;
  logic                     load_wordline_last;
  logic                     load_end;
  logic                     load_error;
  logic                     load_abort;

  logic                     query_valid;
  logic [15:0]              query_tag;
  logic                     query_done;
  logic                     query_accept;
  logic                     query_hold;
  logic [11:0]              query_seq;
  logic                     query_wordline_last;

  logic                     load_done_valid;
  logic [8:0]               load_done_tag;
  logic                     load_done_error;
  logic                     chan_reset_seen;
  logic                     return_dropped;
  logic                     return_errored;
  logic                     host_bad_packet;

  logic [NUM_LANES-1:0]     done_valid;
  logic [NUM_LANES*9-1:0]   done_tag;
  logic [NUM_LANES-1:0]     done_failed;

  logic [NUM_LANES-1:0]     drain_request;
  logic [NUM_LANES*12-1:0]  drain_seq;
  logic [NUM_LANES-1:0]     drain_wordline_last;
  logic [NUM_LANES-1:0]     drain_grant;
  logic [NUM_LANES-1:0]     drain_valid;
  logic [NUM_LANES*7-1:0]   drain_beat;
  logic [NUM_LANES*256-1:0] drain_data;

  logic                     head_ready;
  logic                     head_wordline_last;
  logic                     head_read_valid;
  logic [6:0]               head_read_beat;
  logic                     head_read_ready;
  logic [255:0]             head_read_data;
  logic                     head_done;
  logic                     streamed_valid;

  logic                     status_valid;
  logic [15:0]              status_id;
  logic [15:0]              status_failed;
  logic                     status_taken;

  logic                     job_valid;
  logic [15:0]              job_id;
  logic [127:0]             job_pages;
  logic                     job_pages_per_wordline;
  logic                     job_ready;

  logic [3:0]               config_iteration_limit;
  logic [2:0]               config_threshold_first;
  logic [2:0]               config_threshold_later;
  logic [3:0]               config_ratio;
  logic [7:0]               config_spacing;
  logic                     config_reply_valid;
  logic [15:0]              config_reply_id;
  logic [27:0]              config_reply_fields;
  logic                     config_reply_taken;

  logic                     host_unit_ready;
  logic [6:0]               host_unit_beats;
  logic                     host_read_valid;
  logic [127:0]             host_read_data;
  logic                     host_unit_done;

  // generation of the tags
  // it has no reset, because it must count core_clk resets; it clears only when
  // all three domains are seen in reset together
  // The core reset asserts asynchronously, so the generation takes it through a
  // synchronizer like the other two: sampled directly, its edge could reach the
  // edge detector and the counter at different core_clk edges and be missed.
  logic       core_reset_core;
  logic       chan_reset_core;
  logic       host_reset_core;
  logic       core_reset_previous;
  logic       chan_reset_previous;
  logic       all_reset;
  logic       generation_advance;
  logic [6:0] generation;

  sync_cell u_core_reset_core_sync (
    .clk (core_clock),
    .d   (core_reset),
    .q   (core_reset_core)
  );

  sync_cell u_chan_reset_core_sync (
    .clk (core_clock),
    .d   (chan_reset),
    .q   (chan_reset_core)
  );

  sync_cell u_host_reset_core_sync (
    .clk (core_clock),
    .d   (host_reset),
    .q   (host_reset_core)
  );

  assign all_reset = core_reset_core && chan_reset_core && host_reset_core;
  assign generation_advance = (core_reset_core && !core_reset_previous) || (chan_reset_core && !chan_reset_previous);

  always_ff @(posedge core_clock) begin
    core_reset_previous <= core_reset_core;
    chan_reset_previous <= chan_reset_core;
    if (all_reset) begin
      generation <= '0;
    end else if (generation_advance) begin
      generation <= generation + 7'd1;
    end
  end

  // read-return ingress
  return_ingress #(
    .NUM_LANES (NUM_LANES)
  ) u_return_ingress (
    .chan_clk            (chan_clock),
    .chan_reset          (chan_reset),
    .chan_rst_n          (chan_rst_n),
    .core_clk            (core_clock),
    .core_reset          (core_reset),
    .scan_enable         (scan_en),
    .return_valid        (return_valid),
    .return_data         (return_data),
    .return_tag          (return_tag),
    .return_last         (return_last),
    .return_ready        (return_ready),
    .lane_idle           (lane_idle),
    .lane_empty          (lane_empty),
    .load_lane           (load_lane),
    .load_valid          (load_valid),
    .load_data           (load_data),
    .load_beat           (load_beat),
    .load_tag            (load_tag),
    .load_seq            (load_seq),
    .load_wordline_last  (load_wordline_last),
    .load_end            (load_end),
    .load_error          (load_error),
    .load_abort          (load_abort),
    .query_valid         (query_valid),
    .query_tag           (query_tag),
    .query_done          (query_done),
    .query_accept        (query_accept),
    .query_hold          (query_hold),
    .query_seq           (query_seq),
    .query_wordline_last (query_wordline_last),
    .load_done_valid     (load_done_valid),
    .load_done_tag       (load_done_tag),
    .load_done_error     (load_done_error),
    .chan_reset_seen     (chan_reset_seen),
    .return_dropped      (return_dropped),
    .return_errored      (return_errored)
  );

  // host ingress and configuration
  host_ingress u_host_ingress (
    .host_clk               (host_clock),
    .host_reset             (host_reset),
    .host_rst_n             (host_rst_n),
    .core_clk               (core_clock),
    .core_reset             (core_reset),
    .scan_enable            (scan_en),
    .host_valid             (host_valid),
    .host_data              (host_data),
    .host_last              (host_last),
    .host_ready             (host_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (job_ready),
    .config_iteration_limit (config_iteration_limit),
    .config_threshold_first (config_threshold_first),
    .config_threshold_later (config_threshold_later),
    .config_ratio           (config_ratio),
    .config_spacing         (config_spacing),
    .config_reply_valid     (config_reply_valid),
    .config_reply_id        (config_reply_id),
    .config_reply_fields    (config_reply_fields),
    .config_reply_taken     (config_reply_taken),
    .host_unit_ready        (host_unit_ready),
    .host_unit_beats        (host_unit_beats),
    .host_read_valid        (host_read_valid),
    .host_read_data         (host_read_data),
    .host_unit_done         (host_unit_done),
    .host_bad_packet        (host_bad_packet)
  );

  // scoreboard and read requests
  fold_scoreboard #(
    .NUM_LANES (NUM_LANES)
  ) u_scoreboard (
    .clk                    (core_clock),
    .core_reset             (core_reset),
    .scan_enable            (scan_en),
    .generation             (generation),
    .request_valid          (request_valid),
    .request_data           (request_data),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (job_ready),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (query_done),
    .query_accept           (query_accept),
    .query_hold             (query_hold),
    .query_seq              (query_seq),
    .query_wordline_last    (query_wordline_last),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_core),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (status_valid),
    .status_id              (status_id),
    .status_failed          (status_failed),
    .status_taken           (status_taken)
  );

  // decode lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    decode_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk                    (core_clock),
      .core_reset             (core_reset),
      .scan_enable            (scan_en),
      .load_select            (load_lane[lane]),
      .load_valid             (load_valid),
      .load_data              (load_data),
      .load_beat              (load_beat),
      .load_tag               (load_tag),
      .load_seq               (load_seq),
      .load_wordline_last     (load_wordline_last),
      .load_end               (load_end),
      .load_error             (load_error),
      .load_abort             (load_abort),
      .idle                   (lane_idle[lane]),
      .empty                  (lane_empty[lane]),
      .done_valid             (done_valid[lane]),
      .done_tag               (done_tag[lane*9 +: 9]),
      .done_failed            (done_failed[lane]),
      .drain_request          (drain_request[lane]),
      .drain_seq              (drain_seq[lane*12 +: 12]),
      .drain_wordline_last    (drain_wordline_last[lane]),
      .drain_grant            (drain_grant[lane]),
      .drain_valid            (drain_valid[lane]),
      .drain_beat             (drain_beat[lane*7 +: 7]),
      .drain_data             (drain_data[lane*256 +: 256]),
      .config_iteration_limit (config_iteration_limit),
      .config_threshold_first (config_threshold_first),
      .config_threshold_later (config_threshold_later)
    );
  end

  // reorder buffer
  reorder_buffer #(
    .NUM_LANES (NUM_LANES)
  ) u_reorder_buffer (
    .clk                 (core_clock),
    .core_reset          (core_reset),
    .scan_enable         (scan_en),
    .drain_request       (drain_request),
    .drain_seq           (drain_seq),
    .drain_wordline_last (drain_wordline_last),
    .drain_grant         (drain_grant),
    .drain_valid         (drain_valid),
    .drain_beat          (drain_beat),
    .drain_data          (drain_data),
    .head_ready          (head_ready),
    .head_wordline_last  (head_wordline_last),
    .head_read_valid     (head_read_valid),
    .head_read_beat      (head_read_beat),
    .head_read_ready     (head_read_ready),
    .head_read_data      (head_read_data),
    .head_done           (head_done),
    .streamed_valid      (streamed_valid)
  );

  // egress
  egress u_egress (
    .clk                 (core_clock),
    .core_reset          (core_reset),
    .scan_enable         (scan_en),
    .program_valid       (program_valid),
    .program_data        (program_data),
    .program_kind        (program_kind),
    .program_last        (program_last),
    .program_credit      (program_credit),
    .head_ready          (head_ready),
    .head_wordline_last  (head_wordline_last),
    .head_read_valid     (head_read_valid),
    .head_read_beat      (head_read_beat),
    .head_read_ready     (head_read_ready),
    .head_read_data      (head_read_data),
    .head_done           (head_done),
    .status_valid        (status_valid),
    .status_id           (status_id),
    .status_failed       (status_failed),
    .status_taken        (status_taken),
    .config_ratio        (config_ratio),
    .config_spacing      (config_spacing),
    .config_reply_valid  (config_reply_valid),
    .config_reply_id     (config_reply_id),
    .config_reply_fields (config_reply_fields),
    .config_reply_taken  (config_reply_taken),
    .host_unit_ready     (host_unit_ready),
    .host_unit_beats     (host_unit_beats),
    .host_read_valid     (host_read_valid),
    .host_read_data      (host_read_data),
    .host_unit_done      (host_unit_done),
    .return_dropped      (return_dropped),
    .return_errored      (return_errored),
    .host_bad_packet     (host_bad_packet)
  );

endmodule
