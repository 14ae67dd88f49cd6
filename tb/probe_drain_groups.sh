#!/bin/bash
# Drain rate over full and empty groups
# usage: [PERIOD_NS=0.714] [CASES_DIR=tests/cases] tb/probe_drain_groups.sh BENCH LOG_FOLDER STREAM=EXPECTED...
# Exits 0 when every stream reaches its expected figure, 1 when some stream only falls short
# of it, and 2 when a stream fails otherwise or gives no figure.

bench=$1
logs=$2
shift 2
period=${PERIOD_NS:-0.714}
cases=${CASES_DIR:-tests/cases}

below=()
broken=()
rows=()
echo "drain_groups on $# streams, primitives per 1000 raster cycles"
for pair in "$@"; do
  name=${pair%%=*}
  expected=${pair#*=}
  log=$logs/drain_groups.$name.log
  if [ -z "$name" ] || [ "$name" = "$pair" ] || ! [[ "$expected" =~ ^[0-9]+$ ]]; then
    echo "FAIL  cannot read '$pair' as STREAM=EXPECTED"
    broken+=("$pair")
    continue
  fi
  tb/run_case.sh "$name" "$log" "$bench" +test=drain_groups +vectors="$name" +cases="$cases" \
    +drain_goal="$expected" +period_ns="$period"
  status=$?

  rate=$(sed -n 's/^FIGURE drain_groups_prim_per_kcycle //p' "$log")
  batches=$(sed -n 's/^groups window: .*, batches \([0-9]* to [0-9]*\)$/\1/p' "$log")

  # A shortfall alone is a miss; any other error, or no figure, is a failure
  others=$(grep 'ERROR' "$log" | grep -vc 'drain_groups below the expected figure')
  if [ -z "$rate" ] || [ "$others" -gt 0 ] || { [ "$status" -ne 0 ] && ! grep -q 'drain_groups below the expected figure' "$log"; }; then
    broken+=("$name")
    verdict=failed
  elif [ "$status" -ne 0 ]; then
    below+=("$name")
    verdict=short
  else
    verdict=met
  fi
  rows+=("$(printf '%-18s %6s %9s  %-7s batches %s' "$name" "${rate:-none}" "$expected" "$verdict" "${batches:-none}")")
done

echo
printf '%-18s %6s %9s  %-7s %s\n' "stream" "figure" "expected" "verdict" "window"
printf '%s\n' "${rows[@]}"
echo
if [ ${#broken[@]} -gt 0 ]; then
  echo "failed: ${broken[*]}"
  exit 2
fi
if [ ${#below[@]} -gt 0 ]; then
  echo "short of the expected figure: ${below[*]}"
  exit 1
fi
echo "every stream reaches its expected figure"
