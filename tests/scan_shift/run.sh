#!/usr/bin/env bash
# Scan shift through every chain of a stitched netlist
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

if [ -z "${SIM4:-}" ]; then
  echo "FAIL scan_shift: SIM4 names no simulator" >&2
  exit 1
fi
netlist=${NETLIST:-build/flow/final/los_engine.v}
chains=${SCAN_CHAINS:-build/flow/place/scan_chains.txt}
out=${OUT_DIR:-build/tests/scan_shift}
mkdir -p "$out"
for input in "$netlist" "$chains"; do
  if [ ! -r "$input" ]; then
    echo "FAIL scan_shift: $input missing"
    exit 1
  fi
done

# chain lengths
if ! awk -f tests/scan_shift/chain_lengths.awk "$chains" > "$out/scan_chains.svh"; then
  echo "FAIL scan_shift: $chains does not list chains 0 to 7 once each"
  exit 1
fi

{
  four_state_models
  echo "+incdir+$out"
  echo "tests/scan_shift/scan_shift_tb.sv"
  echo "$netlist"
} > "$out/files.f"

status=0
$SIM4 -f "$out/files.f" > "$out/sim.log" 2>&1 || status=$?
grep -iE "^chain|SCAN SHIFT|error" "$out/sim.log" | head -20 || true
if [ "$status" -ne 0 ] || ! grep -q "SCAN SHIFT PASS" "$out/sim.log"; then
  echo "FAIL scan_shift (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS scan_shift"
