#!/bin/sh
# Registers whose next state differs between two synthesized netlists of one
# top, paired by name, with eqcheck's sweep of the compare points:
#   changed_registers.sh TOP FOLDER BEFORE.v AFTER.v "LIBS" [BLOCK.v..]
# Writes FOLDER/changed_registers.txt, one register a line, under a line with
# the count of differing points (the sweep may name fewer than it counts).
# eqcheck ends with 2 when points differ or stay open; an open point fails
# here, as does a sweep that found no difference or a report that cannot be
# read.
set -e
top=$1 folder=$2 before=$3 after=$4 libs=$5
shift 5
mkdir -p "$folder"
work=$(cd "$folder" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/changed_registers.txt"
mkdir -p "$work/in"
cp "$(realpath "$before")" "$work/in/before.v"
cp "$(realpath "$after")" "$work/in/after.v"
blocks=""
index=0
for block in "$@"; do
    cp "$(realpath "$block")" "$work/in/block$index.v"
    blocks="$blocks, 'in/block$index.v'"
    index=$((index + 1))
done
lib_list=""
for lib in $libs; do
    lib_list="${lib_list:+$lib_list, }'$lib'"
done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/before.v'$blocks]
  - ['in/after.v'$blocks]
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
registers: paired
search: points
max_reported_differences: 4000
clock: ['clk', 'reg_clk']
control_rule: off
report_json: report.json
log_file: eqcheck.log
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
python3 - "$status" <<'PY'
import json, re, sys
status = int(sys.argv[1])
report = json.load(open("report.json"))
diagnosis = report.get("diagnosis") or {}
if "failing" not in diagnosis or "open" not in diagnosis:
    sys.exit("changed_registers: no list of compare points in report.json")
verdict = open("run.log").read()
seen = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", verdict)
if status == 0 or not seen:
    sys.exit(f"changed_registers: eqcheck ended with {status} and no count of differing points")
differ, undecided = int(seen.group(1)), int(seen.group(2))
if undecided or diagnosis["open"]:
    sys.exit(f"changed_registers: {undecided} points are not decided")
names = sorted({item["golden"].rsplit(":", 1)[0] for item in diagnosis["failing"]})
if not names or len(names) > differ:
    sys.exit(f"changed_registers: {differ} points differ, {len(names)} registers named")
with open("changed_registers.txt", "w") as handle:
    handle.write(f"# {differ} compare points differ, {len(names)} of them named\n")
    handle.write("\n".join(names) + "\n")
print(f"changed_registers: {differ} compare points differ, {len(names)} named")
PY
