// Each probe flags the cycles in which a surviving mutant would change its own
// signal. A probe that must never fire stops the run with $error; the others
// only count. PROBE_SELFTEST widens every $error condition to one that normal
// traffic meets, to show that the probes are bound and seen.

`ifdef PROBE_SELFTEST
`define PROBE_WIDEN 1'b1
`else
`define PROBE_WIDEN 1'b0
`endif

module write_link_probe (
  input logic       clk,
  input logic       reset,
  input logic       partner_hold,
  input logic [1:0] link
);

  // run_next with LINK_STOP read as LINK_RUN
  always_ff @(posedge clk) begin
    if ((link == 2'b01 || `PROBE_WIDEN && link == 2'b00) && !reset && !partner_hold) begin
      $error("PROBE write link: stopped, out of reset and not held");
    end
  end

endmodule

module dispatch_probe (
  input logic       clk,
  input logic       reset,
  input logic [2:0] settle,
  input logic [2:0] step,
  input logic       running,
  input logic       load_valid,
  input logic [6:0] load_beat
);

  logic lane_written;
  int   first_loads;

  // the reset value of recent_lane matters only if settle runs before the first load end
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_written <= 1'b0;
    end else if (running && step == 3'd4 && load_valid && load_beat == 7'd127) begin
      lane_written <= 1'b1;
      if (!lane_written) begin
        first_loads <= first_loads + 1;
      end
    end
    if (!reset && !lane_written && (settle != 3'd0 || `PROBE_WIDEN && load_valid)) begin
      $error("PROBE dispatch: settle running before the first load end");
    end
  end

  final $display("PROBE dispatch first loads after reset %0d", first_loads);

endmodule

module scoreboard_probe (
  input logic              clk,
  input logic              core_reset,
  input logic [511:0][2:0] codeword_state,
  input logic              load_done_pending,
  input logic              load_done_errored,
  input logic [8:0]        load_done_index,
  input logic              transfer_go,
  input logic [8:0]        scan_index,
  input logic              engine_free,
  input logic              sense_go,
  input logic              sense_outstanding,
  input logic              restart_pending,
  input logic              scan_decide,
  input logic              scan_look_allocated,
  input logic              scan_look_idle,
  input logic              scan_look_sensed,
  input logic              scan_in_window,
  input logic              query_accept,
  input logic [8:0]        accept_index,
  input logic              allocate,
  input logic [5:0]        tail_entry,
  input logic              chan_reset_held,
  input logic              sense_decide,
  input logic              sense_look_allocated,
  input logic [5:0]        sense_entry
);

  logic [31:0] allocated;
  int          sense_steps_back;
  int          restart_windows;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allocated <= '0;
    end else begin
      if (allocate) begin
        allocated[tail_entry[4:0]] <= 1'b1;
      end

      // load end for a codeword past loading
      if (load_done_pending && !load_done_errored && codeword_state[load_done_index] > (`PROBE_WIDEN ? 3'd1 : 3'd2)) begin
        $error("PROBE scoreboard: load done for codeword %0d in state %0d",
               load_done_index, codeword_state[load_done_index]);
      end

      // transfer of a codeword that is no longer idle
      if (transfer_go && (codeword_state[scan_index] != 3'd0 || `PROBE_WIDEN)) begin
        $error("PROBE scoreboard: transfer of codeword %0d in state %0d",
               scan_index, codeword_state[scan_index]);
      end

      // entry base read before the entry is written
      if (query_accept && (!allocated[accept_index[8:4]] || `PROBE_WIDEN)) begin
        $error("PROBE scoreboard: accept in entry %0d before its allocation", accept_index[8:4]);
      end

      // transfer that only the pending restart holds back
      if (engine_free && !sense_go && !sense_outstanding && restart_pending && scan_decide
          && scan_look_allocated && scan_look_idle && scan_look_sensed && scan_in_window) begin
        restart_windows <= restart_windows + 1;
      end

      // sense walk waiting at an odd tail entry
      if (!chan_reset_held && sense_decide && !sense_look_allocated && sense_entry[0]) begin
        sense_steps_back <= sense_steps_back + 1;
      end
    end
  end

  final begin
    $display("PROBE scoreboard transfers in a restart cycle %0d", restart_windows);
    $display("PROBE scoreboard sense walk steps back %0d", sense_steps_back);
  end

endmodule

module lane_probe (
  input logic       clk,
  input logic       core_reset,
  input logic [2:0] phase,
  input logic [2:0] threshold_first,
  input logic [2:0] config_threshold_first
);

  int changed_starts;

  // first threshold changed in the cycle after the decode start
  always_ff @(posedge clk) begin
    if (!core_reset && phase == 3'd1 && config_threshold_first != threshold_first) begin
      changed_starts <= changed_starts + 1;
    end
  end

  final $display("PROBE lane first threshold changed at a decode start %0d", changed_starts);

endmodule

bind return_write write_link_probe u_write_link_probe (.*);
bind return_dispatch dispatch_probe u_dispatch_probe (.*);
bind fold_scoreboard scoreboard_probe u_scoreboard_probe (.*);
bind decode_lane lane_probe u_lane_probe (.*);
