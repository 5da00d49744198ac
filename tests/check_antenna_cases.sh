#!/bin/sh
# Bad and good cases of the stricter antenna check
set -u
out=${BUILD:-build}/antenna_cases
kit_root=${PDK_ROOT:-/opt/pdk}
kit=$kit_root/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
mkdir -p "$out"
${PYTHON_EXE:-python3} tests/antenna/make_cases.py "$kit" "$out" || { echo "antenna-cases: can't make the cases"; exit 1; }
status=0
# Each case names its outcome and a line that the check's output must hold,
# so that a failing case fails for its own reason
expect() {
  want=$1
  name=$2
  gds=$3
  reason=$4
  if THREADS=2 PDK_ROOT=${CASE_PDK_ROOT:-$kit_root} sh scripts/antenna_strict.sh "$gds" "$name" "$out/$name" > "$out/$name.out" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ] && grep -q -- "$reason" "$out/$name.out"; then
    echo "antenna-cases: $name: $got as expected"
  else
    echo "antenna-cases: $name: $got, expected $want with '$reason'"
    cat "$out/$name.out"
    status=1
  fi
}
expect fail no_diode "$out/no_diode.gds" "no_diode:   Ant.b_Metal1 "
expect pass diode_m1 "$out/diode_m1.gds" "diode_m1: 31 rules read, 0 findings"
expect fail diode_m2 "$out/diode_m2.gds" "diode_m2:   Ant.b_Metal1 "
expect fail missing "$out/missing.gds" "missing: FAIL: no GDS at"
CASE_PDK_ROOT=$out/no_kit expect fail no_deck "$out/diode_m1.gds" "no_deck: FAIL: no antenna deck"
exit $status
