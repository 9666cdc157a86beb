#!/bin/sh
# Proves a layout netlist equal to the RTL with eqcheck:
#   equivalence.sh TOP FOLDER NETLIST STAGES "LIBS" RTL..
# Scan shift is held off (scan_en 0) and the scan outputs, tied low in the
# RTL and driven by the chains in the layout, are left out on both sides.
# A top that holds hardened blocks takes their layout netlists from
# EQUIV_BLOCKS and their synthesis stages from EQUIV_BLOCK_STAGES, and
# EQUIV_CLOCKS lists its clocks (clk by default). With several clocks the
# rule on pulses at clocks and clears is off, as eqcheck asks.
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
hints="'in/stages'"
blocks=""
index=0
for block in ${EQUIV_BLOCKS:-}; do
    cp "$(realpath "$block")" "$work/in/block$index.v"
    blocks="$blocks, 'in/block$index.v'"
    index=$((index + 1))
done
index=0
for block_stages in ${EQUIV_BLOCK_STAGES:-}; do
    cp -r "$(realpath "$block_stages")" "$work/in/block_stages$index"
    hints="$hints, 'in/block_stages$index'"
    index=$((index + 1))
done
clocks="" clock_count=0
for clock in ${EQUIV_CLOCKS:-clk}; do
    clocks="${clocks:+$clocks, }'$clock'"
    clock_count=$((clock_count + 1))
done
control_rule=""
if [ "$clock_count" -gt 1 ]; then
    control_rule="control_rule: off"
fi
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
  - ['in/net.v'$blocks, 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
$control_rule
constants: {scan_en: 0}
hints: [$hints]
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
