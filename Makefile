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
SRAM_LEF := $(FLOW_DIR)/lib/$(SRAM).lef
SETTINGS := flow/settings.tcl flow/libraries.tcl flow/report.tcl
LOGS := $(FLOW_DIR)/logs

.PHONY: synth floorplan pdn place cts route eco eco_shift final views early FORCE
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

# SRAM abstract for the flow with a gate area on each input pin, so that antenna repair
# protects the wires into the macro
$(SRAM_LEF): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

# synthesis
$(eval $(call inputs_stamp,synth,$(DESIGN_JSON) $(RTL) $(SDC) tools/synth.tcl $(SRAM_LIB)))
$(FLOW_DIR)/synth/$(DESIGN).v: $(FLOW_DIR)/synth/inputs.sha256
	@mkdir -p $(LOGS)
	$(call synthesize,$(DESIGN_JSON),$@,$(FLOW_DIR)/lib,$(LOGS)/synth.log)
synth: $(FLOW_DIR)/synth/$(DESIGN).v

# layout stages, each from the one before
# $(call layout_stage,STAGE,PREVIOUS_RESULT,EXTRA_INPUTS)
define layout_stage
$(eval $(call inputs_stamp,$(1),$(2) flow/$(1).tcl $(SETTINGS) $(SDC) $(SRAM_LIB) $(SRAM_LEF) $(3)))
$(FLOW_DIR)/$(1)/$(DESIGN).odb: $(FLOW_DIR)/$(1)/inputs.sha256
	@mkdir -p $(LOGS)
	$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log)
$(1): $(FLOW_DIR)/$(1)/$(DESIGN).odb
endef

$(eval $(call layout_stage,floorplan,$(FLOW_DIR)/synth/$(DESIGN).v,flow/scan.tcl))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/pdn/$(DESIGN).odb,flow/scan.tcl))

$(eval $(call layout_stage,cts,$(FLOW_DIR)/place/$(DESIGN).odb))
$(eval $(call layout_stage,route,$(FLOW_DIR)/cts/$(DESIGN).odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/route/$(DESIGN).odb,flow/eco_route.tcl))
$(eval $(call layout_stage,eco_shift,$(FLOW_DIR)/eco/$(DESIGN).odb,flow/eco_route.tcl))
$(eval $(call layout_stage,final,$(FLOW_DIR)/eco_shift/$(DESIGN).odb))

# GDS: the final DEF with the cells' and macros' layouts merged in
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS := $(FLOW_DIR)/final/$(DESIGN).gds
$(GDS): $(FLOW_DIR)/final/$(DESIGN).odb flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/final/$(DESIGN).def $@ $(PLATFORM_DIR)/sky130hd.lyt \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) -- \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds > $(LOGS)/stream.log 2>&1
final: $(GDS)

# hand-off views: GDS, abstract, netlist, SPEF and Liberty per corner, constraints per mode
VIEWS := $(FLOW_DIR)/views
$(VIEWS)/$(DESIGN)_no_driver.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
views: final $(VIEWS)/$(DESIGN)_no_driver.sdc flow/views.tcl
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner MODE=fast $(call layout,flow/views.tcl,$(LOGS)/views_$$corner.log) || exit 1; \
	done
	for mode in slow shift; do \
	  VIEW_CORNER=typ MODE=$$mode $(call layout,flow/views.tcl,$(LOGS)/views_$$mode.log) || exit 1; \
	done
	cp $(GDS) $(FLOW_DIR)/final/$(DESIGN).lef $(FLOW_DIR)/final/$(DESIGN).v $(VIEWS)/

# sign-off runs, whole or in part
SIGNOFF_DIR ?= build/signoff
SIGNOFF_JOBS ?= 4

# constraints and taps on the placed design
early: $(FLOW_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place/$(DESIGN).def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/$(DESIGN).early

# equivalence of the placed netlist with the RTL, scan held off
EQUIV_NETLIST ?= $(FLOW_DIR)/place/$(DESIGN).v
EQUIV_HOLD := scan_en=0
EQUIV_REMOVE := scan_out
.PHONY: equivalence
equivalence:
	$(call equivalence,$(DESIGN_JSON),$(EQUIV_NETLIST),$(FLOW_DIR)/lib,$(FLOW_DIR)/equiv,$(EQUIV_HOLD),$(EQUIV_REMOVE))

# own checks and tests, on the final results unless told otherwise
TEST_DIR ?= build/tests
FLOORPLAN_DEF ?= $(FLOW_DIR)/final/$(DESIGN).def
SCAN_CHAIN_FILE ?= $(FLOW_DIR)/place/scan_chains.txt
CLOCK_DEF ?= $(FLOW_DIR)/final/$(DESIGN).def
SIM_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN).v
CLOCK_SWITCH_LIST ?=
CLOCK_SWITCH_OUT ?= $(TEST_DIR)/clock_switch
# each cell library corner with the SPEF of its view
CLOCK_CORNERS := ss_100C_1v60:slow tt_025C_1v80:typ ff_n40C_1v95:fast
.PHONY: check-floorplan check-clocks test-scan-shift test-x-after-reset test-clock-switch

check-floorplan:
	CHECK_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAIN_FILE) REQUIRE_CHAINS=1 \
	  $(call layout_check,signoff/checks/floorplan_check.tcl)

check-clocks:
	@mkdir -p $(TEST_DIR)/clocks
	@failed=0; \
	for mode in fast slow; do \
	  for pair in $(CLOCK_CORNERS); do \
	    corner=$${pair%%:*}; spef=$(VIEWS)/$(DESIGN)_$${pair#*:}.spef; log=$(TEST_DIR)/clocks/$${mode}_$$corner.log; \
	    if [ ! -r $$spef ]; then echo "FAIL clock targets $$mode $$corner: $$spef missing"; failed=1; continue; fi; \
	    MODE=$$mode CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef \
	      $(call layout_check,signoff/checks/clock_targets.tcl) > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|note|clock targets)' $$log || { echo "FAIL clock targets $$mode $$corner: no report in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

test-scan-shift:
	NETLIST=$(SIM_NETLIST) SCAN_CHAINS=$(SCAN_CHAIN_FILE) SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/scan_shift \
	  tests/scan_shift/run.sh

test-x-after-reset:
	SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/x_after_reset tests/x_after_reset/run.sh

test-clock-switch:
	CLOCK_SWITCH_OUT=$(CLOCK_SWITCH_OUT) sh tests/clock_switch_check.sh $(CLOCK_SWITCH_LIST)

# $(call run_steps,STEPS,SUMMARY): runs every step, even after a failure, writes one line a
# step to the summary and fails if any step failed
define run_steps
@mkdir -p $(dir $(2))
@: > $(2); failed=0; \
for step in $(1); do \
  start=$$(date +%s); \
  echo "== $$step"; \
  if $(MAKE) --no-print-directory $$step; then result=PASS; else result=FAIL; failed=1; fi; \
  echo "$$result $$step $$(( $$(date +%s) - start )) s" >> $(2); \
done; \
echo "== summary"; cat $(2); \
echo "$$(grep -c '^PASS' $(2)) passed, $$(grep -c '^FAIL' $(2)) failed"; \
exit $$failed
endef

# continuous integration
CI_SUMMARY ?= build/ci/summary.txt
CI_STEPS := ci-signoff ci-flow equivalence early ci-floorplan test-x-after-reset test-clock-switch
.PHONY: ci ci-signoff ci-flow ci-floorplan
ci:
	$(call run_steps,$(CI_STEPS),$(CI_SUMMARY))

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/ci

ci-flow: place

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/place/$(DESIGN).def

# full sign-off from the sources to the hand-off views, then the own checks on the final
# results; make model runs apart
SIGNOFF_STEPS := views signoff-run check-floorplan check-clocks test-scan-shift test-x-after-reset \
  signoff-clock-switch
.PHONY: signoff signoff-run signoff-clock-switch
signoff:
	$(call run_steps,$(SIGNOFF_STEPS),$(SIGNOFF_DIR)/summary.txt)

signoff-run:
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_DIR)/$(DESIGN)

signoff-clock-switch:
	@mkdir -p $(TEST_DIR)
	printf '%s\n' $(SIM_NETLIST) tb/models/$(SRAM).v > $(TEST_DIR)/clock_switch_netlist.f
	$(MAKE) --no-print-directory test-clock-switch CLOCK_SWITCH_LIST=$(TEST_DIR)/clock_switch_netlist.f \
	  CLOCK_SWITCH_OUT=$(TEST_DIR)/clock_switch_netlist

# layout picture for the README, drawn by OpenROAD from the final DEF
.PHONY: picture
picture: $(FLOW_DIR)/final/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 2 flow/picture.tcl
