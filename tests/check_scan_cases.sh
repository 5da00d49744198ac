#!/bin/sh
# The scan shift check must fail on each broken copy of the final netlists or
# chain reports, and pass on the unchanged copies.
cd "$(dirname "$0")/.."
build=${1:-build}
cases=$build/scansim/cases
segment=$build/mso_segment
top=$build/mso_top
status=0

rm -rf "$cases"
mkdir -p "$cases"

run_case() {
  name=$1
  want=$2
  shift 2
  if sh tests/scan/run_scan_shift.sh "$@" "$cases/$name/run" > "$cases/$name.log" 2>&1; then
    result=pass
  else
    result=fail
  fi
  if [ $result = "$want" ]; then
    echo "scan case $name: $result as expected"
  else
    echo "scan case $name: $result, expected $want"
    tail -5 "$cases/$name.log"
    status=1
  fi
}

# Inputs of the cases, copied once so that a new layout cannot change them
# between runs
mkdir -p "$cases/in"
for file in "$segment/6_final.v" "$segment/reports/scan_chains.txt" \
  "$top/6_final.v" "$top/reports/scan_chains.txt"; do
  if [ ! -s "$file" ]; then
    echo "scan cases: $file is missing"
    exit 1
  fi
done
cp "$segment/6_final.v" "$cases/in/segment.v"
cp "$segment/reports/scan_chains.txt" "$cases/in/segment_chains.txt"
cp "$top/6_final.v" "$cases/in/top.v"
cp "$top/reports/scan_chains.txt" "$cases/in/top_chains.txt"
segment_in="$cases/in/segment.v $cases/in/segment_chains.txt"
top_in="$cases/in/top.v $cases/in/top_chains.txt"

# Unchanged
run_case control pass $segment_in $top_in

# Two top chains crossed in their middle
python3 tests/scan/break_chain.py $top_in "$cases/top_swap.v" --swap 'scan_in[16]' 'scan_in[17]' || status=1
run_case top_swap fail $segment_in "$cases/top_swap.v" "$cases/in/top_chains.txt"

# A top chain cut in its middle
python3 tests/scan/break_chain.py $top_in "$cases/top_cut.v" --cut 'scan_in[18]' || status=1
run_case top_cut fail $segment_in "$cases/top_cut.v" "$cases/in/top_chains.txt"

# A partition chain cut, seen in all four instances
python3 tests/scan/break_chain.py $segment_in "$cases/segment_cut.v" --cut 'scan_in[2]' || status=1
run_case segment_cut fail "$cases/segment_cut.v" "$cases/in/segment_chains.txt" $top_in

# A report one register short, consistent in itself
awk '/^chain scan_in\[19\]/ { $4 = $4 - 1; print; drop = 1; next }
  drop && $2 != "lockup" { drop = 0; next } { print }' "$cases/in/top_chains.txt" > "$cases/top_short_chains.txt"
run_case top_short fail $segment_in "$cases/in/top.v" "$cases/top_short_chains.txt"

# A line that no rule reads
{ cat "$cases/in/top_chains.txt"; echo "  register without clock"; } > "$cases/top_garbled_chains.txt"
run_case top_garbled fail $segment_in "$cases/in/top.v" "$cases/top_garbled_chains.txt"

# A top netlist cut off halfway
head -c $(( $(wc -c < "$cases/in/top.v") / 2 )) "$cases/in/top.v" > "$cases/top_truncated.v"
run_case top_truncated fail $segment_in "$cases/top_truncated.v" "$cases/in/top_chains.txt"

# No top netlist
run_case no_netlist fail $segment_in "$cases/none.v" "$cases/in/top_chains.txt"

# No simulator
simulator=${SIM:-}
SIM=no_such_simulator
run_case no_simulator fail $segment_in $top_in
SIM=$simulator

exit $status
