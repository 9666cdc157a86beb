#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck:
#   equivalence.sh TOP FOLDER NETLIST STAGES "LIBS" RTL..
# Scan shift is held off (scan_en 0) and the scan outputs, tied low in the
# RTL and driven by the chains in the layout, are left out on both sides.
# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one folder below.
set -e
top=$1 folder=$2 netlist=$3 stages=$4 libs=$5
shift 5
root=$(pwd -P)
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"

sources=""
for file in "$@"; do sources="$sources $(realpath "$file")"; done
lib_flags="" lib_list=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
    lib_list="${lib_list:+$lib_list, }'$lib'"
done

gatesyn ref --threads "${EQUIV_THREADS:-4}" --top "$top" $lib_flags --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources
cp -r "$(realpath "$stages")" "$work/in/stages"
python3 - "$(realpath "$netlist")" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'(module\s+\w+\s*\()([^;]*)\);', lambda m: m.group(1) + re.sub(r',?\s*scan_out\b', '', m.group(2)) + ');', text, count=1)
text, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
if count != 1:
    sys.exit("equivalence: no scan_out declaration in the netlist")
open(sys.argv[2], 'w').write(text)
PY

if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
else
    golden_x=free
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: report.json
log_file: eqcheck.log
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "equivalence: eqcheck ended with $status (0 is the only pass)"
    exit 1
fi
echo "equivalence: $top layout netlist equals the RTL"
