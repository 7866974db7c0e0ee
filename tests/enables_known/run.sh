#!/usr/bin/env bash
# Four-state simulation of the clock gates' enables through each reset
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

if [ -z "${SIM4:-}" ]; then
  echo "FAIL enables_known: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/enables_known}
limit=${TIME_LIMIT_S:-300}
mkdir -p "$out"
rm -f "$out/sim.log"

rtl_file_list "$design" tests/enables_known/enable_census.sv tests/enables_known/enables_known_tb.sv > "$out/files.f"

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
