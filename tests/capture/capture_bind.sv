// lane banks
bind decode_lane capture_check #(.MACRO("g_bank[0].u_bank.u_macro")) u_capture_bank0 (
  .clk             (clk),
  .scan_enable     (scan_enable),
  .read            (g_bank[0].u_bank.u_macro.ce_in && !g_bank[0].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (g_bank[0].u_read_gate.enable),
  .capture_dropped (1'b0)
);

bind decode_lane capture_check #(.MACRO("g_bank[1].u_bank.u_macro")) u_capture_bank1 (
  .clk             (clk),
  .scan_enable     (scan_enable),
  .read            (g_bank[1].u_bank.u_macro.ce_in && !g_bank[1].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (g_bank[1].u_read_gate.enable),
  .capture_dropped (1'b0)
);

// reorder pairs, taken by the egress
bind fold_engine capture_check #(.MACRO("u_reorder_buffer.g_pair[0].g_half[0].u_bank.u_macro")) u_capture_pair0_half0 (
  .clk             (core_clock),
  .scan_enable     (scan_en),
  .read            (u_reorder_buffer.g_pair[0].g_half[0].u_bank.u_macro.ce_in
                    && !u_reorder_buffer.g_pair[0].g_half[0].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (u_egress.u_program_gate.enable && !u_egress.core_reset
                    && u_egress.stage_kind[1] == fold_pkg::KIND_FOLD
                    && u_reorder_buffer.read_pair_delay[1] == 1'b0),
  .capture_dropped (core_reset)
);

bind fold_engine capture_check #(.MACRO("u_reorder_buffer.g_pair[0].g_half[1].u_bank.u_macro")) u_capture_pair0_half1 (
  .clk             (core_clock),
  .scan_enable     (scan_en),
  .read            (u_reorder_buffer.g_pair[0].g_half[1].u_bank.u_macro.ce_in
                    && !u_reorder_buffer.g_pair[0].g_half[1].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (u_egress.u_program_gate.enable && !u_egress.core_reset
                    && u_egress.stage_kind[1] == fold_pkg::KIND_FOLD
                    && u_reorder_buffer.read_pair_delay[1] == 1'b0),
  .capture_dropped (core_reset)
);

bind fold_engine capture_check #(.MACRO("u_reorder_buffer.g_pair[1].g_half[0].u_bank.u_macro")) u_capture_pair1_half0 (
  .clk             (core_clock),
  .scan_enable     (scan_en),
  .read            (u_reorder_buffer.g_pair[1].g_half[0].u_bank.u_macro.ce_in
                    && !u_reorder_buffer.g_pair[1].g_half[0].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (u_egress.u_program_gate.enable && !u_egress.core_reset
                    && u_egress.stage_kind[1] == fold_pkg::KIND_FOLD
                    && u_reorder_buffer.read_pair_delay[1] == 1'b1),
  .capture_dropped (core_reset)
);

bind fold_engine capture_check #(.MACRO("u_reorder_buffer.g_pair[1].g_half[1].u_bank.u_macro")) u_capture_pair1_half1 (
  .clk             (core_clock),
  .scan_enable     (scan_en),
  .read            (u_reorder_buffer.g_pair[1].g_half[1].u_bank.u_macro.ce_in
                    && !u_reorder_buffer.g_pair[1].g_half[1].u_bank.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (u_egress.u_program_gate.enable && !u_egress.core_reset
                    && u_egress.stage_kind[1] == fold_pkg::KIND_FOLD
                    && u_reorder_buffer.read_pair_delay[1] == 1'b1),
  .capture_dropped (core_reset)
);

// scoreboard page macro
bind fold_scoreboard capture_check #(.MACRO("u_pages.u_macro")) u_capture_pages (
  .clk             (clk),
  .scan_enable     (scan_enable),
  .read            (u_pages.u_macro.ce_in && !u_pages.u_macro.we_in),
  .read_dropped    (core_reset),
  .capture         (u_request_gate.enable && !core_reset),
  .capture_dropped (core_reset)
);

// read-return buffer
bind return_ingress capture_check #(.MACRO("g_buffer[0].u_ram.u_macro")) u_capture_buffer0 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[0].u_ram.u_macro.ren_in),
  .read_dropped    (u_dispatch.reset || !u_dispatch.running),
  .capture         (u_dispatch.fetch_valid),
  .capture_dropped (1'b0)
);

bind return_ingress capture_check #(.MACRO("g_buffer[1].u_ram.u_macro")) u_capture_buffer1 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[1].u_ram.u_macro.ren_in),
  .read_dropped    (u_dispatch.reset || !u_dispatch.running),
  .capture         (u_dispatch.fetch_valid),
  .capture_dropped (1'b0)
);

bind return_ingress capture_check #(.MACRO("g_buffer[2].u_ram.u_macro")) u_capture_buffer2 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[2].u_ram.u_macro.ren_in),
  .read_dropped    (u_dispatch.reset || !u_dispatch.running),
  .capture         (u_dispatch.fetch_valid),
  .capture_dropped (1'b0)
);

bind return_ingress capture_check #(.MACRO("g_buffer[3].u_ram.u_macro")) u_capture_buffer3 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[3].u_ram.u_macro.ren_in),
  .read_dropped    (u_dispatch.reset || !u_dispatch.running),
  .capture         (u_dispatch.fetch_valid),
  .capture_dropped (1'b0)
);

// host buffer
bind host_ingress capture_check #(.MACRO("g_buffer[0].u_ram.u_macro")) u_capture_buffer0 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[0].u_ram.u_macro.ren_in),
  .read_dropped    (u_parser.reset),
  .capture         (u_parser.fetch_valid),
  .capture_dropped (1'b0)
);

bind host_ingress capture_check #(.MACRO("g_buffer[1].u_ram.u_macro")) u_capture_buffer1 (
  .clk             (core_clk),
  .scan_enable     (scan_enable),
  .read            (g_buffer[1].u_ram.u_macro.ren_in),
  .read_dropped    (u_parser.reset),
  .capture         (u_parser.fetch_valid),
  .capture_dropped (1'b0)
);
