FORMAL_BUILD ?= build/formal
DISPATCH_MUTATION ?= s/recent_lane <= '0;/recent_lane <= 4'b0100;/
BASE_MUTATION ?= s/entry_base\[entry\] <= '0;/if (entry != 15) entry_base[entry] <= '0;/
BASE_RESET_ONE ?= s/entry_base\[entry\] <= '0;/entry_base[entry] <= 12'(entry == 15);/
TRANSFER_MUTATION ?= s/issue_slot_hit\[slot\] && state == STATE_IDLE) begin/issue_slot_hit[slot]) begin/
LOADING_MUTATION ?= s/|| state == STATE_LOADING) begin/|| 1'b1) begin/
# the clock gates of the scoreboard and the dispatcher become the load enables
# they stand for, since the proofs run on one clock
UNGATE = python3 tests/formal/ungate.py
STATES_PARTS = same_outputs registers memories codewords_low codewords_second codewords_third codewords_high \
               conditions ring behind busy freed sensed looks loads watch

.PHONY: formal formal-dispatch formal-write-link formal-load-end formal-scoreboard formal-base \
        formal-transfer formal-loading formal-fresh

formal: formal-dispatch formal-write-link formal-load-end formal-scoreboard formal-base formal-transfer \
        formal-loading

# the mutant copy is made from the current source, and the edit must hit exactly one line.
# sby parses MAKEFLAGS, where a quoted mutation given on the command line breaks it.
formal-dispatch:
	@mkdir -p $(FORMAL_BUILD)/dispatch
	$(UNGATE) rtl/return_dispatch.sv > $(FORMAL_BUILD)/dispatch/return_dispatch.sv
	sed -e 's/^module return_dispatch/module return_dispatch_mutant/' -e "$(DISPATCH_MUTATION)" \
	    $(FORMAL_BUILD)/dispatch/return_dispatch.sv > $(FORMAL_BUILD)/dispatch/return_dispatch_mutant.sv
	test "$$(diff $(FORMAL_BUILD)/dispatch/return_dispatch.sv $(FORMAL_BUILD)/dispatch/return_dispatch_mutant.sv | grep -c '^>')" = 2
	cp tests/formal/dispatch_reset_lane.sv tests/formal/dispatch_reset_lane.sby $(FORMAL_BUILD)/dispatch/
	cd $(FORMAL_BUILD)/dispatch && MAKEFLAGS= sby -f dispatch_reset_lane.sby

# the proof, a 2.5 ns reset that must reach the condition, and a cover that the port
# opens again after a chan_clk reset; up to ten minutes in all
formal-write-link:
	@mkdir -p $(FORMAL_BUILD)/write_link
	cp rtl/reset_sync.sv rtl/sync_cell.sv rtl/clock_gate.sv macros/ICGx1_ASAP7_75t_R.sv rtl/cdc_ram_128x64.sv \
	    rtl/return_write.sv rtl/return_dispatch.sv rtl/return_ingress.sv tests/formal/write_link.sv tests/formal/write_link.sby $(FORMAL_BUILD)/write_link/
	cd $(FORMAL_BUILD)/write_link && MAKEFLAGS= sby -f write_link.sby

# the dispatcher ends only the load that the scoreboard accepted last, in a few seconds
formal-load-end:
	@mkdir -p $(FORMAL_BUILD)/load_end
	$(UNGATE) rtl/return_dispatch.sv > $(FORMAL_BUILD)/load_end/return_dispatch.sv
	cp tests/formal/load_end_watch.sv tests/formal/dispatch_load_end.sv \
	    tests/formal/dispatch_load_end.sby $(FORMAL_BUILD)/load_end/
	cd $(FORMAL_BUILD)/load_end && MAKEFLAGS= sby -f dispatch_load_end.sby

# the conditions of scoreboard mutants 24, 27, 31 and 94 are never met, with two tasks
# that must fail; about five minutes on three processes
formal-scoreboard:
	@mkdir -p $(FORMAL_BUILD)/scoreboard
	cp rtl/fold_pkg.sv tests/formal/load_end_watch.sv tests/formal/scoreboard_conditions.sv \
	    tests/formal/scoreboard_conditions.sby $(FORMAL_BUILD)/scoreboard/
	$(UNGATE) rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/scoreboard/fold_scoreboard.sv
	cd $(FORMAL_BUILD)/scoreboard && MAKEFLAGS= sby -j 3 -f scoreboard_conditions.sby

# mutant 27 as a miter, with a copy whose entry 15 resets its base to 1 for the task
# that must fail; about four minutes on three processes
formal-base:
	@mkdir -p $(FORMAL_BUILD)/base
	sed -e 's/^module fold_scoreboard/module fold_scoreboard_mutant/' -e "$(BASE_MUTATION)" \
	    rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/base/mutant.txt
	test "$$(diff rtl/fold_scoreboard.sv $(FORMAL_BUILD)/base/mutant.txt | grep -c '^>')" = 2
	$(UNGATE) $(FORMAL_BUILD)/base/mutant.txt > $(FORMAL_BUILD)/base/fold_scoreboard_mutant.sv
	sed -e 's/^module fold_scoreboard/module fold_scoreboard_mutant/' -e "$(BASE_RESET_ONE)" \
	    rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/base/reset_one.txt
	test "$$(diff rtl/fold_scoreboard.sv $(FORMAL_BUILD)/base/reset_one.txt | grep -c '^>')" = 2
	$(UNGATE) $(FORMAL_BUILD)/base/reset_one.txt > $(FORMAL_BUILD)/base/fold_scoreboard_reset_one.sv
	cp rtl/fold_pkg.sv tests/formal/scoreboard_base_miter.sv tests/formal/scoreboard_base_miter.sby \
	    $(FORMAL_BUILD)/base/
	$(UNGATE) rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/base/fold_scoreboard.sv
	cd $(FORMAL_BUILD)/base && MAKEFLAGS= sby -j 3 -f scoreboard_base_miter.sby

# mutant 94 as a miter under the rules of the dispatcher, the lanes, the reorder buffer
# and the return path, with the task without the lane rule that must fail; about
# fifteen minutes on three processes
formal-transfer:
	@mkdir -p $(FORMAL_BUILD)/transfer
	sed -e 's/^module fold_scoreboard/module fold_scoreboard_mutant/' -e "$(TRANSFER_MUTATION)" \
	    rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/transfer/mutant.txt
	test "$$(diff rtl/fold_scoreboard.sv $(FORMAL_BUILD)/transfer/mutant.txt | grep -c '^>')" = 2
	$(UNGATE) $(FORMAL_BUILD)/transfer/mutant.txt > $(FORMAL_BUILD)/transfer/fold_scoreboard_mutant.sv
	cp rtl/fold_pkg.sv tests/formal/load_end_watch.sv tests/formal/scoreboard_states_miter.sv \
	    tests/formal/scoreboard_states_miter.sby $(FORMAL_BUILD)/transfer/
	$(UNGATE) rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/transfer/fold_scoreboard.sv
	cd $(FORMAL_BUILD)/transfer && MAKEFLAGS= sby -j 3 -f scoreboard_states_miter.sby

# mutant 24 as the same miter; its difference lies too deep for the failing task, which
# runs with mutant 94 above; about ten minutes on three processes
formal-loading:
	@mkdir -p $(FORMAL_BUILD)/loading
	sed -e 's/^module fold_scoreboard/module fold_scoreboard_mutant/' -e "$(LOADING_MUTATION)" \
	    rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/loading/mutant.txt
	test "$$(diff rtl/fold_scoreboard.sv $(FORMAL_BUILD)/loading/mutant.txt | grep -c '^>')" = 2
	$(UNGATE) $(FORMAL_BUILD)/loading/mutant.txt > $(FORMAL_BUILD)/loading/fold_scoreboard_mutant.sv
	cp rtl/fold_pkg.sv tests/formal/load_end_watch.sv tests/formal/scoreboard_states_miter.sv \
	    tests/formal/scoreboard_states_miter.sby $(FORMAL_BUILD)/loading/
	$(UNGATE) rtl/fold_scoreboard.sv > $(FORMAL_BUILD)/loading/fold_scoreboard.sv
	cd $(FORMAL_BUILD)/loading && MAKEFLAGS= sby -j 3 -f scoreboard_states_miter.sby $(STATES_PARTS)

# the fresh rule on the block with every unit but the return path cut, with two tasks
# that must fail; the take part stops undecided after fifteen minutes
FRESH_FILES = fold_pkg fold_engine clock_mux reset_sync sync_cell return_ingress return_write return_dispatch \
              cdc_ram_128x64 fold_scoreboard decode_lane reorder_buffer egress host_ingress host_write \
              host_parser lane_syndrome clock_gate sram_128x64 sram_256x128

formal-fresh:
	@mkdir -p $(FORMAL_BUILD)/fresh
	cp $(FRESH_FILES:%=rtl/%.sv) macros/*.sv tests/formal/fresh_query.sv tests/formal/fresh_query.sby \
	    $(FORMAL_BUILD)/fresh/
	cd $(FORMAL_BUILD)/fresh && MAKEFLAGS= sby -j 3 -f fresh_query.sby
