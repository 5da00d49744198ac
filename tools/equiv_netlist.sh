#!/bin/sh
# Copy of a netlist whose named output ports become internal wires
set -eu
netlist=$1
copy=$2
shift 2

awk -v ports="$*" '
BEGIN {
  count = split(ports, list, " ")
  for (i = 1; i <= count; i++) wanted[list[i]] = 1
}

# Port list of the first module
header == 0 && /^module / { header = 1 }
header == 1 {
  line = $0
  name = line
  gsub(/[ \t,;)]/, "", name)
  if (name in wanted && line !~ /^module /) {
    listed[name]++
    # The last port closes the list, so the entry before it has to.
    if (line ~ /\);/) {
      sub(/,[ \t]*$/, ");", held)
      print held
      held = ""
      header = 2
    }
    next
  }
  if (held != "") print held
  held = line
  if (line ~ /\);/) { print held; held = ""; header = 2 }
  next
}

# Declarations
header == 2 && /^ *output / {
  name = $NF
  sub(/;$/, "", name)
  if (name in wanted) {
    declared[name]++
    sub(/output/, "wire")
  }
}
header == 2 && /^endmodule/ { header = 3 }
{ print }

END {
  for (name in wanted) {
    if (listed[name] != 1 || declared[name] != 1) {
      printf "equiv_netlist: output port %s not found once in the first module\n", name > "/dev/stderr"
      failed = 1
    }
  }
  exit failed
}
' "$netlist" > "$copy.partial" || { rm -f "$copy.partial"; exit 1; }
mv "$copy.partial" "$copy"
