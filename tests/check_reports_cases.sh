#!/bin/sh
# Each bad input must make its report script fail for the expected reason;
# a listed miss must pass.
cd "$(dirname "$0")/.."
if [ -z "$PNR" ]; then
  echo "check_reports_cases: PNR must give the layout tool's command"
  exit 1
fi
BUILD=${BUILD:-build}
cases=tests/cases
work=$BUILD/flat/cases
rm -rf "$work"
mkdir -p "$work"

export FLOW_DIR=flow
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
export KIT_DIR=${KIT_DIR:-$BUILD/kit}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$BUILD/mso_top/6_final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-$BUILD/mso_top/6_final.spef}
export FLAT_SEGMENT_NETLIST=${FLAT_SEGMENT_NETLIST:-$BUILD/mso_segment/6_final.v}
export FLAT_SEGMENT_SPEF=${FLAT_SEGMENT_SPEF:-$BUILD/mso_segment/6_final.spef}
export FLAT_SEGMENT_ODB=${FLAT_SEGMENT_ODB:-$BUILD/mso_segment/6_final.odb}
export FLAT_SDC_FUNC=constraints/mso_flat.func.sdc
export FLAT_SDC_SHIFT=constraints/mso_flat.shift.sdc
export FLAT_SDC_CAPTURE=constraints/mso_flat.capture.sdc
export FLAT_KNOWN_MISSES=$cases/flat_timing/known_empty
export FLAT_GRAY_BUSES=${FLAT_GRAY_BUSES:-16}
export FLAT_GRAY_BITS=${FLAT_GRAY_BITS:-80}
export FLAT_CORNERS=slow
export FLAT_MODES=func
for input in "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SEGMENT_NETLIST" "$FLAT_SEGMENT_SPEF" "$FLAT_SEGMENT_ODB"; do
  if [ ! -r "$input" ]; then
    echo "check_reports_cases: cannot read $input"
    exit 1
  fi
done
status=0

# run NAME SCRIPT [SETTING...]: one session of a report script on a case
run() {
  name=$1
  script=$2
  shift 2
  env FLAT_REPORTS="$work/$name" "$@" $PNR -no_splash -no_init -threads 2 -exit "scripts/$script.tcl" \
    > "$work/$name.log" 2>&1
}

# fails NAME SCRIPT REASON [SETTING...]: the script must fail, and say why
fails() {
  name=$1
  script=$2
  reason=$3
  shift 3
  if run "$name" "$script" "$@"; then
    echo "$script case $name: passed, expected a failure"
    status=1
  elif ! grep -q "$script: FAIL .*$reason" "$work/$name.log"; then
    echo "$script case $name: failed without '$reason', see $work/$name.log"
    status=1
  else
    echo "$script case $name: failed as expected"
  fi
}

# clock_misses NAME FIGURE...: the clock report of a case misses these figures and no other
clock_misses() {
  name=$1
  shift
  found=$(sed -n 's/^  \(.*[^ ]\)  *[0-9.-]*  limit .* miss$/\1/p' "$work/$name/clock_report.rpt" \
    | grep -v -x -F "${optional:-no optional figure}" | sort | tr '\n' ';')
  wanted=$(printf '%s\n' "$@" | sort | tr '\n' ';')
  if [ "$found" != "$wanted" ]; then
    echo "clock_report case $name: misses '$found', expected '$wanted'"
    status=1
  fi
}

# buffer_net NETLIST PORT: the net that the buffer of an input port drives
buffer_net() {
  awk -v port="$2" '
    { statement = statement $0 }
    /;$/ {
      if (index(statement, ".A(" port ")") && match(statement, /[.]X[(][^)]*[)]/)) {
        print substr(statement, RSTART + 3, RLENGTH - 4)
      }
      statement = ""
    }' "$1"
}

# Broken copies of the layouts
sed '0,/ sg13g2_buf_16 /s// sg13g2_nocell_16 /' "$FLAT_TOP_NETLIST" > "$work/missing_cell.v"
awk '/^\*D_NET/ { count++; skip = (count % 2 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
  "$FLAT_SEGMENT_SPEF" > "$work/half_nets.spef"
port_net=$(awk '/^\*[0-9]+ axi_wdata\[0\]$/ { print $1; exit }' "$FLAT_TOP_SPEF")
if [ -z "$port_net" ]; then
  echo "check_reports_cases: no net of axi_wdata[0] in $FLAT_TOP_SPEF"
  exit 1
fi
awk -v net="$port_net" '$1 == "*D_NET" { skip = ($2 == net) } !skip { print } $1 == "*END" { skip = 0 }' \
  "$FLAT_TOP_SPEF" > "$work/port_unannotated.spef"

# Clock nets made slow
lane_root=$(buffer_net "$FLAT_TOP_NETLIST" rxa_l1_clk)
core_root=$(buffer_net "$FLAT_TOP_NETLIST" core_clk)
lane_leaf=$(awk '/^ *sg13g2_[^ ]+ \\u_lane1_decoder\.capture\[0\]/ { inside = 1 }
  inside && match($0, /[.]CLK[(][^)]*[)]/) { print substr($0, RSTART + 5, RLENGTH - 6); exit }
  inside && /;$/ { inside = 0 }' "$FLAT_SEGMENT_NETLIST")
for net in "$lane_root" "$core_root" "$lane_leaf"; do
  if [ -z "$net" ] || [ "$(echo "$net" | wc -l)" -ne 1 ]; then
    echo "check_reports_cases: clock nets not found, got '$lane_root' '$core_root' '$lane_leaf'"
    exit 1
  fi
done
scale=$cases/clock_report/scale_net.awk
if ! awk -v net="$lane_root" -v resistance=1000 -v capacitance=1000 -f $scale "$FLAT_TOP_SPEF" \
      > "$work/slow_lane_root.spef" \
    || ! awk -v net="$core_root" -v resistance=1000 -v capacitance=1000 -f $scale "$FLAT_TOP_SPEF" \
      > "$work/slow_core_root.spef" \
    || ! awk -v net="$lane_leaf" -v resistance=2000 -f $scale "$FLAT_SEGMENT_SPEF" \
      > "$work/slow_lane_leaf.spef"; then
  echo "check_reports_cases: the slow clock nets could not be made"
  exit 1
fi

if ! env CASE_ODB="$FLAT_SEGMENT_ODB" CASE_NETLIST="$work/delayed_bit.v" \
    $PNR -no_splash -no_init -threads 2 -exit $cases/gray_report/delay_bit.tcl > "$work/delayed_bit.log" 2>&1; then
  echo "check_reports_cases: the delayed Gray bit case could not be made, see $work/delayed_bit.log"
  exit 1
fi

# Flat timing
fails missing_cell flat_timing "unresolved" FLAT_TOP_NETLIST="$work/missing_cell.v"
fails missing_spef flat_timing "cannot read" FLAT_SEGMENT_SPEF="$work/no_such.spef"
fails half_nets flat_timing "nets without parasitics" FLAT_SEGMENT_SPEF="$work/half_nets.spef"
fails port_unannotated flat_timing "nets without parasitics" FLAT_TOP_SPEF="$work/port_unannotated.spef"
fails corner_spef flat_timing "cannot read" FLAT_SEGMENT_SPEF="$work/no_such/%CORNER%.spef"
fails no_paths flat_timing "no constrained path" FLAT_SDC_FUNC=$cases/flat_timing/no_paths.func.sdc
fails unlisted_slack flat_timing "known misses do not name" FLAT_SDC_FUNC=$cases/flat_timing/tight.func.sdc
if run listed_slack flat_timing FLAT_SDC_FUNC=$cases/flat_timing/tight.func.sdc \
    FLAT_KNOWN_MISSES=$cases/flat_timing/known_func_setup \
    && grep -q "known miss" "$work/listed_slack/flat_timing.rpt"; then
  echo "flat_timing case listed_slack: passed as expected"
else
  echo "flat_timing case listed_slack: failed, expected a pass"
  status=1
fi

# Scan enable in the capture mode
fails scan_en_late flat_timing "do not name: .*scan_en_setup" FLAT_MODES=capture \
  FLAT_SDC_CAPTURE=$cases/flat_timing/scan_en_late.capture.sdc
fails scan_en_early flat_timing "do not name: .*scan_en_hold" FLAT_MODES=capture \
  FLAT_SDC_CAPTURE=$cases/flat_timing/scan_en_early.capture.sdc
fails scan_en_held flat_timing "no timed setup path from scan_en" FLAT_MODES=capture \
  FLAT_SDC_CAPTURE=$cases/flat_timing/scan_en_held.capture.sdc

# Clock report
fails no_clock clock_report "has no source" FLAT_SDC_FUNC=$cases/clock_report/no_clock.func.sdc
# A thousand times the resistance and capacitance of the net behind a
# clock's port buffer puts insertion far over its limit. The core clock's net
# reaches its loads at different distances, so its skew may miss as well,
# which has come and gone between layouts and is left out of the comparison.
# Five hundred times the resistance of one leaf net of the partition's lane 1
# tree delays its flops by about 0.7 ns, over the skew limit of each
# partition's second lane clock but under its insertion limit.
fails slow_lane_root clock_report "clock figures over their limits" FLAT_TOP_SPEF="$work/slow_lane_root.spef"
clock_misses slow_lane_root "rxa_l1_clk insertion, latest sink"
fails slow_core_root clock_report "clock figures over their limits" FLAT_TOP_SPEF="$work/slow_core_root.spef"
optional="core skew, flops and RAMs"
clock_misses slow_core_root "core insertion, latest sink" "spread of config and core flops together"
optional=""
fails slow_lane_leaf clock_report "clock figures over their limits" FLAT_SEGMENT_SPEF="$work/slow_lane_leaf.spef"
clock_misses slow_lane_leaf "rxa_l1_clk insertion, latest sink" "rxa_l1_clk skew" "rxa_l3_clk insertion, latest sink" "rxa_l3_clk skew" \
  "rxb_l1_clk insertion, latest sink" "rxb_l1_clk skew" "rxb_l3_clk insertion, latest sink" "rxb_l3_clk skew"

# Gray report
# The delay cells' nets are in no SPEF, four in each partition, so the limit
# on nets without parasitics is raised to let them through.
fails delayed_bit gray_report "buses over a limit" FLAT_SEGMENT_NETLIST="$work/delayed_bit.v" \
  FLAT_MAX_UNANNOTATED=20
fails bus_count gray_report "the RTL implies" FLAT_GRAY_BUSES=15

exit $status
