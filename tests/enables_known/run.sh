#!/usr/bin/env bash
# Four-state simulation of the clock gates' enables through each reset
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ -z "${SIM4:-}" ]; then
  echo "FAIL enables_known: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/enables_known}
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
limit=${TIME_LIMIT_S:-300}
mkdir -p "$out"
rm -f "$out/sim.log"

# kit models as libraries, then the census, the bench and the design
{
  echo "+define+FUNCTIONAL"
  echo "+define+UNIT_DELAY=#1"
  echo "-v $models/sky130_fd_sc_hd/verilog/primitives.v"
  echo "-v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
  echo "-v $models/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "tests/enables_known/enable_census.sv"
  echo "tests/enables_known/enables_known_tb.sv"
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
timeout "$limit" $SIM4 -f "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -i "error" "$out/sim.log" | grep -v "ENABLES KNOWN" | head -20 || true
grep -E "^enables known:|ENABLES KNOWN (PASS|FAIL)" "$out/sim.log" || true
if [ "$status" -eq 124 ]; then
  echo "FAIL enables_known: no verdict within $limit s"
fi
if [ "$status" -ne 0 ] || ! grep -q "ENABLES KNOWN PASS" "$out/sim.log"; then
  echo "FAIL enables_known (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS enables_known"
