#!/bin/sh
# The FIFO's Gray-step assertion: the unit test of mixed_clock_fifo passes on
# the RTL at 6 and 30 entries, and fails at both depths on a copy whose
# pointers count in plain binary, at the line of the assertion.
cd "$(dirname "$0")/.."

if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ] || [ -z "$SIM_PARAMETER_OPTION" ]; then
  echo "gray cases: no simulator command given, run it through make"
  exit 1
fi

out=${BUILD:-build}/xsim/gray
limit=300
status=0
rm -rf "$out"
mkdir -p "$out/binary"

# The copy with binary pointers: the Gray conversion returns the index itself
sed 's/^    return index ^ (index >> 1);$/    return index;/' rtl/mixed_clock_fifo.sv > "$out/binary/mixed_clock_fifo.sv"
if cmp -s rtl/mixed_clock_fifo.sv "$out/binary/mixed_clock_fifo.sv"; then
  echo "gray cases: the Gray conversion was not found in rtl/mixed_clock_fifo.sv"
  exit 1
fi

# Runs the unit test: case $1, FIFO source $2, depth $3; leaves $out/$1.$3.log
run_case() {
  list=$out/$1.$3.f
  for file in rtl/mso_pkg.sv rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_gate.sv \
      rtl/clock_mux.sv tb/models/sg13g2_mux2_1.sv tb/models/sg13g2_slgcp_1.sv "$2" \
      tests/unit/mixed_clock_fifo_tb.sv; do
    echo "$file"
  done > "$list"
  timeout $limit $SIM_COMMAND $SIM_LIST_OPTION "$list" $SIM_PARAMETER_OPTION DEPTH=$3 \
    $SIM_TOP_OPTION mixed_clock_fifo_tb > "$out/$1.$3.log" 2>&1
  result=$?
  if [ $result -eq 124 ]; then
    echo "gray case $1 at $3 entries: stopped after $limit s"
    status=1
    return 2
  fi
  # The unit test's own verdict must be there, so a compile error never counts
  if ! grep -q "^depth $3, [0-9]* writes" "$out/$1.$3.log"; then
    echo "gray case $1 at $3 entries: the unit test gave no verdict"
    status=1
    return 2
  fi
  return $result
}

for depth in 6 30; do
  # The RTL as it stands passes
  if run_case original rtl/mixed_clock_fifo.sv $depth; then
    if [ "$(tail -n 1 "$out/original.$depth.log")" = PASS ]; then
      echo "gray case original at $depth entries: passed as expected"
    else
      echo "gray case original at $depth entries: the unit test failed"
      status=1
    fi
  elif [ $? -ne 2 ]; then
    echo "gray case original at $depth entries: failed, expected a pass"
    status=1
  fi

  # Binary pointers fail at the assertion's line
  line=$(grep -n 'assert (\$countones(write_gray_next ^ write_gray) == 1);' "$out/binary/mixed_clock_fifo.sv" | cut -d: -f1)
  if [ -z "$line" ]; then
    echo "gray case binary: the write pointer's assertion was not found"
    status=1
  elif run_case binary "$out/binary/mixed_clock_fifo.sv" $depth; then
    echo "gray case binary at $depth entries: passed, expected a failure"
    status=1
  elif [ $? -ne 2 ]; then
    if grep -q "mixed_clock_fifo.sv:$line\b" "$out/binary.$depth.log"; then
      echo "gray case binary at $depth entries: failed as expected at mixed_clock_fifo.sv:$line"
    else
      echo "gray case binary at $depth entries: failed, but not at the assertion's line $line"
      status=1
    fi
  fi
done
exit $status
