# Clock trees of the top: the core tree with each RAM clocked early on its
# capture branch, the config tree built to the core tree's insertion, and
# the lane clocks, which only pass through to the partitions

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/mso_top/setup.tcl

open_stage 3_place
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
estimate_parasitics -placement

proc rams {} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram} {
      lappend found $inst
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register that captures a RAM's first output bit, through the buffers
# and inverters that repair may have put on the way
proc capture_register {ram} {
  set net [[$ram findITerm {A_DOUT[0]}] getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] && [$iterm isInputSignal]} {
        set next [[output_iterm [$iterm getInst]] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "clock: no capture register behind [$ram getName]"
}

proc clock_arrival {inst pin} {
  return [get_property [get_pins "[get_full_name [sta::db_inst_to_sta $inst]]/$pin"] arrival_max_rise]
}

# Hangs a RAM's clock pin on the tree net of its capture register's branch
# whose arrival lies nearest the given time before the register's own, among
# nets that still have room under the fanout limit. Nets behind an odd
# number of the tree's inverters carry the other edge and are passed over.
proc hang_ram_clock {ram early report} {
  set capture [capture_register $ram]
  set target [expr {[clock_arrival $capture CLK] - $early}]
  set iterm [$capture findITerm CLK]
  set best ""
  set best_error 1e9
  set inverted 0
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set loads [expr {[llength [$net getITerms]] - 1}]
    set error [expr {abs([clock_arrival $inst [[$driver getMTerm] getName]] - $target)}]
    if {!$inverted && $loads < 8 && $error < $best_error} {
      set best $net
      set best_error $error
    }
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {set iterm [$inst findITerm A]}
      sg13g2_inv_* {
        set iterm [$inst findITerm A]
        set inverted [expr {!$inverted}]
      }
      sg13g2_*lgcp_* {
        # The capture register's own clock gate: the RAM must hang above it,
        # or it would see an edge only in the cycle after a read
        set best ""
        set best_error 1e9
        set iterm [$inst findITerm CLK]
      }
      default {break}
    }
  }
  if {$best eq ""} {
    error "clock: no branch with room for [$ram getName]"
  }
  [$ram findITerm A_CLK] connect $best
  puts $report [format "%-50s %s" [$ram getName] [$best getName]]
}

# Net behind the test clock mux that a clock port feeds, through buffers
proc mux_output_net {port} {
  set net [[[db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match sg13g2_mux2_* $master]} {
        return [[output_iterm $inst] getNet]
      }
      if {[string match sg13g2_buf_* $master]} {
        set next [[output_iterm $inst] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "clock: no test clock mux behind $port"
}

# Mean insertion of a clock's registers at the slow corner
proc mean_insertion {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# RAM clock pins leave the tree while it is built
foreach ram [rams] {
  [$ram findITerm A_CLK] disconnect
}

# Trees
clock_tree_synthesis -buf_list $clock(buffers) -no_gate_clones \
  -sink_clustering_size $clock(cluster_size) \
  -sink_clustering_max_diameter $clock(cluster_diameter) \
  -max_skew $clock(max_skew)
estimate_parasitics -placement

# RAMs on their capture branches
set report [open [report_file 4_cts.ram_clocks.txt] w]
foreach ram [rams] {
  hang_ram_clock $ram $clock(ram_early) $report
}
estimate_parasitics -placement

# Delay buffers in front of each RAM clock pin
# A capture register sits behind its own clock gate, and the RAM must hang
# above that gate, so the nearest branch is still 0.6 to 1.0 ns early.
# Buffers right at the RAM's pin take it back to the planned lead, which
# keeps the RAMs inside the core tree's skew.
foreach ram [rams] {
  set capture [capture_register $ram]
  set name [string map {. _ [ _ ] _ \\ {}} [$ram getName]]
  set added 0
  while {[clock_arrival $capture CLK] - [clock_arrival $ram A_CLK] > $clock(ram_early) + $clock(ram_tolerance)} {
    if {$added >= $clock(ram_delay_limit)} {
      error "clock: [$ram getName] is still [expr {[clock_arrival $capture CLK] - [clock_arrival $ram A_CLK]}] ns early"
    }
    set pin [get_pins "[get_full_name [sta::db_inst_to_sta $ram]]/A_CLK"]
    insert_buffer -buffer_cell $clock(ram_delay_buffer) -load_pins $pin \
      -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_net_$added
    estimate_parasitics -placement
    incr added
  }
  puts $report [format "%-50s %d delay buffers" [$ram getName] $added]
}
puts $report "\nRAM clock pin against its capture register, slow corner"
foreach ram [rams] {
  set capture [capture_register $ram]
  puts $report [format "%-50s %.3f early" [$ram getName] \
    [expr {[clock_arrival $capture CLK] - [clock_arrival $ram A_CLK]}]]
}
close $report

# Config tree
# Buffers behind the config clock mux bring its registers to the core tree's
# mean insertion, so that the handshake registers of both clocks stay in
# skew. Behind the mux they serve the shift clock as well. The mean here is
# the top's own core registers'; the partitions' registers, four fifths of
# the block's, sit earlier, so the config tree aims an offset below it.
# The means are read with test_mode held low, as in functional use. With the
# mux select free, the arrivals at the registers came out 0.6 to 1.3 ns over
# the trees' own, by an amount that moved with the layout.
set_case_analysis 0 [get_ports test_mode]
set root_net [[mux_output_net cfg_clk] getName]
set added 0
while {[mean_insertion core_clk] - [mean_insertion cfg_clk] - $clock(balance_offset) > $clock(balance_tolerance)} {
  if {$added >= $clock(balance_limit)} {
    error "clock: the config tree is still [mean_insertion cfg_clk] ns against [mean_insertion core_clk] ns"
  }
  insert_buffer -buffer_cell $clock(balance_buffer) -net $root_net \
    -buffer_name cfg_balance_$added -net_name cfg_balance_net_$added
  estimate_parasitics -placement
  incr added
}
puts [format "clock: %d buffers at the config root, insertion core %.3f, config %.3f" \
  $added [mean_insertion core_clk] [mean_insertion cfg_clk]]
unset_case_analysis [get_ports test_mode]

# Port budgets count from the built tree, so the constraints are read
# again, the shift mode with them. The RAM branches and the config balance
# above are judged in the functional mode alone.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
read_block_constraints
estimate_parasitics -placement

# Repair at both corners
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold -hold_margin $clock(hold_margin)
buffer_bare_inputs
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_trees 4_cts
report_clock_slack 4_cts
save_stage 4_cts
