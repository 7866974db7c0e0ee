#!/usr/bin/env bash
# Four-state simulation of the whole design from both resets
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

if [ -z "${SIM4:-}" ]; then
  echo "FAIL x_after_reset: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/x_after_reset}
mkdir -p "$out"

rtl_file_list "$design" tests/x_after_reset/x_after_reset_tb.sv > "$out/files.f"

status=0
$SIM4 -f "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -iE "error|X AFTER RESET" "$out/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q "X AFTER RESET PASS" "$out/sim.log"; then
  echo "FAIL x_after_reset (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS x_after_reset"
