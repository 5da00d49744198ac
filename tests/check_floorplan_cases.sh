#!/bin/sh
# Each broken copy of a placed level must make the floorplan check fail on its
# own items and no other. The partition as placed must pass.
cd "$(dirname "$0")/.."
if [ -z "$PNR" ]; then
  echo "check_floorplan_cases: PNR must give the layout tool's command"
  exit 1
fi
BUILD=${BUILD:-build}
cases=tests/cases/floorplan
work=$BUILD/cases_floorplan
rm -rf "$work"
mkdir -p "$work"

export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
PARTITION_LEF=${PARTITION_LEF:-$BUILD/mso_segment/views/mso_segment.lef}
segment=$BUILD/mso_segment/3_place.def
top=$BUILD/mso_top/3_place.def
for input in "$segment" "$top" "$PARTITION_LEF"; do
  if [ ! -r "$input" ]; then
    echo "check_floorplan_cases: cannot read $input"
    exit 1
  fi
done
status=0

# Broken copies of the placed levels
# make_case NAME LEVEL FAULT: writes $work/NAME.def
make_case() {
  if ! env CASE_LEVEL=$2 CASE_DEF="$BUILD/$2/3_place.def" CASE_PARTITION_LEF="$PARTITION_LEF" \
      CASE_FAULT=$3 CASE_OUT="$work/$1.def" \
      $PNR -no_splash -no_init -exit $cases/break_def.tcl > "$work/$1.make.log" 2>&1; then
    echo "check_floorplan_cases: the case $1 could not be made, see $work/$1.make.log"
    exit 1
  fi
}
for fault in pin_west pin_unplaced clock_aside core_pin_low pin_metal5 wire_metal5 rows_cut; do
  make_case $fault mso_segment $fault
done
make_case segment_scan_cut mso_segment scan_cut
for fault in ram_flipped lanes_swapped north_pin_south clock_port_south wide_channel ram_in_strip partition_scan_open; do
  make_case $fault mso_top $fault
done
make_case top_scan_cut mso_top scan_cut

# Copies of a level's settings
# settings_copy NAME LEVEL EDIT: writes $work/NAME.tcl with one sed edit
settings_copy() {
  sed "$3" flow/$2/settings.tcl > "$work/$1.tcl"
  if cmp -s flow/$2/settings.tcl "$work/$1.tcl"; then
    echo "check_floorplan_cases: the edit for $1 changes nothing in the settings of $2"
    exit 1
  fi
}
settings_copy segment_signal_layers mso_segment \
  's/^set place(signal_layers) Metal2-Metal4$/set place(signal_layers) Metal2-Metal5/'
settings_copy segment_utilization mso_segment \
  's/^set floorplan(utilization) 0.68$/set floorplan(utilization) 0.72/'
settings_copy top_clock_layers mso_top \
  's/^set place(clock_layers) Metal2-Metal5$/set place(clock_layers) Metal2-Metal6/'

# Files that cannot be read
head -n "$(($(wc -l < "$segment") / 2))" "$segment" > "$work/truncated.def"
sed '0,/ sg13g2_sdfrbp_1 /s// sg13g2_nocell_1 /' "$segment" > "$work/unknown_cell.def"
if cmp -s "$segment" "$work/unknown_cell.def"; then
  echo "check_floorplan_cases: no scan flop to rename in $segment"
  exit 1
fi

# run NAME LEVEL DEF [SETTING...]: the check on one case, as make check-floorplan runs it
run() {
  name=$1
  level=$2
  def=$3
  shift 3
  env LEVEL=$level DEF="$def" PARTITION_LEF="$PARTITION_LEF" "$@" \
    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
}

# failed_items NAME: the items that a case's check failed, sorted
failed_items() {
  sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/$1.log" | sort -u | tr '\n' ' '
}

# fails NAME LEVEL DEF ITEMS REASON [SETTING...]: the check must fail on
# exactly ITEMS, and one of their rows must match REASON
fails() {
  name=$1
  level=$2
  def=$3
  items=$(printf '%s\n' $4 | sort -u | tr '\n' ' ')
  reason=$5
  shift 5
  if run "$name" $level "$def" "$@"; then
    echo "check_floorplan case $name: passed, expected a failure"
    status=1
  elif ! grep -q "^FLOORPLAN FAIL $level" "$work/$name.log"; then
    echo "check_floorplan case $name: failed without a verdict, see $work/$name.log"
    status=1
  elif [ "$(failed_items "$name")" != "$items" ]; then
    echo "check_floorplan case $name: failed on '$(failed_items "$name")', expected '$items'"
    status=1
  elif ! grep "^FAIL " "$work/$name.log" | grep -q -- "$reason"; then
    echo "check_floorplan case $name: failed without '$reason', see $work/$name.log"
    status=1
  else
    echo "check_floorplan case $name: failed as expected"
  fi
}

# unreadable NAME LEVEL DEF REASON [SETTING...]: the check must stop before
# judging anything
unreadable() {
  name=$1
  level=$2
  def=$3
  reason=$4
  shift 4
  if run "$name" $level "$def" "$@"; then
    echo "check_floorplan case $name: passed, expected a failure"
    status=1
  elif ! grep -q "^check_floorplan: .*$reason" "$work/$name.log" \
      || ! grep -q "^FLOORPLAN FAIL $level$" "$work/$name.log"; then
    echo "check_floorplan case $name: failed without '$reason', see $work/$name.log"
    status=1
  elif grep -q "^PASS " "$work/$name.log"; then
    echo "check_floorplan case $name: judged items of a layout it could not read"
    status=1
  else
    echo "check_floorplan case $name: failed as expected"
  fi
}

# ends NAME LEVEL DEF VERDICT [SETTING...]: the check must succeed with VERDICT
ends() {
  name=$1
  level=$2
  def=$3
  verdict=$4
  shift 4
  if ! run "$name" $level "$def" "$@"; then
    echo "check_floorplan case $name: failed, expected $verdict, see $work/$name.log"
    status=1
  elif ! grep -q "^FLOORPLAN $verdict $level" "$work/$name.log"; then
    echo "check_floorplan case $name: ended without $verdict, see $work/$name.log"
    status=1
  else
    echo "check_floorplan case $name: ended $verdict as expected"
  fi
}

# The partition as placed
ends segment_placed mso_segment "$segment" PASS

# Layouts that cannot be read
unreadable missing_def mso_segment "$work/no_such.def" "cannot read"
unreadable truncated_def mso_segment "$work/truncated.def" ""
unreadable unknown_cell mso_segment "$work/unknown_cell.def" ""
unreadable other_design mso_top "$segment" "holds no design mso_top"
unreadable missing_partition_lef mso_top "$top" "cannot read" PARTITION_LEF="$work/no_such.lef"

# Partition
fails pin_west mso_segment "$work/pin_west.def" pins/south "lane_rst_n (west)"
fails pin_unplaced mso_segment "$work/pin_unplaced.def" pins/south "lane_rst_n (inside)"
fails clock_aside mso_segment "$work/clock_aside.def" pins/lane0_clk "from the middle"
fails core_pin_low mso_segment "$work/core_pin_low.def" pins/core_band "core-side pins from"
fails pin_metal5 mso_segment "$work/pin_metal5.def" layers/pins "above Metal4: 1 test_mode"
fails wire_metal5 mso_segment "$work/wire_metal5.def" layers/wires "above Metal4: Metal5"
fails signal_layers mso_segment "$segment" layers/settings "up to Metal5 Metal4" \
  SETTINGS="$work/segment_signal_layers.tcl"
fails utilization_setting mso_segment "$segment" utilization/setting "for 0.72" \
  SETTINGS="$work/segment_utilization.tcl"
fails rows_cut mso_segment "$work/rows_cut.def" utilization "free core area"
fails segment_scan_cut mso_segment "$work/segment_scan_cut.def" scan/chains "stops after"

# Top
# The top's utilization stays open while signoff/pending lists it, so these
# read that file and must fail on their own items alone.
fails ram_flipped mso_top "$work/ram_flipped.def" macros/orientation "R270 (wants R90)"
fails lanes_swapped mso_top "$work/lanes_swapped.def" pins/order "rxa_l1_\* before rxa_l0_\*"
fails north_pin_south mso_top "$work/north_pin_south.def" pins/north "test_mode (south)"
fails clock_port_south mso_top "$work/clock_port_south.def" pins/north "core_clk (south)"
# A partition moved 25 um east widens its west channel past the limit and
# stands on the cells placed in its east channel.
fails wide_channel mso_top "$work/wide_channel.def" "partitions/channels keepouts" "widest channel"
fails ram_in_strip mso_top "$work/ram_in_strip.def" keepouts "cells inside: [1-9]"
fails clock_layers mso_top "$top" layers/settings "up to Metal5 Metal6" SETTINGS="$work/top_clock_layers.tcl"
fails top_scan_cut mso_top "$work/top_scan_cut.def" scan/chains "stops after"
fails partition_scan_open mso_top "$work/partition_scan_open.def" scan/partitions "scan_in\[6\] reaches"

# Open items
ends listed_pin mso_segment "$work/pin_west.def" OPEN PENDING=$cases/pending_pins_south
fails stale_row mso_segment "$segment" pins/south "must go" PENDING=$cases/pending_pins_south
fails unknown_row mso_segment "$segment" no_such_item "is no item" PENDING=$cases/pending_unknown

exit $status
