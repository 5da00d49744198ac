#!/bin/sh
# Bad inputs that the unit runner must reject: RTL copies that each carry one
# mutant that the top-level bench misses, and a line reader that does not
# compile.
cd "$(dirname "$0")/.."
cases=${BUILD:-build}/xsim/unit_cases
status=0
count=0
rm -rf "$cases"

# Runs bench $2 on case $1's copy of RTL file $3, which must end as result $4.
# A failure must also print a line that holds $5, the check meant to see it.
expect_result() {
  count=$((count + 1))
  UNITS=$2 tests/unit/run_units.sh "$cases/$1/run" "$cases/$1/$3" > "$cases/$1/run.log" 2>&1
  if [ $? -eq 0 ]; then
    echo "unit case $1: passed, expected a failure"
    status=1
  elif ! grep -q "^$2  *$4 " "$cases/$1/run/table.txt"; then
    echo "unit case $1: failed, but not with the result $4"
    status=1
  elif [ -z "$5" ]; then
    echo "unit case $1: failed as expected, $4"
  elif grep -q -F "$5" "$cases/$1/run/$2.log"; then
    echo "unit case $1: failed as expected, $4: $(grep -m 1 -F "$5" "$cases/$1/run/$2.log")"
  else
    echo "unit case $1: failed, but not at the check that prints '$5'"
    status=1
  fi
}

# Case $1: RTL file $2 changed by the sed script $3, run on bench $4, which
# must fail at the check that prints $5
mutant_case() {
  mkdir -p "$cases/$1"
  sed "$3" "rtl/$2" > "$cases/$1/$2"
  if cmp -s "rtl/$2" "$cases/$1/$2"; then
    count=$((count + 1))
    echo "unit case $1: the line to change was not found in rtl/$2"
    status=1
  else
    expect_result "$1" "$4" "$2" fail "$5"
  fi
}

# Line reader's parity check never enabled (top mutant 13)
mutant_case parity_stuck line_reader.sv \
  "s/^      check <= show_delay\[2\];\$/      check <= 1'b0;/" \
  line_reader_tb "0 parity errors, expected 1"

# Write side's reset synchronizer of a FIFO keeps its first stage through a
# reset (partition mutant 8, 6 in an earlier draw). The copy changes both reset synchronizers of the
# unit bench, and only the write side's changes the clock that the check counts.
mutant_case write_reset_early reset_synchronizer.sv \
  "/^      sync_meta <= 1'b0;\$/d" \
  mixed_clock_fifo_tb "write_ready rose 3 write clocks after the release"

# Last tap of the deskew's lane 0 delay line never reset (partition mutant 20,
# 18 in an earlier draw)
mutant_case deskew_tap_kept lane_deskew.sv \
  "s/^      lane0_raw <= '{default: '0};\$/      for (int i = 0; i < MATCH; i++) lane0_raw[i] <= '0;/" \
  lane_deskew_tb "reset between clock edges: aligned 0"

# Unpacker's skid queue write pointer never reset (partition mutant 29 in an
# earlier draw)
mutant_case unpacker_pointer_kept pixel_unpacker.sv \
  "/^      write_pointer <= '0;\$/d" \
  pixel_unpacker_tb "reset with accept high: 0 complete lines, expected 1"

# Bit 7 of the descrambler's seed key inverted, which lane 1 of the top's
# segment 0 carries (top mutant 11)
mutant_case seed_key_bit lane_descrambler.sv \
  "s/^  localparam logic \[31:0\] SEED_KEY = seed_keys();\$/  localparam logic [31:0] SEED_KEY = seed_keys() ^ 32'h0000_0080;/" \
  lane_descrambler_tb "mismatch:"

# Second stage of a FIFO's read-running synchronizer never reset (top mutant
# 95). The FIFO's other synchronizers carry Gray pointers, so the width picks
# this one alone.
mutant_case ready_kept synchronizer.sv \
  "s/^      sync_out <= RESET_VALUE;\$/      if (WIDTH > 1) sync_out <= RESET_VALUE;/" \
  mixed_clock_fifo_tb "write side open in the clock of its own reset"

# Core copy captured in every clock of the request, not only the first
# (partition mutant 97, 98 in an earlier draw)
mutant_case capture_every_clock rate_recovery.sv \
  "s/^  assign capture = request_synced \&\& !acknowledge;\$/  assign capture = request_synced;/" \
  rate_recovery_tb "core copy loaded in two clocks of one request"

# Descrambler's in-step flag follows each SR instead of holding from the first
mutant_case step_not_held lane_descrambler.sv \
  "s/^      in_step <= in_step || reloaded;\$/      in_step <= reloaded;/" \
  lane_descrambler_tb "in_step 0, want 1"

# Deskew's lane 1 flag taken from the first tap whatever the word delay
mutant_case step_off_word lane_deskew.sv \
  "s/^      lane1_in_step <= lane1_steps\[lane1_word_delay\];\$/      lane1_in_step <= lane1_steps[0];/" \
  lane_deskew_tb "in-step flag off its word"

# Parser takes lane 1 as in step for a VB-ID in the last symbol of a word
# (partition mutant 22)
mutant_case lane1_step_last stream_parser.sv \
  "s/^      descrambled = lane0_seeded_next \&\& lane1_step_word;\$/      descrambled = lane0_seeded_next \&\& (lane1_step_word || i == 3);/" \
  stream_parser_tb "lane 1 held:"

# A false BS in the first symbol of a word does not end the line (top
# mutant 30)
mutant_case false_bs_first stream_parser.sv \
  "s/^        if (false_start \&\& is_start\[i\]) open = 1'b0;\$/        if (false_start \&\& is_start[i] \&\& i != 0) open = 1'b0;/" \
  stream_parser_tb "false BS: line"

# A copy cut off after its first 40 lines does not compile
mkdir -p "$cases/broken"
head -n 40 rtl/line_reader.sv > "$cases/broken/line_reader.sv"
expect_result broken line_reader_tb line_reader.sv no-verdict ""

if [ $status -eq 0 ]; then
  echo "unit cases: all $count rejected as expected"
else
  echo "unit cases: FAIL"
fi
exit $status
