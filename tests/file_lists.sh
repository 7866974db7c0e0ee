# Simulator file lists of the test runners, sourced from the repository root

# kit cell and SRAM models as libraries, for the four-state simulator
four_state_models() {
  local models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "-v $models/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "-v $models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
}

# rtl_file_list DESIGN_JSON BENCH_FILE...: the models, the bench files, then the design in its own order
rtl_file_list() {
  local design=$1
  shift
  four_state_models
  echo "+incdir+tests"
  printf '%s\n' "$@"
  python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for directory in design.get("inc") or []:
    print(f"+incdir+{directory}")
for name in design["files"]:
    print(name)
PY
}

# timed_file_list NETLIST BENCH_FILE: a routed netlist under the bench, whose instance dut gets
# the routed delays. Paths are absolute, because the simulation runs in its output folder.
timed_file_list() {
  local models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  echo "+define+UNIT_DELAY="
  echo "+define+SDF_SCOPE=$(basename "$2" .sv).dut"
  echo "+incdir+$PWD/tests"
  echo "-v $models/primitives.v"
  echo "-v $models/sky130_fd_sc_hd.v"
  realpath "$1"
  echo "$PWD/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$PWD/$2"
  echo "$PWD/tests/sdf_annotate.sv"
}
