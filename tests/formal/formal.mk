FORMAL_BUILD ?= build/formal
DISPATCH_MUTATION ?= s/recent_lane <= '0;/recent_lane <= 4'b0100;/

.PHONY: formal formal-dispatch

formal: formal-dispatch

# the mutant copy is made from the current source, and the edit must hit exactly one line.
# sby parses MAKEFLAGS, where a quoted mutation given on the command line breaks it.
formal-dispatch:
	@mkdir -p $(FORMAL_BUILD)/dispatch
	sed -e 's/^module return_dispatch/module return_dispatch_mutant/' -e "$(DISPATCH_MUTATION)" \
	    rtl/return_dispatch.sv > $(FORMAL_BUILD)/dispatch/return_dispatch_mutant.sv
	test "$$(diff rtl/return_dispatch.sv $(FORMAL_BUILD)/dispatch/return_dispatch_mutant.sv | grep -c '^>')" = 2
	cp rtl/return_dispatch.sv tests/formal/dispatch_reset_lane.sv tests/formal/dispatch_reset_lane.sby \
	    $(FORMAL_BUILD)/dispatch/
	cd $(FORMAL_BUILD)/dispatch && MAKEFLAGS= sby -f dispatch_reset_lane.sby
