#!/usr/bin/env bash
# Scan shift or reset testbench on the routed netlist with the routed delays of one corner
set -euo pipefail
cd "$(dirname "$0")/../.."
. tests/file_lists.sh

bench=${BENCH:-}
case "$bench" in
  scan_shift) result='SCAN SHIFT' ;;
  x_after_reset) result='X AFTER RESET' ;;
  *) echo "FAIL routed_sdf: BENCH must be scan_shift or x_after_reset, not '$bench'"; exit 1 ;;
esac
name=${bench}_sdf
corner=${CORNER:-}
case "$corner" in
  ss) values=MAXIMUM ;;
  tt) values=MAXIMUM ;;
  ff) values=MINIMUM ;;
  *) echo "FAIL $name: CORNER must be ss, tt or ff, not '$corner'"; exit 1 ;;
esac
if [ -z "${SIM_TIMED:-}" ] || [ -z "${SIM_TIMED_FAULTS:-}" ]; then
  echo "FAIL $name $corner: SIM_TIMED and SIM_TIMED_FAULTS must name the simulator and its fault reports"
  exit 1
fi
netlist=${NETLIST:-build/flow/final/los_engine.v}
sdf=${SDF:-}
sdc=${SDC:-constraints/los_engine.sdc}
chains=${SCAN_CHAINS:-build/flow/place/scan_chains.txt}
limit=${TIME_LIMIT_S:-1800}
out=${OUT_DIR:-build/tests/$name}/$corner
inputs="$netlist $sdf"
if [ "$bench" = scan_shift ]; then
  inputs="$inputs $chains $sdc"
fi
for input in $inputs; do
  if [ ! -r "$input" ]; then
    echo "FAIL $name $corner: input '$input' missing"
    exit 1
  fi
done
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/design.sdf" "$out/sdf_annotate.log" "$out/sim.log"

# shift timing from the shift mode's constraints
# The tester drives scan_in at the largest input delay after the scan_clk pin edge and reads
# scan_out the largest output delay before the next one. Both are taken from the pin rather than
# from the reference register, which moves each of them earlier by the insertion delay.
plusargs=
if [ "$bench" = scan_shift ]; then
  period=$(sed -n 's/^ *create_clock -name scan_clk -period \([0-9.][0-9.]*\) .*/\1/p' "$sdc")
  input_delay=$(sed -n 's/^ *set_input_delay .* -max \([0-9.][0-9.]*\) \$sdc_test_in$/\1/p' "$sdc")
  output_delay=$(sed -n 's/^ *set_output_delay .* -max \([0-9.][0-9.]*\) \$sdc_scan_out$/\1/p' "$sdc")
  for value in "$period" "$input_delay" "$output_delay"; do
    if ! [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
      echo "FAIL $name $corner: scan_clk period, scan_in and scan_out delays not found once each in $sdc"
      exit 1
    fi
  done
  sample_time=$(awk -v period="$period" -v delay="$output_delay" 'BEGIN { printf "%.3f", period - delay }')
  plusargs="+scan_period_ns=$period +input_time_ns=$input_delay +sample_time_ns=$sample_time"
  if ! awk -f tests/scan_shift/chain_lengths.awk "$chains" > "$out/scan_chains.svh"; then
    echo "FAIL $name $corner: $chains does not list chains 0 to 7 once each"
    exit 1
  fi
fi

# Without a gate, scan_out is the last register of each chain on the netlist, so the reset check
# leaves it to the shift test. With SCAN_OUT_GATED=1 scan_out is held low outside scan mode and is
# checked.
if [ "$bench" = x_after_reset ] && [ "${SCAN_OUT_GATED:-}" != 1 ]; then
  plusargs="+scan_out_unchecked"
fi

# The shift keeps every timing check, because in shift mode no flop takes data from another
# clock and both resets are held.
# The reset test drops two kinds. The first stage of every synchronizer takes its D from another
# clock by design, so its setup and hold checks on D go, because the cell model would turn each
# such crossing into an unknown that the real flop resolves; the sys-side reset synchronizers take
# both pins there. The eight flops reset straight from core_rst_n (both stages of the core reset
# synchronizer and of the clock mux leg synchronizers, and the leg enables) see a release that is
# asynchronous to their clock, which the constraints bound with no removal check. Their recovery
# and removal checks go, because at the release a first stage is resolved by its second, and a
# second stage or leg enable has D equal to its reset value. Every other check stays.
crossing=0
released=0
if [ "$bench" = x_after_reset ]; then
  awk '
    /^ \(CELL$/ { first_stage = 0; pin_reset = 0 }
    /^  \(INSTANCE .*_sync\\\.stage1_q/ { first_stage = 1 }
    /^  \(INSTANCE u_clock_reset\\\.(u_core_reset_sync\\\.stage[12]_q|u_clock_mux\\\.((fast|slow)_enable_q|u_(fast|slow)_sync\\\.stage[12]_q))/ { pin_reset = 1 }
    first_stage && /^    \((SETUP|HOLD) \((posedge|negedge) D\) / { crossing++; next }
    pin_reset && /^    \((RECOVERY|REMOVAL) / { released++; next }
    { print }
    END { print crossing + 0, released + 0 > "/dev/stderr" }' "$sdf" > "$out/design.sdf" 2> "$out/dropped.txt"
  read -r crossing released < "$out/dropped.txt"
  if [ "$crossing" -lt 4 ]; then
    echo "FAIL $name $corner: no synchronizer first stage found in $sdf"
    exit 1
  fi
  if [ "$released" -ne 16 ]; then
    echo "FAIL $name $corner: $released recovery and removal checks of the pin-reset flops found, not 16"
    exit 1
  fi
else
  ln -s "$(realpath "$sdf")" "$out/design.sdf"
fi

{
  echo "+incdir+$out"
  timed_file_list "$netlist" "tests/$bench/${bench}_tb.sv"
} > "$out/files.f"

# the simulation runs in the output folder, where the annotation log is written
start=$(date +%s)
status=0
(cd "$out" && timeout "$limit" $SIM_TIMED -f files.f +sdf_file=design.sdf +sdf_values=$values $plusargs > sim.log 2>&1) ||
  status=$?
seconds=$(( $(date +%s) - start ))

grep -E "^(scan shift|x after reset|chain [0-7] )|$result (PASS|FAIL)|^ERROR|Error|error:" "$out/sim.log" | head -20 || true
faults=$(grep -c -E "$SIM_TIMED_FAULTS" "$out/sim.log" || true)
grep -E "$SIM_TIMED_FAULTS" "$out/sim.log" | head -5 || true
delay=$(grep -oE 'first (seen|changed) -?[0-9.]+ ns' "$out/sim.log" | awk '{ print $3 }' | head -1)
echo "$name $corner: $values values of $sdf, $crossing crossing and $released pin-reset timing checks dropped," \
  "$faults timing or annotation faults, output ${delay:-unknown} ns after its clock, $seconds s"
if [ "$status" -ne 0 ] || [ "$faults" -ne 0 ] || [ ! -s "$out/sdf_annotate.log" ] ||
   ! grep -q "$result PASS" "$out/sim.log" || grep -q "$result FAIL" "$out/sim.log"; then
  echo "FAIL $name $corner (exit $status, log $out/sim.log)"
  exit 1
fi

# A delay of zero means the annotation reached no cell on the measured path.
if ! awk -v delay="${delay:-0}" 'BEGIN { exit !(delay > 0.01) }'; then
  echo "FAIL $name $corner: output follows its clock by ${delay:-an unknown time} ns, so no delays were annotated"
  exit 1
fi
echo "PASS $name $corner"
