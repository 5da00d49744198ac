#!/bin/sh
# Broken copies of hand-off constraints must fail the hand-off check for the
# expected reason, and the files as handed off must pass.
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
MAKE=${MAKE:-make}
handoff=$BUILD/handoff
work=$BUILD/handoff_sdc/cases
rm -rf "$work"
mkdir -p "$work"

segment=$handoff/mso_segment/mso_segment.func.slow.sdc
top=$handoff/mso_top/mso_top.func.slow.sdc
committed=constraints/mso_segment.func.sdc
for input in "$segment" "$top" "$committed"; do
  if [ ! -r "$input" ]; then
    echo "check_handoff_cases: cannot read $input"
    exit 1
  fi
done
status=0

# check NAME LEVEL SDC: one check session on the func mode at the slow corner
check() {
  $MAKE --no-print-directory BUILD="$BUILD" handoff-check-one HANDOFF_CHECK_LEVEL=$2 HANDOFF_CHECK_MODE=func \
    HANDOFF_CHECK_CORNER=slow HANDOFF_CHECK_SDC="$3" HANDOFF_CHECK_REPORT="$work/$1.rpt" 2> "$work/$1.make.log"
}

# fails NAME LEVEL SDC REASON: the check must fail, and say why
fails() {
  if check "$1" "$2" "$3"; then
    echo "handoff case $1: passed, expected a failure"
    status=1
  elif ! grep -q "^handoff_check: FAIL .*$4" "$work/$1.log"; then
    echo "handoff case $1: failed without '$4', see $work/$1.log"
    status=1
  else
    echo "handoff case $1: failed as expected ($4)"
  fi
}

# passes NAME LEVEL SDC
passes() {
  if check "$1" "$2" "$3"; then
    echo "handoff case $1: passed as expected"
  else
    echo "handoff case $1: failed, see $work/$1.log"
    status=1
  fi
}

# broken SOURCE NAME COMMAND...: a copy of SOURCE through a filter, which must change it
broken() {
  source=$1
  name=$2
  shift 2
  "$@" < "$source" > "$work/$name.sdc"
  if cmp -s "$source" "$work/$name.sdc"; then
    echo "check_handoff_cases: the case $name could not be made"
    exit 1
  fi
}

broken "$segment" misspelled_port sed 's/\[get_ports ctl_\*\]/[get_ports ctrl_*]/'
broken "$segment" missing_source sed '/^# Lane inputs/i source mso_segment_budgets.tcl\n'
broken "$segment" removed_delay grep -v 'get_ports ctl_\*'
broken "$segment" removed_max grep -v '^set_output_delay .* -max .*pix_\*'
broken "$segment" undocumented awk '/^# Resets/ { skip = 1 } skip && /^#/ { next } /^$/ { skip = 0 } { print }'
broken "$top" misspelled_cell sed 's/u_register_file\.answer_read_data\*/u_register_file.answer_rdata*/'
broken "$top" misspelled_clock sed 's/\[get_clocks cfg_clk\]/[get_clocks cfg_clock]/'

passes segment mso_segment "$segment"
fails misspelled_port mso_segment "$work/misspelled_port.sdc" "get_ports ctrl_\* matches nothing"
fails missing_source mso_segment "$work/missing_source.sdc" "reads another file"
fails removed_delay mso_segment "$work/removed_delay.sdc" "input ctl_enable has no input delay and no exception"
fails removed_max mso_segment "$work/removed_max.sdc" "pix_.* has no rise max delay"
fails undocumented mso_segment "$work/undocumented.sdc" "set_max_delay without a comment"
fails committed mso_segment "$committed" "names a path outside the hand-off folder"
passes top mso_top "$top"
fails misspelled_cell mso_top "$work/misspelled_cell.sdc" "instance 'u_register_file.answer_rdata\*' not found"
fails misspelled_clock mso_top "$work/misspelled_clock.sdc" "get_clocks cfg_clock matches nothing"

exit $status
