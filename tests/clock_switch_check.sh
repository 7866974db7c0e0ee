#!/bin/sh
# Runs tests/clock_switch_check.sv in Verilator on the RTL, or on the design files listed in FILELIST
# (a netlist and the SRAM model, one path a line, relative to the repository root).
# Usage: tests/clock_switch_check.sh [FILELIST]
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2
out=${CLOCK_SWITCH_OUT:-build/clock_switch_check}
mkdir -p "$out"

if [ $# -ge 1 ]; then
  list=$1
else
  list=$out/rtl.f
  python3 -c "import json; print('\n'.join(json.load(open('${DESIGN_JSON:-design.json}'))['files']))" > "$list" || exit 2
  echo tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v >> "$list"
fi
[ -f "$list" ] || { echo "clock switch check: no file list $list"; exit 2; }

kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
verilator --binary --timing -j 4 -Wno-fatal --top-module clock_switch_check -Mdir "$out/obj" -o clock_switch_check \
  -DFUNCTIONAL -DUNIT_DELAY=#0 +incdir+tests "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" -f "$list" tests/clock_switch_check.sv \
  > "$out/build.log" 2>&1
if [ ! -x "$out/obj/clock_switch_check" ]; then
  grep -E '^%Error' "$out/build.log" | head -20
  echo "clock switch check: build failed, see $out/build.log"
  exit 1
fi

# one run for each grade's fast frame clock
failed=0
for period in ${FAST_PERIODS:-11.111}; do
  log=$out/run_$period.log
  status=0
  "$out/obj/clock_switch_check" +fast_period_ns=$period > "$log" 2>&1 || status=$?
  echo "clock switch check: fast frame clock $period ns"
  grep -E 'CLOCK SWITCH CHECK|clock switch check' "$log"
  # a run that a design assertion or a crash stopped gives no verdict of its own
  if ! grep -q -E 'CLOCK SWITCH CHECK (PASS|FAIL)' "$log"; then
    echo "CLOCK SWITCH CHECK FAIL: the run stopped early (exit $status): $(grep -m 1 -E 'Error|error' "$log")"
  fi
  if [ $status -ne 0 ] || ! grep -q 'CLOCK SWITCH CHECK PASS' "$log" || grep -q 'CLOCK SWITCH CHECK FAIL' "$log"; then
    failed=1
  fi
done
exit $failed
