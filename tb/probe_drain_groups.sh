#!/bin/bash
# Drain rate over full and empty groups
# usage: [PERIOD_NS=0.714] [CASES_DIR=tests/cases] tb/probe_drain_groups.sh BENCH LOG_FOLDER STREAM=EXPECTED[:WINDOW]...
# Exits 0 when every stream reaches its expected figure, 1 when some stream only falls short
# of it, and 2 when a stream fails otherwise or gives no figure. WINDOW is the window's
# length in raster cycles, and the testbench's own length is used without it.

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
  figures=${pair#*=}
  expected=${figures%%:*}
  window=
  [ "$figures" != "$expected" ] && window=${figures#*:}
  log=$logs/drain_groups.$name.log
  if [ -z "$name" ] || [ "$name" = "$pair" ] || ! [[ "$expected" =~ ^[0-9]+$ ]] \
     || { [ "$figures" != "$expected" ] && ! [[ "$window" =~ ^[1-9][0-9]*$ ]]; }; then
    echo "FAIL  cannot read '$pair' as STREAM=EXPECTED or STREAM=EXPECTED:WINDOW"
    broken+=("$pair")
    continue
  fi

  # Give the window's length only where the stream names one
  window_args=()
  [ -n "$window" ] && window_args=(+groups_window="$window")
  tb/run_case.sh "$name" "$log" "$bench" +test=drain_groups +vectors="$name" +cases="$cases" \
    +drain_goal="$expected" +period_ns="$period" "${window_args[@]}"
  status=$?

  rate=$(sed -n 's/^FIGURE drain_groups_prim_per_kcycle //p' "$log")
  cycles=$(sed -n 's/^groups window: [0-9]* primitives over \([0-9]*\) raster cycles, .*$/\1/p' "$log")
  batches=$(sed -n 's/^groups window: .*, batches \([0-9]* to [0-9]*\)$/\1/p' "$log")

  # A testbench that ignores the window's length would measure another window
  other_window=0
  if [ -n "$window" ] && [ "$cycles" != "$window" ]; then
    echo "      $name was measured over ${cycles:-no} raster cycles, not $window"
    other_window=1
  fi

  # A shortfall alone is a miss; any other error, or no figure, is a failure
  others=$(grep 'ERROR' "$log" | grep -vc 'drain_groups below the expected figure')
  if [ -z "$rate" ] || [ "$others" -gt 0 ] || { [ "$status" -ne 0 ] && ! grep -q 'drain_groups below the expected figure' "$log"; } \
     || [ "$other_window" -eq 1 ]; then
    broken+=("$name")
    verdict=failed
  elif [ "$status" -ne 0 ]; then
    below+=("$name")
    verdict=short
  else
    verdict=met
  fi
  rows+=("$(printf '%-24s %6s %9s %6s  %-7s batches %s' "$name" "${rate:-none}" "$expected" "${cycles:-none}" "$verdict" "${batches:-none}")")
done

echo
printf '%-24s %6s %9s %6s  %-7s %s\n' "stream" "figure" "expected" "cycles" "verdict" "window"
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
