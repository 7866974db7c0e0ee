#!/usr/bin/env bash
# Runs around the fit's length at a fit half-width of 4, with the design's assertions on
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

if [ -z "${SIM4:-}" ]; then
  echo "FAIL fit_h4: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/fit_h4}
limit=${TIME_LIMIT_S:-120}
mkdir -p "$out"
rm -f "$out/sim.log"

rtl_file_list "$design" tests/fit_h4/fit_h4_tb.sv > "$out/files.f"

# The SRAM model reports every access, which the log leaves out.
set +e
timeout "$limit" $SIM4 -f "$out/files.f" 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$out/sim.log"
status=${PIPESTATUS[0]}
set -e
grep -iE "error|assert" "$out/sim.log" | grep -v "FIT H4" | head -20 || true
grep -E "^fit h4:|FIT H4 RECORDS (PASS|FAIL)" "$out/sim.log" || true
if [ "$status" -eq 124 ]; then
  echo "FAIL fit_h4: no verdict within $limit s"
fi
# A design assertion that fires fails the run through the simulator's exit status.
if [ "$status" -ne 0 ] || ! grep -q "FIT H4 RECORDS PASS" "$out/sim.log"; then
  echo "FAIL fit_h4 (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS fit_h4"
