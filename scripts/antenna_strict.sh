#!/bin/sh
# Stricter antenna check of one level's GDS.
#
# The kit's antenna deck takes a gate as protected when a diode lies anywhere
# on its finished net, so a gate whose diode only a higher metal joins passes
# at the lower metals too, where the charge builds up first. This check runs
# the same deck with one change, made at run time into the output folder: a
# diode protects a gate only at the steps whose layers already join them, and
# the ratio limit without a diode then holds at every step before that. A
# partition's abstract carries no antenna areas, so this is the check that
# sees the gates and diodes on both sides of a partition's edge.
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
# Fails when the deck is missing or no longer takes the change, when the run
# or its report can't be read, or when any rule of the deck is broken.
set -u
gds=$1
top=$2
out=$3
here=$(dirname "$0")
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
threads=${THREADS:-4}

fail() {
  echo "antenna-strict: $top: FAIL: $*"
  exit 1
}
[ -f "$deck" ] || fail "no antenna deck at $deck"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$out" || fail "can't write $out"
# KLayout takes relative paths from the deck's folder
gds=$(realpath "$gds")
out=$(realpath "$out")

# Three changes: the diode flag is never set, each step's ratio counts only
# where no diode has joined the gate by that step, and the deck's own folder
# is named, since the changed copy lies elsewhere
strict=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$(dirname "$deck")'|" "$deck" > "$strict" \
  || fail "can't write $strict"
changed=$(diff "$deck" "$strict" | grep -c '^>')
[ "$changed" -eq 4 ] || fail "the deck took $changed of the 4 changed lines; it is not the deck this check was written for"

report=$out/$top.lyrdb
log=$out/$top.log
rm -f "$report"
echo "antenna-strict: $top: running the stricter deck on $gds"
klayout -b -r "$strict" -rd input="$gds" -rd topcell="$top" -rd report="$report" -rd threads="$threads" \
  > "$log" 2>&1 || { tail -20 "$log"; fail "the deck stopped (log $log)"; }
grep -q "Executing rule Ant.i" "$log" || fail "the deck did not reach its last rule (log $log)"
! grep -q -i "error" "$log" || fail "the deck reported an error (log $log)"
[ -s "$report" ] || fail "the deck wrote no report"
python3 "$here/antenna_report.py" "$report" "$top" | tee "$out/$top.rpt"
status=$(tail -n 1 "$out/$top.rpt")
[ "$status" = "antenna-strict: $top: PASS" ] || exit 1
