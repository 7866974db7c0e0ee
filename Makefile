# Montilla-LOS engine build

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
export FLOW_DIR

# The layout is built and its views written for the 90 MHz grade, the 180 MHz comb pair's frame
# clock. The 75 MHz grade judges the same layout with its own constraints.
GRADE ?= 90
export GRADE

include tools/tools.mk
-include model/model.mk

DESIGN := los_engine
SDC ?= constraints/$(DESIGN).sdc
RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB := $(FLOW_DIR)/lib/$(SRAM).lib
SRAM_LEF := $(FLOW_DIR)/lib/$(SRAM).lef
SETTINGS := flow/settings.tcl flow/libraries.tcl flow/report.tcl
LOGS := $(FLOW_DIR)/logs

.PHONY: synth floorplan pdn place cts route eco eco_shift final views early FORCE
FORCE:

# An ECO on a released layout: a patch in eco/ applies to a copy of the sources, whose
# description names the copies, and the ECO's build runs this file again on that copy with its
# own build folder. ECO_NAME names the patch (eco/NAME.patch) and the sign-off configurations
# (signoff/los_engine_NAME_90mhz.toml and signoff/los_engine_NAME.toml). A functional ECO lists
# the registers whose next state it changes (eco/NAME.registers); a metal-only ECO lists the
# gates that it builds from spare cells (eco/NAME.edits).
# No ECO is open now. Release 2.2's metal revision (rev2) stands at its own commit, reached by
# make release-signoff RELEASE=2.2. A metal-only ECO names the MD5 of the final DEF it starts from.
ECO_NAME ?=
ECO_BASE_DEF_MD5 ?=
ECO_METAL := $(wildcard eco/$(ECO_NAME).edits)
ECO_TOP_LAYER := $(shell sed -n 's/^set eco_top_layer \([a-z0-9]*\)$$/\1/p' flow/eco_settings.tcl)
export ECO_TOP_LAYER
define eco_base_check
@test -n "$(ECO_BASE_DEF_MD5)" || { echo "eco: set ECO_BASE_DEF_MD5 to the release's final DEF"; exit 1; }
@test "$$(md5sum < $(or $(ECO_BASE),$(FLOW_DIR))/final/$(DESIGN).def | cut -d ' ' -f 1)" = $(ECO_BASE_DEF_MD5) || \
  { echo "eco: $(or $(ECO_BASE),$(FLOW_DIR))/final/$(DESIGN).def does not repeat the release's final DEF ($(ECO_BASE_DEF_MD5))"; exit 1; }
endef
.PHONY: check-eco-base
check-eco-base:
	$(eco_base_check)

ECO_ROOT := build/$(ECO_NAME)
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCH := eco/$(ECO_NAME).patch
ECO_REGISTERS ?= eco/$(ECO_NAME).registers
ECO_SIGNOFF_FLAGS ?=
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' design.json)
ECO_MAKE = $(MAKE) --no-print-directory ECO=1 FLOW_DIR=$(ECO_ROOT)/flow ECO_BASE=$(FLOW_DIR) \
  DESIGN_JSON=$(ECO_SRC)/design.json DESIGN_75MHZ=$(ECO_ROOT)/design/$(DESIGN)_75mhz.json \
  SIGNOFF_CONFIGS="$(DESIGN)_$(ECO_NAME)_90mhz $(DESIGN)_$(ECO_NAME)" SIGNOFF_SUMMARY=$(SIGNOFF_DIR)/$(ECO_NAME)_summary.txt \
  SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" SCAN_CHAIN_FILE=$(ECO_ROOT)/flow/final/scan_chains.txt \
  TEST_DIR=build/tests/$(ECO_NAME) EQUIV_DIR=$(ECO_ROOT)/flow/equiv EXCEPTION_DIR=build/exceptions/$(ECO_NAME)


# A stage runs again only when the content of its inputs changes. Each stage keeps the hashes
# of its inputs, and the file is rewritten only when they differ.
# $(call inputs_stamp,STAGE,FILES)
define inputs_stamp
$(FLOW_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SRAM timing view for the flow and sign-off. The macro asks 0.04 ns of slew on its address and
# mask pins, which no cell meets, and its tables stop there. Every input pin is held instead to
# 0.5 ns, the view's own default limit, so that setup and hold are read not far beyond the table.
SRAM_INPUT_SLEW_NS := 0.5
$(SRAM_LIB): $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' \
	  -e 's/^\( *\)direction *: *input *; */&\n\1max_transition : $(SRAM_INPUT_SLEW_NS) ;/' $< > $@
	test $$(grep -c 'max_transition : $(SRAM_INPUT_SLEW_NS) ;' $@) -eq 9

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

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,$(FLOW_DIR)/synth/$(DESIGN).v,flow/scan.tcl flow/spares.tcl floorplan/release1_abstract.lef))
$(eval $(call layout_stage,pdn,$(FLOW_DIR)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(FLOW_DIR)/pdn/$(DESIGN).odb,flow/scan.tcl))

$(eval $(call layout_stage,cts,$(FLOW_DIR)/place/$(DESIGN).odb))
$(eval $(call layout_stage,route,$(FLOW_DIR)/cts/$(DESIGN).odb))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/route/$(DESIGN).odb,flow/eco_route.tcl))
$(eval $(call layout_stage,eco_shift,$(FLOW_DIR)/eco/$(DESIGN).odb,flow/eco_route.tcl))
$(eval $(call layout_stage,final,$(FLOW_DIR)/eco_shift/$(DESIGN).odb))
else ifneq ($(ECO_METAL),)
# A metal-only ECO starts from the release's final database, which must repeat the release, binds
# the gates of eco/NAME.edits and the scan output gates to spare cells, routes the changed nets
# alone on the layers below met4 and takes their wiring back into the release's DEF.
ECO_BASE ?= build/flow
ECO_STAGE := $(FLOW_DIR)/eco_spares
$(eval $(call inputs_stamp,final,$(ECO_BASE)/final/$(DESIGN).odb $(ECO_BASE)/final/$(DESIGN).def \
  $(ECO_BASE)/place/scan_chains.txt eco/$(ECO_NAME).edits flow/eco_settings.tcl flow/eco_wires.tcl flow/eco_spares.tcl flow/eco_def.py flow/eco_trim.py flow/eco_spares_route.tcl \
  flow/eco_splice.py flow/eco_spares_final.tcl $(SETTINGS) $(SDC) $(SRAM_LIB) $(SRAM_LEF)))
$(FLOW_DIR)/final/$(DESIGN).odb: $(FLOW_DIR)/final/inputs.sha256
	@mkdir -p $(LOGS) $(ECO_STAGE)
	$(eco_base_check)
	ECO_BASE=$(ECO_BASE) ECO_EDITS=eco/$(ECO_NAME).edits $(call layout,flow/eco_spares.tcl,$(LOGS)/eco_spares.log)
	python3 flow/eco_trim.py $(ECO_STAGE)/$(DESIGN).def $(ECO_STAGE)/changed_nets.txt $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  $(ECO_STAGE)/$(DESIGN)_trimmed.def $(ECO_STAGE)/cuts.txt > $(LOGS)/eco_trim.log
	$(call layout,flow/eco_spares_route.tcl,$(LOGS)/eco_spares_route.log)
	python3 flow/eco_splice.py $(ECO_STAGE)/$(DESIGN)_trimmed.def $(ECO_STAGE)/route/$(DESIGN).def $(ECO_STAGE)/changed_nets.txt \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(ECO_STAGE)/$(DESIGN)_routed.def
	$(call layout,flow/eco_spares_final.tcl,$(LOGS)/final.log)
	cp $(ECO_BASE)/place/scan_chains.txt $(FLOW_DIR)/final/scan_chains.txt
else
# A functional ECO replaces the stages after synthesis: its final database is the release's
# final one with the patched netlist's new and changed registers and their cones.
ECO_BASE ?= build/flow
ECO_EDITS := $(FLOW_DIR)/final/eco_edits.tcl
$(eval $(call inputs_stamp,final,$(ECO_BASE)/final/$(DESIGN).odb $(ECO_BASE)/final/$(DESIGN).v \
  $(FLOW_DIR)/synth/$(DESIGN).v $(ECO_REGISTERS) flow/eco_cones.py flow/eco_functional.tcl flow/eco_route.tcl \
  flow/scan.tcl $(SETTINGS) $(SDC) $(SRAM_LIB) $(SRAM_LEF)))
$(FLOW_DIR)/final/$(DESIGN).odb: $(FLOW_DIR)/final/inputs.sha256
	@mkdir -p $(LOGS)
	python3 flow/eco_cones.py $(FLOW_DIR)/synth/$(DESIGN).v $(ECO_BASE)/final/$(DESIGN).v $(ECO_REGISTERS) $(ECO_EDITS) \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) > $(LOGS)/eco_cones.log
	ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_EDITS) $(call layout,flow/eco_functional.tcl,$(LOGS)/final.log)
endif

# The final core clock insertion at ss must stay 0.1 ns under the specification's 3.8 ns in both
# functional modes, so that no later change spends the margin unseen, and its skew within the
# project's 0.50 ns (the specification's 0.7 ns), which keeps room for the half-cycle reads and
# for later repairs. No GDS is written until both hold. CLOCK_SKEW_GATE_NS set lower shows the
# gate failing.
CLOCK_INSERTION_GATE_NS := 3.70
CLOCK_SKEW_GATE_NS ?= 0.50
define insertion_gate
@for mode in fast slow; do \
  log=$(LOGS)/insertion_$$mode.log; \
  MODE=$$mode CORNER=ss_100C_1v60 CLOCK_DEF=$(FLOW_DIR)/final/$(DESIGN).def \
    CLOCK_SPEF=$(FLOW_DIR)/final/$(DESIGN)_slow.spef CORE_INSERTION_LIMIT_NS=$(CLOCK_INSERTION_GATE_NS) \
    CORE_SKEW_LIMIT_NS=$(CLOCK_SKEW_GATE_NS) \
    $(call layout_check,signoff/checks/clock_targets.tcl) > $$log 2>&1; \
  grep -E '^(PASS|FAIL) core_clk_.*_(insertion|skew)_ns' $$log || { echo "FAIL clock gate $$mode: no figure in $$log"; exit 1; }; \
  test $$(grep -c -E '^(PASS|FAIL) core_clk_.*_(insertion|skew)_ns' $$log) -eq 2 || { echo "FAIL clock gate $$mode: not two figures in $$log"; exit 1; }; \
  if grep -q '^FAIL core_clk_.*_insertion_ns' $$log; then echo "FAIL insertion gate $$mode: over $(CLOCK_INSERTION_GATE_NS) ns"; exit 1; fi; \
  if grep -q '^FAIL core_clk_.*_skew_ns' $$log; then echo "FAIL skew gate $$mode: over $(CLOCK_SKEW_GATE_NS) ns"; exit 1; fi; \
done
endef
# the gate's limits, rewritten only when they change, so that a new limit redoes the gate
$(FLOW_DIR)/final/clock_gate.limits: FORCE
	@mkdir -p $(@D)
	@echo "insertion $(CLOCK_INSERTION_GATE_NS) skew $(CLOCK_SKEW_GATE_NS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(FLOW_DIR)/final/insertion.ok: $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/clock_gate.limits \
  signoff/checks/clock_targets.tcl signoff/checks/targets.tcl
	@mkdir -p $(LOGS)
	$(insertion_gate)
	@touch $@
.PHONY: check-insertion
check-insertion:
	@mkdir -p $(LOGS)
	$(insertion_gate)

# GDS: the final DEF with the cells' and macros' layouts merged in
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
GDS := $(FLOW_DIR)/final/$(DESIGN).gds
$(GDS): $(FLOW_DIR)/final/$(DESIGN).odb $(FLOW_DIR)/final/insertion.ok flow/stream.py
	$(PYTHON_EXE) flow/stream.py $(FLOW_DIR)/final/$(DESIGN).def $@ $(PLATFORM_DIR)/sky130hd.lyt \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF)) -- \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds > $(LOGS)/stream.log 2>&1
final: $(GDS)

# hand-off views: GDS, abstract, netlists, SPEF and SDF per corner, Liberty per mode and corner,
# constraints per mode
VIEWS := $(FLOW_DIR)/views
VIEW_WORK := $(FLOW_DIR)/views_work
FINAL := $(FLOW_DIR)/final/$(DESIGN)
# corners of the flow with their cell library's names
VIEW_CORNERS := slow:ss_100C_1v60 typ:tt_025C_1v80 fast:ff_n40C_1v95
VIEW_FLOW_CORNERS := $(foreach pair,$(VIEW_CORNERS),$(word 1,$(subst :, ,$(pair))))
VIEW_LIBRARY_CORNERS := $(foreach pair,$(VIEW_CORNERS),$(word 2,$(subst :, ,$(pair))))
VIEW_MODES := fast slow shift
VIEW_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_FLOW_CORNERS),$(mode)_$(corner)))
VIEW_SESSIONS := 3

VIEW_SPEFS := $(foreach corner,$(VIEW_FLOW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_LIBRARY_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDFS := $(foreach corner,$(VIEW_LIBRARY_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).sdf)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
# the fast mode's constraints at the 75 MHz grade, for the 150 MHz comb pair
VIEW_SDC_75MHZ := $(VIEWS)/$(DESIGN)_fast_75mhz.sdc
VIEW_FILES := $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDFS) $(VIEW_SDCS) $(VIEW_SDC_75MHZ) $(VIEWS)/$(DESIGN).lef \
  $(VIEWS)/$(DESIGN)_power.v $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN)_spares.txt

# Every session runs on 4 threads and at most three run side by side, also under make -j.
$(VIEW_FILES) views: private THREADS := 4
.NOTPARALLEL: views

# $(call view_sessions,WORDS,ENVIRONMENT,SCRIPT,LOG): a session for each word, which stands in for {}
view_sessions = printf '%s\n' $(1) | xargs -P $(VIEW_SESSIONS) -I {} \
  sh -c '$(2) $(call layout,$(3),$(4)) || { tail -n 2 $(4); exit 1; }'

# $(call views_written,FILES): fails on a file that is missing or empty
views_written = for file in $(1); do test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; done

# the block's constraints without the driving cell, which the top chooses
$(VIEW_WORK)/$(DESIGN)_no_driver.sdc: $(SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { rm -f $@; echo "views: a driving cell is left in $@"; exit 1; }

# parasitics and delays, one session a corner
$(VIEW_SPEFS) $(VIEW_SDFS) &: $(FINAL).odb $(SDC) $(SRAM_LIB) flow/views_corner.tcl flow/settings.tcl flow/report.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@rm -f $(VIEW_SPEFS) $(VIEW_SDFS)
	$(call view_sessions,$(VIEW_FLOW_CORNERS),VIEW_CORNER={},flow/views_corner.tcl,$(LOGS)/views_{}.log) || \
	  { rm -f $(VIEW_SPEFS) $(VIEW_SDFS); exit 1; }
	@$(call views_written,$(VIEW_SPEFS) $(VIEW_SDFS))

# timing models, one session a mode and corner, and the constraints of each mode from its
# session at the typical corner
$(VIEW_LIBS) $(VIEW_SDCS) &: $(VIEW_SPEFS) $(VIEW_WORK)/$(DESIGN)_no_driver.sdc $(SRAM_LIB) flow/views.tcl \
  flow/settings.tcl
	@rm -f $(VIEW_LIBS) $(VIEW_SDCS)
	$(call view_sessions,$(VIEW_PAIRS),pair={}; MODE=$${pair%_*} VIEW_CORNER=$${pair#*_},flow/views.tcl,$(LOGS)/views_{}.log) || \
	  { rm -f $(VIEW_LIBS) $(VIEW_SDCS); exit 1; }
	@$(call views_written,$(VIEW_LIBS) $(VIEW_SDCS))

$(VIEW_SDC_75MHZ): $(VIEW_SPEFS) $(VIEW_WORK)/$(DESIGN)_no_driver.sdc $(SRAM_LIB) flow/views.tcl flow/settings.tcl
	@rm -f $@
	MODE=fast GRADE=75 VIEW_CORNER=typ $(call layout,flow/views.tcl,$(LOGS)/views_fast_75mhz.log) || \
	  { tail -n 2 $(LOGS)/views_fast_75mhz.log; exit 1; }
	@$(call views_written,$@)

# abstract of the final stage, held to the ports, and the netlist with supplies
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_power.v &: $(FINAL).odb flow/views_netlist.tcl flow/settings.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	@rm -f $(VIEWS)/$(DESIGN)_power.v
	cp $(FINAL).lef $(VIEWS)/$(DESIGN).lef
	$(call layout,flow/views_netlist.tcl,$(LOGS)/views_netlist.log) || \
	  { rm -f $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_power.v; tail -n 1 $(LOGS)/views_netlist.log; exit 1; }
	@$(call views_written,$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_power.v)

$(VIEWS)/$(DESIGN).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@
	@$(call views_written,$@)

# GDS with the pin shapes on the drawing datatype too, where the top's router looks for them
$(VIEWS)/$(DESIGN).gds: $(GDS) $(VIEWS)/$(DESIGN).lef flow/views_gds.py
	$(PYTHON_EXE) flow/views_gds.py $(GDS) $@ $(VIEWS)/$(DESIGN).lef > $(LOGS)/views_gds.log 2>&1 || \
	  { rm -f $@; cat $(LOGS)/views_gds.log; exit 1; }
	@$(call views_written,$@)

# spare cells with their places, for metal-only changes
$(VIEWS)/$(DESIGN)_spares.txt: $(FINAL).odb $(SPARE_FLOORPLAN) signoff/checks/spare_check.py
	@mkdir -p $(@D)
	$(SPARE_CHECK) --def $(FINAL).def --list $@ || { rm -f $@; exit 1; }

# The constraints must read alone at the top: no install or kit path, no driving cell, and no
# object that the hand-off netlist lacks.
views: $(VIEW_FILES)
	@status=0; grep -n -e '/opt/' -e '$(PDK_ROOT)' -e '$(FLOW_HOME)' -e 'sky130A/' -e '^ *source' \
	  -e 'set_driving_cell' -e 'set_drive ' $(VIEW_SDCS) $(VIEW_SDC_75MHZ) || status=$$?; \
	test $$status -eq 1 || { echo "views: constraints name a path or a driving cell, or can't be read"; exit 1; }
	$(call view_sessions,$(VIEW_MODES) fast_75mhz,VIEW_SDC={},flow/views_sdc_check.tcl,$(LOGS)/views_sdc_{}.log)
	@for mode in $(VIEW_MODES) fast_75mhz; do \
	  log=$(LOGS)/views_sdc_$$mode.log; \
	  grep -q '^views: read ' $$log || { echo "views: $$log does not end the reading"; exit 1; }; \
	  ! sed -n '/^views: reading /,$$p' $$log | grep -E 'WARNING|ERROR|Error' || \
	    { echo "views: the $$mode constraints do not read cleanly on the netlist"; exit 1; }; \
	done
	@ls -l $(VIEW_FILES)

# sign-off runs, whole or in part
SIGNOFF_DIR ?= build/signoff
SIGNOFF_JOBS ?= 4

# the design description of the 75 MHz grade: the fast frame clock at 13.333 ns, the rest as for
# the 90 MHz grade
DESIGN_75MHZ ?= build/design/$(DESIGN)_75mhz.json
$(DESIGN_75MHZ): $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [c.update(period_ns=13.333, target_ns=13.333) for c in d["clocks"] if c["port"] == "fr_fast_clk"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $< $@

# constraints and taps on the placed design
early: $(FLOW_DIR)/place/$(DESIGN).odb
	signoff run signoff/$(DESIGN)_90mhz.toml --early $(FLOW_DIR)/place/$(DESIGN).def -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/$(DESIGN)_90mhz.early

# equivalence of the placed netlist with the RTL, scan held off
EQUIV_NETLIST ?= $(FLOW_DIR)/place/$(DESIGN).v
EQUIV_DIR ?= $(FLOW_DIR)/equiv
EQUIV_HOLD := scan_en=0
EQUIV_REMOVE := scan_out
.PHONY: equivalence equivalence-routed
equivalence:
	$(call equivalence,$(DESIGN_JSON),$(EQUIV_NETLIST),$(FLOW_DIR)/lib,$(EQUIV_DIR),$(EQUIV_HOLD),$(EQUIV_REMOVE))

# the same on the routed netlist, for sign-off
EQUIV_ROUTED_DIR ?= $(FLOW_DIR)/equiv_routed
equivalence-routed:
	$(call equivalence,$(DESIGN_JSON),$(FLOW_DIR)/final/$(DESIGN).v,$(FLOW_DIR)/lib,$(EQUIV_ROUTED_DIR),$(EQUIV_HOLD),$(EQUIV_REMOVE))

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
# The clock targets are also read at ss on the wires that sign-off extracted, which put release
# 3.0's skew 0.03 ns above the flow's extraction.
CLOCK_SIGNOFF_CORNER := ss_100C_1v60:signoff
CLOCK_SIGNOFF_SPEF ?= $(SIGNOFF_DIR)/$(DESIGN)_90mhz/parasitics/ss_100C_1v60.spef
.PHONY: check-floorplan check-clocks test-scan-shift test-x-after-reset test-enables-known test-clock-switch

# spare cells against the floorplan that placed them, and their reach
# An ECO's build has no floorplan of its own: its spares are held to the base layout's, and
# SPARE_USED names those that the ECO wires up.
SPARE_FLOORPLAN ?= $(if $(ECO),$(ECO_BASE)/floorplan/$(DESIGN).def,$(FLOW_DIR)/floorplan/$(DESIGN).def)
SPARE_USED ?= $(if $(ECO),$(shell cat $(FLOW_DIR)/eco_spares/spares_used.txt 2>/dev/null))
SPARE_CHECK = python3 signoff/checks/spare_check.py --floorplan $(SPARE_FLOORPLAN) \
  --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef --lef $(SRAM_LEF) --chains $(SCAN_CHAIN_FILE) \
  $(if $(SPARE_USED),--used $(SPARE_USED))
.PHONY: check-spares
check-spares:
	$(SPARE_CHECK) --def $(FLOORPLAN_DEF)

# Half-cycle read of every macro at ss in the fast mode at 90 MHz, with the macro's clock to data
# raised from its view's 0.38 to 0.53 ns to the simulation model's 3.0 ns. The figure is an
# estimate and is held to +1.3 ns.
READ_MARGIN_NS := 1.3
READ_ESTIMATE_NS := 3.0
.PHONY: check-read-margin
check-read-margin:
	@mkdir -p $(TEST_DIR)
	@MODE=fast GRADE=90 SRAM_READ_NS=$(READ_ESTIMATE_NS) TIMING_DB=$(FLOW_DIR)/final/$(DESIGN).odb \
	  TIMING_SPEF=$(FLOW_DIR)/final/$(DESIGN)_slow.spef $(call layout_check,flow/grade_timing.tcl) \
	  > $(TEST_DIR)/read_margin.log 2>&1 || { tail -n 3 $(TEST_DIR)/read_margin.log; echo "FAIL read margin: the timing report did not run"; exit 1; }
	@awk -v limit=$(READ_MARGIN_NS) ' \
	  /^grade timing read estimate/ { \
	    if (!match($$0, /: -?[0-9.]+ ns to /)) { bad = 1; print "FAIL read margin: unread line " $$0; next } \
	    value = substr($$0, RSTART + 2, RLENGTH - 9) + 0; count++; \
	    status = value >= limit ? "PASS" : "FAIL"; if (status == "FAIL") bad = 1; \
	    printf "%s read margin %s %.3f ns >= %.1f ns, estimate\n", status, $$5, value, limit } \
	  END { if (count != 8) { print "FAIL read margin: " count + 0 " macros read, not 8"; bad = 1 } exit bad }' \
	  $(TEST_DIR)/read_margin.log

# setup and hold of the clock gates' enables, every mode at ss and ff
# GATE_MARGIN_NS raises the bar above zero, which shows the check failing.
GATE_MARGIN_NS ?= 0
GATE_COUNT := 132
.PHONY: check-gate-enables
check-gate-enables:
	@mkdir -p $(TEST_DIR)/gate_enables
	@for mode in fast slow shift; do for corner in ss:slow ff:fast; do \
	  log=$(TEST_DIR)/gate_enables/$$mode.$${corner%%:*}.log; \
	  MODE=$$mode GRADE=90 TIMING_CORNER=$${corner#*:} \
	    TIMING_DB=$(FLOW_DIR)/final/$(DESIGN).odb TIMING_SPEF=$(FLOW_DIR)/final/$(DESIGN)_$${corner#*:}.spef \
	    $(call layout_check,flow/gate_enables.tcl) > $$log 2>&1 || { tail -n 3 $$log; \
	    echo "FAIL gate enables: the timing report did not run"; exit 1; }; \
	done; done
	@cd $(TEST_DIR)/gate_enables && awk -v margin=$(GATE_MARGIN_NS) -v gates=$(GATE_COUNT) ' \
	  /^gate enables: mode/ { if ($$7 + 0 != gates) { print "FAIL gate enables: " $$7 " gates in " FILENAME ", not " gates; bad = 1 } } \
	  /^gate enables (max|min)/ { \
	    if ($$4 !~ /^-?[0-9.]+$$/) { print "FAIL gate enables: unread line " $$0; bad = 1; next } \
	    count++; status = $$4 + 0 >= margin ? "PASS" : "FAIL"; if (status == "FAIL") bad = 1; \
	    split(FILENAME, part, "."); \
	    printf "%s gate enables %s %s %s %.3f ns >= %s\n", status, part[1], part[2], $$3 == "max:" ? "setup" : "hold", $$4, margin } \
	  END { if (count != 12) { print "FAIL gate enables: " count + 0 " figures, not 12"; bad = 1 } exit bad }' \
	  fast.ss.log fast.ff.log slow.ss.log slow.ff.log shift.ss.log shift.ff.log

# The sys-side resets assert at sys_clk edges, and the assertion must settle through the reset trees
# and the cleared registers within the cycle, at ss in the functional modes at 90 MHz.
# RESET_ASSERT_MARGIN_NS raises the bar above zero, which shows the check failing.
RESET_ASSERT_MARGIN_NS ?= 0
.PHONY: check-reset-assertion
check-reset-assertion:
	@mkdir -p $(TEST_DIR)/reset_assertion
	@for mode in fast slow; do \
	  log=$(TEST_DIR)/reset_assertion/$$mode.log; \
	  MODE=$$mode GRADE=90 TIMING_DB=$(FLOW_DIR)/final/$(DESIGN).odb TIMING_SPEF=$(FLOW_DIR)/final/$(DESIGN)_slow.spef \
	    $(call layout_check,flow/reset_assertion.tcl) > $$log 2>&1 || { tail -n 3 $$log; \
	    echo "FAIL reset assertion: the timing report did not run"; exit 1; }; \
	done
	@cd $(TEST_DIR)/reset_assertion && awk -v margin=$(RESET_ASSERT_MARGIN_NS) ' \
	  /^reset assertion: mode/ { if ($$7 + 0 != 3) { print "FAIL reset assertion: " $$7 " synchronizer stages in " FILENAME ", not 3"; bad = 1 } } \
	  /^reset assertion (outputs|registers)/ { \
	    if ($$4 !~ /^-?[0-9.]+$$/) { print "FAIL reset assertion: unread line " $$0; bad = 1; next } \
	    count++; status = $$4 + 0 >= margin ? "PASS" : "FAIL"; if (status == "FAIL") bad = 1; \
	    printf "%s reset assertion %s %s %.3f ns >= %s, to %s\n", status, substr(FILENAME, 1, length(FILENAME) - 4), $$3, $$4, margin, $$8 } \
	  END { if (count != 4) { print "FAIL reset assertion: " count + 0 " figures, not 4"; bad = 1 } exit bad }' \
	  fast.log slow.log

# the abstract against the released one: outline, pins and pin shapes
ABSTRACT_REFERENCE := floorplan/release1_abstract.lef
ABSTRACT ?= $(FLOW_DIR)/final/$(DESIGN).lef
.PHONY: check-abstract
check-abstract:
	python3 signoff/checks/abstract_compare.py $(ABSTRACT_REFERENCE) $(ABSTRACT)

check-floorplan:
	CHECK_DEF=$(FLOORPLAN_DEF) SCAN_CHAINS=$(SCAN_CHAIN_FILE) REQUIRE_CHAINS=1 \
	  $(call layout_check,signoff/checks/floorplan_check.tcl)

check-clocks:
	@mkdir -p $(TEST_DIR)/clocks
	@failed=0; \
	for mode in fast slow; do \
	  for pair in $(CLOCK_CORNERS) $(CLOCK_SIGNOFF_CORNER); do \
	    corner=$${pair%%:*}; spef=$(VIEWS)/$(DESIGN)_$${pair#*:}.spef; log=$(TEST_DIR)/clocks/$${mode}_$$corner.log; \
	    case $$pair in *:signoff) spef=$(CLOCK_SIGNOFF_SPEF); log=$(TEST_DIR)/clocks/$${mode}_$${corner}_signoff.log;; esac; \
	    if [ ! -r $$spef ]; then echo "FAIL clock targets $$mode $$corner: $$spef missing"; failed=1; continue; fi; \
	    MODE=$$mode CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$$spef CORE_SKEW_LIMIT_NS=$(CLOCK_SKEW_GATE_NS) \
	      $(call layout_check,signoff/checks/clock_targets.tcl) > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|note|clock targets)' $$log || { echo "FAIL clock targets $$mode $$corner: no report in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

test-scan-shift:
	NETLIST=$(SIM_NETLIST) SCAN_CHAINS=$(SCAN_CHAIN_FILE) SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/scan_shift \
	  tests/scan_shift/run.sh

test-x-after-reset:
	DESIGN_JSON=$(DESIGN_JSON) SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/x_after_reset tests/x_after_reset/run.sh

# every clock gate's enable known at each core clock edge through each reset
test-enables-known:
	DESIGN_JSON=$(DESIGN_JSON) SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/enables_known tests/enables_known/run.sh

# each reset alone, asserted between sys_clk edges in mid-traffic, from the unknown start state
# and again from a random one
.PHONY: test-reset-edges test-fit-h4
test-reset-edges:
	DESIGN_JSON=$(DESIGN_JSON) SIM4="$(SIM4)" SIM4_RANDOM_START="$(SIM4_RANDOM_START)" OUT_DIR=$(TEST_DIR)/reset_edges \
	  tests/reset_edges/run.sh

# the fit at h = 4 on runs about as long as the fit itself, with the design's assertions on
test-fit-h4:
	DESIGN_JSON=$(DESIGN_JSON) SIM4="$(SIM4)" OUT_DIR=$(TEST_DIR)/fit_h4 tests/fit_h4/run.sh

# the fast frame clock of each grade, 90 and 75 MHz
CLOCK_SWITCH_PERIODS ?= 11.111 13.333
test-clock-switch:
	DESIGN_JSON=$(DESIGN_JSON) CLOCK_SWITCH_OUT=$(CLOCK_SWITCH_OUT) FAST_PERIODS="$(CLOCK_SWITCH_PERIODS)" \
	  sh tests/clock_switch_check.sh $(CLOCK_SWITCH_LIST)

# the same check on the routed netlist with the hand-off delays of each corner
# CLOCK_SWITCH_PHASE_ALLOWANCE_NS lowers the phase limit below half the fast period. Only the
# fault of a late leg enable uses it (0.1 ns), so that its glitch is told apart from the routed
# mux's own distortion, on which the strict limit fails (signoff/pending).
CLOCK_SWITCH_SDF_CORNERS ?= ss tt ff
CLOCK_SWITCH_PHASE_ALLOWANCE_NS ?= 0
CLOCK_SWITCH_SDF_ss ?= $(VIEWS)/$(DESIGN)_ss_100C_1v60.sdf
CLOCK_SWITCH_SDF_tt ?= $(VIEWS)/$(DESIGN)_tt_025C_1v80.sdf
CLOCK_SWITCH_SDF_ff ?= $(VIEWS)/$(DESIGN)_ff_n40C_1v95.sdf
.PHONY: test-clock-switch-sdf
test-clock-switch-sdf:
	@failed=0; \
	$(foreach corner,$(CLOCK_SWITCH_SDF_CORNERS),$(foreach period,$(CLOCK_SWITCH_PERIODS),\
	  CORNER=$(corner) SDF=$(CLOCK_SWITCH_SDF_$(corner)) FAST_PERIOD_NS=$(period) PHASE_ALLOWANCE_NS=$(CLOCK_SWITCH_PHASE_ALLOWANCE_NS) \
	  NETLIST=$(SIM_NETLIST) SIM_TIMED="$(SIM_TIMED)" SIM_TIMED_FAULTS="$(SIM_TIMED_FAULTS)" \
	  OUT_DIR=$(TEST_DIR)/clock_switch_sdf tests/clock_switch_sdf/run.sh || failed=1;)) \
	exit $$failed

# the scan shift and the reset test on the routed netlist with the hand-off delays of each corner;
# a gate holds scan_out low outside scan mode, so the reset test checks scan_out too
SCAN_OUT_GATED ?= 1
ROUTED_SDF_CORNERS ?= ss tt ff
ROUTED_SDF_ss ?= $(VIEWS)/$(DESIGN)_ss_100C_1v60.sdf
ROUTED_SDF_tt ?= $(VIEWS)/$(DESIGN)_tt_025C_1v80.sdf
ROUTED_SDF_ff ?= $(VIEWS)/$(DESIGN)_ff_n40C_1v95.sdf
# $(call routed_sdf_test,BENCH)
routed_sdf_test = failed=0; \
  $(foreach corner,$(ROUTED_SDF_CORNERS),\
  BENCH=$(1) CORNER=$(corner) SDF=$(ROUTED_SDF_$(corner)) NETLIST=$(SIM_NETLIST) SCAN_CHAINS=$(SCAN_CHAIN_FILE) SDC=$(SDC) \
  SIM_TIMED="$(SIM_TIMED)" SIM_TIMED_FAULTS="$(SIM_TIMED_FAULTS)" OUT_DIR=$(TEST_DIR)/$(1)_sdf SCAN_OUT_GATED=$(SCAN_OUT_GATED) \
  tests/routed_sdf/run.sh || failed=1;) \
  exit $$failed
.PHONY: test-scan-shift-sdf test-x-after-reset-sdf
test-scan-shift-sdf:
	@$(call routed_sdf_test,scan_shift)

test-x-after-reset-sdf:
	@$(call routed_sdf_test,x_after_reset)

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

# supply feed at both ends of every met5 strap, the rails' sources in both grades' sign-off
# The chip top joins the rails only there, because met5 is the kit's top metal. The straps are
# drawn at the power grid stage and kept to the end, so the sources exist before routing.
POWER_SOURCES := $(FLOW_DIR)/$(DESIGN)_sources.toml
$(POWER_SOURCES): $(FLOW_DIR)/pdn/$(DESIGN).odb flow/power_sources.py
	python3 flow/power_sources.py $(FLOW_DIR)/pdn/$(DESIGN).def $@
.PHONY: power-sources check-power-sources
power-sources: $(POWER_SOURCES)
ci-signoff early signoff-run: $(POWER_SOURCES)

# the final layout feeds its rails at the same points
FINAL_SOURCES := $(FLOW_DIR)/final/$(DESIGN)_sources.toml
check-power-sources: $(POWER_SOURCES) $(FLOW_DIR)/final/$(DESIGN).def
	python3 flow/power_sources.py $(FLOW_DIR)/final/$(DESIGN).def $(FINAL_SOURCES)
	sed 1d $(POWER_SOURCES) > $(FINAL_SOURCES).pdn
	sed 1d $(FINAL_SOURCES) | cmp -s - $(FINAL_SOURCES).pdn \
	  || { echo "FAIL power sources: the final DEF's met5 straps differ from the power grid stage's"; exit 1; }

# continuous integration
CI_SUMMARY ?= build/ci/summary.txt
CI_STEPS := ci-signoff ci-flow equivalence early ci-floorplan test-x-after-reset test-enables-known test-reset-edges \
  test-fit-h4 test-clock-switch
.PHONY: ci ci-signoff ci-flow ci-floorplan
ci:
	$(call run_steps,$(CI_STEPS),$(CI_SUMMARY))

ci-signoff: $(DESIGN_75MHZ)
	signoff run signoff/$(DESIGN)_90mhz.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_DIR)/ci
	signoff run signoff/$(DESIGN).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_75mhz

ci-flow: place

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_DEF=$(FLOW_DIR)/place/$(DESIGN).def
	$(MAKE) --no-print-directory check-spares FLOORPLAN_DEF=$(FLOW_DIR)/place/$(DESIGN).def

# full sign-off from the sources to the hand-off views, then the own checks on the final
# results; make model runs apart
SIGNOFF_STEPS := views equivalence-routed signoff-run check-power-sources check-abstract check-floorplan check-spares check-read-margin fence-clocks check-gate-enables check-reset-assertion check-clocks test-scan-shift test-x-after-reset \
  test-enables-known test-reset-edges test-fit-h4 signoff-clock-switch test-clock-switch-sdf test-scan-shift-sdf test-x-after-reset-sdf exception-counts
# both grades' configurations judge the one layout, side by side
SIGNOFF_CONFIGS ?= $(DESIGN)_90mhz $(DESIGN)
SIGNOFF_RUN_JOBS ?= 7
# Configurations judged side by side. Their routing checks can each take about 40 GB at once, and
# in run 45 one was killed for memory, so a release run takes them one at a time.
SIGNOFF_CONFIG_JOBS ?= 2
SIGNOFF_SUMMARY ?= $(SIGNOFF_DIR)/summary.txt
.PHONY: signoff signoff-run signoff-clock-switch
signoff:
	$(call run_steps,$(SIGNOFF_STEPS) $(if $(ECO),,$(if $(ECO_NAME),eco-signoff)),$(SIGNOFF_SUMMARY))

# extra options of the whole run, such as --record or --release
SIGNOFF_FLAGS ?=
signoff-run: $(DESIGN_75MHZ)
	@mkdir -p $(SIGNOFF_DIR)
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_CONFIG_JOBS) -I {} sh -c 'signoff run signoff/{}.toml -j $(SIGNOFF_RUN_JOBS) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/{} > $(SIGNOFF_DIR)/{}.log 2>&1; status=$$?; \
	  echo "{}: $$(tail -n 1 $(SIGNOFF_DIR)/{}.log)"; exit $$status'

signoff-clock-switch:
	@mkdir -p $(TEST_DIR)
	printf '%s\n' $(SIM_NETLIST) tb/models/$(SRAM).v > $(TEST_DIR)/clock_switch_netlist.f
	$(MAKE) --no-print-directory test-clock-switch CLOCK_SWITCH_LIST=$(TEST_DIR)/clock_switch_netlist.f \
	  CLOCK_SWITCH_OUT=$(TEST_DIR)/clock_switch_netlist

# endpoints reached by each timing exception in each mode, for the constraints' documentation
EXCEPTION_DIR ?= build/exceptions
.PHONY: exception-counts
exception-counts:
	@mkdir -p $(EXCEPTION_DIR)
	@for mode in fast slow shift; do \
	  MODE=$$mode $(call layout_check,constraints/exception_counts.tcl) > $(EXCEPTION_DIR)/$$mode.log 2>&1 || \
	    { tail -5 $(EXCEPTION_DIR)/$$mode.log; exit 1; }; \
	done
	@cd $(EXCEPTION_DIR) && grep -h -E '^(mode|fast|slow|shift|total) ' fast.log slow.log shift.log | \
	  awk '/^mode/ && shown++ {next} {print} /^total/ {sum += $$3} END {print "total all", sum}' > counts.txt
	@cat $(EXCEPTION_DIR)/counts.txt

# clock arrival of the read-side fences' registers against their macro's clk1 (review row 36),
# at ss in the fast mode. Every fence register must be clocked at or after its macro's clk1, so
# that the half-cycle read keeps its head start. FENCE_CLOCK_MARGIN_NS raised shows the check
# failing.
FENCE_CLOCK_MARGIN_NS ?= 0
.PHONY: fence-clocks
fence-clocks:
	@mkdir -p $(TEST_DIR)
	@$(call layout_check,flow/fence_clocks.tcl) > $(TEST_DIR)/fence_clocks.log 2>&1 || \
	  { tail -n 3 $(TEST_DIR)/fence_clocks.log; echo "FAIL fence clocks: the timing report did not run"; exit 1; }
	@awk -v margin=$(FENCE_CLOCK_MARGIN_NS) ' \
	  /^fence clocks/ { \
	    if ($$6 !~ /^[-+][0-9.]+$$/) { bad = 1; print "FAIL fence clocks: unread line " $$0; next } \
	    count++; status = $$6 + 0 >= margin ? "PASS" : "FAIL"; if (status == "FAIL") bad = 1; \
	    printf "%s fence clocks %s %s registers, earliest %+.3f ns from clk1 >= %s\n", status, $$3, $$4, $$6, margin } \
	  END { if (count != 8) { print "FAIL fence clocks: " count + 0 " macros read, not 8"; bad = 1 } exit bad }' \
	  $(TEST_DIR)/fence_clocks.log

# layout picture for the README, drawn by OpenROAD from the final DEF
.PHONY: picture
picture: $(FLOW_DIR)/final/$(DESIGN).odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -threads 2 flow/picture.tcl

# the core clock's gated branches, drawn from the final DEF
.PHONY: clock-picture
clock-picture: $(FLOW_DIR)/final/$(DESIGN).odb
	$(PYTHON_EXE) flow/clock_picture.py $(FLOW_DIR)/final/$(DESIGN).def $(SRAM_LEF) doc/images/gated_clock.png

# the ECO's sources, layout and sign-off
.PHONY: eco-sources eco-layout eco-views eco-signoff eco-equivalence-routed eco-named
eco-named:
	@test -n "$(ECO_NAME)" -a -r "$(ECO_PATCH)" || { echo "eco: set ECO_NAME to a patch in eco/"; exit 1; }

$(ECO_SRC)/design.json: $(ECO_PATCH) design.json $(RTL) $(BENCH_FILES) tb/models $(wildcard doc/*.rst)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb doc design.json $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 -c 'import json, sys; root = sys.argv[2]; path = sys.argv[1]; d = json.load(open(path)); \
	  d["files"] = [root + name for name in d["files"]]; d["bench"]["files"] = [root + name for name in d["bench"]["files"]]; \
	  d["model"] = root + d["model"]; d["spec"] = root + d["spec"]; json.dump(d, open(path, "w"), indent=2)' $@ $(ECO_SRC)/
eco-sources: eco-named
	$(MAKE) --no-print-directory $(ECO_SRC)/design.json

eco-layout: final eco-sources
	$(ECO_MAKE) synth final

eco-views: eco-layout
	$(ECO_MAKE) views

eco-signoff: final eco-sources
	$(ECO_MAKE) synth
	$(ECO_MAKE) signoff

eco-equivalence-routed: eco-layout
	$(ECO_MAKE) equivalence-routed

# the layout picture of the ECO's final DEF, and a picture of the nets that it routed again
.PHONY: eco-picture
eco-picture: eco-layout
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(ECO_ROOT)/flow openroad -no_splash -exit -threads 2 flow/picture.tcl
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_ROOT)/flow/final/$(DESIGN).def $(ECO_ROOT)/flow/eco_spares/changed_nets.txt \
	  $(ECO_ROOT)/flow/eco_spares/spares_used.txt $(ECO_ROOT)/flow/lib/$(SRAM).lef doc/images/$(ECO_NAME)_nets.png

# Released layouts. Each release is checked out into a worktree under build/ and rebuilt and
# signed off there by its own make signoff, under the release bars. Release 1.1's run builds
# release 1.0 first and its ECO on top. Release 2.0's and 2.1's runs sign off both grades, and
# release 2.2's builds release 2.1 and metal revision 2 on top. Releases 3.0 to 3.3 sign off both
# grades; 3.1's to 3.3's were signed off with SIGNOFF_CONFIG_JOBS=1, which their runs here also
# take. Release 3.2's and 3.3's commits hold their sign-off records, and 3.3 was signed off under
# the release bars from a clean clone; their runs here have not been made.
RELEASE ?=
RELEASE_COMMIT_1.0 := 257ea13d33216a5598867471043f222822e6526c
RELEASE_COMMIT_1.1 := c28c077425610df8af6989951ecd03cef428e079
RELEASE_COMMIT_2.0 := be37078415cc87657719c6835a73384846ac8777
RELEASE_COMMIT_2.1 := 37bcc1245eb9f88730e536ab2d3e398dae56099a
RELEASE_COMMIT_2.2 := e078f76806df93986b098c48591333a3aeeec36d
RELEASE_COMMIT_3.0 := cdd781cbf11c9bc7612e7eec38440c3927d4fd61
RELEASE_COMMIT_3.1 := 9ae87a0b1dd254b9b65234766f50e6ea8691bf59
RELEASE_COMMIT_3.2 := 634eb0d505d03b552caed7832d0c66825ad79c00
RELEASE_COMMIT_3.3 := 4ae09992c245e509199f0e9805e899305546babc
RELEASE_TREE := build/release/$(RELEASE)
.PHONY: release-signoff
release-signoff:
	@test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release: set RELEASE to 1.0, 1.1, 2.0, 2.1, 2.2, 3.0, 3.1, 3.2 or 3.3"; exit 1; }
	@if [ ! -d $(RELEASE_TREE) ]; then git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT_$(RELEASE)); fi
	test "$$(git -C $(RELEASE_TREE) rev-parse HEAD)" = $(RELEASE_COMMIT_$(RELEASE))
	test -z "$$(git -C $(RELEASE_TREE) status --porcelain)"
	$(MAKE) -C $(RELEASE_TREE) --no-print-directory signoff SIGNOFF_FLAGS=--release ECO_SIGNOFF_FLAGS=--release \
	  $(if $(filter 3.1 3.2 3.3,$(RELEASE)),SIGNOFF_CONFIG_JOBS=1 SIGNOFF_RUN_JOBS=14)
