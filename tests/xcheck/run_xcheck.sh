#!/bin/sh
# Four-state reset check of mso_top, on the RTL or on the final netlists
cd "$(dirname "$0")/../.."

mode=$1
lanes=$2
out=$3
if [ $# -lt 3 ] || { [ "$mode" != rtl ] && [ "$mode" != netlist ]; } \
    || { [ "$lanes" != stream ] && [ "$lanes" != unknown ]; }; then
  echo "usage: $0 rtl|netlist stream|unknown OUT_DIR [REPLACEMENT ...] [+PLUSARG ...]"
  exit 2
fi
shift 3
rm -rf "$out"

# The simulator's command and option words come from the make include
if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ] \
    || [ -z "$SIM_PARAMETER_OPTION" ]; then
  echo "xcheck $mode $lanes: no simulator command given, run it through make"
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

# A replacement takes the place of the RTL file of the same name, or of a
# level's final netlist when it is named after the level (mso_top.v)
if [ "$mode" = rtl ]; then
  grep '^rtl/' tb/bench.f > "$list.rtl"
  for file in $replacements; do
    original=rtl/$(basename "$file")
    if ! grep -qx "$original" "$list.rtl"; then
      echo "xcheck $mode $lanes: $file replaces no RTL file"
      exit 1
    fi
    sed "s#^$original\$#$file#" "$list.rtl" > "$list.new" && mv "$list.new" "$list.rtl"
  done
  cat "$list.rtl" tb/models.f > "$list"
  rm "$list.rtl"
  gate_options=""
  limit=300
else
  segment_netlist=$build/mso_segment/6_final.v
  top_netlist=$build/mso_top/6_final.v
  for file in $replacements; do
    case $(basename "$file") in
      mso_segment.v) segment_netlist=$file ;;
      mso_top.v) top_netlist=$file ;;
      *) echo "xcheck $mode $lanes: $file replaces no netlist"; exit 1 ;;
    esac
  done
  kit=$PDK_ROOT/ihp-sg13g2/libs.ref
  for file in "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
      "$segment_netlist" "$top_netlist"; do
    if [ ! -f "$file" ]; then
      echo "xcheck $mode $lanes: $file not found" >&2
      exit 1
    fi
    echo "$file"
  done > "$list"
  gate_options=$SIM_GATE_OPTIONS
  limit=1800
fi

# Bench, with the segment sources of the top-level bench in the stream run
echo model/mso_model_pkg.sv >> "$list"
if [ "$lanes" = stream ]; then
  echo tb/mso_tb_pkg.sv >> "$list"
  echo tb/mso_segment_source.sv >> "$list"
  stream=1
else
  stream=0
fi
echo tests/xcheck/mso_xcheck_tb.sv >> "$list"

# Run
start=$(date +%s)
timeout $limit $SIM_COMMAND $gate_options $SIM_LIST_OPTION "$list" $SIM_TOP_OPTION mso_xcheck_tb \
  $SIM_PARAMETER_OPTION LANE_STREAM=$stream $plusargs > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
cat "$log"

if [ $status -eq 124 ]; then
  echo "xcheck $mode $lanes: FAIL, stopped after $limit s"
  exit 1
fi
if [ $status -ne 0 ] || [ "$(tail -n 1 "$log")" != "XCHECK PASS" ]; then
  echo "xcheck $mode $lanes: FAIL (exit $status, $seconds s)"
  exit 1
fi
echo "xcheck $mode $lanes: PASS ($seconds s)"
