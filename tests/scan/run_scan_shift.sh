#!/bin/sh
# Scan shift simulation of a top netlist with the partition netlist under it
set -u

if [ $# -ne 5 ]; then
  echo "usage: $0 SEGMENT_NETLIST SEGMENT_CHAINS TOP_NETLIST TOP_CHAINS RUN_DIR"
  echo "SIM and SIM_NETLIST_FLAGS name the simulator and its netlist options"
  exit 2
fi
segment_netlist=$1
segment_chains=$2
top_netlist=$3
top_chains=$4
run_dir=$5
bench=$(cd "$(dirname "$0")" && pwd)/scan_shift_tb.sv
timeout_seconds=${SCAN_TIMEOUT:-1800}

fail() {
  echo "scan shift: $*"
  echo "SCAN FAIL"
  exit 1
}

# Tool and inputs
case $timeout_seconds in
  ''|*[!0-9]*|0) fail "SCAN_TIMEOUT must be a number of seconds above 0" ;;
esac
[ -n "${SIM:-}" ] || fail "SIM is not set"
[ -n "${SIM_NETLIST_FLAGS:-}" ] || fail "SIM_NETLIST_FLAGS is not set"
command -v ${SIM%% *} > /dev/null || fail "simulator ${SIM%% *} not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v
  $rams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $rams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
for file in $models "$segment_netlist" "$segment_chains" "$top_netlist" "$top_chains" "$bench"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$run_dir" || fail "cannot make $run_dir"

# Chain lengths
# LENGTH in a report counts scan registers only. Lockup latches are listed
# in the chain as NAME lockup but left out of LENGTH, since they add no shift
# cycle, so we check that count against the listed registers. Every line must
# be a chain header, a register with its clock edge or a lockup latch.
read_chains() {
  awk -v report="$1" '
    function close_chain() {
      if (port != "" && registers != length_given) {
        printf "%s: chain %s lists %d registers against LENGTH %d\n", report, port, registers, length_given > "/dev/stderr"
        bad = 1
      }
    }
    /^chain / {
      close_chain()
      if (NF != 4 || $2 !~ /^scan_in\[[0-9]+\]$/ || $3 !~ /^scan_out\[[0-9]+\]$/ || $4 !~ /^[0-9]+$/) {
        printf "%s:%d: unparsed chain header\n", report, NR > "/dev/stderr"
        bad = 1
        port = ""
        next
      }
      in_index = $2
      out_index = $3
      gsub(/[^0-9]/, "", in_index)
      gsub(/[^0-9]/, "", out_index)
      if (in_index != out_index) {
        printf "%s:%d: chain runs from %s to %s\n", report, NR, $2, $3 > "/dev/stderr"
        bad = 1
      }
      port = $2
      length_given = $4 + 0
      registers = 0
      chains++
      print in_index, length_given
      next
    }
    port != "" && NF == 2 && $2 ~ /^[A-Za-z0-9_]+:(rise|fall)$/ { registers++; next }
    port != "" && NF == 2 && $2 == "lockup" { next }
    {
      printf "%s:%d: unparsed line\n", report, NR > "/dev/stderr"
      bad = 1
    }
    END {
      close_chain()
      if (chains == 0) {
        printf "%s: no chain\n", report > "/dev/stderr"
        bad = 1
      }
      exit bad
    }' "$1"
}
segment_lengths=$(read_chains "$segment_chains") || fail "cannot use $segment_chains"
top_lengths=$(read_chains "$top_chains") || fail "cannot use $top_chains"

# The four partition chains repeat in each of the four instances
plusargs=$run_dir/lengths.f
: > "$plusargs"
for segment in 0 1 2 3; do
  echo "$segment_lengths" | while read -r chain length; do
    echo "+length$((4 * segment + chain))=$length"
  done >> "$plusargs"
done
echo "$top_lengths" | while read -r chain length; do
  echo "+length$chain=$length"
done >> "$plusargs"
expected=$(sed 's/^+length\([0-9]*\)=.*/\1/' "$plusargs" | sort -n | tr '\n' ' ')
[ "$expected" = "$(seq 0 19 | tr '\n' ' ')" ] \
  || fail "the reports give chains $expected, not 0 to 19 once each"

# File list
files=$run_dir/files.f
printf '%s\n' $models "$(realpath "$segment_netlist")" "$(realpath "$top_netlist")" "$bench" > "$files"

echo "scan shift inputs"
sha1sum "$segment_netlist" "$segment_chains" "$top_netlist" "$top_chains"
echo "expected lengths: $(tr '\n' ' ' < "$plusargs")"

# Simulation
start=$(date +%s)
timeout "$timeout_seconds" $SIM $SIM_NETLIST_FLAGS -f "$files" -f "$plusargs" --top scan_shift_tb \
  > "$run_dir/sim.log" 2>&1
status=$?
cat "$run_dir/sim.log"
echo "simulation time $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "time-out after $timeout_seconds s"
[ $status -eq 0 ] || fail "the simulator exited with $status"
[ "$(tail -n 1 "$run_dir/sim.log")" = "SCAN PASS" ] || fail "the bench did not end on SCAN PASS"
echo "SCAN PASS"
