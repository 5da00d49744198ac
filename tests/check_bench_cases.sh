#!/bin/sh
# Bad inputs that the bench runner must reject
cd "$(dirname "$0")/.."
cases=${BUILD:-build}/xsim/bench_cases
status=0
count=0
rm -rf "$cases"
mkdir -p "$cases"

# expect NAME RUN RESULT [REPLACEMENT...]: run RUN of the bench, which must
# end as RESULT and fail the runner
expect() {
  count=$((count + 1))
  name=$1
  test=$2
  result=$3
  shift 3
  TESTS=$test tests/bench/run_bench.sh "$cases/$name/run" "$@" > "$cases/$name/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "bench case $name: passed, expected a failure"
    status=1
  elif grep -q "^$test  *$result " "$cases/$name/run/table.txt"; then
    echo "bench case $name: failed as expected, $result"
  else
    echo "bench case $name: failed, but not with the result $result"
    status=1
  fi
}

# Run that the bench does not know
mkdir -p "$cases/unknown"
expect unknown no_such_run fail

# Parser that never writes the first attribute byte (a mutant that the
# sign-off bench catches)
mkdir -p "$cases/attribute_byte"
sed "s/^              if (collected == 4'(b)) attribute_write\[b\] = 1'b1;\$/              if (collected == 4'(b) \&\& b != 0) attribute_write[b] = 1'b1;/" \
  rtl/stream_parser.sv > "$cases/attribute_byte/stream_parser.sv"
if cmp -s rtl/stream_parser.sv "$cases/attribute_byte/stream_parser.sv"; then
  count=$((count + 1))
  echo "bench case attribute_byte: the line to change was not found"
  status=1
else
  expect attribute_byte workload fail "$cases/attribute_byte/stream_parser.sv"
fi

# Front end that takes the read address in every clock, so the address
# moves while an access is in flight: the register file's assertion must
# fire, at its own line
mkdir -p "$cases/moving_address"
sed 's/^    end else if (read_accept) begin$/    end else begin/' rtl/axi_slave.sv > "$cases/moving_address/axi_slave.sv"
line=$(grep -n 'assert ({request_write, request_address} == request_before);' rtl/register_file.sv | cut -d: -f1)
if cmp -s rtl/axi_slave.sv "$cases/moving_address/axi_slave.sv" || [ -z "$line" ]; then
  count=$((count + 1))
  echo "bench case moving_address: the line to change or the assertion was not found"
  status=1
else
  expect moving_address axi_races fail "$cases/moving_address/axi_slave.sv"
  if ! grep -q "register_file.sv:$line" "$cases/moving_address/run/axi_races.log"; then
    echo "bench case moving_address: the assertion at rtl/register_file.sv:$line did not fire"
    status=1
  fi
fi

# Copy cut off after its first 40 lines, which does not compile
mkdir -p "$cases/broken"
head -n 40 rtl/line_reader.sv > "$cases/broken/line_reader.sv"
expect broken workload no-verdict "$cases/broken/line_reader.sv"

if [ $status -eq 0 ]; then
  echo "bench cases: all $count rejected as expected"
else
  echo "bench cases: FAIL"
fi
exit $status
