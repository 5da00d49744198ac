#!/bin/sh
# Four-state reset check of mso_top, on the RTL or on the final netlists
cd "$(dirname "$0")/../.."

mode=$1
out=$2
if [ $# -lt 2 ] || { [ "$mode" != rtl ] && [ "$mode" != netlist ]; }; then
  echo "usage: $0 rtl|netlist OUT_DIR [REPLACEMENT.sv ...] [+PLUSARG ...]"
  exit 2
fi
shift 2
rm -rf "$out"

# The simulator's command and option words come from the make include
if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ]; then
  echo "xcheck $mode: no simulator command given, run it through make"
  exit 1
fi

build=${BUILD:-build}
mkdir -p "$out"
list=$out/files.f
log=$out/sim.log

# Sources
replacements=""
plusargs=""
for argument in "$@"; do
  case $argument in
    +*) plusargs="$plusargs $argument" ;;
    *) replacements="$replacements $argument" ;;
  esac
done

# A replacement takes the place of the RTL file of the same name
if [ "$mode" = rtl ]; then
  grep '^rtl/' tb/bench.f > "$list.rtl"
  for file in $replacements; do
    original=rtl/$(basename "$file")
    if ! grep -qx "$original" "$list.rtl"; then
      echo "xcheck $mode: $file replaces no RTL file"
      exit 1
    fi
    sed "s#^$original\$#$file#" "$list.rtl" > "$list.new" && mv "$list.new" "$list.rtl"
  done
  cat "$list.rtl" tb/models.f > "$list"
  rm "$list.rtl"
  gate_options=""
  limit=300
else
  if [ -n "$replacements" ]; then
    echo "xcheck $mode: replacements apply to the RTL only"
    exit 2
  fi
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  for file in "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$build/mso_segment/6_final.v" "$build/mso_top/6_final.v"; do
    if [ ! -f "$file" ]; then
      echo "xcheck $mode: $file not found" >&2
      exit 1
    fi
    echo "$file"
  done > "$list"
  gate_options=$SIM_GATE_OPTIONS
  limit=1800
fi
echo tests/xcheck/mso_xcheck_tb.sv >> "$list"

# Run
start=$(date +%s)
timeout $limit $SIM_COMMAND $gate_options $SIM_LIST_OPTION "$list" $SIM_TOP_OPTION mso_xcheck_tb $plusargs > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cat "$log"

if [ $status -eq 124 ]; then
  echo "xcheck $mode: FAIL, stopped after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "XCHECK PASS" ]; then
  echo "xcheck $mode: FAIL (exit $status, $seconds s)"
  exit 1
fi
echo "xcheck $mode: PASS ($seconds s)"
