# patched copy of the RTL
ECO_BUILD ?= build/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCH ?= eco/rtl.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_THREADS ?= 2

# workload is left out, since the testbench takes its pass timing and throughput figure in the base revision only
ECO_TESTS ?= smoke interleave backpressure stall bias eco_base reset_core reset_both reset_sweep regs midpass

ECO_BENCH_DIR := $(ECO_BUILD)/tb
ECO_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO_BENCH_FILES := tb/sram_models.sv tb/blstm_enc_tb.sv

.PHONY: eco-rtl eco-bench

eco-rtl: $(ECO_BUILD)/rtl.applied

# the copy is patched in a scratch folder and moved into place only when every hunk applies without fuzz
$(ECO_BUILD)/rtl.applied: $(ECO_PATCH) $(wildcard rtl/*.sv)
	rm -rf $(ECO_RTL_DIR) $(ECO_BUILD)/patching $@
	mkdir -p $(ECO_BUILD)/patching
	cp -r rtl $(ECO_BUILD)/patching/rtl
	patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $(ECO_BUILD)/patching < $(ECO_PATCH)
	mv $(ECO_BUILD)/patching/rtl $(ECO_RTL_DIR)
	rm -rf $(ECO_BUILD)/patching
	touch $@

$(ECO_BENCH_DIR)/bench: $(ECO_BUILD)/rtl.applied $(ECO_BENCH_FILES)
	rm -rf $(ECO_BENCH_DIR)
	verilator --binary --timing -j $(ECO_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
		--top-module blstm_enc_tb --Mdir $(ECO_BENCH_DIR) -o bench \
		-v $(ECO_CELLS)/primitives.v -v $(ECO_CELLS)/sky130_fd_sc_hd.v $(ECO_RTL) $(ECO_BENCH_FILES) \
		> $(ECO_BUILD)/bench_build.log 2>&1 || { tail -n 20 $(ECO_BUILD)/bench_build.log; exit 1; }

# every run compares with expect_eco.hex, and a run without BENCH PASS fails the target
eco-bench: $(ECO_BENCH_DIR)/bench
	@mkdir -p $(ECO_BUILD)/runs
	@failed=0; \
	for test in $(ECO_TESTS); do \
		$(ECO_BENCH_DIR)/bench +test=$$test +revision=eco > $(ECO_BUILD)/runs/$$test.log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(ECO_BUILD)/runs/$$test.log \
				&& ! grep -q '^BENCH FAIL' $(ECO_BUILD)/runs/$$test.log; then \
			echo "eco-bench $$test: pass"; \
		else \
			echo "eco-bench $$test: FAIL"; grep -h '^BENCH FAIL' $(ECO_BUILD)/runs/$$test.log; failed=1; \
		fi; \
	done; \
	exit $$failed
