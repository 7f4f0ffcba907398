# patched copy of the RTL
ECO_BUILD ?= build/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCH ?= eco/rtl.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_THREADS ?= 2

ECO_TESTS ?= smoke interleave backpressure stall bias workload eco_base reset_core reset_both reset_sweep regs midpass

ECO_BENCH_DIR := $(ECO_BUILD)/tb
ECO_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ECO_BENCH_FILES := tb/sram_models.sv tb/blstm_enc_tb.sv

.PHONY: eco-rtl eco-bench eco-synth eco-layout eco-handoff eco-check-scan eco

eco: eco-bench eco-layout eco-handoff $(ECO_BUILD)/design.json

# synthesis of the patched copy with the base revision's script and constraints
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
# the revision's design description, for the equivalence check and the sign-off
$(ECO_BUILD)/design.json: design.json eco/design.py $(ECO_BUILD)/rtl.applied
	python3 eco/design.py design.json $(ECO_RTL_DIR) $@

eco-synth: $(ECO_BUILD)/rtl.applied
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_RTL="$(ECO_RTL)"

# The patch as the placed base would take it, which names the base cells that
# the revision will load, so that the base flow can give them drive. It is
# made again on every run and changes the stitch stage only with its content.
$(BUILD)/taps/netlist/target.v: eco-synth flow/eco_taps.tcl flow/scan_twins.tcl flow/settings.tcl $(SRAM_LEFS)
	@mkdir -p $(@D)
	ECO_SYNTH=$(ECO_SYNTH_DIR)/synth.v $(PNR) -exit flow/eco_taps.tcl > $(@D)/eco_taps.log 2>&1 \
		|| { tail -n 20 $(@D)/eco_taps.log; exit 1; }

$(BUILD)/taps/patch/patch.txt: $(BUILD)/place/place.odb $(BUILD)/taps/netlist/target.v flow/eco_patch.tcl flow/settings.tcl
	@mkdir -p $(@D)
	ECO_DIR=$(BUILD)/taps ECO_BASE_DB=$(BUILD)/place/place.odb $(PNR) -exit flow/eco_patch.tcl > $(@D)/eco_patch.log 2>&1 \
		|| { tail -n 20 $(@D)/eco_patch.log; exit 1; }
	@grep -h '^patch:' $(@D)/eco_patch.log

# the revision's netlist with the base scan chains, then the script on the routed base database
# The synthesis runs in a make of its own, since its netlist rule belongs to the tool's include.
eco-layout: eco-synth
	$(MAKE) --no-print-directory $(ECO_BUILD)/final/final.gds $(ECO_SYNTH_DIR)/synth_spares.v \
		$(foreach corner,$(TIMING_CORNERS),$(ECO_BUILD)/final/timing_func_$(corner).log $(ECO_BUILD)/final/timing_shift_$(corner).log)

$(ECO_BUILD)/netlist/target.v: $(ECO_SYNTH_DIR)/synth.v $(BUILD)/stitch/chains.txt flow/eco_netlist.tcl \
		flow/scan_twins.tcl flow/settings.tcl
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_BUILD) $(PNR) -exit flow/eco_netlist.tcl > $(@D)/eco_netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/eco_netlist.log; exit 1; }

# the patch by signal: what the revision's netlist changes in the routed base
$(ECO_BUILD)/patch/patch.txt: $(BUILD)/final/final.odb $(ECO_BUILD)/netlist/target.v flow/eco_patch.tcl flow/settings.tcl
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_BUILD) $(PNR) -exit flow/eco_patch.tcl > $(@D)/eco_patch.log 2>&1 \
		|| { tail -n 20 $(@D)/eco_patch.log; exit 1; }
	@grep -h '^patch:' $(@D)/eco_patch.log

# the patch's new logic mapped onto the spare types, then as edits on spares
ECO_SPARE_TYPES := inv_1 nand2_1 nor2_1 nand3_1 nor3_1 a21oi_1 o21ai_1 a22oi_1 o22ai_1 xor2_1 xnor2_1 mux2_1 buf_4
# about a fifth of the clock, which the patch's cones fit at the slow corner
ECO_PATCH_PERIOD := 2.0
ECO_LIBERTY := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# the base's arrival and required times at the patch's edges
$(ECO_BUILD)/patch/times.txt: $(ECO_BUILD)/patch/patch.txt $(BUILD)/final/final.odb $(BUILD)/final/final_ss_100C_1v60.spef \
		flow/eco_times.tcl $(TIMING_INPUTS)
	ECO_DIR=$(ECO_BUILD) $(PNR) -exit flow/eco_times.tcl > $(@D)/eco_times.log 2>&1 \
		|| { tail -n 20 $(@D)/eco_times.log; exit 1; }

$(ECO_BUILD)/map/patch.v $(ECO_BUILD)/map/patch.sdc: $(ECO_BUILD)/patch/patch.txt $(ECO_BUILD)/patch/times.txt flow/eco_map.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_map.py module $< $(ECO_LIBERTY) $(@D)/patch.v $(@D)/ports.json \
		$(ECO_BUILD)/patch/times.txt $(@D)/patch.sdc

$(ECO_BUILD)/map/mapped.v: $(ECO_BUILD)/map/patch.v $(ECO_BUILD)/map/patch.sdc tools/spare_map.tcl
	$(call spare_map,$<,$@,$(ECO_BUILD)/map/patch.sdc)

$(ECO_BUILD)/map/edits.txt: $(ECO_BUILD)/map/mapped.v $(ECO_BUILD)/patch/patch.txt flow/eco_map.py
	$(PYTHON_EXE) flow/eco_map.py edits $(ECO_BUILD)/patch/patch.txt $(@D)/ports.json $< $(ECO_LIBERTY) $@
	@cat $(@D)/edits_need.txt

# the revision on spares, in the metal and via layers of the routed base
$(ECO_BUILD)/route/route.odb: $(BUILD)/final/final.odb $(ECO_BUILD)/map/edits.txt flow/eco.tcl flow/detail_steps.tcl \
		$(TIMING_INPUTS) tools/pnr_hooks.tcl
	@mkdir -p $(@D)
	ECO_DIR=$(ECO_BUILD) $(PNR) -exit flow/eco.tcl > $(@D)/eco.log 2>&1 \
		|| { tail -n 20 $(@D)/eco.log; exit 1; }
	@cat $(@D)/spares_used.txt | wc -l

# The synthesized revision with each new register named after the spare flop
# that holds it, for the sign-off's comparison, which pairs registers by name.
$(ECO_SYNTH_DIR)/synth_spares.v: $(ECO_SYNTH_DIR)/synth.v $(ECO_BUILD)/route/route.odb eco/spare_names.py
	python3 eco/spare_names.py $< $(ECO_BUILD)/route/registers.txt $@

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/route/route.odb flow/final.tcl $(TIMING_INPUTS)
	@mkdir -p $(@D)
	BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(VIEWS) $(PNR) -exit flow/final.tcl > $(@D)/final.log 2>&1 \
		|| { tail -n 20 $(@D)/final.log; exit 1; }

$(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final.v: $(ECO_BUILD)/final/final.odb ;

$(eval $(call final_timing,$(ECO_BUILD)))

$(ECO_BUILD)/final/final.gds: $(ECO_BUILD)/final/final.def flow/stream.py $(KIT_LEFS) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_EXE) flow/stream.py $< $@.new $(STREAM_TECH) "$(KIT_LEFS) $(SRAM_LEFS)" "$(CELL_GDS) $(SRAM_GDS)" \
		> $(ECO_BUILD)/final/stream.log 2>&1 || { tail -n 20 $(ECO_BUILD)/final/stream.log; exit 1; }
	mv $@.new $@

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

# hand-off views of the revision, each corner's timing model from a session of its own
ECO_HANDOFF := $(ECO_BUILD)/handoff
ECO_VIEWS := $(addprefix $(ECO_HANDOFF)/$(DESIGN),.gds .lef .v _notch.tcl) $(ECO_HANDOFF)/overlap.lef \
	$(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(corner).lib $(ECO_HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(ECO_HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))

eco-handoff: eco-layout
	$(MAKE) --no-print-directory $(ECO_VIEWS)

$(ECO_HANDOFF)/$(DESIGN).lef: $(ECO_BUILD)/final/final.def flow/lef_view.tcl flow/settings.tcl flow/overlap.lef
	@mkdir -p $(ECO_BUILD)/view_runs
	BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(VIEWS) $(PNR) -exit flow/lef_view.tcl > $(ECO_BUILD)/view_runs/lef.log 2>&1 \
		|| { tail -n 30 $(ECO_BUILD)/view_runs/lef.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN)_%.lib: $(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final_%.spef flow/timing_view.tcl \
		flow/settings.tcl $(FUNC_SDC)
	@mkdir -p $(ECO_BUILD)/view_runs
	BUILD_DIR=$(ECO_BUILD) VIEWS_DIR=$(VIEWS) VIEW_CORNER=$* $(PNR) -exit flow/timing_view.tcl \
		> $(ECO_BUILD)/view_runs/$*.log 2>&1 || { tail -n 30 $(ECO_BUILD)/view_runs/$*.log; exit 1; }

$(ECO_HANDOFF)/$(DESIGN)_%.spef: $(ECO_HANDOFF)/$(DESIGN)_%.lib ;

$(ECO_HANDOFF)/$(DESIGN).gds: $(ECO_BUILD)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN).v: $(ECO_BUILD)/final/final.v
	@mkdir -p $(@D)
	cp $< $@

$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_view,$(ECO_BUILD),$(ECO_HANDOFF),$(mode),$(corner),\
	$(ECO_BUILD)/final/final.def $(ECO_BUILD)/final/final_$(corner).spef $(SDC_VIEW_INPUTS) \
	$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib))))

$(ECO_HANDOFF)/overlap.lef: flow/overlap.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/$(DESIGN)_notch.tcl: flow/open_notch.tcl
	@mkdir -p $(@D)
	cp $< $@

# scan shift simulation of the revision's routed netlist through the base
# chains, which the revision keeps, with its new registers on spare flops
eco-check-scan:
	test -f $(ECO_BUILD)/final/final.v || { echo "no routed netlist of the revision: run make eco-layout"; exit 1; }
	$(MAKE) --no-print-directory check-scan FINAL_NETLIST=$(ECO_BUILD)/final/final.v \
		SCAN_CHAINS=$(BUILD)/stitch/chains.txt CHECKS_DIR=$(ECO_BUILD)/checks

# worst paths of the revision on its final extraction
# The routed revision is read as it stands, since its rules would redo the
# revision on the base database whenever a flow script is newer.
ECO_TIMING_SPEF ?= $(ECO_BUILD)/final/final_%.spef

# the revision's delivered constraints against its own
.PHONY: eco-check-sdc
eco-check-sdc:
	test -f $(ECO_BUILD)/final/final.def || { echo "no routed revision: run make eco-layout"; exit 1; }
	$(MAKE) --no-print-directory check-sdc SDC_CHECK_BUILD=$(ECO_BUILD)

.PHONY: eco-timing-paths
eco-timing-paths:
	test -f $(ECO_BUILD)/final/final.odb || { echo "no routed revision: run make eco-layout"; exit 1; }
	$(call worst_paths,$(ECO_BUILD)/final/final.odb,$(ECO_TIMING_SPEF),$(ECO_BUILD)/final/worst_paths.txt)

# The revision script must stop, naming what it lacks, when the spares in
# reach cannot cover a patch. The bad patch asks for ten copies of each new
# register of the revision.
ECO_SELFTEST := $(ECO_BUILD)/spares_selftest
.PHONY: eco-spares-selftest
eco-spares-selftest: $(ECO_BUILD)/map/edits.txt $(BUILD)/final/final.odb
	@mkdir -p $(ECO_SELFTEST)
	@awk '$$1 == "flop" { for (copy = 0; copy < 10; copy++) { line = $$0; sub(/^flop [^ ]+/, "flop extra_" copy "_" NR, line); print line } } \
		{ print }' $< > $(ECO_SELFTEST)/edits.txt
	@ECO_DIR=$(ECO_SELFTEST) ECO_EDITS=$(ECO_SELFTEST)/edits.txt $(PNR) -exit flow/eco.tcl > $(ECO_SELFTEST)/eco.log 2>&1; \
	status=$$?; grep -h -A20 'cannot cover' $(ECO_SELFTEST)/eco.log | grep -v '^\[' | head -n 8; \
	if [ $$status -eq 0 ]; then echo "selftest: the revision script passed a patch that the spares cannot cover"; exit 1; fi; \
	grep -q 'cannot cover' $(ECO_SELFTEST)/eco.log || { echo "selftest: the script failed for another reason"; tail -n 5 $(ECO_SELFTEST)/eco.log; exit 1; }; \
	echo "selftest: the revision script stopped on a patch with more registers than the spares in reach"
