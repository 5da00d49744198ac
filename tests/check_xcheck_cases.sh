#!/bin/sh
# Each RTL or netlist copy whose reset leaves a control register unknown must make the four-state check fail.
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

# Runs case $1 on RTL or netlist ($2) with the lanes $3 and the replacement
# $4, and expects a failure. The bench must get as far as its verdict, so
# that a compile error or a crash never counts as the expected failure.
expect_failure() {
  run=$cases/$1/$2_$3
  tests/xcheck/run_xcheck.sh "$2" "$3" "$run" "$4" > "$run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "xcheck case $1 ($2, $3 lanes): passed, expected a failure"
    status=1
  elif [ "$(tail -n 1 "$run/sim.log" 2>/dev/null)" != "XCHECK FAIL" ]; then
    echo "xcheck case $1 ($2, $3 lanes): ended without a verdict"
    status=1
  else
    echo "xcheck case $1 ($2, $3 lanes): failed as expected ($(grep -m 1 '^ERROR at' "$run/sim.log"))"
  fi
}

# Netlist case: the partition's framing lock flop with its reset pin tied
# high, found by the register's name
if [ "$1" = netlist ]; then
  netlist=${BUILD:-build}/mso_segment/6_final.v
  copy=$cases/framing_lock_netlist/mso_segment.v
  rm -rf "$cases/framing_lock_netlist"
  mkdir -p "$cases/framing_lock_netlist"
  if [ ! -f "$netlist" ]; then
    echo "xcheck case framing_lock_netlist: $netlist not found"
    exit 1
  fi
  sed '/^ sg13g2_[a-z0-9_]* \\u_parser\.framing_locked\$[^ ]* *(\.RESET_B(/s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' \
    "$netlist" > "$copy"
  lines=$(diff "$netlist" "$copy" | grep -c '^>')
  if [ "$lines" -ne 1 ]; then
    echo "xcheck case framing_lock_netlist: $lines lines of $netlist changed, not 1"
    exit 1
  fi
  expect_failure framing_lock_netlist netlist stream "$copy"
  exit $status
fi

# A write response valid that holds its unknown value from power-up on
if make_case bvalid_reset axi_slave.sv '      axi_bvalid <= 1'"'"'b0;'; then
  expect_failure bvalid_reset rtl unknown "$cases/bvalid_reset/axi_slave.sv"
  expect_failure bvalid_reset rtl stream "$cases/bvalid_reset/axi_slave.sv"
fi

# A frame strobe that is unknown only until the core reset synchronizer releases
if make_case frame_strobe_reset scanout_formatter.sv '      port_fs <= 1'"'"'b0;'; then
  expect_failure frame_strobe_reset rtl unknown "$cases/frame_strobe_reset/scanout_formatter.sv"
  expect_failure frame_strobe_reset rtl stream "$cases/frame_strobe_reset/scanout_formatter.sv"
fi

# A framing lock that stays unknown until the parser first holds framing.
# Lock needs the stream, so only the stream run can see it.
if make_case framing_lock_reset stream_parser.sv '      framing_locked <= 1'"'"'b0;'; then
  expect_failure framing_lock_reset rtl stream "$cases/framing_lock_reset/stream_parser.sv"
fi

# The RTL as it stands passes
rm -rf "$cases/original"
mkdir -p "$cases/original"
for lanes in unknown stream; do
  if tests/xcheck/run_xcheck.sh rtl $lanes "$cases/original/rtl_$lanes" > "$cases/original/rtl_$lanes.log" 2>&1; then
    echo "xcheck case original (rtl, $lanes lanes): passed as expected"
  else
    echo "xcheck case original (rtl, $lanes lanes): failed, expected a pass"
    status=1
  fi
done
exit $status
