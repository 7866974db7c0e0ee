#!/usr/bin/env bash
# Four-state simulation of the whole design from both resets
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${SIM4:-}" ]; then
  echo "FAIL x_after_reset: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/x_after_reset}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
mkdir -p "$out"

# file list: kit models as libraries, then the design in its own order
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "-v $models/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "-v $models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "tests/x_after_reset/x_after_reset_tb.sv"
  python3 - "$design" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for directory in design.get("inc") or []:
    print(f"+incdir+{directory}")
for name in design["files"]:
    print(name)
PY
} > "$out/files.f"

status=0
$SIM4 -f "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -iE "error|X AFTER RESET" "$out/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q "X AFTER RESET PASS" "$out/sim.log"; then
  echo "FAIL x_after_reset (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS x_after_reset"
