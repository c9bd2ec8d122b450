#!/bin/bash
set -euo pipefail

netlist=$1
mkdir -p "$REPORTS"
results=$(realpath "$RESULTS")
reports=$(realpath "$REPORTS")
name=${EQUIV_NAME:-equiv}
work=$results/$name
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

# REFERENCE
parameters=()
for assignment in ${SYNTH_PARAMETERS:-}; do
    parameters+=(-G "$assignment")
done
for module in ${SYNTH_BLACKBOXES:-}; do
    parameters+=(--blackbox "$module")
done
libraries=()
for lib in $LIB_FILES_SS; do
    libraries+=(--lib "$lib")
done
"$SYNTH_EXE" ref --top "$DESIGN" "${libraries[@]}" "${parameters[@]}" \
    --remove-port scan_out --findings "$work/out/findings.txt" \
    -o "$work/in/ref.v" $VERILOG_FILES

# CANDIDATE
# Cells without pins (taps, fill and decaps) and the unconnected spare cells
# carry no logic, and the scan outputs become inner wires.
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*\w+\s+\S+\s*\(\);\n", "", text, flags=re.M)
text = re.sub(r"^\s*\w+\s+spare_\w+\s*\([^;]*\);\n", "", text, flags=re.M)
head, body = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body = re.sub(r"^\s*output\s+(\[[^\]]*\]\s*)?scan_out;", r" wire \1scan_out;", body, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + body)
PYTHON
cp -r "$results/synth_hints" "$work/in/hints"

# JOB
# A second clock turns off the guard against pulses on clocks and resets, so
# glitches and crossings stay with the crossing check. The resets are named,
# or the top's registers may power up in states that the RTL never reaches
# and no relation between the two is found. A reset needs a hold count, set
# past the two-stage reset synchronizers.
# The job runs in its own folder, so the libraries go by absolute paths.
lib_list=$(for lib in $LIB_FILES_SS; do printf "'%s', " "$(realpath "$lib")"; done)
clocks=(${EQUIV_CLOCKS:-clk})
clock_list=$(printf "'%s', " "${clocks[@]}")
extra_keys=""
if [ ${#clocks[@]} -gt 1 ]; then
    extra_keys+="control_rule: off"$'\n'
fi
if [ -n "${EQUIV_RESETS:-}" ]; then
    reset_map=$(printf "%s: 0, " $EQUIV_RESETS)
    extra_keys+="reset: {${reset_map%, }}"$'\n'"reset_cycles: 8"$'\n'
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
${extra_keys}constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_BUDGET_S:-1200}
report_json: 'out/report.json'
log_file: 'out/equiv.log'
JOB

# PROOF
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > out/summary.txt 2>&1 || status=$?
cp out/summary.txt "$reports/$name.rpt"
tail -n 20 out/summary.txt
if [ $status -ne 0 ]; then
    echo "equivalence: FAILED with exit $status" >&2
    exit 1
fi
echo "equivalence: proved"
