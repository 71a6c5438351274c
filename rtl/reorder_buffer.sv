module reorder_buffer #(
  parameter int NUM_LANES = 4
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     scan_enable,

  input  logic [NUM_LANES-1:0]     drain_request,
  input  logic [NUM_LANES*12-1:0]  drain_seq,
  input  logic [NUM_LANES-1:0]     drain_wordline_last,
  output logic [NUM_LANES-1:0]     drain_grant,

  input  logic [NUM_LANES-1:0]     drain_valid,
  input  logic [NUM_LANES*7-1:0]   drain_beat,
  input  logic [NUM_LANES*256-1:0] drain_data,

  output logic                     head_ready,
  output logic                     head_wordline_last,

  input  logic                     head_read_valid,
  input  logic [6:0]               head_read_beat,
  output logic                     head_read_ready,
  output logic [255:0]             head_read_data,
  input  logic                     head_done,

  output logic                     streamed_valid
);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_RESERVED = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  // slots, k mod 4, each with k[11:2] of the one codeword of [e, e + 4) it may take
  logic [1:0]  slot_state [4];
  logic [3:0]  slot_wordline_last;
  logic [9:0]  slot_upper [4];
  logic [1:0]  head_slot;

  assign head_ready = slot_state[head_slot] == SLOT_FULL;
  assign head_wordline_last = slot_wordline_last[head_slot];

  // pairs: slot s lives in pair s mod 2
  logic [1:0]           pair_busy;
  logic [NUM_LANES-1:0] pair_lane [2];
  logic [1:0]           pair_half;
  logic [NUM_LANES-1:0] lane_draining;

  // grant, lowest eligible lane
  logic [NUM_LANES-1:0] eligible;
  logic [NUM_LANES-1:0] grant;

  // a grant answers the sequence number the lane shows in this cycle
  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [11:0] seq;
      seq = drain_seq[lane*12 +: 12];
      eligible[lane] = drain_request[lane]
                       && !lane_draining[lane]
                       && seq[11:2] == slot_upper[seq[1:0]]
                       && slot_state[seq[1:0]] == SLOT_FREE
                       && !pair_busy[seq[0]];
    end
    grant = eligible & ~(eligible - NUM_LANES'(1));
  end

  logic [1:0]  grant_slot;
  logic        grant_wordline_last;

  always_comb begin
    grant_slot = '0;
    grant_wordline_last = 1'b0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (grant[lane]) begin
        grant_slot = grant_slot | drain_seq[lane*12 +: 2];
        grant_wordline_last = grant_wordline_last | drain_wordline_last[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_grant <= '0;
    end else begin
      drain_grant <= grant;
    end
  end

  // drain writes into each pair
  logic [1:0]   write_valid;
  logic [6:0]   write_beat [2];
  logic [255:0] write_data [2];
  logic [1:0]   write_done;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      write_valid[pair] = 1'b0;
      write_beat[pair] = '0;
      write_data[pair] = '0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (pair_lane[pair][lane]) begin
          write_valid[pair] = write_valid[pair] | drain_valid[lane];
          write_beat[pair] = write_beat[pair] | drain_beat[lane*7 +: 7];
          write_data[pair] = write_data[pair] | drain_data[lane*256 +: 256];
        end
      end
      write_done[pair] = write_valid[pair] && write_beat[pair] == 7'd127;
    end
  end

  logic [NUM_LANES-1:0] lane_finished;

  assign lane_finished = (write_done[0] ? pair_lane[0] : '0) | (write_done[1] ? pair_lane[1] : '0);

  // head reads yield to drain writes of the same pair
  logic read_accept;

  assign head_read_ready = !write_valid[head_slot[0]];
  assign read_accept = head_read_valid && head_read_ready;

  // slot and pair bookkeeping
  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_slot <= '0;
      pair_busy <= '0;
      pair_half <= '0;
      lane_draining <= '0;
      for (int pair = 0; pair < 2; pair++) begin
        pair_lane[pair] <= '0;
      end
      for (int slot = 0; slot < 4; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        slot_wordline_last[slot] <= 1'b0;
        slot_upper[slot] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (write_done[pair]) begin
          slot_state[{pair_half[pair], 1'(pair)}] <= SLOT_FULL;
          pair_busy[pair] <= 1'b0;
          pair_lane[pair] <= '0;
        end
      end
      lane_draining <= (lane_draining & ~lane_finished) | grant;
      if (|grant) begin
        slot_state[grant_slot] <= SLOT_RESERVED;
        slot_wordline_last[grant_slot] <= grant_wordline_last;
        pair_busy[grant_slot[0]] <= 1'b1;
        pair_lane[grant_slot[0]] <= grant;
        pair_half[grant_slot[0]] <= grant_slot[1];
      end
      if (head_done) begin
        slot_state[head_slot] <= SLOT_FREE;
        slot_upper[head_slot] <= slot_upper[head_slot] + 10'd1;
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      streamed_valid <= 1'b0;
    end else begin
      streamed_valid <= head_done;
    end
  end

  // macro pins, registered
  logic [1:0]   memory_enable;
  logic [1:0]   memory_write;
  logic [7:0]   memory_address [2];
  logic [255:0] memory_read_data [2];
  logic [1:0]   read_pair_delay;

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (core_reset) begin
        memory_enable[pair] <= 1'b0;
        memory_write[pair] <= 1'b0;
        memory_address[pair] <= '0;
      end else if (write_valid[pair]) begin
        memory_enable[pair] <= 1'b1;
        memory_write[pair] <= 1'b1;
        memory_address[pair] <= {pair_half[pair], write_beat[pair]};
      end else if (read_accept && head_slot[0] == 1'(pair)) begin
        memory_enable[pair] <= 1'b1;
        memory_write[pair] <= 1'b0;
        memory_address[pair] <= {head_slot[1], head_read_beat};
      end else begin
        memory_enable[pair] <= 1'b0;
        memory_write[pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pair_delay <= '0;
    end else begin
      read_pair_delay <= {read_pair_delay[0], head_slot[0]};
    end
  end

  // read data goes out straight from the macros and is registered in the egress
  assign head_read_data = read_pair_delay[1] ? memory_read_data[1] : memory_read_data[0];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic         write_clk;
    logic [255:0] memory_write_data;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (core_reset | write_valid[pair]),
      .test_enable (scan_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (core_reset) begin
        memory_write_data <= '0;
      end else begin
        memory_write_data <= write_data[pair];
      end
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x128 u_bank (
        .clk         (clk),
        .test_enable (scan_enable),
        .enable      (memory_enable[pair]),
        .write       (memory_write[pair]),
        .address     (memory_address[pair]),
        .write_data  (memory_write_data[half*128 +: 128]),
        .read_data   (memory_read_data[pair][half*128 +: 128])
      );
    end
  end

  // checks
  drain_from_granted_lane: assert property (@(posedge clk) disable iff (core_reset)
    (drain_valid & ~lane_draining) == '0);

  read_only_full_head: assert property (@(posedge clk) disable iff (core_reset)
    !head_read_valid || head_ready);

  done_only_full_head: assert property (@(posedge clk) disable iff (core_reset)
    !head_done || head_ready);

endmodule
