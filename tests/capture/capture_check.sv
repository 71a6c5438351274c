module capture_check #(
  parameter string MACRO = "u_macro"
) (
  input logic clk,
  input logic scan_enable,
  input logic read,
  input logic read_dropped,
  input logic capture,
  input logic capture_dropped
);

  string scope = $sformatf("%m");
  string macro_path;
  logic  read_before = 1'b0;
  logic  read_owed = 1'b0;
  logic  scan_before = 1'b1;
  int    reads = 0;
  int    captures = 0;
  int    dropped = 0;
  int    failures = 0;

  // the check is bound into the unit that holds the macro's wrapper
  initial begin
    macro_path = MACRO;
    for (int i = scope.len() - 1; i > 0; i--) begin
      if (scope.getc(i) == ".") begin
        macro_path = {scope.substr(0, i), MACRO};
        break;
      end
    end
  end

  // only the first few failures of a macro are printed, so a broken unit
  // cannot reach the simulator's error limit before the others are seen
  function automatic void report(string what);
    failures++;
    if (failures <= 3) begin
      $error("CAPTURE FAIL %s: %s at %0.3f ns", macro_path, what, $realtime);
    end
  endfunction

  // Shift opens every gate and loads every capture register, so edges next to
  // scan_enable are not judged.
  always @(posedge clk) begin
    if (!scan_enable && !scan_before) begin
      if (read) begin
        reads++;
      end

      if (capture) begin
        captures++;
        capture_follows_read: assert (read_before)
          else report("read data taken with no read at the edge before");
      end

      if (read_owed && !capture_dropped) begin
        read_is_captured: assert (capture)
          else report("read at the edge before not taken");
      end else if (read_before && !capture) begin
        dropped++;
      end
    end

    read_before <= read;
    read_owed <= read && !read_dropped;
    scan_before <= scan_enable;
  end

  final begin
    $display("CAPTURE %s reads %0d captures %0d dropped %0d pending %0d failures %0d",
             macro_path, reads, captures, dropped, read_before, failures);
  end

endmodule
