#!/bin/sh
# Job file of the equivalence check of one level
set -eu
top=$1
hints=$2
threads=$3
wall=$4
libs=$5
clocks=$6
resets=$7

# Missing inputs stop the check here rather than in the tool
if [ ! -d "$hints" ]; then
  echo "equiv_job: no synthesis stages for $top" >&2
  exit 1
fi
for lib in $libs; do
  if [ ! -f "$lib" ]; then
    echo "equiv_job: no library $lib" >&2
    exit 1
  fi
done

list() {
  printf "'%s', " "$@" | sed 's/, $//'
}

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list $libs)]
# The reference holds word-level cells
coarse_cells: true
clock: [$(list $clocks)]

# Registers are matched by behaviour from the reset on, as the RTL sets no power-up state.
mode: replace
reset: {$(printf '%s: 0, ' $resets | sed 's/, $//')}
# The resets are asynchronous and clear every register at once, so two cycles of reset are plenty.
reset_cycles: 2

# Functional mode only: the scan chains and lockup latches exist in the netlist alone.
constants: {scan_en: 0, test_mode: 0}
# The RTL reads past the end of some arrays, such as the deskew taps, where simulation gives x and synthesis any value.
golden_x: dont_care
# With several clocks this rule does not apply; glitches and crossings are left to timing sign-off.
control_rule: off

hints: ['$hints']
threads: $threads
budget_wall_s: $wall
report_json: 'report.json'
log_file: 'eq.log'
JOB
