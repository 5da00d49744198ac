# Copy of a SPEF with the resistance and capacitance of one net scaled by
# one factor, for a clock tree made slower than its layout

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
    $3 = $3 * factor
  }
}

inside && ($1 == "*CONN" || $1 == "*CAP" || $1 == "*RES") {
  section = $1
}

inside && (section == "*CAP" || section == "*RES") && $1 ~ /^[0-9]+$/ {
  $NF = $NF * factor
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
