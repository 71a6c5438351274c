`timescale 1ps/100fs

module xcheck_tb;

  localparam realtime CORE_PERIOD = 709;
  localparam realtime CHAN_PERIOD = 1250;
  localparam realtime HOST_PERIOD = 1000;
  localparam realtime RESET_START = 1;
  localparam realtime RESET_LENGTH = 20000;
  localparam realtime RESET_SETTLE = 4000;
  localparam int      IDLE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic chan_clk = 1'b0;
  logic host_clk = 1'b0;

  // the resets start unknown, as at power-up, and fall ahead of the first clock edge
  logic core_rst_n;
  logic chan_rst_n;
  logic host_rst_n;

  wire         return_ready;
  wire         host_ready;
  wire         request_valid;
  wire [63:0]  request_data;
  wire         program_valid;
  wire [255:0] program_data;
  wire [1:0]   program_kind;
  wire         program_last;
  wire [15:0]  scan_out;

  // clocks at their own periods and phases
  initial begin
    #(CORE_PERIOD / 3);
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #(CHAN_PERIOD / 5);
    forever #(CHAN_PERIOD / 2) chan_clk = !chan_clk;
  end

  initial begin
    #(HOST_PERIOD / 7);
    forever #(HOST_PERIOD / 2) host_clk = !host_clk;
  end

  // idle inputs, functional mode
  fold_engine u_dut (
    .core_clk       (core_clk),
    .chan_clk       (chan_clk),
    .host_clk       (host_clk),
    .scan_clk       (1'b0),
    .core_rst_n     (core_rst_n),
    .chan_rst_n     (chan_rst_n),
    .host_rst_n     (host_rst_n),
    .return_valid   (1'b0),
    .return_data    ('0),
    .return_tag     ('0),
    .return_last    (1'b0),
    .return_ready   (return_ready),
    .host_valid     (1'b0),
    .host_data      ('0),
    .host_last      (1'b0),
    .host_ready     (host_ready),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_ready  (1'b1),
    .program_valid  (program_valid),
    .program_data   (program_data),
    .program_kind   (program_kind),
    .program_last   (program_last),
    .program_credit (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // unknown samples of each output at the falling edge of its clock, late in
  // reset and after the release
  typedef enum int {PHASE_START, PHASE_RESET, PHASE_RELEASED} phase_t;

  phase_t phase = PHASE_START;
  int     reset_count [string];
  int     x_count [string];
  time    x_first [string];

  function automatic void note(string name, logic unknown);
    if (!x_count.exists(name)) begin
      reset_count[name] = 0;
      x_count[name] = 0;
      x_first[name] = 0;
    end
    if (phase == PHASE_RESET && unknown) begin
      reset_count[name]++;
    end
    if (phase == PHASE_RELEASED && unknown) begin
      if (x_count[name] == 0) begin
        x_first[name] = $time;
      end
      x_count[name]++;
    end
  endfunction

  always @(negedge chan_clk) begin
    note("return_ready", $isunknown(return_ready));
  end

  always @(negedge host_clk) begin
    note("host_ready", $isunknown(host_ready));
  end

  always @(negedge core_clk) begin
    note("request_valid", $isunknown(request_valid));
    note("program_valid", $isunknown(program_valid));
    note("program_last", $isunknown(program_last));
    note("program_kind", $isunknown(program_kind));
    note("request_data", $isunknown(request_data));
    note("program_data", $isunknown(program_data));
    note("scan_out", $isunknown(scan_out));
  end

  function automatic string unknown_bits(logic [255:0] value, int width);
    string bits = "";
    for (int bit_index = width - 1; bit_index >= 0; bit_index--) begin
      if ($isunknown(value[bit_index])) begin
        bits = {bits, $sformatf(" %0d", bit_index)};
      end
    end
    return bits;
  endfunction

  string outputs [9] = '{"return_ready", "host_ready", "request_valid", "program_valid", "program_last",
                         "program_kind", "request_data", "program_data", "scan_out"};

  initial begin
    string dump_file;
    $timeformat(-12, 0, "", 0);
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, xcheck_tb);
    end

    // all three resets together for the shortest allowed time
    #RESET_START;
    core_rst_n = 1'b0;
    chan_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #RESET_SETTLE;
    phase = PHASE_RESET;
    #(RESET_LENGTH - RESET_SETTLE);
    core_rst_n = 1'b1;
    chan_rst_n = 1'b1;
    host_rst_n = 1'b1;
    phase = PHASE_RELEASED;
    $display("XCHECK released %0t", $time);

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #1;

    foreach (outputs[index]) begin
      $display("XCHECK output %s after_release %0d first %0t in_reset %0d", outputs[index],
               x_count[outputs[index]], x_first[outputs[index]], reset_count[outputs[index]]);
    end
    $display("XCHECK end_bits request_data%s", unknown_bits(256'(request_data), 64));
    $display("XCHECK end_bits program_data%s", unknown_bits(program_data, 256));
    $display("XCHECK end_bits scan_out%s", unknown_bits(256'(scan_out), 16));
    $display("XCHECK done %0t", $time);
    $finish;
  end

endmodule
