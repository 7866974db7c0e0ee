# Metal revision 2 (release 2.2) at the 90 MHz grade: the metal-only ECO on release 2.1's layout,
# under the same limits
include = ["signoff/los_engine_90mhz.limits.toml", "signoff/los_engine_rev2_common.toml"]
design = "build/rev2/src/design.json"

[[mode]]
name = "fast"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "fast", GRADE = "90" }

[[mode]]
name = "slow"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "slow", GRADE = "90" }

[[mode]]
name = "shift"
sdc = ["build/rev2/constraints/los_engine.sdc"]
vars = { MODE = "shift", GRADE = "90" }

# faults for the bench and the own checks on the revision
[[fault]]
name = "status_read_keeps_count"
build = "sed -i -e 's/bad_count_q <= {7.d0, bad_packet};/bad_count_q <= bad_count_q;/' build/rev2/src/rtl/config_regs.sv"
fails = "bench"

[[fault]]
name = "scan_gate_left_out"
build = "sed -i -e 's/\\.A(rev_scan_out_0)/.A(antnet30290)/' build/rev2/flow/final/los_engine.v"
command = "make test-x-after-reset-sdf ROUTED_SDF_CORNERS=ss FLOW_DIR=build/rev2/flow SIM_NETLIST=build/rev2/flow/final/los_engine.v SCAN_CHAIN_FILE=build/rev2/flow/final/scan_chains.txt SCAN_OUT_GATED=1 TEST_DIR=build/tests/rev2"
says = "X AFTER RESET FAIL"
needs = ["build/rev2/flow/views/los_engine_ss_100C_1v60.sdf", "build/rev2/flow/final/los_engine.v", "build/rev2/flow/final/scan_chains.txt"]

[[fault]]
name = "used_spare_unlisted"
build = "sed -i -e 's/spare_016_nand,//' build/rev2/flow/eco_spares/spares_used.txt"
command = "make check-spares ECO=1 FLOW_DIR=build/rev2/flow ECO_BASE=build/flow SCAN_CHAIN_FILE=build/rev2/flow/final/scan_chains.txt"
says = "FAIL spare_connections"
needs = ["build/rev2/flow/final/los_engine.def", "build/rev2/flow/eco_spares/spares_used.txt", "build/flow/floorplan/los_engine.def"]

[[fault]]
name = "release_database_changed"
build = "sed -i -e '1s/^/# changed\\n/' build/flow/final/los_engine.def"
command = "make check-eco-base"
says = "does not repeat the release's final DEF"
needs = ["build/flow/final/los_engine.def"]

[[fault]]
name = "reference_macro_flipped"
build = "sed -i -e '0,/bank_ref.memory.macro sky130_sram/{//s/ ) S ;/ ) FS ;/}' build/rev2/flow/final/los_engine.def"
command = "make check-floorplan FLOORPLAN_DEF=build/rev2/flow/final/los_engine.def SCAN_CHAIN_FILE=build/rev2/flow/final/scan_chains.txt"
says = "FAIL macro_orientation"
needs = ["build/rev2/flow/final/los_engine.def", "build/rev2/flow/final/scan_chains.txt"]

[[fault]]
name = "abstract_pin_moved"
build = "sed -i -e '0,/RECT  0 1[0-9][0-9][0-9]\\./{s/RECT  0 1\\([0-9.]*\\) 0.8 1\\([0-9.]*\\) ;/RECT  0 2\\1 0.8 2\\2 ;/}' build/rev2/flow/final/los_engine.lef"
command = "make check-abstract ABSTRACT=build/rev2/flow/final/los_engine.lef"
says = "ABSTRACT COMPARE FAIL"
needs = ["build/rev2/flow/final/los_engine.lef"]

[[fault]]
name = "clock_insertion_gate_tightened"
build = "sed -i -e 's/^CLOCK_INSERTION_GATE_NS := 3.70/CLOCK_INSERTION_GATE_NS := 3.00/' Makefile"
command = "make check-insertion FLOW_DIR=build/rev2/flow"
says = "FAIL insertion gate"
needs = ["build/rev2/flow/final/los_engine.def", "build/rev2/flow/final/los_engine_slow.spef"]
