#!/usr/bin/env bash
# Equivalence run of one level
set -euo pipefail

level=$1
shift
broken_port=""
if [[ ${1:-} == --break-driver ]]; then
  broken_port=$2
fi

build=${BUILD:-build}
kit=${KIT_DIR:-$build/kit}
layout=$build/$level/layout
here=$(pwd)

# Run in the real folder, since eqcheck refuses paths through links
equiv=$(realpath "$build/$level/equiv")
mkdir -p "$equiv/input"
for needed in "$equiv/input/ref.v" "$equiv/stages/ladder.txt" "$kit/SS.libs" "tools/equiv/$level.yaml"; do
  [[ -e $needed ]] || { echo "equiv: $level is missing $needed"; exit 1; }
done

# Pick the last netlist of the flow, or the one named
# A final netlist older than the placement belongs to an earlier layout, so the placed one
# is proved instead.
if [[ -n ${EQUIV_NETLIST:-} ]]; then
  [[ -s $EQUIV_NETLIST ]] || { echo "equiv: $level has no netlist $EQUIV_NETLIST"; exit 1; }
  source_netlist=$EQUIV_NETLIST
elif [[ -f $layout/final.v && ! $layout/final.v -ot $layout/4_3_place.odb ]]; then
  source_netlist=$layout/final.v
elif [[ -f $layout/4_3_place.odb ]]; then
  [[ -f $layout/final.v ]] && echo "equiv: $level final.v is older than 4_3_place.odb, proving the placed netlist"
  source_netlist=$build/$level/equiv/placed.v
  echo "equiv: $level writing the placed netlist"
  EQUIV_DATABASE=$layout/4_3_place.odb EQUIV_NETLIST=$source_netlist \
    laypnr -threads "${EQUIV_THREADS:-3}" -exit tools/equiv/write_netlist.tcl > "$equiv/placed.log" 2>&1 \
    || { tail -20 "$equiv/placed.log"; exit 1; }
else
  echo "equiv: $level has neither $layout/final.v nor $layout/4_3_place.odb"
  exit 1
fi

# Copy the netlist without the scan outputs
if [[ -n $broken_port ]]; then
  name=broken
  extra=(--break-driver "$broken_port")
else
  name=${EQUIV_NAME:-equiv}
  extra=()
fi
python3 tools/equiv/prepare_netlist.py "$source_netlist" --top "$level" --out "$equiv/input/$name.v" \
  --remove-port scan_out "${extra[@]}"

# Fill in the job
liberty=$(realpath $(cat "$kit/SS.libs") "$kit"/lib/macros/*.lib ${EQUIV_EXTRA_LIBS:-} | awk '!seen[$0]++' \
  | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
sed -e "s|@NETLIST@|$name.v|" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${EQUIV_THREADS:-3}|" \
  -e "s|@WALL@|${EQUIV_WALL_S:-3600}|" -e "s|@NAME@|$name|g" "tools/equiv/$level.yaml" > "$equiv/$name.yaml"

echo "equiv: $level proving $source_netlist (threads ${EQUIV_THREADS:-3}, budget ${EQUIV_WALL_S:-3600} s)"
start=$(date +%s)
status=0
(cd "$equiv" && eqcheck --config "$name.yaml") > "$equiv/$name.out" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "Verdict: .*" "$equiv/$name.out" | tail -1 | cut -c1-200)
verdict=${verdict:-"no verdict, see $equiv/$name.out"}
printf '%s\t%s\t%s\t%d\t%s\n' "$level" "${source_netlist#$here/}" "$status" "$seconds" "$verdict" > "$equiv/$name.result"
echo "equiv: $level exit $status after $seconds s: $verdict"

# The broken copy must differ, and at its own port
if [[ -n $broken_port ]]; then
  rm -f "$equiv/input/$name.v"
  if [[ $status -ne 1 ]]; then
    echo "test-equiv: FAIL, exit $status on a netlist with a gate changed before $broken_port, not 1"
    exit 1
  fi
  grep -q "Found difference for PO: $broken_port" "$equiv/$name.out" \
    || { echo "test-equiv: FAIL, the difference was not found at $broken_port"; exit 1; }
  echo "test-equiv: PASS, the changed gate before $broken_port was found"
  exit 0
fi
exit "$status"
