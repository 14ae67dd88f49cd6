#!/bin/bash
# Drain rate on sparse bins
# usage: [PERIOD_NS=0.714] tb/probe_drain.sh BENCH LOG_FOLDER GOAL CASE...
# Exits 0 when every case meets the goal, 1 when some case only misses it, and 2 when a
# case fails otherwise or gives no figure.

bench=$1
logs=$2
goal=$3
shift 3
period=${PERIOD_NS:-0.714}

below=()
broken=()
rows=()
echo "drain_sparse on $# cases, goal $goal primitives per 1000 raster cycles"
for name in "$@"; do
  log=$logs/drain_sparse.$name.log
  tb/run_case.sh "$name" "$log" "$bench" +test=drain_sparse +vectors="$name" +drain_goal="$goal" +period_ns="$period"
  status=$?

  rate=$(sed -n 's/^FIGURE drain_sparse_prim_per_kcycle //p' "$log")
  window=$(sed -n 's/^sparse window: \(.* raster cycles\), .*/\1/p' "$log")
  batches=$(sed -n 's/^sparse window: batches \([0-9]* to [0-9]*\),.*/\1/p' "$log")
  rows+=("$(printf '%-18s %6s  %s, batches %s' "$name" "${rate:-none}" "${window:-no window}" "${batches:-none}")")

  # A miss of the goal alone is a miss; any other error, or no figure, is a failure
  others=$(grep 'ERROR' "$log" | grep -vc 'drain_sparse below the goal')
  if [ -z "$rate" ] || [ "$others" -gt 0 ] || { [ "$status" -ne 0 ] && ! grep -q 'drain_sparse below the goal' "$log"; }; then
    broken+=("$name")
  elif [ "$status" -ne 0 ]; then
    below+=("$name")
  fi
done

echo
printf '%-18s %6s  %s\n' "case" "rate" "window"
printf '%s\n' "${rows[@]}"
echo
if [ ${#broken[@]} -gt 0 ]; then
  echo "failed: ${broken[*]}"
  exit 2
fi
if [ ${#below[@]} -gt 0 ]; then
  echo "below the goal of $goal: ${below[*]}"
  exit 1
fi
echo "every case meets the goal of $goal"
