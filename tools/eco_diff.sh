#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eco_diff.sh  Registers whose next state differs between two netlists
# ---------------------------------------------------------------------------
# Arguments: work folder, golden netlist, candidate netlist, output JSON.
# Both netlists keep the synthesis register names, so registers pair by
# name. The output lists each differing point of the candidate with the
# counterexample that the proof found; an empty list means equal. A proof
# that ends with no answer, or with points it did not decide, fails.

set -euo pipefail

work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
output=$(realpath -m "$4")
root=$(cd "$(dirname "$0")/.." && pwd -P)
threads=${THREADS:-8}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macro=RM_IHPSG13_2P_1024x32_c2_bm_bist

rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
cp "$root/tools/equiv_pads.lib" "$work/in/pads.lib"

# Scan is held off: the chains exist only in the candidate
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: 'xrf_chip'
verilog_design2_top: 'xrf_chip'
liberty_files: ['$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', 'in/pads.lib', '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib']
mode:          replace
clock:         ['clk_core', 'clk_sys', 'jtag_tck']
reset:         {rst_n: 0, jtag_trst_n: 0}
reset_cycles:  4
constants:     {scan_en: 0, test_mode: 0}
control_rule:  off
budget_wall_s: 1800
threads:       ${threads}
report_json:   'report.json'
log_file:      'equiv.log'
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
{ grep -v 'the search is at work' run.log || true; } | tail -8

case $status in
  0|1) ;;
  *) echo "eco difference: FAILED, the proof gave no answer (exit $status)"; exit 1 ;;
esac

python3 - "$status" "$output" <<'POINTS'
import json
import sys

status, output = int(sys.argv[1]), sys.argv[2]
report = json.load(open("report.json"))
diagnosis = report.get("diagnosis", {})
if status == 1:
    if diagnosis.get("undecided", 0):
        sys.exit(f"eco difference: FAILED, {diagnosis['undecided']} points undecided")
    points = diagnosis.get("failing", [])
    if not points or len(points) != diagnosis.get("failing_found", -1):
        sys.exit("eco difference: FAILED, the report lists no differing point")
else:
    points = []
json.dump([{"point": p["candidate"], "values": p.get("values"), "leaves": p.get("leaves", {})} for p in points],
          open(output, "w"), indent=1)
print(f"eco difference: {len(points)} points differ" if points else "eco difference: the netlists are equal")
POINTS
