#!/usr/bin/env python3
"""Break the control RTL one rule at a time and check that a bench catches it."""

import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "control" / "mutants"

MUTANTS = [
    ("transfer_window_plus_one", "fold_scoreboard.sv",
     "scan_distance < 8'(TRANSFER_WINDOW);", "scan_distance < 8'(TRANSFER_WINDOW + 1);", "tb_scoreboard"),
    ("loading_window_plus_one", "fold_scoreboard.sv",
     "localparam int WINDOW = 2 * NUM_LANES + 3;", "localparam int WINDOW = 2 * NUM_LANES + 4;", "tb_scoreboard"),
    ("repeat_query_accepted", "fold_scoreboard.sv",
     "assign query_recent = query_accept && accept_index == query_tag[8:0];",
     "assign query_recent = 1'b0;", "tb_scoreboard"),
    ("no_restart_after_error", "fold_scoreboard.sv",
     "assign restart_event = (load_done_pending && load_done_errored) || chan_reset_held || generation_changed;",
     "assign restart_event = chan_reset_held || generation_changed;", "tb_scoreboard"),
    ("sense_kept_on_channel_reset", "fold_scoreboard.sv",
     "end else if (chan_reset_held && |codeword_unloaded[entry*16 + page*4 +: 4]) begin",
     "end else if (1'b0) begin", "tb_scoreboard"),
    ("done_of_lane_zero_only", "fold_scoreboard.sv",
     "end else if (done_valid[lane]) begin",
     "end else if (done_valid[lane] && lane == 0) begin", "tb_scoreboard"),
    ("load_done_loses_to_reset", "fold_scoreboard.sv",
     "end else if (state == STATE_IDLE || state == STATE_REQUESTED || state == STATE_LOADING) begin",
     "end else if (state == STATE_LOADING) begin", "tb_scoreboard"),
    ("pair_conflict_ignored", "reorder_buffer.sv",
     "&& !pair_busy[seq[0]];", ";", "tb_reorder"),
    ("several_grants", "reorder_buffer.sv",
     "grant = eligible & ~(eligible - NUM_LANES'(1));", "grant = eligible;", "tb_reorder"),
    ("read_beside_drain", "reorder_buffer.sv",
     "assign head_read_ready = !write_valid[head_slot[0]];", "assign head_read_ready = 1'b1;", "tb_reorder"),
    ("slot_window_skips", "reorder_buffer.sv",
     "slot_upper[head_slot] <= slot_upper[head_slot] + 10'd1;",
     "slot_upper[head_slot] <= slot_upper[head_slot] + 10'd2;", "tb_reorder"),
    ("ratio_off_by_one", "egress.sv",
     "folds_since_host < config_ratio", "folds_since_host <= config_ratio", "tb_egress"),
    ("reads_without_credit", "egress.sv",
     "assign credit_ready = credits != 5'd0;", "assign credit_ready = 1'b1;", "tb_egress"),
    ("beat_lost_in_pipeline", "egress.sv",
     "program_valid <= stage_valid[1];", "program_valid <= stage_valid[1] && !beat_issue;", "tb_egress"),
    ("counts_wrap", "egress.sv",
     "end else if (event_seen && count != 16'hffff) begin", "end else if (event_seen) begin", "tb_egress"),
    ("no_wait_for_status", "egress.sv",
     "await_status <= head_wordline_last;", "await_status <= 1'b0;", "tb_egress"),
    ("no_wait_for_status_system", "egress.sv",
     "await_status <= head_wordline_last;", "await_status <= 1'b0;", "tb_control"),
    ("errored_load_kept", "fold_scoreboard.sv",
     "if (state == STATE_LOADING) begin\n              next = STATE_IDLE;",
     "if (1'b0) begin\n              next = STATE_IDLE;", "tb_control"),
    ("state_clock_misses_load_end", "fold_scoreboard.sv",
     "| query_accept | load_done_pending", "| query_accept", "tb_scoreboard"),
    ("state_clock_misses_done", "fold_scoreboard.sv",
     "| done_apply | clear_requested;", "| clear_requested;", "tb_scoreboard"),
    ("entry_clock_misses_allocate", "fold_scoreboard.sv",
     "(core_reset | allocate | free_entry)", "(core_reset | free_entry)", "tb_scoreboard"),
    ("sensed_clock_misses_sense", "fold_scoreboard.sv",
     "(core_reset | allocate | chan_reset_held | sense_go)", "(core_reset | allocate | chan_reset_held)",
     "tb_scoreboard"),
    ("job_clock_misses_accept", "fold_scoreboard.sv",
     "(core_reset | (job_valid & job_ready))", "(core_reset)", "tb_scoreboard"),
    ("request_clock_misses_read", "fold_scoreboard.sv",
     "(core_reset | read_second)", "(core_reset)", "tb_scoreboard"),
    ("write_clock_misses_drain", "reorder_buffer.sv",
     "(core_reset | write_valid[pair])", "(core_reset)", "tb_reorder"),
    ("program_clock_misses_beat", "egress.sv",
     "(core_reset | stage_valid[1])", "(core_reset)", "tb_egress"),
    ("reply_clock_misses_issue", "egress.sv",
     "(core_reset | status_issue)", "(core_reset)", "tb_egress"),
]


def main():
    selected = set(sys.argv[1:])
    missed = []
    for name, file_name, old, new, bench in MUTANTS:
        if selected and name not in selected:
            continue
        folder = BUILD / name
        rtl = folder / "rtl"
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", rtl)
        path = rtl / file_name
        text = path.read_text()
        # a text that has moved must fail here, not pass as caught
        if text.count(old) != 1:
            print(f"ERROR {name}: text to replace found {text.count(old)} times")
            missed.append(name)
            continue
        path.write_text(text.replace(old, new))
        environment = dict(os.environ, CONTROL_RTL=str(rtl), CONTROL_BUILD=str(folder / "build"))
        result = subprocess.run([str(ROOT / "tests" / "control" / "run.sh"), bench],
                                cwd=ROOT, env=environment, capture_output=True, text=True)
        if result.returncode != 0 and "FAIL" in result.stdout and "build, see" not in result.stdout:
            first = next((line for line in result.stdout.splitlines()[1:] if line.strip()), "")
            print(f"caught {name} in {bench}: {first.strip()}")
        else:
            print(f"MISSED {name} in {bench}: {result.stdout.strip()}")
            missed.append(name)
    if missed:
        print(f"{len(missed)} mutants missed or broken: {' '.join(missed)}")
        return 1
    print("every mutant caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
