// the page macro is cut out after elaboration, and both copies read the same free data
(* blackbox *)
module sram_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);
endmodule

module scoreboard_base_miter #(
  parameter bit SEQ_ALWAYS = 0,
  parameter int PART = 0
) (
  input logic         clk,
  input logic         core_reset,
  input logic         scan_enable,
  input logic [6:0]   generation,
  input logic         request_ready,
  input logic         job_valid,
  input logic [15:0]  job_id,
  input logic [127:0] job_pages,
  input logic         job_pages_per_wordline,
  input logic         query_valid,
  input logic [15:0]  query_tag,
  input logic         load_done_valid,
  input logic [8:0]   load_done_tag,
  input logic         load_done_error,
  input logic         chan_reset_seen,
  input logic         chan_reset_synced,
  input logic [3:0]   done_valid,
  input logic [35:0]  done_tag,
  input logic [3:0]   done_failed,
  input logic         streamed_valid,
  input logic         status_taken
);

  logic        design_request_valid;
  logic [63:0] design_request_data;
  logic        design_job_ready;
  logic        design_query_done;
  logic        design_query_accept;
  logic        design_query_hold;
  logic [11:0] design_query_seq;
  logic        design_query_wordline_last;
  logic        design_status_valid;
  logic [15:0] design_status_id;
  logic [15:0] design_status_failed;

  logic        mutant_request_valid;
  logic [63:0] mutant_request_data;
  logic        mutant_job_ready;
  logic        mutant_query_done;
  logic        mutant_query_accept;
  logic        mutant_query_hold;
  logic [11:0] mutant_query_seq;
  logic        mutant_query_wordline_last;
  logic        mutant_status_valid;
  logic [15:0] mutant_status_id;
  logic [15:0] mutant_status_failed;

  // design as written
  fold_scoreboard #(.NUM_LANES(4)) u_design (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (scan_enable),
    .generation             (generation),
    .request_valid          (design_request_valid),
    .request_data           (design_request_data),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (design_job_ready),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (design_query_done),
    .query_accept           (design_query_accept),
    .query_hold             (design_query_hold),
    .query_seq              (design_query_seq),
    .query_wordline_last    (design_query_wordline_last),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_synced),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (design_status_valid),
    .status_id              (design_status_id),
    .status_failed          (design_status_failed),
    .status_taken           (status_taken)
  );

  // copy whose entry 15 keeps its base through a core reset
  fold_scoreboard_mutant #(.NUM_LANES(4)) u_mutant (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_enable            (scan_enable),
    .generation             (generation),
    .request_valid          (mutant_request_valid),
    .request_data           (mutant_request_data),
    .request_ready          (request_ready),
    .job_valid              (job_valid),
    .job_id                 (job_id),
    .job_pages              (job_pages),
    .job_pages_per_wordline (job_pages_per_wordline),
    .job_ready              (mutant_job_ready),
    .query_valid            (query_valid),
    .query_tag              (query_tag),
    .query_done             (mutant_query_done),
    .query_accept           (mutant_query_accept),
    .query_hold             (mutant_query_hold),
    .query_seq              (mutant_query_seq),
    .query_wordline_last    (mutant_query_wordline_last),
    .load_done_valid        (load_done_valid),
    .load_done_tag          (load_done_tag),
    .load_done_error        (load_done_error),
    .chan_reset_seen        (chan_reset_seen),
    .chan_reset_synced      (chan_reset_synced),
    .done_valid             (done_valid),
    .done_tag               (done_tag),
    .done_failed            (done_failed),
    .streamed_valid         (streamed_valid),
    .status_valid           (mutant_status_valid),
    .status_id              (mutant_status_id),
    .status_failed          (mutant_status_failed),
    .status_taken           (status_taken)
  );

  // The dispatcher takes query_seq only with an accept (return_dispatch, STEP_ANSWER),
  // so it is compared in those cycles alone. SEQ_ALWAYS compares it in every cycle,
  // which must fail.
  logic seq_read;

  assign seq_read = SEQ_ALWAYS || design_query_done && design_query_accept;

  // Helper invariants for the induction. Every register agrees between the copies but
  // the base of entry 15, which agrees once the entry is allocated after a core reset,
  // and query_seq, which agrees with an accept. Equal macro pins keep both memories
  // equal, which the shared read data stands for.
  logic allocated;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      allocated <= 1'b0;
    end else if (u_design.allocate && u_design.tail_entry[4:0] == 5'd15) begin
      allocated <= 1'b1;
    end
  end

  logic       same_registers;
  logic       same_memories;
  logic [3:0] same_codewords;
  logic       outputs_ok;
  logic       seq_ok;
  logic       base_ok;
  logic       unused_ok;

  always_comb begin
    same_registers = u_design.entry_valid == u_mutant.entry_valid
                     && u_design.entry_four_pages == u_mutant.entry_four_pages
                     && u_design.oldest_entry == u_mutant.oldest_entry
                     && u_design.tail_entry == u_mutant.tail_entry
                     && u_design.tail_seq == u_mutant.tail_seq
                     && u_design.entries_used == u_mutant.entries_used
                     && u_design.head_entry == u_mutant.head_entry
                     && u_design.head_page == u_mutant.head_page
                     && u_design.head_codeword == u_mutant.head_codeword
                     && u_design.chan_reset_held == u_mutant.chan_reset_held
                     && u_design.generation_seen == u_mutant.generation_seen
                     && u_design.generation_changed == u_mutant.generation_changed
                     && u_design.load_done_pending == u_mutant.load_done_pending
                     && u_design.load_done_index == u_mutant.load_done_index
                     && u_design.load_done_errored == u_mutant.load_done_errored
                     && u_design.streamed_pending == u_mutant.streamed_pending
                     && u_design.done_waiting == u_mutant.done_waiting
                     && u_design.done_failing == u_mutant.done_failing
                     && u_design.window_head_entry == u_mutant.window_head_entry
                     && u_design.window_next_entry == u_mutant.window_next_entry
                     && u_design.window_head_start == u_mutant.window_head_start
                     && u_design.window_head_end == u_mutant.window_head_end
                     && u_design.window_next_end == u_mutant.window_next_end
                     && u_design.query_done == u_mutant.query_done
                     && u_design.query_accept == u_mutant.query_accept
                     && u_design.query_hold == u_mutant.query_hold
                     && u_design.query_wordline_last == u_mutant.query_wordline_last
                     && u_design.accept_index == u_mutant.accept_index
                     && u_design.writing == u_mutant.writing
                     && u_design.write_row == u_mutant.write_row
                     && u_design.job_pages_held == u_mutant.job_pages_held
                     && u_design.job_id_held == u_mutant.job_id_held
                     && u_design.job_four_held == u_mutant.job_four_held
                     && u_design.status_valid == u_mutant.status_valid
                     && u_design.status_id == u_mutant.status_id
                     && u_design.status_failed == u_mutant.status_failed
                     && u_design.sense_outstanding == u_mutant.sense_outstanding
                     && u_design.sense_entry == u_mutant.sense_entry
                     && u_design.sense_page == u_mutant.sense_page
                     && u_design.sense_decide == u_mutant.sense_decide
                     && u_design.sense_look_allocated == u_mutant.sense_look_allocated
                     && u_design.sense_look_needed == u_mutant.sense_look_needed
                     && u_design.sense_look_last == u_mutant.sense_look_last
                     && u_design.scan_entry == u_mutant.scan_entry
                     && u_design.scan_page == u_mutant.scan_page
                     && u_design.scan_codeword == u_mutant.scan_codeword
                     && u_design.scan_distance == u_mutant.scan_distance
                     && u_design.scan_decide == u_mutant.scan_decide
                     && u_design.scan_look_allocated == u_mutant.scan_look_allocated
                     && u_design.scan_look_idle == u_mutant.scan_look_idle
                     && u_design.scan_look_sensed == u_mutant.scan_look_sensed
                     && u_design.scan_look_last == u_mutant.scan_look_last
                     && u_design.restart_pending == u_mutant.restart_pending
                     && u_design.engine_busy == u_mutant.engine_busy
                     && u_design.issue_kind == u_mutant.issue_kind
                     && u_design.issue_tag == u_mutant.issue_tag
                     && u_design.read_first == u_mutant.read_first
                     && u_design.read_second == u_mutant.read_second
                     && u_design.request_valid == u_mutant.request_valid
                     && u_design.request_data == u_mutant.request_data
                     && u_design.memory_enable == u_mutant.memory_enable
                     && u_design.memory_write == u_mutant.memory_write
                     && u_design.memory_address == u_mutant.memory_address
                     && u_design.memory_write_data == u_mutant.memory_write_data;
    same_memories = 1'b1;
    for (int entry = 0; entry < 32; entry++) begin
      same_memories &= u_design.entry_job[entry] == u_mutant.entry_job[entry]
                       && u_design.entry_sensed[entry] == u_mutant.entry_sensed[entry];
      if (entry != 15 || allocated) begin
        same_memories &= u_design.entry_base[entry] == u_mutant.entry_base[entry];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      same_memories &= u_design.done_index[lane] == u_mutant.done_index[lane];
    end
    for (int quarter = 0; quarter < 4; quarter++) begin
      same_codewords[quarter] = u_design.codeword_state[quarter*128 +: 128]
                                == u_mutant.codeword_state[quarter*128 +: 128];
    end

    outputs_ok = {design_request_valid, design_request_data, design_job_ready, design_query_done,
                  design_query_accept, design_query_hold, design_query_wordline_last,
                  design_status_valid, design_status_id, design_status_failed}
                 == {mutant_request_valid, mutant_request_data, mutant_job_ready, mutant_query_done,
                  mutant_query_accept, mutant_query_hold, mutant_query_wordline_last,
                  mutant_status_valid, mutant_status_id, mutant_status_failed}
                 && (!seq_read || design_query_seq == mutant_query_seq);
    seq_ok = !design_query_accept || design_query_seq == mutant_query_seq;
    base_ok = !(u_design.query_live && u_design.query_entry == 5'd15) || allocated;
    unused_ok = allocated
                || !u_design.entry_valid[15] && u_design.entry_sensed[15] == '0
                   && !(u_design.scan_decide && u_design.scan_entry[4:0] == 5'd15 && u_design.scan_look_sensed)
                   && !(u_design.sense_decide && u_design.sense_entry[4:0] == 5'd15 && u_design.sense_look_needed)
                   && u_design.codeword_requested[15*16 +: 16] == '0;
  end

  // Each part is proved in a task of its own, which assumes every part in the cycle
  // before and so covers them all by induction over time. SEQ_ALWAYS asserts the
  // outputs alone.
  logic parts_ok;
  logic parts_ok_last = 1'b1;

  assign parts_ok = outputs_ok && same_registers && same_memories && &same_codewords
                    && seq_ok && base_ok && unused_ok;

  always_ff @(posedge clk) begin
    parts_ok_last <= parts_ok;
  end

  always_comb begin
    if (!SEQ_ALWAYS) begin
      assume (parts_ok_last);
    end
    case (PART)
      0: same_outputs: assert (outputs_ok);
      1: registers: assert (same_registers);
      2: memories: assert (same_memories);
      3: codewords_low: assert (same_codewords[0]);
      4: codewords_second: assert (same_codewords[1]);
      5: codewords_third: assert (same_codewords[2]);
      6: codewords_high: assert (same_codewords[3]);
      7: accepted_seq: assert (seq_ok);
      8: base_written: assert (base_ok);
      default: base_unused: assert (unused_ok);
    endcase
  end

endmodule
