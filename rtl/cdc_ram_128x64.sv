module cdc_ram_128x64 (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write_clk;
  logic macro_read_clk;

  // each port clocked only for its access, each enable straight from a
  // register of its own domain
  clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_write_clk)
  );

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
