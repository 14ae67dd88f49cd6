#!/bin/bash
# Run one testbench case and judge its log
# usage: tb/run_case.sh NAME LOG COMMAND [ARGUMENT...]

name=$1
log=$2
shift 2

start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')

# Skip the simulator's own trailer, whose lines start with "- "
last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|ERROR' "$log"; then
  printf 'PASS  %-18s %6s s\n' "$name" "$seconds"
  exit 0
fi

reason=$(grep -m 1 'ERROR\|%Error\|BENCH FAIL' "$log" | cut -c 1-160)
printf 'FAIL  %-18s %6s s  %s\n' "$name" "$seconds" "${reason:-exit status $status, last line: $last}"
exit 1
