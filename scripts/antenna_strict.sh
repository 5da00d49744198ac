#!/bin/sh
# Antenna check of a GDS with the kit's deck, a diode counting only from the layer that joins it
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR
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

# The kit's deck counts a diode anywhere on the finished net, so a diode that
# only a higher metal joins would clear the lower metals too. The copy drops
# the diode flag and zeroes a step's ratio only once a diode is joined.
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
