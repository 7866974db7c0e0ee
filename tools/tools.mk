# Synthesis, layout, simulation and equivalence tools

THREADS := 8

# $(call synthesize,DESIGN_JSON,NETLIST,LIBRARY_DIR,LOG)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# $(call equivalence,DESIGN_JSON,NETLIST,LIBRARY_DIR,WORK_DIR,HELD_INPUTS,REMOVED_OUTPUTS)
EQUIV_THREADS := 4
EQUIV_BUDGET_S := 1200
equivalence = EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) tools/equiv.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)"

# four-state simulator, given a file list with -f
SIM_THREADS := 4
SIM4 := poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
# the same from a random two-state start of the design's registers and memories
SIM4_RANDOM_START = $(SIM4) --two-state=random:1 --two-state-module $(DESIGN)

# $(call layout_check,SCRIPT): an own Tcl check on a DEF, its report on standard output
CHECK_THREADS := 4
layout_check = laypnr -threads $(CHECK_THREADS) -no_splash -exit $(1)

# timed simulation of a netlist on one simulation thread, with the routed delays annotated by
# $sdf_annotate onto the kit's cell models and their specify blocks
SIM_TIMED := poppy sim --threads 1 --build-threads $(SIM_THREADS) --seed 1
# its reports of a failed timing check or of delays that it could not annotate
SIM_TIMED_FAULTS := timing check .* failed|entries were not applied|cannot read the SDF
