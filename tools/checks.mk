CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 3
EQCHECK_WALL_S ?= 1800
KIT_VERILOG ?= $(KIT_DIR)/sky130_fd_sc_hd/verilog

# gate-level simulation in four states from X, with the kit's functional models and no timing
GATE_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= -nospecify --timescale 1ns/1ps \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	$(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/sram_models.sv

# the netlist of the last layout stage that wrote one, and the chain list
LAYOUT_STAGES ?= final route grt cts stitch
FINAL_NETLIST ?= $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(BUILD)/$(stage)/$(stage).v $(BUILD)/$(stage)/*.v)))
SCAN_CHAINS ?= $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(BUILD)/$(stage)/chains.txt)))

# planted faults of the self-tests
SCAN_BREAK_CHAIN ?= 0
XPROP_TIE_INSTANCE ?= u_axis_in.count[0]
XPROP_TIE_PIN ?= RESET_B

.PHONY: check-scan check-scan-selftest check-xprop check-xprop-selftest equiv-synth equiv-final equiv-eco \
	equiv-spares-selftest

define need_layout
	@test -n "$(FINAL_NETLIST)" -a -n "$(SCAN_CHAINS)" || { \
		echo "$@: no stitched netlist and chain list in the layout stages ($(LAYOUT_STAGES)) under $(BUILD)"; exit 1; }
endef

# scan shift
check-scan:
	$(need_layout)
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift_sim.py harness --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--out $(CHECKS_DIR)/scan/scan_shift_tb.sv
	@start=$$(date +%s); \
	$(GATE_SIM) $(FINAL_NETLIST) $(CHECKS_DIR)/scan/scan_shift_tb.sv --top scan_shift_tb \
		> $(CHECKS_DIR)/scan/sim.log 2>&1; \
	status=$$?; grep -E '^SCAN|FATAL|ERROR|[Ee]rror:' $(CHECKS_DIR)/scan/sim.log; \
	echo "check-scan: $(FINAL_NETLIST), exit $$status after $$(( $$(date +%s) - start )) s"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECKS_DIR)/scan/sim.log

check-scan-selftest:
	$(need_layout)
	@mkdir -p $(CHECKS_DIR)/scan_selftest
	python3 scripts/scan_shift_sim.py break --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
		--chain $(SCAN_BREAK_CHAIN) --out $(CHECKS_DIR)/scan_selftest/broken.v
	python3 scripts/scan_shift_sim.py harness --netlist $(CHECKS_DIR)/scan_selftest/broken.v --chains $(SCAN_CHAINS) \
		--out $(CHECKS_DIR)/scan_selftest/scan_shift_tb.sv
	@$(GATE_SIM) $(CHECKS_DIR)/scan_selftest/broken.v $(CHECKS_DIR)/scan_selftest/scan_shift_tb.sv --top scan_shift_tb \
		> $(CHECKS_DIR)/scan_selftest/sim.log 2>&1; \
	status=$$?; grep -E '^SCAN|FATAL' $(CHECKS_DIR)/scan_selftest/sim.log; \
	if [ $$status -eq 0 ]; then echo "selftest: the scan check passed a broken chain"; exit 1; fi; \
	grep -q '^SCAN chain $(SCAN_BREAK_CHAIN): .*: FAIL$$' $(CHECKS_DIR)/scan_selftest/sim.log \
		|| { echo "selftest: the scan check failed, but not on chain $(SCAN_BREAK_CHAIN)"; exit 1; }; \
	echo "selftest: the scan check failed on the broken chain"

# four-state reset
XPROP_NETLISTS = $(SYNTH_NETLIST) $(FINAL_NETLIST)

check-xprop: $(SYNTH_NETLIST)
	@failed=0; \
	for netlist in $(XPROP_NETLISTS); do \
		folder=$(CHECKS_DIR)/xprop_$$(basename $$(dirname $$netlist)); mkdir -p $$folder; \
		start=$$(date +%s); \
		$(GATE_SIM) $$netlist scripts/xprop_sim.sv --top xprop_tb > $$folder/sim.log 2>&1; \
		status=$$?; grep -E '^XPROP|FATAL|ERROR|[Ee]rror:' $$folder/sim.log; \
		echo "check-xprop: $$netlist, exit $$status after $$(( $$(date +%s) - start )) s"; \
		if [ $$status -ne 0 ] || ! grep -q '^XPROP PASS' $$folder/sim.log; then failed=1; fi; \
	done; \
	$(if $(FINAL_NETLIST),,echo "check-xprop: no layout netlist yet, only the synthesized one was simulated";) \
	exit $$failed

check-xprop-selftest: $(SYNTH_NETLIST)
	@mkdir -p $(CHECKS_DIR)/xprop_selftest
	python3 scripts/xprop_sim.py --netlist $(SYNTH_NETLIST) --instance '$(XPROP_TIE_INSTANCE)' --pin $(XPROP_TIE_PIN) \
		--value 1 --out $(CHECKS_DIR)/xprop_selftest/broken.v
	@$(GATE_SIM) $(CHECKS_DIR)/xprop_selftest/broken.v scripts/xprop_sim.sv --top xprop_tb \
		> $(CHECKS_DIR)/xprop_selftest/sim.log 2>&1; \
	status=$$?; grep -E '^XPROP|FATAL' $(CHECKS_DIR)/xprop_selftest/sim.log; \
	if [ $$status -eq 0 ]; then echo "selftest: the four-state check passed a flop without reset"; exit 1; fi; \
	grep -q 'unknown output samples after reset' $(CHECKS_DIR)/xprop_selftest/sim.log \
		|| { echo "selftest: the four-state check failed, but found no unknown output"; exit 1; }; \
	echo "selftest: the four-state check failed on the flop without reset"

# equivalence with the RTL
EQCHECK_OPTIONS = --liberty $(SYNTH_LIBERTY) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) \
	--threads $(CHECK_THREADS) --wall-s $(EQCHECK_WALL_S)

equiv-synth: $(SYNTH_NETLIST)
	python3 tools/eqcheck.py --netlist $(SYNTH_NETLIST) --work $(CHECKS_DIR)/eqcheck_synth $(EQCHECK_OPTIONS)

equiv-final:
	$(need_layout)
	python3 tools/eqcheck.py --scan --spares --netlist $(FINAL_NETLIST) --work $(CHECKS_DIR)/eqcheck_final $(EQCHECK_OPTIONS)

# the end-of-utterance revision's routed netlist against its patched RTL
equiv-eco: $(ECO_BUILD)/design.json
	test -f $(ECO_BUILD)/final/final.v || { echo "no routed netlist of the revision: run make eco-layout"; exit 1; }
	python3 tools/eqcheck.py --scan --spares --design $(ECO_BUILD)/design.json --netlist $(ECO_BUILD)/final/final.v \
		--registers $(ECO_BUILD)/route/registers.txt --work $(CHECKS_DIR)/eqcheck_eco $(EQCHECK_OPTIONS)

# The proof by function must not pass the base revision's routed netlist
# against the revision's patched RTL, which differ. It takes about a quarter
# of an hour, and ends without a proof rather than with a trace.
equiv-spares-selftest: $(ECO_BUILD)/design.json
	$(need_layout)
	@python3 tools/eqcheck.py --scan --spares --design $(ECO_BUILD)/design.json --netlist $(FINAL_NETLIST) \
		--work $(CHECKS_DIR)/eqcheck_selftest $(EQCHECK_OPTIONS) > $(CHECKS_DIR)/eqcheck_selftest.log 2>&1; \
	status=$$?; grep -h 'Verdict' $(CHECKS_DIR)/eqcheck_selftest.log; \
	if [ $$status -eq 0 ]; then echo "selftest: the proof passed the base netlist against the revision's RTL"; exit 1; fi; \
	echo "selftest: the proof did not pass the base netlist against the revision's RTL"
