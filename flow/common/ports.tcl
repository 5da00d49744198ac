# Ports: order on an edge and buffers

# Ports in the order of a list of name patterns, bus bits by index
proc ports_in_order {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $ordered $name] < 0 && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
  return $ordered
}

# A buffer at every port that switches. buffer_ports passes over clock
# ports, so those get theirs by hand, ahead of the test clock mux or the
# partition pins at the root of their tree.
proc buffer_all_ports {} {
  buffer_ports -inputs -outputs
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[[db_block] findBTerm [get_full_name $source]] getNet]
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffered 1
        }
      }
      if {!$buffered} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -buffer_name [$net getName]_port_buffer -net_name [$net getName]_port
      }
    }
  }

  # scan_clk is no clock in the functional constraints, so buffer_ports
  # gives it a data buffer. It drives the test clock muxes across the level,
  # and a small one there added 0.8 ns of shift-mode latency, so it gets a
  # clock-sized buffer, which repair must not size down again.
  set test_clock [[db_block] findBTerm scan_clk]
  if {$test_clock ne "NULL"} {
    foreach iterm [[$test_clock getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        $inst setDoNotTouch 1
        puts "ports: [$inst getName] on scan_clk is now sg13g2_buf_8"
      }
    }
  }
}
