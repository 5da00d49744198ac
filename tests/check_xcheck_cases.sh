#!/bin/sh
# Each RTL copy whose reset leaves a control register unknown must make the four-state check fail.
cd "$(dirname "$0")/.."
cases=${BUILD:-build}/xsim/cases
status=0

# Makes the copy of case $1 from RTL file $2 without the reset line $3
make_case() {
  rm -rf "$cases/$1"
  mkdir -p "$cases/$1"
  grep -v -x "$3" "rtl/$2" > "$cases/$1/$2"
  removed=$(( $(wc -l < "rtl/$2") - $(wc -l < "$cases/$1/$2") ))
  if [ "$removed" -ne 1 ]; then
    echo "xcheck case $1: the copy lost $removed lines of rtl/$2, not 1"
    status=1
    return 1
  fi
}

# The bench must get as far as its verdict, so that a compile error or a
# crash never counts as the expected failure.
expect_failure() {
  tests/xcheck/run_xcheck.sh rtl "$cases/$1/run" "$cases/$1/$2" > "$cases/$1/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "xcheck case $1: passed, expected a failure"
    status=1
  elif [ "$(tail -n 1 "$cases/$1/run/sim.log" 2>/dev/null)" != "XCHECK FAIL" ]; then
    echo "xcheck case $1: ended without a verdict"
    status=1
  else
    echo "xcheck case $1: failed as expected ($(grep -m 1 '^ERROR at' "$cases/$1/run/sim.log"))"
  fi
}

# A write response valid that holds its unknown value from power-up on
if make_case bvalid_reset axi_slave.sv '      axi_bvalid <= 1'"'"'b0;'; then
  expect_failure bvalid_reset axi_slave.sv
fi

# A frame strobe that is unknown only until the core reset synchronizer releases
if make_case frame_strobe_reset scanout_formatter.sv '      port_fs <= 1'"'"'b0;'; then
  expect_failure frame_strobe_reset scanout_formatter.sv
fi

# The RTL as it stands passes
rm -rf "$cases/original"
mkdir -p "$cases/original"
if tests/xcheck/run_xcheck.sh rtl "$cases/original/run" > "$cases/original/run.log" 2>&1; then
  echo "xcheck case original: passed as expected"
else
  echo "xcheck case original: failed, expected a pass"
  status=1
fi
exit $status
