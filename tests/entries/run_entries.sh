#!/bin/sh
# Workload and crossing runs of the bench at several elastic-buffer depths, 6 and 30 unless given
cd "$(dirname "$0")/../.."

if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ]; then
  echo "entries: no simulator command given, run it through make"
  exit 1
fi

depths=${*:-6 30}
out=${BUILD:-build}/xsim/entries
limit=600
status=0
rm -rf "$out"
mkdir -p "$out"

table=$out/table.txt
printf '%-8s %-9s %-20s %-19s %-9s %s\n' entries workload pairs_per_kilocycle line_start_latency crossing seconds > "$table"

for depth in $depths; do
  dir=$out/$depth
  mkdir -p "$dir"

  # Package copy at this depth, compiled in place of the original
  sed "s/^\( *localparam int ELASTIC_ENTRIES = \)[0-9]*;/\1$depth;/" rtl/mso_pkg.sv > "$dir/mso_pkg.sv"
  if ! grep -q "^ *localparam int ELASTIC_ENTRIES = $depth;" "$dir/mso_pkg.sv"; then
    echo "entries $depth: ELASTIC_ENTRIES not found in rtl/mso_pkg.sv"
    status=1
    continue
  fi
  sed "s#^rtl/mso_pkg.sv\$#$dir/mso_pkg.sv#" tb/bench.f > "$dir/bench.f"
  cat tb/models.f >> "$dir/bench.f"
  if grep -qx rtl/mso_pkg.sv "$dir/bench.f" || ! grep -qx "$dir/mso_pkg.sv" "$dir/bench.f"; then
    echo "entries $depth: the bench list does not take the package copy"
    status=1
    continue
  fi

  # Runs
  start=$(date +%s)
  for test in workload crossing; do
    log=$dir/$test.log
    timeout $limit $SIM_COMMAND $SIM_LIST_OPTION "$dir/bench.f" $SIM_TOP_OPTION mso_tb +test=$test > "$log" 2>&1
    code=$?
    if [ $code -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ]; then
      result=pass
    elif [ $code -eq 124 ]; then
      result=timeout
      status=1
    else
      result=fail
      status=1
    fi
    eval "result_$test=$result"
    echo "entries $depth: $test $result, log $log"
  done
  seconds=$(( $(date +%s) - start ))

  # Figures of the workload run
  rate=$(sed -n 's/^FIGURE pairs_per_kilocycle \([0-9][0-9]*\)$/\1/p' "$dir/workload.log")
  latency=$(sed -n 's/^FIGURE line_start_latency \([0-9][0-9]*\)$/\1/p' "$dir/workload.log")
  if [ -z "$rate" ] || [ -z "$latency" ]; then
    echo "entries $depth: a FIGURE line is missing from the workload run"
    rate=${rate:-missing}
    latency=${latency:-missing}
    status=1
  fi
  printf '%-8s %-9s %-20s %-19s %-9s %s\n' "$depth" "$result_workload" "$rate" "$latency" "$result_crossing" \
    "$seconds" >> "$table"
done

cat "$table"
if [ $status -ne 0 ]; then
  echo "entries: FAIL"
  exit 1
fi
echo "entries: PASS"
