#!/bin/sh
# Runs of the top-level bench in the project's simulator, each on its own
cd "$(dirname "$0")/../.."

out=$1
if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [REPLACEMENT.sv ...] (TESTS=\"name ...\" picks runs)"
  exit 2
fi
shift
if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ]; then
  echo "bench: no simulator command given, run it through make"
  exit 1
fi

limit=300
status=0
rm -rf "$out"
mkdir -p "$out"

# Runs that the sign-off bench gives, unless named
if [ -n "$TESTS" ]; then
  tests=$TESTS
else
  tests=$(sed -n 's/^ *"+test=\([a-z_0-9]*\)",\{0,1\}$/\1/p' designs/mso_top.json)
  given=$(grep -c '"+test=' designs/mso_top.json)
  found=$(echo $tests | wc -w)
  if [ "$found" -eq 0 ] || [ "$found" -ne "$given" ]; then
    echo "bench: read $found of $given runs from designs/mso_top.json"
    exit 1
  fi
fi

# RTL and bench list, with each replacement in place of the RTL file of its name
cp tb/bench.f "$out/bench.f"
for file in "$@"; do
  original=rtl/$(basename "$file")
  if ! grep -qx "$original" "$out/bench.f"; then
    echo "bench: $file replaces no RTL file"
    exit 1
  fi
  sed "s#^$original\$#$file#" "$out/bench.f" > "$out/bench.new" && mv "$out/bench.new" "$out/bench.f"
done
cat tb/models.f >> "$out/bench.f"

# Runs
# A run passes only when its last line is BENCH PASS, so that a compile
# error, a crash or a run that stops early never counts as a pass.
table=$out/table.txt
printf '%-16s %-10s %s\n' run result seconds > "$table"
total_start=$(date +%s)
for test in $tests; do
  log=$out/$test.log
  start=$(date +%s)
  timeout $limit $SIM_COMMAND $SIM_LIST_OPTION "$out/bench.f" $SIM_TOP_OPTION mso_tb +test=$test > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  last=$(tail -n 1 "$log")
  if [ $code -eq 124 ]; then
    result=timeout
  elif [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    result=pass
  elif echo "$last" | grep -q '^BENCH FAIL'; then
    result=fail
  else
    result=no-verdict
  fi
  [ "$result" = pass ] || status=1
  printf '%-16s %-10s %s\n' "$test" "$result" "$seconds" >> "$table"
  if [ "$result" != pass ]; then
    grep -m 3 'ERROR' "$log" | sed "s/^/  $test: /" >> "$table"
  fi
done
total=$(( $(date +%s) - total_start ))

# Figures of the workload run
if [ -f "$out/workload.log" ]; then
  grep '^FIGURE ' "$out/workload.log" >> "$table"
  if [ "$(grep -c '^FIGURE ' "$out/workload.log")" -ne 2 ]; then
    echo "FIGURE lines missing from the workload run" >> "$table"
    status=1
  fi
fi
echo "total seconds $total" >> "$table"

cat "$table"
if [ $status -eq 0 ]; then
  echo "bench: PASS"
else
  echo "bench: FAIL"
fi
exit $status
