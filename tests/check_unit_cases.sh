#!/bin/sh
# Bad inputs that the unit runner must reject: a line reader whose parity
# check never fires, and a line reader that does not compile.
cd "$(dirname "$0")/.."
cases=${BUILD:-build}/xsim/unit_cases
status=0
rm -rf "$cases"
mkdir -p "$cases/parity_stuck" "$cases/broken"

# Parity error stuck at 0
sed "s/^    else parity_error <= check & (|parity_fault);\$/    else parity_error <= 1'b0;/" \
  rtl/line_reader.sv > "$cases/parity_stuck/line_reader.sv"
if cmp -s rtl/line_reader.sv "$cases/parity_stuck/line_reader.sv"; then
  echo "unit case parity_stuck: the parity register was not found in rtl/line_reader.sv"
  status=1
else
  UNITS=line_reader_tb tests/unit/run_units.sh "$cases/parity_stuck/run" "$cases/parity_stuck/line_reader.sv" \
    > "$cases/parity_stuck/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "unit case parity_stuck: passed, expected a failure"
    status=1
  elif grep -q '^line_reader_tb  *fail ' "$cases/parity_stuck/run/table.txt"; then
    echo "unit case parity_stuck: failed as expected ($(grep -m 1 '^ERROR' "$cases/parity_stuck/run/line_reader_tb.log"))"
  else
    echo "unit case parity_stuck: failed without the bench's verdict"
    status=1
  fi
fi

# A copy cut off after its first 40 lines does not compile
head -n 40 rtl/line_reader.sv > "$cases/broken/line_reader.sv"
UNITS=line_reader_tb tests/unit/run_units.sh "$cases/broken/run" "$cases/broken/line_reader.sv" \
  > "$cases/broken/run.log" 2>&1
if [ $? -eq 0 ]; then
  echo "unit case broken: passed, expected a failure"
  status=1
elif grep -q '^line_reader_tb  *no-verdict ' "$cases/broken/run/table.txt"; then
  echo "unit case broken: failed as expected, with no verdict"
else
  echo "unit case broken: failed, but not as a run without a verdict"
  status=1
fi
exit $status
