# Slack of the same endpoints from several runs of correlate.tcl, as an
# RST table against the first (the sign-off's reading)
#
#   tclsh scripts/correlate_table.tcl CHECK CORNER ROWS SIGNOFF.tsv LABEL=FLOW.tsv ...

proc fail {message} {
  puts stderr "correlate_table: FAIL $message"
  exit 1
}

if {[llength $argv] < 5} {
  fail "usage: CHECK CORNER ROWS SIGNOFF.tsv LABEL=FLOW.tsv ..."
}
lassign $argv check corner rows reference
set runs [lrange $argv 4 end]
if {![string is integer -strict $rows] || $rows < 1} {
  fail "row count '$rows' is not a positive number"
}

# Endpoint slacks of one check, worst first
proc read_run {path check corner} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set slacks {}
  set order {}
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    if {$line eq ""} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 2]]} {
      fail "$path:$number: unparsed line"
    }
    lassign $fields row_check row_corner slack arrival wire endpoint startpoint
    if {$row_check ne $check || $row_corner ne $corner} {
      continue
    }
    set endpoint [string map {\\ ""} $endpoint]
    if {![dict exists $slacks $endpoint]} {
      dict set slacks $endpoint [list $slack $wire [string map {\\ ""} $startpoint]]
      lappend order $endpoint
    }
  }
  close $file
  if {![llength $order]} {
    fail "$path: no $check endpoint at $corner"
  }
  return [list $slacks $order]
}

# Register names lose the cell type that synthesis appends
proc short {name} {
  regsub -all {\$_[A-Z0-9_]+_} $name "" name
  return $name
}

lassign [read_run $reference $check $corner] signoff order
if {[llength $order] < $rows} {
  fail "$reference has only [llength $order] endpoints"
}
set labels {}
foreach run $runs {
  if {![regexp {^([^=]+)=(.+)$} $run -> label path]} {
    fail "run '$run' is not LABEL=FILE"
  }
  lappend labels $label
  set flow($label) [lindex [read_run $path $check $corner] 0]
}

# Worst endpoints at sign-off, with each run's slack and its difference
set header [list endpoint startpoint signoff_ns]
foreach label $labels {
  lappend header ${label}_ns difference_ns
}
set table {}
foreach endpoint [lrange $order 0 [expr {$rows - 1}]] {
  lassign [dict get $signoff $endpoint] slack wire startpoint
  set row [list [short $endpoint] [short $startpoint] [format %.3f $slack]]
  foreach label $labels {
    if {![dict exists $flow($label) $endpoint]} {
      fail "$label has no slack at $endpoint"
    }
    set own [lindex [dict get $flow($label) $endpoint] 0]
    lappend row [format %.3f $own] [format %+.3f [expr {$own - $slack}]]
  }
  lappend table $row
}

# Spread of the differences over every endpoint that all runs share
set summary {}
foreach label $labels {
  set count 0
  set sum 0.0
  set high ""
  set low ""
  dict for {endpoint values} $signoff {
    if {![dict exists $flow($label) $endpoint]} {
      continue
    }
    set difference [expr {[lindex [dict get $flow($label) $endpoint] 0] - [lindex $values 0]}]
    incr count
    set sum [expr {$sum + $difference}]
    if {$high eq "" || $difference > [lindex $high 0]} {
      set high [list $difference $endpoint]
    }
    if {$low eq "" || $difference < [lindex $low 0]} {
      set low [list $difference $endpoint]
    }
  }
  if {!$count} {
    fail "$label shares no endpoint with the sign-off's reading"
  }
  lappend summary [list $label $count [format %+.3f [expr {$sum / $count}]] \
    [format %+.3f [lindex $low 0]] [short [lindex $low 1]] [format %+.3f [lindex $high 0]] [short [lindex $high 1]]]
}

proc rst_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

puts "$check at $corner, the worst $rows endpoints at sign-off\n"
puts [rst_table $header $table]
puts "\nDifference (run minus sign-off) over the endpoints that both list\n"
puts [rst_table {run endpoints mean_ns least_ns least_at most_ns most_at} $summary]
