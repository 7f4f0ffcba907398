SHELL := /bin/bash

include tools/tools.mk

DESIGN := blstm_enc
BUILD := build/$(DESIGN)
VIEWS := $(BUILD)/views
THREADS ?= 8
PYTHON_EXE ?= python3
KLAYOUT ?= klayout
export BUILD_DIR := $(BUILD)
export NETLIST := $(SYNTH_NETLIST)
export THREADS
export OPENROAD

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
KIT_LEFS := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SLOW_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CELL_GDS := $(KIT_DIR)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT_DIR)/sky130_sram_macros/gds/$(sram).gds)
STREAM_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FUNC_SDC := constraints/$(DESIGN)_func.sdc
TIMING_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.tcl $(KIT_LEFS) $(SRAM_LEFS)
SCAN_SWAP_INPUTS := $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl flow/settings.tcl flow/scan_twins.tcl
PDN_INPUTS := $(BUILD)/scan_swap/scan_swap.odb flow/pdn.tcl flow/settings.tcl
PLACE_INPUTS := $(BUILD)/pdn/pdn.odb flow/place.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl \
	$(SLOW_LIB) $(SRAM_LIBS)
PICTURE_INPUTS := $(BUILD)/place/place.def flow/picture.py $(KIT_LEFS) $(SRAM_LEFS)
TIMING_INPUTS := flow/settings.tcl flow/timing.tcl $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl \
	$(SLOW_LIB) $(FAST_LIB) $(SRAM_LIBS) $(RC_RULES)
STITCH_INPUTS := $(BUILD)/place/place.odb $(BUILD)/taps/patch/patch.txt flow/stitch.tcl flow/spares.tcl flow/settings.tcl \
	$(FUNC_SDC) /opt/signoff/sdc.tcl \
	$(SLOW_LIB) $(SRAM_LIBS)
CTS_INPUTS := $(BUILD)/stitch/stitch.odb flow/cts.tcl $(TIMING_INPUTS)
GRT_INPUTS := $(BUILD)/cts/cts.odb flow/grt.tcl flow/clock_balance.tcl $(TIMING_INPUTS)
ROUTE_INPUTS := $(BUILD)/grt/grt.odb $(BUILD)/grt/congestion.txt flow/route.tcl flow/antenna_check.tcl flow/detail_steps.tcl $(TIMING_INPUTS) tools/pnr_hooks.tcl
FINAL_INPUTS := $(BUILD)/route/route.odb flow/final.tcl $(TIMING_INPUTS)

.DEFAULT_GOAL := all
.PHONY: all floorplan scan_swap pdn place stitch cts grt route final picture views check-floorplan \
	check-floorplan-selftest check-abstract check-abstract-selftest clock-report

all: final views check-floorplan eco

views: $(SRAM_LEFS) $(SRAM_LIBS)
floorplan: $(BUILD)/floorplan/floorplan.odb
scan_swap: $(BUILD)/scan_swap/scan_swap.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb $(BUILD)/place/layout.png
stitch: $(BUILD)/stitch/stitch.odb
cts: $(BUILD)/cts/cts.odb $(BUILD)/cts/clock_report.txt
grt: $(BUILD)/grt/congestion.txt
route: $(BUILD)/route/route.odb $(BUILD)/route/congestion.txt
final: $(BUILD)/final/final.gds $(BUILD)/final/layout.png $(BUILD)/final/clock_report.txt \
	$(foreach corner,$(TIMING_CORNERS),$(BUILD)/final/timing_func_$(corner).log $(BUILD)/final/timing_shift_$(corner).log)
picture: $(BUILD)/place/layout.png $(BUILD)/final/layout.png
clock-report: $(BUILD)/final/clock_report.txt

# run-time SRAM views
$(VIEWS)/%.lef: $(KIT_DIR)/sky130_sram_macros/lef/%.lef flow/sram_view.tcl
	@mkdir -p $(@D)
	tclsh flow/sram_view.tcl $< $@

# The 0.04 ns slew limit on address and mask pins, which no cell meets, becomes
# 0.5 ns. Their nets run beside the macros through the narrow strips, where
# the extracted slew came out up to 0.34 ns above the flow's estimate, so the
# flow repairs them well inside the 0.75 ns of the constraints.
$(VIEWS)/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed 's/\(max_transition *: *\)0\.04 *;/\10.5;/' $< > $@

# layout stages
# A stage runs again only when the content of one of its inputs changes, as
# the stamp is rewritten only then.
define stage
$(BUILD)/$(1)/inputs.sha256: $(2) always
	@mkdir -p $$(@D)
	@{ $(PNR) -version && sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(PNR) -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
endef

$(eval $(call stage,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage,scan_swap,$(SCAN_SWAP_INPUTS)))
$(eval $(call stage,pdn,$(PDN_INPUTS)))
$(eval $(call stage,place,$(PLACE_INPUTS)))
$(eval $(call stage,stitch,$(STITCH_INPUTS)))
$(eval $(call stage,cts,$(CTS_INPUTS)))
$(eval $(call stage,grt,$(GRT_INPUTS)))
$(eval $(call stage,route,$(ROUTE_INPUTS)))
$(eval $(call stage,final,$(FINAL_INPUTS)))

$(BUILD)/place/place.def: $(BUILD)/place/place.odb ;
$(BUILD)/stitch/chains.txt $(BUILD)/stitch/stitch.v: $(BUILD)/stitch/stitch.odb ;
$(BUILD)/final/final.def $(BUILD)/final/final.v: $(BUILD)/final/final.odb ;

# parasitics and timing of the final layout
# The layout tool's own extraction read up to 0.19 ns less setup slack than
# the sign-off, so each corner is extracted by the open extractor that the
# sign-off runs, with the kit's rules for that corner, and timed in a session
# of its own.
RC_CORNER_RULES := $(foreach model,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(model).calibre)

define final_timing
.PRECIOUS: $(1)/final/final_%.spef
$(1)/final/final_%.spef: $(1)/final/final.def flow/extract.tcl flow/settings.tcl $(KIT_LEFS) $(SRAM_LEFS) $(RC_CORNER_RULES)
	@test -n "$(OPENROAD)" || { echo "tools/tools.mk sets no OPENROAD for the extraction"; exit 1; }
	BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS) EXTRACT_CORNER=$$* $(OPENROAD) -no_splash -exit flow/extract.tcl \
		> $(1)/final/extract_$$*.log 2>&1 || { tail -n 20 $(1)/final/extract_$$*.log; exit 1; }

$(1)/final/timing_func_%.log: $(1)/final/final_%.spef $(1)/final/final.odb flow/final_timing.tcl $(TIMING_INPUTS) \
		$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%.lib
	BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS) TIMING_MODE=func TIMING_CORNER=$$* $(PNR) -exit flow/final_timing.tcl \
		> $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	mv $$@.new $$@

$(1)/final/timing_shift_%.log: $(1)/final/final_%.spef $(1)/final/final.odb flow/final_timing.tcl $(TIMING_INPUTS) \
		$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%.lib
	BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS) TIMING_MODE=shift TIMING_CORNER=$$* $(PNR) -exit flow/final_timing.tcl \
		> $$@.new 2>&1 || { tail -n 20 $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call final_timing,$(BUILD)))

# congestion by macro channel
# Detailed routing starts only from global routes within the overflow limit.
$(BUILD)/grt/congestion.txt: $(BUILD)/grt/grt.odb scripts/congestion_report.tcl flow/settings.tcl
	CHECK_DESIGN=$< CHECK_GATE=1 $(PNR) -exit scripts/congestion_report.tcl > $@.new 2>&1; \
	status=$$?; cat $@.new; mv $@.new $@; \
	if [ $$status -ne 0 ]; then mv $@ $(@D)/congestion_failed.txt; exit 1; fi

$(BUILD)/route/congestion.txt: $(BUILD)/route/route.odb scripts/congestion_report.tcl flow/settings.tcl
	CHECK_DESIGN=$< $(PNR) -exit scripts/congestion_report.tcl > $@.new 2>&1 \
		|| { cat $@.new; exit 1; }
	mv $@.new $@

# clock tree at every corner and mode
# Each corner is timed in a session of its own, as at sign-off, on the tree
# stage's estimate or, once routed, on that corner's final extraction. A % in
# the parasitics stands for the corner.
TIMING_SPEF ?= $(BUILD)/final/final_%.spef
TIMING_SPEFS = $(foreach corner,$(TIMING_CORNERS),$(subst %,$(corner),$(TIMING_SPEF)))

define clock_report
	@rm -f $@.new
	@failed=0; \
	for corner in $(TIMING_CORNERS); do \
		CHECK_DESIGN=$(1) CHECK_CORNER=$$corner CHECK_PARASITICS=$(2) \
			$(PNR) -exit scripts/clock_report.tcl >> $@.new 2>&1 || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then grep -h '^FAIL\|^clock report' $@.new; exit 1; fi
	mv $@.new $@
endef

$(BUILD)/cts/clock_report.txt: $(BUILD)/cts/cts.odb scripts/clock_report.tcl $(TIMING_INPUTS) $(TYPICAL_LIB)
	$(call clock_report,$<,placement)

$(BUILD)/final/clock_report.txt: $(BUILD)/final/final.odb $(TIMING_SPEFS) scripts/clock_report.tcl \
		$(TIMING_INPUTS) $(TYPICAL_LIB)
	$(call clock_report,$<,$(TIMING_SPEF))

# worst setup and hold paths, with the floorplan region at both ends
define worst_paths
	@mkdir -p $(dir $(3))paths
	@for corner in $(TIMING_CORNERS); do \
		CHECK_DESIGN=$(1) CHECK_CORNER=$$corner CHECK_PARASITICS=$(2) PATHS_OUT=$(dir $(3))paths/$$corner.tsv \
			$(PNR) -exit scripts/worst_paths.tcl > $(dir $(3))paths/$$corner.log 2>&1 \
			|| { tail -n 20 $(dir $(3))paths/$$corner.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/worst_paths_table.py $(3) "$(2)" \
		$(foreach corner,$(TIMING_CORNERS),$(dir $(3))paths/$(corner).tsv)
	@cat $(3)
endef

.PHONY: timing-paths
timing-paths: $(BUILD)/final/worst_paths.txt

$(BUILD)/final/worst_paths.txt: $(BUILD)/final/final.odb $(TIMING_SPEFS) scripts/worst_paths.tcl \
		scripts/worst_paths_table.py $(TIMING_INPUTS) $(TYPICAL_LIB)
	$(call worst_paths,$<,$(TIMING_SPEF),$@)

# GDS of the cells, the SRAMs and the routing
$(BUILD)/final/final.gds: $(BUILD)/final/final.def flow/stream.py $(KIT_LEFS) $(SRAM_LEFS) $(CELL_GDS) $(SRAM_GDS)
	$(PYTHON_EXE) flow/stream.py $< $@.new $(STREAM_TECH) "$(KIT_LEFS) $(SRAM_LEFS)" "$(CELL_GDS) $(SRAM_GDS)" \
		> $(BUILD)/final/stream.log 2>&1 || { tail -n 20 $(BUILD)/final/stream.log; exit 1; }
	mv $@.new $@

# hand-off views
HANDOFF := $(BUILD)/handoff
VIEW_RUNS := $(BUILD)/view_runs
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SDC_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.gds .lef .v _notch.tcl) $(HANDOFF)/overlap.lef \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(DESIGN)_$(mode)_$(corner).sdc))
LEF_VIEW_INPUTS := $(BUILD)/final/final.def flow/lef_view.tcl flow/settings.tcl flow/overlap.lef $(KIT_LEFS) $(SRAM_LEFS)
TIMING_VIEW_INPUTS := $(BUILD)/final/final.def flow/timing_view.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl \
	$(KIT_LEFS) $(SRAM_LEFS) $(SRAM_LIBS)
SDC_VIEW_INPUTS := flow/sdc_view.tcl flow/settings.tcl scripts/sdc_standalone.tcl $(FUNC_SDC) $(SHIFT_SDC) \
	/opt/signoff/sdc.tcl $(KIT_LEFS) $(SRAM_LEFS) $(SRAM_LIBS)

.PHONY: handoff
views: $(HANDOFF_VIEWS)
handoff: views

define view_stamp
$(VIEW_RUNS)/$(1).sha256: $(2) always
	@mkdir -p $$(@D)
	@{ $(PNR) -version && sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call view_stamp,lef,$(LEF_VIEW_INPUTS)))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,$(corner),\
	$(TIMING_VIEW_INPUTS) $(BUILD)/final/final_$(corner).spef $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)))

$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_stamp,sdc_$(mode)_$(corner),\
	$(SDC_VIEW_INPUTS) $(BUILD)/final/final.def $(BUILD)/final/final_$(corner).spef \
	$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib))))

$(HANDOFF)/$(DESIGN).lef: $(VIEW_RUNS)/lef.sha256
	@rm -f $@
	@start=$$(date +%s); \
	$(PNR) -exit flow/lef_view.tcl > $(VIEW_RUNS)/lef.log 2>&1 \
		|| { tail -n 30 $(VIEW_RUNS)/lef.log; exit 1; }; \
	echo "lef view: $$(( $$(date +%s) - start )) s" | tee $(VIEW_RUNS)/lef_runtime.txt

# Each corner's parasitics and timing model come from a session of its own.
$(HANDOFF)/$(DESIGN)_%.lib: $(VIEW_RUNS)/%.sha256
	@rm -f $@ $(HANDOFF)/$(DESIGN)_$*.spef
	@start=$$(date +%s); \
	VIEW_CORNER=$* $(PNR) -exit flow/timing_view.tcl > $(VIEW_RUNS)/$*.log 2>&1 \
		|| { tail -n 30 $(VIEW_RUNS)/$*.log; exit 1; }; \
	echo "$* views: $$(( $$(date +%s) - start )) s" | tee $(VIEW_RUNS)/$*_runtime.txt

$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF)/$(DESIGN)_%.lib ;

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(BUILD)/final/final.v
	@mkdir -p $(@D)
	cp $< $@

# constraints of each mode and corner
# The port delays carry that corner's clock arrival as numbers, and a file
# that still names anything outside the delivery is removed. Arguments: build,
# hand-off folder, mode, corner, inputs.
define sdc_view
$(2)/$(DESIGN)_$(3)_$(4).sdc: $(5)
	@mkdir -p $(1)/view_runs
	@rm -f $$@
	BUILD_DIR=$(1) VIEWS_DIR=$(VIEWS) VIEW_MODE=$(3) VIEW_CORNER=$(4) $(PNR) -exit flow/sdc_view.tcl \
		> $(1)/view_runs/sdc_$(3)_$(4).log 2>&1 || { tail -n 30 $(1)/view_runs/sdc_$(3)_$(4).log; exit 1; }
	tclsh scripts/sdc_standalone.tcl $$@ || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call sdc_view,$(BUILD),$(HANDOFF),$(mode),$(corner),$(VIEW_RUNS)/sdc_$(mode)_$(corner).sha256))))

# the overlap layer, read after the kit's technology LEF, and the step that
# opens the notch to the top's placement
$(HANDOFF)/overlap.lef: flow/overlap.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN)_notch.tcl: flow/open_notch.tcl
	@mkdir -p $(@D)
	cp $< $@

# layout picture
$(BUILD)/place/picture.sha256: $(PICTURE_INPUTS) always
	@{ sha256sum $(PICTURE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/place/layout.png: $(BUILD)/place/picture.sha256
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$(BUILD)/place/place.def -rd png_file=$@ \
		-rd "title=$(DESIGN), placed" -rd "lef_files=$(KIT_LEFS) $(SRAM_LEFS)" -r flow/picture.py \
		> $(BUILD)/place/picture.log 2>&1 || { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

$(BUILD)/final/layout.png: $(BUILD)/final/final.def flow/picture.py $(KIT_LEFS) $(SRAM_LEFS)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -nc -rx -rd def_file=$< -rd png_file=$@ \
		-rd "title=$(DESIGN), routed" -rd "lef_files=$(KIT_LEFS) $(SRAM_LEFS)" -r flow/picture.py \
		> $(BUILD)/final/picture.log 2>&1 || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }

# floorplan check
# on the placed design with its spares and scan chains
check-floorplan: $(BUILD)/stitch/stitch.odb
	CHECK_DESIGN=$< $(PNR) -exit scripts/floorplan_check.tcl 2>&1 | tee $(BUILD)/stitch/floorplan_check.txt; \
	exit $${PIPESTATUS[0]}

# The check must fail on a placed design with known faults, one of each kind.
SELFTEST := $(BUILD)/floorplan_selftest
check-floorplan-selftest: $(BUILD)/place/place.odb
	@mkdir -p $(SELFTEST)
	CHECK_DESIGN=$< SELFTEST_DIR=$(SELFTEST) $(PNR) -exit tests/cases/floorplan_bad/edit.tcl > $(SELFTEST)/edit.log 2>&1 \
		|| { tail -n 20 $(SELFTEST)/edit.log; exit 1; }
	@FLOW_SETTINGS=tests/cases/floorplan_bad/settings.tcl CHECK_DESIGN=$(SELFTEST)/bad.odb \
		$(PNR) -exit scripts/floorplan_check.tcl > $(SELFTEST)/check.txt 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(SELFTEST)/check.txt; \
	if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status, not 1"; exit 1; fi; \
	missing=0; \
	while IFS= read -r finding; do \
		grep -qF -- "$$finding" $(SELFTEST)/check.txt || { echo "selftest: not found: $$finding"; missing=1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	[ $$missing -eq 0 ] && echo "selftest: the check failed on every planted fault"

# abstract check
# A top-level floorplan around the block places a front end of a few hundred
# cells in the notch and a buffer at each pin of the west and south edges from
# the delivered views alone, then routes them to the block's pins. The GDS
# must hold no metal of another net in any pin's cut-out.
ABSTRACT_CHECK := $(BUILD)/abstract_check
ABSTRACT_CHECK_THREADS ?= 4
ABSTRACT_VIEWS := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/overlap.lef $(HANDOFF)/$(DESIGN)_notch.tcl
ABSTRACT_LINES := '^read:|^overlap shapes|^rows in|^front end|^pins|^check_placement|^edge cells|^router|^routed|^FAIL|^abstract check'

check-abstract: $(ABSTRACT_VIEWS) $(HANDOFF)/$(DESIGN).gds scripts/abstract_check.tcl scripts/pin_clearance.py \
		tools/lef_hooks.tcl
	@mkdir -p $(ABSTRACT_CHECK)
	@THREADS=$(ABSTRACT_CHECK_THREADS) CHECK_DIR=$(ABSTRACT_CHECK) \
		$(PNR) -exit scripts/abstract_check.tcl > $(ABSTRACT_CHECK)/check.log 2>&1; \
	status=$$?; grep -E $(ABSTRACT_LINES) $(ABSTRACT_CHECK)/check.log; \
	$(PYTHON_EXE) scripts/pin_clearance.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds \
		> $(ABSTRACT_CHECK)/pin_clearance.txt 2>&1; \
	clearance=$$?; cat $(ABSTRACT_CHECK)/pin_clearance.txt; \
	[ $$status -eq 0 ] && [ $$clearance -eq 0 ]

# The check must fail on the bounding-box forms of the abstract, for want of
# rows in the notch: the outline on the overlap layer widened to the whole
# bounding box, and no outline at all, as the abstract was before. It must
# fail on router violations with the pins cut out of the obstructions at the
# minimum spacing, as in release 1.0, and on a wire planted beside a pin.
check-abstract-selftest: $(ABSTRACT_VIEWS) $(ABSTRACT_CHECK)/minimum/$(DESIGN).lef $(ABSTRACT_CHECK)/planted/$(DESIGN).gds \
		$(HANDOFF)/$(DESIGN).gds scripts/abstract_check.tcl scripts/pin_clearance.py tools/lef_hooks.tcl
	@mkdir -p $(ABSTRACT_CHECK)/box $(ABSTRACT_CHECK)/plain
	@size=$$(awk '/^  SIZE /{print $$2, $$4; exit}' $(HANDOFF)/$(DESIGN).lef); \
	sed "/^    LAYER OVERLAP ;$$/,/;$$/ s/^      POLYGON .*/      RECT  0 0 $$size ;/" $(HANDOFF)/$(DESIGN).lef \
		> $(ABSTRACT_CHECK)/box/$(DESIGN).lef
	@sed '/^    LAYER OVERLAP ;$$/,/;$$/d' $(HANDOFF)/$(DESIGN).lef > $(ABSTRACT_CHECK)/plain/$(DESIGN).lef
	@failed=0; \
	for form in box plain minimum; do \
		folder=$(ABSTRACT_CHECK)/$$form; \
		case $$form in minimum) expected='^FAIL [0-9]+ router violations';; *) expected='^FAIL no rows in the notch';; esac; \
		THREADS=$(ABSTRACT_CHECK_THREADS) CHECK_DIR=$$folder ABSTRACT_LEF=$$folder/$(DESIGN).lef \
			$(PNR) -exit scripts/abstract_check.tcl > $$folder/check.log 2>&1; \
		status=$$?; grep -E '^router|^FAIL|^abstract check' $$folder/check.log | sed "s/^/$$form: /"; \
		if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status on the $$form form, not 1"; failed=1; \
		elif ! grep -Eq "$$expected" $$folder/check.log; then \
			echo "selftest: the check failed on the $$form form, but without the line $$expected"; failed=1; fi; \
	done; \
	folder=$(ABSTRACT_CHECK)/planted; \
	$(PYTHON_EXE) scripts/pin_clearance.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).gds $$folder/$(DESIGN).gds \
		> $$folder/pin_clearance.txt 2>&1; \
	status=$$?; sed 's/^/planted: /' $$folder/pin_clearance.txt; \
	if [ $$status -ne 1 ]; then echo "selftest: the clearance check ended with $$status on the planted wire, not 1"; failed=1; \
	elif ! grep -q '^FAIL metal of another net in the cut-out of s_axis_tdata\[0\] ' $$folder/pin_clearance.txt; then \
		echo "selftest: the clearance check missed the planted wire"; failed=1; fi; \
	[ $$failed -eq 0 ] && echo "selftest: the check failed on both bounding-box forms, the minimum cut-outs and the planted wire"

# the abstract with the pin cut-outs of release 1.0
$(ABSTRACT_CHECK)/minimum/$(DESIGN).lef: $(LEF_VIEW_INPUTS)
	@mkdir -p $(@D)
	@HANDOFF_DIR=$(@D) VIEW_RUN_DIR=$(@D) PIN_CUT_SPACING=minimum $(PNR) -exit flow/lef_view.tcl > $(@D)/lef.log 2>&1 \
		|| { tail -n 30 $(@D)/lef.log; exit 1; }

# a met3 wire 0.35 um above the first feature pin, inside its cut-out
$(ABSTRACT_CHECK)/planted/$(DESIGN).gds: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(@D)
	@box=$$(awk '/^  PIN s_axis_tdata\[0\]$$/{pin=1} pin && /^ +RECT /{print $$2, $$5 + 0.35, $$4, $$5 + 0.65; exit}' $<); \
	[ -n "$$box" ] || { echo "no pin s_axis_tdata[0] in $<"; exit 1; }; \
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; \
		cell = layout.create_cell(sys.argv[1]); cell.shapes(layout.layer(70, 20)).insert(db.DBox(*map(float, sys.argv[2:6]))); \
		layout.write(sys.argv[6])' $(DESIGN) $$box $@

# standalone constraints check
# Every delivered file must name nothing outside the delivery. Each corner and
# mode is then timed on the routed layout twice, in sessions of their own,
# with the project's constraints and with the delivered ones, and the worst
# setup and hold slack at every port must agree within 1 ps.
SDC_CHECK_BUILD ?= $(BUILD)
SDC_CHECK_DIR ?= $(SDC_CHECK_BUILD)/sdc_check
SDC_CHECK_VIEWS ?= $(SDC_CHECK_BUILD)/handoff
SDC_CHECK_FILES = $(foreach mode,$(SDC_MODES),$(foreach corner,$(VIEW_CORNERS),$(SDC_CHECK_VIEWS)/$(DESIGN)_$(mode)_$(corner).sdc))

define port_slacks
	CHECK_CORNER=$(2) CHECK_DESIGN=$(SDC_CHECK_BUILD)/final/final.def CHECK_PARASITICS=$(SDC_CHECK_BUILD)/final/final_%.spef \
		CHECK_SDC=$(1) SLACKS_OUT=$(3) $(PNR) -exit scripts/port_slacks.tcl > $(3:.txt=.log) 2>&1 \
		|| { tail -n 20 $(3:.txt=.log); failed=1; }
endef

.PHONY: check-sdc check-sdc-standalone check-sdc-selftest check-sdc-standalone-selftest
check-sdc-standalone: scripts/sdc_standalone.tcl
	@failed=0; \
	for file in $(SDC_CHECK_FILES); do \
		tclsh scripts/sdc_standalone.tcl $$file || failed=1; \
	done; \
	exit $$failed

check-sdc: check-sdc-standalone scripts/port_slacks.tcl scripts/sdc_compare.py
	@mkdir -p $(SDC_CHECK_DIR)
	@failed=0; \
	for mode in $(SDC_MODES); do \
		for corner in $(VIEW_CORNERS); do \
			out=$(SDC_CHECK_DIR)/$${mode}_$$corner; rm -f $$out.*.txt; \
			$(call port_slacks,constraints/$(DESIGN)_$$mode.sdc,$$corner,$$out.project.txt); \
			$(call port_slacks,$(SDC_CHECK_VIEWS)/$(DESIGN)_$${mode}_$$corner.sdc,$$corner,$$out.delivered.txt); \
			$(PYTHON_EXE) scripts/sdc_compare.py $${mode}_$$corner $$out.project.txt $$out.delivered.txt \
				> $$out.compare.log || failed=1; \
			grep -h '^sdc check\|^FAIL' $$out.compare.log | head -n 5; \
		done; \
	done; \
	exit $$failed

# The standalone check must fail on the project's own constraints, which
# source the sign-off installation's helper.
check-sdc-standalone-selftest: scripts/sdc_standalone.tcl
	@failed=0; \
	for mode in $(SDC_MODES); do \
		log=$$(tclsh scripts/sdc_standalone.tcl constraints/$(DESIGN)_$$mode.sdc); \
		status=$$?; echo "$$log"; \
		if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status on the $$mode constraints, not 1"; failed=1; \
		elif ! grep -q '^FAIL .*names /opt/: source' <<< "$$log"; then \
			echo "selftest: the check failed on the $$mode constraints, but not on the helper's file"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "selftest: the standalone check failed on the constraints of both modes"

# The slack comparison must fail on delivered constraints whose output delays
# miss the tree credit, which differs from port to port.
check-sdc-selftest: check-sdc-standalone-selftest scripts/port_slacks.tcl scripts/sdc_compare.py
	@mkdir -p $(SDC_CHECK_DIR)/bad
	@sed -E 's/^(set_output_delay .*\[expr \{[^}]*) [-+] [0-9.]+\}/\1}/' $(SDC_CHECK_VIEWS)/$(DESIGN)_func_tt_025C_1v80.sdc \
		> $(SDC_CHECK_DIR)/bad/$(DESIGN)_func_tt_025C_1v80.sdc
	@failed=0; out=$(SDC_CHECK_DIR)/bad/func_tt_025C_1v80; \
	$(call port_slacks,constraints/$(DESIGN)_func.sdc,tt_025C_1v80,$$out.project.txt); \
	$(call port_slacks,$(SDC_CHECK_DIR)/bad/$(DESIGN)_func_tt_025C_1v80.sdc,tt_025C_1v80,$$out.delivered.txt); \
	[ $$failed -eq 0 ] || { echo "selftest: a timing session failed"; exit 1; }; \
	$(PYTHON_EXE) scripts/sdc_compare.py func_tt_025C_1v80 $$out.project.txt $$out.delivered.txt > $$out.compare.log; \
	status=$$?; grep -h '^sdc check' $$out.compare.log; grep -h '^FAIL' $$out.compare.log | head -n 3; \
	if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status, not 1"; exit 1; fi; \
	$(PYTHON_EXE) scripts/sdc_compare.py func_tt_025C_1v80 $$out.project.txt $$out.missing.txt > $$out.missing.log; \
	status=$$?; grep -h '^FAIL' $$out.missing.log; \
	if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status on a missing report, not 1"; exit 1; fi; \
	echo "selftest: the comparison failed on the output delays without the tree credit and on a missing report"

include scripts/ci.mk
include eco/eco.mk
include tb/race.mk
include tools/checks.mk
include formal/model.mk

# sign-off from a clean build: the flow and the revision, the sign-off command
# on both, then the project's own checks; every step runs, and any failure
# fails the target at the end
.PHONY: signoff
# Make runs a line that holds $(MAKE) even in a dry run (-n), so such lines
# run make alone, and a dry run starts no flow and no sign-off.
SIGNOFF_FAILED := build/signoff_failed
signoff:
	rm -rf $(BUILD) $(ECO_BUILD) $(SIGNOFF_FAILED)
	$(MAKE) all
	mkdir -p $(SIGNOFF_FAILED)
	signoff run signoff/$(DESIGN).toml -j 6 --record || touch $(SIGNOFF_FAILED)/base
	signoff run signoff/$(DESIGN)_eco.toml -j 6 --record || touch $(SIGNOFF_FAILED)/eco
	$(MAKE) -k equiv-final equiv-eco check-scan eco-check-scan check-xprop check-floorplan check-abstract \
		check-sdc eco-check-sdc timing-paths eco-timing-paths check-reset-race || touch $(SIGNOFF_FAILED)/checks
	@failed=$$(ls $(SIGNOFF_FAILED)); [ -z "$$failed" ] || { echo "signoff failed: $$failed"; exit 1; }
