#!/bin/sh
# Each broken copy of a routed level must make the layout check fail on its
# own items and no other. Both levels as routed must pass.
cd "$(dirname "$0")/.."
if [ -z "$PNR" ]; then
  echo "check_layout_cases: PNR must give the layout tool's command"
  exit 1
fi
BUILD=${BUILD:-build}
cases=tests/cases/layout
work=$BUILD/layout_cases
rm -rf "$work"
mkdir -p "$work"

export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
PARTITION_LEF=${PARTITION_LEF:-$BUILD/mso_segment/views/mso_segment.lef}
segment=$BUILD/mso_segment/5_route.def
top=$BUILD/mso_top/5_route.def
for input in "$segment" "$top" "$BUILD/mso_segment/5_route.odb" "$BUILD/mso_top/5_route.odb" "$PARTITION_LEF"; do
  if [ ! -r "$input" ]; then
    echo "check_layout_cases: cannot read $input"
    exit 1
  fi
done
status=0

# Broken copies of the routed levels
# make_case NAME LEVEL: writes $work/NAME.def from the level's database
make_case() {
  if ! env CASE_LEVEL=$2 CASE_LAYOUT="$BUILD/$2/5_route.odb" CASE_FAULT=$1 CASE_OUT="$work/$1.def" \
      $PNR -no_splash -no_init -exit $cases/break_layout.tcl > "$work/$1.make.log" 2>&1; then
    echo "check_layout_cases: the case $1 could not be made, see $work/$1.make.log"
    exit 1
  fi
}
for fault in ram_placed ram_off_grid ram_overlap ram_outside_core partition_turned; do
  make_case $fault mso_top
done
for fault in vdd_open vss_on_vdd vdd_no_port vss_unwired net_unrouted empty; do
  make_case $fault mso_segment
done

# A file that cannot be read
head -n "$(($(wc -l < "$segment") / 2))" "$segment" > "$work/truncated.def"

# run NAME LEVEL LAYOUT [SETTING...]: the check on one case, as make check-layout runs it
run() {
  name=$1
  level=$2
  layout=$3
  shift 3
  env LEVEL=$level LAYOUT="$layout" PARTITION_LEF="$PARTITION_LEF" "$@" \
    openroad -no_splash -no_init -exit scripts/check_layout.tcl > "$work/$name.log" 2>&1
}

# failed_items NAME: the items that a case's check failed, sorted
failed_items() {
  sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/$1.log" | sort -u | tr '\n' ' '
}

# fails NAME LEVEL ITEMS REASON: the check must fail on exactly ITEMS, and
# one of their rows or misses must match REASON
fails() {
  name=$1
  level=$2
  items=$(printf '%s\n' $3 | sort -u | tr '\n' ' ')
  reason=$4
  if run "$name" $level "$work/$name.def"; then
    echo "check_layout case $name: passed, expected a failure"
    status=1
  elif ! grep -q "^LAYOUT FAIL $level: " "$work/$name.log"; then
    echo "check_layout case $name: failed without a verdict, see $work/$name.log"
    status=1
  elif [ "$(failed_items "$name")" != "$items" ]; then
    echo "check_layout case $name: failed on '$(failed_items "$name")', expected '$items'"
    status=1
  elif ! grep -E "^(FAIL|MISS) " "$work/$name.log" | grep -q -- "$reason"; then
    echo "check_layout case $name: failed without '$reason', see $work/$name.log"
    status=1
  else
    echo "check_layout case $name: failed as expected"
  fi
}

# unreadable NAME LEVEL LAYOUT REASON [SETTING...]: the check must stop
# before judging anything
unreadable() {
  name=$1
  level=$2
  layout=$3
  reason=$4
  shift 4
  if run "$name" $level "$layout" "$@"; then
    echo "check_layout case $name: passed, expected a failure"
    status=1
  elif ! grep -q "^check_layout: .*$reason" "$work/$name.log" \
      || ! grep -q "^LAYOUT FAIL $level$" "$work/$name.log"; then
    echo "check_layout case $name: failed without '$reason', see $work/$name.log"
    status=1
  elif grep -q "^PASS " "$work/$name.log"; then
    echo "check_layout case $name: judged items of a layout it could not read"
    status=1
  else
    echo "check_layout case $name: failed as expected"
  fi
}

# passes NAME LEVEL LAYOUT: the check must pass
passes() {
  if ! run "$1" $2 "$3"; then
    echo "check_layout case $1: failed, expected a pass, see $work/$1.log"
    status=1
  elif ! grep -q "^LAYOUT PASS $2: " "$work/$1.log"; then
    echo "check_layout case $1: ended without a pass, see $work/$1.log"
    status=1
  else
    echo "check_layout case $1: passed as expected"
  fi
}

# Both levels as routed
passes segment_routed mso_segment "$segment"
passes top_routed mso_top "$top"

# Layouts that cannot be read
unreadable missing_layout mso_segment "$work/no_such.def" "cannot read"
unreadable missing_database mso_segment "$work/no_such.odb" "cannot read"
unreadable truncated_layout mso_segment "$work/truncated.def" ""
unreadable other_design mso_top "$segment" "holds no design mso_top"
unreadable missing_partition_lef mso_top "$top" "cannot read" PARTITION_LEF="$work/no_such.lef"

# Macros
fails ram_placed mso_top macros/fixed "is PLACED, not FIRM or LOCKED"
fails ram_off_grid mso_top macros/grid "off the 0.005 um grid"
fails ram_overlap mso_top macros/overlap "u_sram overlaps g_segment"
fails ram_outside_core mso_top macros/core "leaves the core"
fails partition_turned mso_top macros/orientation "u_seg3 is R180"

# Supplies
fails vdd_open mso_segment supply/pins "/VDD is not connected"
fails vss_on_vdd mso_segment supply/pins "a GROUND pin, is on VDD"
fails vdd_no_port mso_segment supply/nets "VDD has no port"
# Without its wiring the net fails, and so does every pin on it
fails vss_unwired mso_segment "supply/nets supply/pins" "VSS has no special wiring"

# Routing
fails net_unrouted mso_segment routing/nets "test_mode has 2 cell pins and 1 port but no wire"

# A layout with nothing to count
fails empty mso_segment "placement supply/pins routing/nets" "no signal nets of two or more pins"

exit $status
