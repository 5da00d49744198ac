#!/usr/bin/env tclsh
# Gate of the routed flow: router DRC markers and negative slack at each
# level fail unless signoff/pending lists the level's routing or slack item.
# Usage: tclsh scripts/check_route.tcl BUILD_DIR PENDING LEVEL...

proc fail {message} {
  puts "check_route: FAIL $message"
  exit 1
}

lassign $argv build pending
set levels [lrange $argv 2 end]
if {$build eq "" || $pending eq "" || [llength $levels] == 0} {
  fail "usage: check_route.tcl BUILD_DIR PENDING LEVEL..."
}

# Open items
if {![file readable $pending]} {
  fail "cannot read $pending"
}
set listed {}
set file [open $pending]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend listed [lindex [split $line] 0]
}
close $file

proc is_listed {key} {
  foreach row $::listed {
    if {[string match $row $key] || [string match "$row:*" $key]} {
      return 1
    }
  }
  return 0
}

set misses 0
foreach level $levels {

  # Router DRC markers
  set drc_file [file join $build $level reports 5_route.drc.rpt]
  if {![file readable $drc_file]} {
    fail "$level: no router DRC report $drc_file"
  }
  set file [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$markers > 0} {
    if {[is_listed "$level:routing"]} {
      puts "check_route: open  $level router DRC markers $markers (listed)"
    } else {
      puts "check_route: miss  $level router DRC markers $markers"
      incr misses
    }
  } else {
    puts "check_route: pass  $level router DRC markers 0"
  }

  # Slack by clock, check and corner
  set slack_file [file join $build $level reports 5_route.slack.txt]
  if {![file readable $slack_file]} {
    fail "$level: no slack report $slack_file"
  }
  set file [open $slack_file]
  set rows 0
  foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [lindex $fields 0] eq "clock" || $line eq "shift mode, all paths"} continue
    if {[llength $fields] != 9 && [llength $fields] != 6} {
      fail "$level: unparsed line in $slack_file: $line"
    }
    lassign $fields clock check corner wns tns failing
    if {![string is double -strict $wns] || ![string is integer -strict $failing]} {
      fail "$level: unparsed figures in $slack_file: $line"
    }
    incr rows
    if {$wns < 0.0 || $failing > 0} {
      if {[is_listed "$level:slack"]} {
        puts "check_route: open  $level $clock $check $corner wns $wns ns (listed)"
      } else {
        puts "check_route: miss  $level $clock $check $corner wns $wns ns, $failing endpoints"
        incr misses
      }
    }
  }
  close $file
  if {$rows == 0} {
    fail "$level: no slack rows in $slack_file"
  }
  puts "check_route: read  $level $rows slack rows"
}

if {$misses > 0} {
  fail "$misses unlisted misses"
}
puts "check_route: PASS"
