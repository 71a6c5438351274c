# Release 1.3 is release 1.2 with the fold spacing added by a functional ECO.
# The patches apply to a copy of the sources under ECO_BUILD, never in place,
# so that the flow still rebuilds release 1.2's database from rtl/.
ECO_BUILD ?= build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SYNTH_BUILD := $(ECO_BUILD)/synth
ECO_CONFIG := signoff/fold_engine_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv macros/*.sv tests/control/* tests/lane/* tests/cases/*))
ECO_RTL_FILES := $(patsubst %,$(ECO_SRC)/%,$(RTL_FILES))

.PHONY: eco-src eco-synth eco-test eco-bench

# patched copy of the sources
eco-src: $(ECO_SRC)/applied

$(ECO_BUILD)/src.hash: FORCE
	$(call content_hash,$(ECO_COPIED) $(ECO_PATCHES),)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    test -s $$patch || continue; \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# synthesis of the patched copy, with release 1.2's script and settings
eco-synth: $(ECO_SYNTH_BUILD)/fold_engine.v

$(ECO_SYNTH_BUILD)/synth.hash: FORCE $(ECO_SRC)/applied
	$(call content_hash,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl,$(THREADS) $(NUM_LANES))

$(ECO_SYNTH_BUILD)/fold_engine.v: $(ECO_SYNTH_BUILD)/synth.hash
	@mkdir -p $(ECO_SYNTH_BUILD)
	$(SYNTH_RUN) $(ECO_SYNTH_BUILD) $(THREADS) $(NUM_LANES) constraints/func.sdc $(ECO_RTL_FILES) \
	    > $(ECO_SYNTH_BUILD)/synth.log 2>&1

# unit tests of the changed units on the patched copy
eco-test: $(ECO_SRC)/applied
	CONTROL_BUILD=$(abspath $(ECO_BUILD)/control) sh $(ECO_SRC)/tests/control/run.sh tb_egress tb_control

# sign-off's lock, design and bench checks of the patched sources
eco-bench: $(ECO_SRC)/applied
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_bench
