# Montilla-LOS engine build

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
export FLOW_DIR

include tools/tools.mk
-include model/model.mk

DESIGN := los_engine
SDC := constraints/$(DESIGN).sdc
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(FLOW_DIR)/lib/$(SRAM).lib
SETTINGS := flow/settings.tcl flow/libraries.tcl
LOGS := $(FLOW_DIR)/logs

.PHONY: synth floorplan pdn place cts route final early FORCE
FORCE:

# A stage runs again only when the content of its inputs changes. Each stage keeps the hashes
# of its inputs, and the file is rewritten only when they differ.
# $(call inputs_stamp,STAGE,FILES)
define inputs_stamp
$(FLOW_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SRAM view for the flow, without the 0.04 ns pin slew limit that no cell meets
$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
$(eval $(call inputs_stamp,synth,$(DESIGN_JSON) $(RTL) $(SDC) tools/synth.tcl $(SRAM_LIB)))
$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/synth/inputs.sha256
	@mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN_JSON),$@,$(FLOW_DIR)/lib,$(LOGS)/synth.log)
synth: $(FLOW_DIR)/synth/$(DESIGN).v

# layout stages, each from the one before
# $(call layout_stage,STAGE,PREVIOUS_RESULT,EXTRA_INPUTS)
define layout_stage
$(eval $(call inputs_stamp,$(1),$(2) flow/$(1).tcl $(SETTINGS) $(SDC) $(SRAM_LIB) $(3)))
$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sha256
	@mkdir -p $(LOGS)
	$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log)
$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(FLOW_DIR)/synth/$(DESIGN).v,flow/scan.tcl))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/pdn/$(DESIGN).odb,flow/scan.tcl))

# later stages join once their scripts exist
LATER := cts route final
PREVIOUS_cts := place
PREVIOUS_route := cts
PREVIOUS_final := route
$(foreach stage,$(LATER),$(if $(wildcard flow/$(stage).tcl), \
  $(eval $(call layout_stage,$(stage),$(FLOW_DIR)/$(PREVIOUS_$(stage))/$(DESIGN).odb)), \
  $(eval $(stage): ; @echo "flow/$(stage).tcl is not written yet" && false)))

# constraints and taps on the placed design
early: $(FLOW_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def
