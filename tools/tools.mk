# Synthesis, layout, simulation and equivalence tools

THREADS := 8

# $(call synthesize,DESIGN_JSON,NETLIST,LIBRARY_DIR,LOG)
synthesize = THREADS=$(THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(4) 2>&1

# $(call layout,SCRIPT,LOG)
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version
