#!/usr/bin/env bash
# Each reset alone between sys_clk edges in mid-traffic, four-state and from a random start state
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

if [ -z "${SIM4:-}" ]; then
  echo "FAIL reset_edges: SIM4 names no simulator" >&2
  exit 1
fi
design=${DESIGN_JSON:-design.json}
out=${OUT_DIR:-build/tests/reset_edges}
limit=${TIME_LIMIT_S:-120}
mkdir -p "$out"
rm -f "$out"/sim_*.log

rtl_file_list "$design" tests/reset_edges/reset_edges_tb.sv > "$out/files.f"

# simulate NAME COMMAND...: one run of the bench, logged as sim_NAME.log
simulate() {
  local name=$1
  local log=$out/sim_$1.log
  local status
  shift

  # The SRAM model reports every access, which the log leaves out.
  set +e
  timeout "$limit" "$@" -f "$out/files.f" 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
  status=${PIPESTATUS[0]}
  set -e

  grep -E "^ERROR" "$log" | grep -v "RESET EDGES" | head -20 || true
  grep -E "RESET EDGES (PASS|FAIL)" "$log" || true
  if [ "$status" -eq 124 ]; then
    echo "FAIL reset_edges $name: no verdict within $limit s"
  fi
  if [ "$status" -ne 0 ] || ! grep -q "RESET EDGES PASS" "$log"; then
    echo "FAIL reset_edges $name (exit $status, log $log)"
    return 1
  fi
  echo "PASS reset_edges $name"
}

failed=0
simulate four_state $SIM4 || failed=1

# SIM4_RANDOM_START starts the design's registers at random two-state values.
if [ -n "${SIM4_RANDOM_START:-}" ]; then
  simulate random_start $SIM4_RANDOM_START || failed=1
else
  echo "FAIL reset_edges random_start: SIM4_RANDOM_START names no simulator"
  failed=1
fi
exit $failed
