`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         return_ready;
  wire         host_ready;
  wire         request_valid;
  wire [63:0]  request_data;
  wire         program_valid;
  wire [255:0] program_data;
  wire [1:0]   program_kind;
  wire         program_last;

  // functional clocks held low and resets released, as on the tester
  fold_engine u_dut (
    .core_clk       (1'b0),
    .chan_clk       (1'b0),
    .host_clk       (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .chan_rst_n     (1'b1),
    .host_rst_n     (1'b1),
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
    .request_ready  (1'b0),
    .program_valid  (program_valid),
    .program_data   (program_data),
    .program_kind   (program_kind),
    .program_last   (program_last),
    .program_credit (1'b0),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [CHAINS-1:0] stimulus [];
  int                cycles;
  int                response;
  string             stimulus_file;
  string             response_file;

  // scan_in changes at the falling edge, scan_out is sampled just ahead of
  // the rising edge, so sample k shows the chains after k shift edges
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $fatal(1, "scan_tb needs +cycles, +stimulus and +response");
    end
    stimulus = new[cycles];
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "cannot write %s", response_file);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2);
      scan_clk = 1'b0;
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      $fdisplay(response, "%0d %b", cycle, scan_out);
      #(PERIOD / 4);
      scan_clk = 1'b1;
    end

    // scan_out must fall to zero once shift ends
    #(PERIOD / 2);
    scan_clk = 1'b0;
    scan_en = 1'b0;
    #(PERIOD / 4);
    $fdisplay(response, "idle %b", scan_out);
    $fclose(response);
    $finish;
  end

endmodule
