#!/usr/bin/env bash
# Clock switch check on the routed netlist with the routed delays of one corner
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

corner=${CORNER:-}
case "$corner" in
  ss) values=MAXIMUM ;;
  tt) values=MAXIMUM ;;
  ff) values=MINIMUM ;;
  *) echo "FAIL clock_switch_sdf: CORNER must be ss, tt or ff, not '$corner'"; exit 1 ;;
esac
if [ -z "${SIM_TIMED:-}" ] || [ -z "${SIM_TIMED_FAULTS:-}" ]; then
  echo "FAIL clock_switch_sdf $corner: SIM_TIMED and SIM_TIMED_FAULTS must name the simulator and its fault reports"
  exit 1
fi
netlist=${NETLIST:-build/flow/final/los_engine.v}
sdf=${SDF:-}
period=${FAST_PERIOD_NS:-11.111}
out=${OUT_DIR:-build/tests/clock_switch_sdf}/${corner}_$period
for input in "$netlist" "$sdf"; do
  if [ ! -r "$input" ]; then
    echo "FAIL clock_switch_sdf $corner: input '$input' missing"
    exit 1
  fi
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

# The first stage of every synchronizer takes data from another clock by design. Its timing checks
# are dropped, because the cell model would turn each such crossing into an unknown that the real
# flop resolves. The clock mux's leg enables and their synchronizers' second stages are reset
# straight from core_rst_n, whose release is asynchronous, while their D holds the reset value for
# two cycles after it, so only their recovery and removal checks are dropped. Every other cell
# keeps its checks.
awk '
  /^ \(CELL$/ { synchronizer = 0; released = 0 }
  /^  \(INSTANCE .*_sync\\\.stage1_q/ { synchronizer = 1 }
  /^  \(INSTANCE u_clock_reset\\\.u_clock_mux\\\.((fast|slow)_enable_q|u_(fast|slow)_sync\\\.stage2_q)/ { released = 1 }
  synchronizer && /^  \(TIMINGCHECK$/ { skipping = 1; dropped++; next }
  skipping { if ($0 ~ /^  \)$/) skipping = 0; next }
  released && /^    \((RECOVERY|REMOVAL) / { relaxed++; next }
  { print }
  END { print dropped + 0, relaxed + 0 > "/dev/stderr" }' "$sdf" > "$out/design.sdf" 2> "$out/dropped.txt"
read -r dropped relaxed < "$out/dropped.txt"
if [ "$dropped" -lt 1 ]; then
  echo "FAIL clock_switch_sdf $corner: no synchronizer found in $sdf"
  exit 1
fi
if [ "$relaxed" -ne 8 ]; then
  echo "FAIL clock_switch_sdf $corner: $relaxed recovery and removal checks of the leg enables found, not 8"
  exit 1
fi

timed_file_list "$netlist" tests/clock_switch_check.sv > "$out/files.f"

# the simulation runs in the output folder, where the annotation log is written
rm -f "$out/sdf_annotate.log"
start=$(date +%s)
status=0
(cd "$out" && $SIM_TIMED -f files.f +sdf_file=design.sdf +sdf_values=$values +fast_period_ns=$period \
  +phase_allowance_ns=${PHASE_ALLOWANCE_NS:-0} > sim.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

summary='^clock switch check|^CLOCK SWITCH CHECK (PASS|FAIL: ([0-9]+ faults|time-out|stopped))'
grep -E '^CLOCK SWITCH CHECK FAIL' "$out/sim.log" | grep -v -E "$summary" | head -5 || true
grep -E "$summary" "$out/sim.log" || true
faults=$(grep -c -E "$SIM_TIMED_FAULTS" "$out/sim.log" || true)
grep -E "$SIM_TIMED_FAULTS" "$out/sim.log" | head -5 || true
echo "clock_switch_sdf $corner $period ns: $values values of $sdf, timing checks of $dropped synchronizer stages and $relaxed reset checks of the leg enables dropped," \
  "$faults timing or annotation faults, $seconds s"
if [ "$status" -ne 0 ] || [ "$faults" -ne 0 ] || [ ! -s "$out/sdf_annotate.log" ] ||
   ! grep -q 'CLOCK SWITCH CHECK PASS' "$out/sim.log" || grep -q 'CLOCK SWITCH CHECK FAIL' "$out/sim.log"; then
  echo "FAIL clock_switch_sdf $corner $period ns (exit $status, log $out/sim.log)"
  exit 1
fi
echo "PASS clock_switch_sdf $corner $period ns"
