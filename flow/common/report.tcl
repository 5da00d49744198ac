# Timing summaries written after each stage

proc worst_and_total {check scene from to} {
  set worst 0.0
  set total 0.0
  set failing 0
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set options [list -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -scene $scene -slack_max 0]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  return [list $worst $total $failing]
}

# WNS and TNS of each clock, setup at the slow corner and hold at both: paths
# within the clock, then all paths that it captures, crossings included
proc report_clock_slack {stage} {
  set summary [open [report_file $stage.slack.txt] w]
  puts $summary [format "%-12s %-6s %-5s %9s %11s %7s   %9s %11s %7s" \
    clock check corner wns_ns tns_ns failing all_wns all_tns all_fail]
  set names {}
  foreach clock [all_clocks] {
    lappend names [get_name $clock]
  }
  foreach clock [lsort $names] {
    foreach {check corner} {setup slow hold slow hold fast} {
      set within [worst_and_total $check $corner [get_clocks $clock] [get_clocks $clock]]
      set all [worst_and_total $check $corner "" [get_clocks $clock]]
      puts $summary [format "%-12s %-6s %-5s %9.3f %11.3f %7d   %9.3f %11.3f %7d" \
        $clock $check $corner {*}$within {*}$all]
    }
  }
  if {[clock_tree_built]} {
    puts $summary "\nshift mode, all paths"
    foreach {check scene} {setup shift_slow hold shift_slow hold shift_fast} {
      puts $summary [format "%-12s %-6s %-10s %9.3f %11.3f %7d" scan_clk $check $scene \
        {*}[worst_and_total $check $scene "" ""]]
    }
  }
  close $summary

  report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > [report_file $stage.setup_paths.txt]
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack \
      -fields {slew capacitance fanout} -format full_clock_expanded > [report_file $stage.hold_paths_$corner.txt]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [report_file $stage.limits.txt]
}

# Insertion delay and skew of every clock at both corners
proc report_clock_trees {stage} {
  sta::redirect_file_begin [report_file $stage.clocks.txt]
  foreach corner {slow fast} {
    puts "corner $corner"
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
  }
  sta::redirect_file_end
}

# Where each unit's registers landed, by the first part of their names
proc report_register_placement {stage} {
  set units [[db_block] getDbUnitsPerMicron]
  foreach inst [[db_block] getInsts] {
    if {![string match "sg13g2_*df*" [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    regexp {^([^.\[$]+)} $name -> unit
    lassign [$inst getLocation] x y
    dict lappend places $unit [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  set channel [open [report_file $stage.units.txt] w]
  puts $channel [format "%-32s %6s %9s %9s %9s %9s" unit flops mean_x mean_y min_y max_y]
  foreach unit [lsort [dict keys $places]] {
    set points [dict get $places $unit]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    puts $channel [format "%-32s %6d %9.1f %9.1f %9.1f %9.1f" $unit [llength $points] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
  close $channel
}
