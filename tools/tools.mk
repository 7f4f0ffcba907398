GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
OPENROAD ?= openroad

# the tool that runs the layout stages and their checks outside tools/
PNR ?= $(LAYPNR)

KIT_DIR ?= $(PDK_ROOT)/sky130A/libs.ref
SYNTH_DIR ?= build/blstm_enc/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/synth.v
SYNTH_THREADS ?= 4
SYNTH_SDC ?= constraints/blstm_enc_func.sdc
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_LIBERTY := \
	$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(KIT_DIR)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(KIT_DIR)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
SYNTH_LEF := \
	$(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	$(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
	$(KIT_DIR)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(KIT_DIR)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
SYNTH_INPUTS := tools/tools.mk design.json $(SYNTH_RTL) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl $(SYNTH_LIBERTY) $(SYNTH_LEF)

.PHONY: synth always

synth: $(SYNTH_NETLIST)

# the stamp changes only when the content of an input or the tool version does
$(SYNTH_DIR)/inputs.sha256: always
	@mkdir -p $(@D)
	@{ $(GATESYN) --version && sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@
	$(GATESYN) tools/synth.tcl -netlist $@ -threads $(SYNTH_THREADS) -sdc $(SYNTH_SDC) \
		-liberty "$(SYNTH_LIBERTY)" -lef "$(SYNTH_LEF)" -rtl "$(SYNTH_RTL)" > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '\[FLOW-040\]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/synth_counts.txt

# the revision's patch mapped onto the spare types: $(1) the patch module, $(2) the mapped netlist,
# $(3) the constraints at its edges
SPARE_MAP_LIBERTY := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
define spare_map
	$(GATESYN) tools/spare_map.tcl -liberty $(SPARE_MAP_LIBERTY) -cells "$(ECO_SPARE_TYPES)" -period $(ECO_PATCH_PERIOD) -rtl $(1) -netlist $(2) -sdc "$(3)" \
		> $(dir $(2))map.log 2>&1 || { tail -n 20 $(dir $(2))map.log; exit 1; }
endef
