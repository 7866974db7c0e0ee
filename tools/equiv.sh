#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL, with eqcheck
# Usage: tools/equiv.sh DESIGN_JSON NETLIST LIBRARY_DIR WORK_DIR "HELD_INPUTS" "REMOVED_OUTPUTS"
#   HELD_INPUTS: name=value pairs, such as "scan_en=0"
#   REMOVED_OUTPUTS: outputs left out of both sides, such as "scan_out"
set -euo pipefail

design_json=$1
netlist=$2
library_dir=$3
work_dir=$4
held_inputs=${5:-}
removed_outputs=${6:-}
threads=${EQUIV_THREADS:-4}
budget_s=${EQUIV_BUDGET_S:-1200}
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

for input in "$design_json" "$netlist" "$cell_lib"; do
  if [ ! -r "$input" ]; then
    echo "FAIL equivalence: $input missing"
    exit 1
  fi
done

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/job.yaml" "$work_dir/eqcheck.log" "$work_dir/report.json"
mkdir -p "$work_dir/in"

# design description
read -r top sources macros clocks < <(python3 - "$design_json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
print(design["top"],
      ",".join(design["files"]),
      ",".join(design.get("macros") or []) or "-",
      ",".join(clock["port"] for clock in design["clocks"]))
PY
)

# macro views, compared at their pins
libraries=("$cell_lib")
if [ "$macros" != "-" ]; then
  for macro in ${macros//,/ }; do
    if [ ! -r "$library_dir/$macro.lib" ]; then
      echo "FAIL equivalence: $library_dir/$macro.lib missing"
      exit 1
    fi
    cp "$library_dir/$macro.lib" "$work_dir/in/$macro.lib"
    libraries+=("$work_dir/in/$macro.lib")
  done
fi

# reference from the RTL
reference_args=(--top "$top" --findings "$work_dir/in/findings.txt" -o "$work_dir/in/reference.v")
for library in "${libraries[@]}"; do
  reference_args+=(--lib "$library")
done
for port in $removed_outputs; do
  reference_args+=(--remove-port "$port")
done
if ! gatesyn ref "${reference_args[@]}" ${sources//,/ } > "$work_dir/reference.log" 2>&1; then
  tail -n 20 "$work_dir/reference.log"
  echo "FAIL equivalence: no reference from the RTL, see $work_dir/reference.log"
  exit 1
fi
if grep -q '^stop' "$work_dir/in/findings.txt"; then
  grep '^stop' "$work_dir/in/findings.txt"
  echo "FAIL equivalence: the reference stopped"
  exit 1
fi

# netlist copy without the removed outputs
python3 - "$netlist" "$work_dir/in/netlist.v" "$top" $removed_outputs <<'PY'
import re, sys
source, target, top, *removed = sys.argv[1:]
text = open(source).read()
start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
if not start:
    sys.exit(f"no module {top} in {source}")
header_end = text.index(";", start.end())
header = text[start.start():header_end]
body = text[header_end:]
for port in removed:
    header, count = re.subn(r"\s*,\s*" + re.escape(port) + r"\b(?=\s*[,)])", "", header, count=1)
    if not count:
        header, count = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
    body, declared = re.subn(r"(?m)^(\s*)output(\s+(?:\[[^]]*\]\s*)?" + re.escape(port) + r"\s*;)", r"\1wire\2", body, count=1)
    if not count or not declared:
        sys.exit(f"no output {port} in {source}")
open(target, "w").write(text[:start.start()] + header + body)
PY

# job
quoted() {
  local list="" item
  for item in "$@"; do
    list+="${list:+, }'$item'"
  done
  echo "[$list]"
}
constants=""
for pair in $held_inputs; do
  constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libraries[@]}")"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted ${clocks//,/ })"
  # Several clocks need the control rule off, so glitches on clocks and resets are left to
  # the clock-switch check and to sign-off.
  echo "control_rule: off"
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  echo "threads: $threads"
  echo "budget_wall_s: $budget_s"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work_dir/job.yaml"

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
status=0
(cd "$work_dir" && timeout $((budget_s + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -E 'Verdict|Found difference|diagnosis: suspect' "$work_dir/run.log" | sed 's/^\[[^]]*\] \[[^]]*\] \[eqcheck\] //' | head -n 8 || true
if [ "$status" -ne 0 ]; then
  echo "FAIL equivalence: $netlist against the RTL (exit $status, log $work_dir/run.log)"
  exit 1
fi

# compare points of the report, which must all be compared and none left open
if ! python3 - "$work_dir/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
comparison = report["comparison"]
counted = report["counted"]
open_points = sum(design["compare_points"][kind]
                  for design in report["designs"] for kind in ("open", "broken", "one_sided"))
print(f"points: {comparison['compare_points_compared']} of {comparison['compare_points_comparable']} compared "
      f"({counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins), "
      f"{open_points} open, {report['resources']['wall_s']:.0f} s")
if (report["verdict"] != "EQUIVALENT" or open_points
        or comparison["compare_points_compared"] != comparison["compare_points_comparable"]):
    sys.exit(1)
PY
then
  echo "FAIL equivalence: $netlist against the RTL (report $work_dir/report.json not a full pass)"
  exit 1
fi
echo "PASS equivalence: $netlist against the RTL"
