include = ["signoff/los_engine_90mhz.limits.toml", "signoff/los_engine_common.toml",
  "build/flow/los_engine_sources.toml"]
design = "design.json"

[[mode]]
name = "fast"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "fast", GRADE = "90" }

[[mode]]
name = "slow"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "slow", GRADE = "90" }

[[mode]]
name = "shift"
sdc = ["constraints/los_engine.sdc"]
vars = { MODE = "shift", GRADE = "90" }

# logic power on the workload, without the SRAM macros: release 2.2's 84.6 mW less 15%
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 71.9

# setup at ss in the fast mode, the project's own bar: release 2.1's and 2.2's +0.785 ns
[[goal]]
figure = "setup_slack_ns"
min = 0.785

# faults for the bench, the own checks and tests
[[fault]]
name = "status_read_keeps_count"
build = "sed -i -e 's/bad_count_q <= {7.d0, bad_packet};/bad_count_q <= bad_count_q;/' rtl/config_regs.sv"
fails = "bench"

[[fault]]
name = "packet_last_not_reset"
build = "sed -i -e '0,/^ *pkt_out_last *<= 1.b0;/{//d}' rtl/packet_port.sv"
command = "make test-x-after-reset"
says = "X AFTER RESET FAIL"

[[fault]]
name = "mirror_restart_not_reset"
build = "sed -i -e '/^ *d_recentre *<= .0;/d' rtl/peak_fit.sv"
command = "make test-enables-known"
says = "ENABLES KNOWN FAIL"

[[fault]]
name = "clock_legs_not_interlocked"
build = "sed -i -e '/assign fast_request =/s/ & ~slow_enable_q//' rtl/clock_mux.sv"
command = "make test-clock-switch"
says = "CLOCK SWITCH CHECK FAIL"

[[fault]]
name = "abstract_pin_moved"
build = "sed -i -e '0,/RECT  0 1[0-9][0-9][0-9]\\./{s/RECT  0 1\\([0-9.]*\\) 0.8 1\\([0-9.]*\\) ;/RECT  0 2\\1 0.8 2\\2 ;/}' build/flow/final/los_engine.lef"
command = "make check-abstract"
says = "ABSTRACT COMPARE FAIL"
needs = ["build/flow/final/los_engine.lef"]

[[fault]]
name = "die_setting_changed"
build = "sed -i -e 's/^set die_width 3120.18/set die_width 3100.00/' flow/settings.tcl"
command = "make check-floorplan FLOW_DIR=build/flow FLOORPLAN_DEF=build/flow/place/los_engine.def"
says = "FAIL settings_die"
needs = ["build/flow/place/los_engine.def"]

[[fault]]
name = "reference_macro_flipped"
build = "sed -i -e '0,/bank_ref.memory.macro sky130_sram/{//s/ ) S ;/ ) FS ;/}' build/flow/place/los_engine.def"
command = "make check-floorplan FLOW_DIR=build/flow FLOORPLAN_DEF=build/flow/place/los_engine.def"
says = "FAIL macro_orientation"
needs = ["build/flow/place/los_engine.def"]

[[fault]]
name = "clock_insertion_gate_tightened"
build = "sed -i -e 's/^CLOCK_INSERTION_GATE_NS := 3.70/CLOCK_INSERTION_GATE_NS := 3.00/' Makefile"
command = "make check-insertion FLOW_DIR=build/flow"
says = "FAIL insertion gate"
needs = ["build/flow/final/los_engine.def", "build/flow/final/los_engine_slow.spef"]

[[fault]]
name = "clock_skew_gate_tightened"
build = "sed -i -e 's/^CLOCK_SKEW_GATE_NS ?= 0.50/CLOCK_SKEW_GATE_NS ?= 0.20/' Makefile"
command = "make check-insertion FLOW_DIR=build/flow"
says = "FAIL skew gate"
needs = ["build/flow/final/los_engine.def", "build/flow/final/los_engine_slow.spef"]

[[fault]]
name = "fence_clock_margin_raised"
build = "sed -i -e 's/^FENCE_CLOCK_MARGIN_NS ?= 0$/FENCE_CLOCK_MARGIN_NS ?= 1/' Makefile"
command = "make fence-clocks"
says = "FAIL fence clocks"
needs = ["build/flow/final/los_engine.odb", "build/flow/final/los_engine_slow.spef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]

[[fault]]
name = "gate_enable_margin_raised"
build = "sed -i -e 's/^GATE_MARGIN_NS ?= 0$/GATE_MARGIN_NS ?= 1/' Makefile"
command = "make check-gate-enables"
says = "FAIL gate enables"
needs = ["build/flow/final/los_engine.odb", "build/flow/final/los_engine_slow.spef", "build/flow/final/los_engine_fast.spef"]

[[fault]]
name = "clock_enable_late_sdf"
build = "sed -i '/INSTANCE u_clock_reset\\\\.u_clock_mux\\\\.u_fast_enable)/,/^ )$/s/(IOPATH B X ([^)]*) ([^)]*))/(IOPATH B X (7.000::7.000) (7.000::7.000))/' build/flow/views/los_engine_ss_100C_1v60.sdf"
command = "make test-clock-switch-sdf CLOCK_SWITCH_SDF_CORNERS=ss CLOCK_SWITCH_PHASE_ALLOWANCE_NS=0.1"
says = "CLOCK SWITCH CHECK FAIL"
needs = ["build/flow/views/los_engine_ss_100C_1v60.sdf", "build/flow/final/los_engine.v"]

[[fault]]
name = "chain_clock_late_sdf"
build = "python3 tests/routed_sdf/late_chain_clock.py build/flow/place/scan_chains.txt build/flow/views/los_engine_ss_100C_1v60.sdf"
command = "make test-scan-shift-sdf ROUTED_SDF_CORNERS=ss"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/views/los_engine_ss_100C_1v60.sdf", "build/flow/final/los_engine.v", "build/flow/place/scan_chains.txt"]

[[fault]]
name = "packet_valid_setup_sdf"
build = "sed -i '/INSTANCE u_packet_port..pkt_out_valid/,/^ )$/s/(SETUP (posedge D) (posedge CLK) ([0-9.:]*))/(SETUP (posedge D) (posedge CLK) (17.000::17.000))/' build/flow/views/los_engine_ss_100C_1v60.sdf"
command = "make test-x-after-reset-sdf ROUTED_SDF_CORNERS=ss"
says = "X AFTER RESET FAIL"
needs = ["build/flow/views/los_engine_ss_100C_1v60.sdf", "build/flow/final/los_engine.v"]

[[fault]]
name = "macro_channel_narrowed"
build = '''python3 tests/floorplan/move_instance.py build/flow/place/los_engine.def 'lane\W+2\W+bank_tgt\.memory\.macro$' 1000 0'''
command = "make check-floorplan FLOW_DIR=build/flow FLOORPLAN_DEF=build/flow/place/los_engine.def"
says = "FAIL macro_channel_um"
needs = ["build/flow/place/los_engine.def"]

[[fault]]
name = "capture_register_away"
build = '''python3 tests/floorplan/move_instance.py build/flow/place/los_engine.def 'lane\W+0\W+bank_tgt\.read_data\W+5\W' 0 -200000'''
command = "make check-floorplan FLOW_DIR=build/flow FLOORPLAN_DEF=build/flow/place/los_engine.def"
says = "FAIL read_capture_um"
needs = ["build/flow/place/los_engine.def"]

[[fault]]
name = "read_margin_raised"
build = "sed -i -e 's/^READ_MARGIN_NS := 1.3/READ_MARGIN_NS := 2.0/' Makefile"
command = "make check-read-margin"
says = "FAIL read margin"
needs = ["build/flow/final/los_engine.odb", "build/flow/final/los_engine_slow.spef", "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib"]
