module host_ingress (
  input  logic         host_clk,
  input  logic         host_reset,
  input  logic         host_rst_n,
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_enable,
  input  logic         host_valid,
  input  logic [127:0] host_data,
  input  logic         host_last,
  output logic         host_ready,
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

  logic         ready;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [7:0]   packet_count;
  logic [7:0]   packet_count_core;
  logic [3:0]   bad_count;
  logic [3:0]   bad_count_core;
  logic         request;
  logic         request_core;
  logic         held;
  logic         held_core;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [127:0] read_data;
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_host;
  logic         hold;
  logic         hold_host;

  // the raw port reset drops ready at once, before the synchronized reset reaches the register
  assign host_ready = ready && host_rst_n;

  host_write u_write (
    .clk           (host_clk),
    .reset         (host_reset),
    .scan_enable   (scan_enable),
    .host_valid    (host_valid),
    .host_data     (host_data),
    .host_last     (host_last),
    .ready         (ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .packet_count  (packet_count),
    .bad_count     (bad_count),
    .read_pointer  (read_pointer_host),
    .partner_hold  (hold_host),
    .request       (request),
    .held          (held)
  );

  // host buffer, 64 bits of each row per macro
  for (genvar m = 0; m < 2; m++) begin : g_buffer
    cdc_ram_128x64 u_ram (
      .test_enable   (scan_enable),
      .write_clk     (host_clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[m*64 +: 64]),
      .read_clk      (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[m*64 +: 64])
    );
  end

  // host_clk to core_clk
  for (genvar b = 0; b < 8; b++) begin : g_packet_count_sync
    sync_cell u_sync (
      .clk (core_clk),
      .d   (packet_count[b]),
      .q   (packet_count_core[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_bad_count_sync
    sync_cell u_sync (
      .clk (core_clk),
      .d   (bad_count[b]),
      .q   (bad_count_core[b])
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

  // core_clk to host_clk
  for (genvar b = 0; b < 8; b++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk (host_clk),
      .d   (read_pointer[b]),
      .q   (read_pointer_host[b])
    );
  end

  sync_cell u_hold_sync (
    .clk (host_clk),
    .d   (hold),
    .q   (hold_host)
  );

  host_parser u_parser (
    .clk                    (core_clk),
    .reset                  (core_reset),
    .scan_enable            (scan_enable),
    .packet_count           (packet_count_core),
    .bad_count              (bad_count_core),
    .partner_request        (request_core),
    .partner_held           (held_core),
    .hold                   (hold),
    .read_pointer           (read_pointer),
    .read_enable            (read_enable),
    .read_address           (read_address),
    .read_data              (read_data),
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

endmodule
