#!/bin/sh
# Usage: simulate.sh LOG "TOP..." FILELIST [PLUSARG...]
set -u

log=$1
top=$2
files=$3
shift 3

tops=""
for name in $top; do
    tops="$tops --top $name"
done

mkdir -p "$(dirname "$log")"

# Timing checks and path delays are off: the RTL runs with the kit's SRAM models, whose checks only warn, and
# the netlists run in zero delay.
timeout "${SIM_TIMEOUT_S:-600}" poppy sim -f "$files" $tops --seed "${SIM_SEED:-1}" \
    --threads "${SIM_THREADS:-2}" --build-threads "${SIM_THREADS:-2}" -nospecify "$@" > "$log" 2>&1
status=$?

if [ "$status" -eq 124 ]; then
    echo "simulation of $top timed out after ${SIM_TIMEOUT_S:-600} s" >> "$log"
fi
if [ "$status" -ne 0 ]; then
    tail -20 "$log"
    echo "simulation of $top failed (exit $status), log in $log"
fi
exit "$status"
