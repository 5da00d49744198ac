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

# Repair may take a port's buffer away again (the top lost cfg_rst_n's in
# placement), so each repair ends with this. An input port whose net
# reaches any cell other than a buffer, a hold delay cell or an antenna
# diode gets a buffer.
proc buffer_bare_inputs {} {
  foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^sg13g2_(buf_|dlygate|antenna)} $master]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
        -buffer_name [$net getName]_port_buffer -net_name [$net getName]_port
      puts "ports: [$bterm getName] had lost its buffer and has one again"
    }
  }
}
