module return_ingress #(
  parameter int NUM_LANES = 4
) (
  input  logic                 chan_clk,
  input  logic                 chan_reset,
  input  logic                 chan_rst_n,
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_enable,
  input  logic                 return_valid,
  input  logic [255:0]         return_data,
  input  logic [15:0]          return_tag,
  input  logic                 return_last,
  output logic                 return_ready,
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

  logic             ready;
  logic             write_enable;
  logic [6:0]       write_address;
  logic [255:0]     write_data;
  logic [7:0]       write_pointer;
  logic [7:0]       write_pointer_core;
  logic             request;
  logic             request_core;
  logic             held;
  logic             held_core;
  logic [1:0][15:0] tags;
  logic [1:0]       errors;
  logic             read_enable;
  logic [6:0]       read_address;
  logic [255:0]     read_data;
  logic [7:0]       read_pointer;
  logic [7:0]       read_pointer_chan;
  logic             hold;
  logic             hold_chan;

  // the raw port reset drops ready at once, before the synchronized reset reaches the register
  assign return_ready = ready && chan_rst_n;

  return_write u_write (
    .clk           (chan_clk),
    .reset         (chan_reset),
    .scan_enable   (scan_enable),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .return_tag    (return_tag),
    .return_last   (return_last),
    .ready         (ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_pointer (write_pointer),
    .read_pointer  (read_pointer_chan),
    .partner_hold  (hold_chan),
    .request       (request),
    .held          (held),
    .tags          (tags),
    .errors        (errors)
  );

  // read-return buffer, 64 bits of each row per macro
  for (genvar m = 0; m < 4; m++) begin : g_buffer
    cdc_ram_128x64 u_ram (
      .test_enable   (scan_enable),
      .write_clk     (chan_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[m*64 +: 64]),
      .read_clk      (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m*64 +: 64])
    );
  end

  // chan_clk to core_clk
  for (genvar b = 0; b < 8; b++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk (core_clk),
      .d   (write_pointer[b]),
      .q   (write_pointer_core[b])
    );
  end

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  sync_cell u_held_sync (
    .clk (core_clk),
    .d   (held),
    .q   (held_core)
  );

  // core_clk to chan_clk
  for (genvar b = 0; b < 8; b++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk (chan_clk),
      .d   (read_pointer[b]),
      .q   (read_pointer_chan[b])
    );
  end

  sync_cell u_hold_sync (
    .clk (chan_clk),
    .d   (hold),
    .q   (hold_chan)
  );

  return_dispatch #(
    .NUM_LANES (NUM_LANES)
  ) u_dispatch (
    .clk                 (core_clk),
    .reset               (core_reset),
    .scan_enable         (scan_enable),
    .write_pointer       (write_pointer_core),
    .partner_request     (request_core),
    .partner_held        (held_core),
    .hold                (hold),
    .read_pointer        (read_pointer),
    .tags                (tags),
    .errors              (errors),
    .read_enable         (read_enable),
    .read_address        (read_address),
    .read_data           (read_data),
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

endmodule
