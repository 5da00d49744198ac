#!/bin/sh
# Unit testbenches of the RTL units, each on its own against the whole RTL
cd "$(dirname "$0")/../.."

out=$1
if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [REPLACEMENT.sv ...] (UNITS=\"name_tb ...\" picks benches)"
  exit 2
fi
shift
if [ -z "$SIM_COMMAND" ] || [ -z "$SIM_LIST_OPTION" ] || [ -z "$SIM_TOP_OPTION" ]; then
  echo "unit: no simulator command given, run it through make"
  exit 1
fi

limit=300
status=0
rm -rf "$out"
mkdir -p "$out"

# RTL list, with each replacement in place of the RTL file of its name
grep '^rtl/' tb/bench.f > "$out/rtl.f"
for file in "$@"; do
  original=rtl/$(basename "$file")
  if ! grep -qx "$original" "$out/rtl.f"; then
    echo "unit: $file replaces no RTL file"
    exit 1
  fi
  sed "s#^$original\$#$file#" "$out/rtl.f" > "$out/rtl.new" && mv "$out/rtl.new" "$out/rtl.f"
done
cat tb/models.f >> "$out/rtl.f"

# Benches
if [ -n "$UNITS" ]; then
  benches=$(for name in $UNITS; do echo "tests/unit/$name.sv"; done)
else
  benches=$(ls tests/unit/*_tb.sv)
fi
if [ -z "$benches" ]; then
  echo "unit: no bench found"
  exit 1
fi

# Runs
# A bench passes only when its last line is PASS, so that a compile error,
# a crash or a bench that stops early never counts as a pass.
table=$out/table.txt
printf '%-26s %-8s %s\n' bench result seconds > "$table"
for bench in $benches; do
  name=$(basename "$bench" .sv)
  if [ ! -f "$bench" ]; then
    printf '%-26s %-8s %s\n' "$name" missing - >> "$table"
    status=1
    continue
  fi
  list=$out/$name.f
  cp "$out/rtl.f" "$list"
  echo "$bench" >> "$list"
  log=$out/$name.log
  start=$(date +%s)
  timeout $limit $SIM_COMMAND $SIM_LIST_OPTION "$list" $SIM_TOP_OPTION "$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  last=$(tail -n 1 "$log")
  if [ $code -eq 124 ]; then
    result=timeout
  elif [ $code -eq 0 ] && [ "$last" = PASS ]; then
    result=pass
  elif [ "$last" = FAIL ]; then
    result=fail
  else
    result=no-verdict
  fi
  [ "$result" = pass ] || status=1
  printf '%-26s %-8s %s\n' "$name" "$result" "$seconds" >> "$table"
  if [ "$result" != pass ]; then
    grep -m 3 'ERROR' "$log" | sed "s/^/  $name: /" >> "$table"
  fi
done

cat "$table"
if [ $status -eq 0 ]; then
  echo "unit: PASS"
else
  echo "unit: FAIL"
fi
exit $status
