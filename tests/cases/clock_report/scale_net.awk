# Copy of a SPEF in which one net's resistance and capacitance are scaled,
# to make a clock tree slower than its layout

BEGIN {
  if (resistance == "") {
    resistance = 1
  }
  if (capacitance == "") {
    capacitance = 1
  }
}

/^\*NAME_MAP/ {
  in_map = 1
}

in_map && $1 ~ /^\*[0-9]+$/ && $2 == net {
  id = $1
}

$1 == "*D_NET" {
  in_map = 0
  inside = ($2 == id || $2 == net)
  section = ""
  if (inside) {
    found++
    $3 = $3 * capacitance
  }
}

inside && ($1 == "*CONN" || $1 == "*CAP" || $1 == "*RES") {
  section = $1
}

inside && section == "*CAP" && $1 ~ /^[0-9]+$/ {
  $NF = $NF * capacitance
}

inside && section == "*RES" && $1 ~ /^[0-9]+$/ {
  $NF = $NF * resistance
}

{
  print
}

$1 == "*END" {
  inside = 0
}

END {
  if (found != 1) {
    print "scale_net: " (found + 0) " nets named " net > "/dev/stderr"
    exit 1
  }
}
