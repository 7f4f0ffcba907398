SHELL := /bin/bash

include tools/tools.mk

DESIGN := blstm_enc
BUILD := build/$(DESIGN)
VIEWS := $(BUILD)/views
THREADS ?= 8
export BUILD_DIR := $(BUILD)
export NETLIST := $(SYNTH_NETLIST)
export THREADS

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
SRAM_LIBS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
KIT_LEFS := $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SLOW_LIB := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FUNC_SDC := constraints/$(DESIGN)_func.sdc

FLOORPLAN_INPUTS := $(SYNTH_NETLIST) flow/floorplan.tcl flow/settings.tcl $(KIT_LEFS) $(SRAM_LEFS)
SCAN_SWAP_INPUTS := $(BUILD)/floorplan/floorplan.odb flow/scan_swap.tcl flow/settings.tcl
PDN_INPUTS := $(BUILD)/scan_swap/scan_swap.odb flow/pdn.tcl flow/settings.tcl
PLACE_INPUTS := $(BUILD)/pdn/pdn.odb flow/place.tcl flow/settings.tcl $(FUNC_SDC) /opt/signoff/sdc.tcl \
	$(SLOW_LIB) $(SRAM_LIBS)
PICTURE_INPUTS := $(BUILD)/place/place.def flow/image.tcl flow/settings.tcl $(KIT_LEFS) $(SRAM_LEFS)

.DEFAULT_GOAL := all
.PHONY: all floorplan scan_swap pdn place picture views check-floorplan check-floorplan-selftest

all: place check-floorplan

views: $(SRAM_LEFS) $(SRAM_LIBS)
floorplan: $(BUILD)/floorplan/floorplan.odb
scan_swap: $(BUILD)/scan_swap/scan_swap.odb
pdn: $(BUILD)/pdn/pdn.odb
place: $(BUILD)/place/place.odb $(BUILD)/place/layout.png
picture: $(BUILD)/place/layout.png

# run-time SRAM views
$(VIEWS)/%.lef: $(KIT_DIR)/sky130_sram_macros/lef/%.lef flow/sram_view.tcl
	@mkdir -p $(@D)
	tclsh flow/sram_view.tcl $< $@

# the 0.04 ns slew limit on address and mask pins goes, as no cell meets it
$(VIEWS)/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# layout stages
# A stage runs again only when the content of one of its inputs changes, as
# the stamp is rewritten only then.
define stage
$(BUILD)/$(1)/inputs.sha256: $(2) always
	@mkdir -p $$(@D)
	@{ $(LAYPNR) -version && sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	$(LAYPNR) -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1 \
		|| { tail -n 30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(BUILD)/$(1)/runtime.txt
endef

$(eval $(call stage,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stage,scan_swap,$(SCAN_SWAP_INPUTS)))
$(eval $(call stage,pdn,$(PDN_INPUTS)))
$(eval $(call stage,place,$(PLACE_INPUTS)))

$(BUILD)/place/place.def: $(BUILD)/place/place.odb

# layout picture
$(BUILD)/place/picture.sha256: $(PICTURE_INPUTS) always
	@{ sha256sum $(PICTURE_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/place/layout.png: $(BUILD)/place/picture.sha256
	@test -n "$(OPENROAD)" || { echo "tools/tools.mk sets no OPENROAD for the picture"; exit 1; }
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=place $(OPENROAD) -exit flow/image.tcl > $(BUILD)/place/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/place/picture.log; exit 1; }

# floorplan check
check-floorplan: $(BUILD)/place/place.odb
	CHECK_DESIGN=$< $(LAYPNR) -exit scripts/floorplan_check.tcl 2>&1 | tee $(BUILD)/place/floorplan_check.txt; \
	exit $${PIPESTATUS[0]}

# The check must fail on a placed design with known faults, one of each kind.
SELFTEST := $(BUILD)/floorplan_selftest
check-floorplan-selftest: $(BUILD)/place/place.odb
	@mkdir -p $(SELFTEST)
	CHECK_DESIGN=$< SELFTEST_DIR=$(SELFTEST) $(LAYPNR) -exit tests/cases/floorplan_bad/edit.tcl > $(SELFTEST)/edit.log 2>&1 \
		|| { tail -n 20 $(SELFTEST)/edit.log; exit 1; }
	@FLOW_SETTINGS=tests/cases/floorplan_bad/settings.tcl CHECK_DESIGN=$(SELFTEST)/bad.odb \
		$(LAYPNR) -exit scripts/floorplan_check.tcl > $(SELFTEST)/check.txt 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(SELFTEST)/check.txt; \
	if [ $$status -ne 1 ]; then echo "selftest: the check ended with $$status, not 1"; exit 1; fi; \
	missing=0; \
	while IFS= read -r finding; do \
		grep -qF -- "$$finding" $(SELFTEST)/check.txt || { echo "selftest: not found: $$finding"; missing=1; }; \
	done < tests/cases/floorplan_bad/expected.txt; \
	[ $$missing -eq 0 ] && echo "selftest: the check failed on every planted fault"
