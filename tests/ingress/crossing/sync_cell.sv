`timescale 1ps / 1ps

// Simulation stand-in for the synchronizer. Each change of d reaches the first
// stage after a random delay of up to 708 ps, inside the bound that the
// crossing constraints allow, so the bits of a Gray word can land in different
// cycles and a level can be seen a cycle late, as after metastability.
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  localparam int LAG_LIMIT = 708;

  logic    first_stage;
  logic    previous;
  logic    latest;
  longint  due = 0;

  initial begin
    latest = d;
    previous = d;
  end

  always @(d) begin
    previous = latest;
    latest = d;
    due = $time + $urandom_range(LAG_LIMIT);
  end

  always_ff @(posedge clk) begin
    first_stage <= $time >= due ? d : previous;
    q <= first_stage;
  end

endmodule
