# reset races: the bench's reset_race run, built with RESET_RACE, on the RTL of both revisions
RACE_DIR := build/race
RACE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RACE_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RACE_BENCH_FILES := tb/sram_models.sv tb/blstm_enc_tb.sv
RACE_THREADS ?= 2

.PHONY: check-reset-race check-reset-race-selftest

# $(1) folder, $(2) RTL files
define race_bench
	rm -rf $(1)
	verilator --binary --timing -j $(RACE_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		-DRESET_RACE --top-module blstm_enc_tb --Mdir $(1) -o bench \
		-v $(RACE_CELLS)/primitives.v -v $(RACE_CELLS)/sky130_fd_sc_hd.v $(2) $(RACE_BENCH_FILES) \
		> $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }
endef

check-reset-race: $(ECO_BUILD)/rtl.applied
	@mkdir -p $(RACE_DIR)
	$(call race_bench,$(RACE_DIR)/base,$(RACE_FILES))
	$(call race_bench,$(RACE_DIR)/eco,$(ECO_RTL))
	@failed=0; \
	for revision in base eco; do \
		$(RACE_DIR)/$$revision/bench +test=reset_race +revision=$$revision > $(RACE_DIR)/$$revision.run.log 2>&1; \
		if grep -q '^BENCH PASS' $(RACE_DIR)/$$revision.run.log && ! grep -q '^BENCH FAIL' $(RACE_DIR)/$$revision.run.log; then \
			echo "check-reset-race $$revision: pass"; \
		else \
			echo "check-reset-race $$revision: FAIL"; grep -h '^BENCH FAIL' $(RACE_DIR)/$$revision.run.log; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each case must fail on a copy of the RTL that clears the memory requests, the state save and zeroing with the
# core reset itself, and lets the core reset clear the port's view of the core at once.
RACE_PLANTED := $(RACE_DIR)/planted
check-reset-race-selftest:
	rm -rf $(RACE_PLANTED)
	mkdir -p $(RACE_PLANTED)
	cp rtl/*.sv $(RACE_PLANTED)/
	sed -i 's/negedge memory_rst_n/negedge core_rst_n/; s/!memory_rst_n/!core_rst_n/' $(RACE_PLANTED)/reg_if.sv
	sed -i 's/negedge memory_rst_n/negedge rst_n/; s/!memory_rst_n/!rst_n/' $(RACE_PLANTED)/param_ctrl.sv
	sed -i '/u_sync_core_up/,/);/ s/\.rst_n (reg_rst_n)/.rst_n (reg_rst_n \&\& core_rst_n)/' $(RACE_PLANTED)/reg_if.sv
	$(call race_bench,$(RACE_PLANTED)/bench,$(patsubst rtl/%,$(RACE_PLANTED)/%,$(RACE_FILES)))
	@failed=0; \
	for case in port save bank; do \
		$(RACE_PLANTED)/bench/bench +test=reset_race +race=$$case > $(RACE_PLANTED)/$$case.log 2>&1; \
		if grep -q '^BENCH FAIL' $(RACE_PLANTED)/$$case.log; then \
			echo "selftest $$case: $$(grep -h '^BENCH FAIL' $(RACE_PLANTED)/$$case.log)"; \
		else \
			echo "selftest $$case: the planted race was not caught"; failed=1; \
		fi; \
	done; \
	exit $$failed
