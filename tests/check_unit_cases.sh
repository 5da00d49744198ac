#!/bin/sh
# Bad inputs that the unit runner must reject: a line reader whose parity
# check never fires, and a line reader that does not compile.
cd "$(dirname "$0")/.."
cases=${BUILD:-build}/xsim/unit_cases
status=0
rm -rf "$cases"
mkdir -p "$cases/parity_stuck" "$cases/broken"

# Runs the line reader's bench on case $1's copy, which must end as result $2
expect_result() {
  UNITS=line_reader_tb tests/unit/run_units.sh "$cases/$1/run" "$cases/$1/line_reader.sv" \
    > "$cases/$1/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "unit case $1: passed, expected a failure"
    status=1
  elif grep -q "^line_reader_tb  *$2 " "$cases/$1/run/table.txt"; then
    echo "unit case $1: failed as expected, $2 $(grep -m 1 '^ERROR' "$cases/$1/run/line_reader_tb.log")"
  else
    echo "unit case $1: failed, but not with the result $2"
    status=1
  fi
}

# Parity check never enabled, as the top's surviving mutant 13 has it
sed "s/^      check <= show_delay\[2\];\$/      check <= 1'b0;/" \
  rtl/line_reader.sv > "$cases/parity_stuck/line_reader.sv"
if cmp -s rtl/line_reader.sv "$cases/parity_stuck/line_reader.sv"; then
  echo "unit case parity_stuck: the parity check's enable was not found in rtl/line_reader.sv"
  status=1
else
  expect_result parity_stuck fail
fi

# A copy cut off after its first 40 lines does not compile
head -n 40 rtl/line_reader.sv > "$cases/broken/line_reader.sv"
expect_result broken no-verdict
exit $status
