module lane_syndrome
  import fold_pkg::*;
(
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         clock_enable,
  input  logic [6:0]   turn_select,
  input  logic [3:0]   flip_select,
  input  logic [2:0]   absorb_select,
  input  logic [255:0] absorb_blocks,
  input  logic [3:0]   threshold,
  output logic [127:0] flips,
  output logic         zero
);

  // turn_select: keep, step, step up, step down, pair, pair up, pair down
  // flip_select: pair, pair up, pair down, step down
  // absorb_select: pair, pair up, pair down

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // result bit k is value bit (k + amount) mod 128
  function automatic logic [127:0] turn(input logic [127:0] value, input int amount);
    return (value >> amount) | (value << (BLOCK_BITS - amount));
  endfunction

  logic [127:0] syndrome [ROW_BLOCKS];
  logic [127:0] syndrome_next [ROW_BLOCKS];
  logic [127:0] flips_next;

  // alignment wiring, one row block each
  for (genvar r = 0; r < ROW_BLOCKS; r++) begin : g_row
    localparam int A = SHIFT_A[r];
    localparam int C = SHIFT_C[r];
    localparam int STEP = A % BLOCK_BITS;
    localparam int STEP_UP = (A + C) % BLOCK_BITS;
    localparam int BACK = (SHIFT_STEPS - 1) * C;
    localparam int STEP_DOWN = (A - BACK + SHIFT_STEPS * BLOCK_BITS) % BLOCK_BITS;
    localparam int PAIR = (2 * A) % BLOCK_BITS;
    localparam int PAIR_UP = (2 * A + C) % BLOCK_BITS;
    localparam int PAIR_DOWN = (2 * A - BACK + SHIFT_STEPS * BLOCK_BITS) % BLOCK_BITS;

    logic [127:0] held;
    logic [127:0] even;
    logic [127:0] odd;
    logic [127:0] turned;
    logic [127:0] flip_part;
    logic [127:0] absorb_part;

    assign held = syndrome[r];
    assign even = absorb_blocks[127:0];
    assign odd = absorb_blocks[255:128];

    // a select that is low contributes zeros, so all selects low clears the row block
    assign turned = ({BLOCK_BITS{turn_select[0]}} & syndrome[r])
                  | ({BLOCK_BITS{turn_select[1]}} & turn(held, STEP))
                  | ({BLOCK_BITS{turn_select[2]}} & turn(held, STEP_UP))
                  | ({BLOCK_BITS{turn_select[3]}} & turn(held, STEP_DOWN))
                  | ({BLOCK_BITS{turn_select[4]}} & turn(held, PAIR))
                  | ({BLOCK_BITS{turn_select[5]}} & turn(held, PAIR_UP))
                  | ({BLOCK_BITS{turn_select[6]}} & turn(held, PAIR_DOWN));

    assign flip_part = ({BLOCK_BITS{flip_select[0]}} & turn(flips, PAIR))
                     | ({BLOCK_BITS{flip_select[1]}} & turn(flips, PAIR_UP))
                     | ({BLOCK_BITS{flip_select[2]}} & turn(flips, PAIR_DOWN))
                     | ({BLOCK_BITS{flip_select[3]}} & turn(flips, STEP_DOWN));

    // the odd block of a beat sits one step behind the even one
    assign absorb_part = ({BLOCK_BITS{absorb_select[0]}}
                          & (turn(even, PAIR) ^ turn(odd, STEP)))
                       | ({BLOCK_BITS{absorb_select[1]}}
                          & (turn(even, PAIR_UP) ^ turn(odd, STEP_UP)))
                       | ({BLOCK_BITS{absorb_select[2]}}
                          & (turn(even, PAIR_DOWN) ^ turn(odd, STEP_DOWN)));

    assign syndrome_next[r] = turned ^ flip_part ^ absorb_part;
  end

  // unsatisfied-check count against the one-hot threshold
  for (genvar i = 0; i < BLOCK_BITS; i++) begin : g_bit
    logic check0;
    logic check1;
    logic check2;
    logic check3;
    logic at_least_one;
    logic at_least_two;
    logic at_least_three;
    logic all_four;

    assign check0 = syndrome[0][i];
    assign check1 = syndrome[1][i];
    assign check2 = syndrome[2][i];
    assign check3 = syndrome[3][i];

    assign at_least_one = check0 | check1 | check2 | check3;
    assign at_least_two = ((check0 | check1) & (check2 | check3)) | (check0 & check1) | (check2 & check3);
    assign at_least_three = (check0 & check1 & (check2 | check3)) | ((check0 | check1) & check2 & check3);
    assign all_four = check0 & check1 & check2 & check3;

    assign flips_next[i] = (threshold[0] & at_least_one)
                         | (threshold[1] & at_least_two)
                         | (threshold[2] & at_least_three)
                         | (threshold[3] & all_four);
  end

  // zero check in 16 parts of 32 bits
  localparam int ZERO_PARTS = 16;
  localparam int PART_BITS = ROW_BLOCKS * BLOCK_BITS / ZERO_PARTS;

  logic [ZERO_PARTS-1:0] zero_parts;

  // no reset term: the control clears the syndrome and flips through the selects and
  // threshold
  // The parts read the syndrome flops rather than the next value, which keeps the
  // reduction out of the flips-into-syndrome stage. Behind the gate they lag the held
  // syndrome by one update, so the lane reads them only in the cycle after a check,
  // whose closing edge the gate always passes.
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < ROW_BLOCKS; r++) begin
      syndrome[r] <= syndrome_next[r];
    end
    flips <= flips_next;
    for (int part = 0; part < ZERO_PARTS; part++) begin
      zero_parts[part] <= ~|syndrome[part * PART_BITS / BLOCK_BITS][(part * PART_BITS) % BLOCK_BITS +: PART_BITS];
    end
  end

  assign zero = &zero_parts;

endmodule
