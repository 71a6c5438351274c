package fold_pkg;

  // code
  localparam int BLOCK_BITS = 128;
  localparam int COLUMN_BLOCKS = 256;
  localparam int ROW_BLOCKS = 4;
  localparam int BEATS = 128;

  localparam int SHIFT_A [ROW_BLOCKS] = '{27, 41, 100, 94};
  localparam int SHIFT_B [ROW_BLOCKS] = '{125, 7, 120, 11};
  localparam int SHIFT_C [ROW_BLOCKS] = '{40, 17, 17, 40};

  // c_r steps once every SHIFT_SPAN column blocks
  localparam int SHIFT_SPAN = 64;
  localparam int SHIFT_STEPS = COLUMN_BLOCKS / SHIFT_SPAN;

  // tags and codeword numbers
  localparam int TAG_WIDTH = 16;
  localparam int GENERATION_WIDTH = 7;
  localparam int SEQ_WIDTH = 12;
  localparam int ENTRIES = 32;
  localparam int TRANSFER_WINDOW = 72;
  localparam int CREDIT_POOL = 16;

  // request kinds
  localparam logic [1:0] REQUEST_SENSE = 2'd1;
  localparam logic [1:0] REQUEST_TRANSFER = 2'd2;

  // east unit kinds
  localparam logic [1:0] KIND_FOLD = 2'd0;
  localparam logic [1:0] KIND_HOST = 2'd1;
  localparam logic [1:0] KIND_STATUS = 2'd2;

  // host packet types
  localparam logic [3:0] PACKET_WRITE = 4'd1;
  localparam logic [3:0] PACKET_JOB = 4'd2;
  localparam logic [3:0] PACKET_CONFIG = 4'd3;

  function automatic int shift(input int row_block, input int column_block);
    return (SHIFT_A[row_block] * column_block + SHIFT_B[row_block]
            + SHIFT_C[row_block] * (column_block / SHIFT_SPAN)) % 128;
  endfunction

endpackage
