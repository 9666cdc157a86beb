#!/bin/sh
# Fails a layout step whose log shows an error or a constraint that matched nothing
log=$1
test -s "$log" || { echo "check_pnr_log: no log $log"; exit 1; }
if grep -E '^\[ERROR|^Error:' "$log"; then
    exit 1
fi
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' "$log"; then
    echo "check_pnr_log: a constraint in $log matches nothing"
    exit 1
fi
exit 0
