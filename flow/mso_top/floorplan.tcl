# Floorplan of the top: partitions, RAM clusters, pins, scan flops, power grid

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/mso_top/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::design
set_kit_rc
read_constraints

set db [ord::get_db]
set units [[db_block] getDbUnitsPerMicron]
proc microns {value} {
  return [expr {double($value) / [[db_block] getDbUnitsPerMicron]}]
}

# Blocks by master: partitions by the index in their name, RAMs by segment
# and RAM index, the first and second bracketed numbers in theirs
set partitions {}
set rams {}
foreach inst [[db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::partition} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set partitions $index $inst
  } elseif {$master eq $::sram} {
    lassign [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] -> segment -> ram
    dict set rams $segment $ram $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $rams] != 4} {
  error "floorplan: expected 4 partitions and 4 RAM clusters"
}
set partition_master [$db findMaster $::partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set sram_master [$db findMaster $::sram]
set ram_length [microns [$sram_master getWidth]]
set ram_depth [microns [$sram_master getHeight]]

# Outline
# West to east: the partitions in a row, the vertical channel, then four
# clusters of two RAM stacks facing an 80 um channel. The die is as tall as
# the taller of the partition row and the RAM stacks. The vertical channel
# takes whatever free area the utilization target still asks for.
set margin $floorplan(margin)
set margin_y [expr {ceil($margin / 3.78) * 3.78}]
set partition_south [expr {$margin_y + $floorplan(south_rows) * 3.78}]
set channel $floorplan(partition_channel)
set cluster_width [expr {2 * $ram_depth + $floorplan(cluster_channel)}]
set stack_height [expr {2 * $ram_length + $floorplan(ram_stack_gap)}]
set die_height [expr {max($partition_south + $partition_height, \
  $floorplan(ram_south) + $stack_height) + $margin_y}]
set die_height [expr {ceil($die_height / 3.78) * 3.78}]
set core_height [expr {$die_height - 2 * $margin_y}]
set fixed_width [expr {4 * $partition_width + 4 * $channel \
  + 4 * $cluster_width + 3 * $floorplan(cluster_gap)}]
set blocked [expr {16 * $ram_length * $ram_depth + 4 * $partition_width * $partition_height}]
set cell_area [cell_area $scan(flop_map)]
set free_needed [expr {$cell_area / $floorplan(utilization)}]
set free_without [expr {$fixed_width * $core_height - $blocked}]
set vertical_width [expr {max($floorplan(vertical_channel_min), \
  ($free_needed - $free_without) / $core_height)}]
set vertical_width [expr {ceil($vertical_width / 0.48) * 0.48}]
set core_width [expr {$fixed_width + $vertical_width}]
set die_width [expr {ceil(($core_width + 2 * $margin) / 0.48) * 0.48}]
set free_area [expr {$core_width * $core_height - $blocked}]
puts [format "outline: die %.2f x %.2f um, vertical channel %.2f um, cells %.0f um2 on %.0f um2 free (%.1f%%)" \
  $die_width $die_height $vertical_width $cell_area $free_area [expr {100.0 * $cell_area / $free_area}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$die_width - $margin}] [expr {$die_height - $margin_y}]]
make_kit_tracks

# Partitions along the south edge
# Rows under them hold the lane ports' buffers, right below their pins.
set x $margin
set y $partition_south
dict for {index inst} [lsort -stride 2 -integer -index 0 $partitions] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
  set x [expr {$x + $partition_width + $channel}]
}
set vertical_west $x
set vertical_east [expr {$x + $vertical_width}]

# RAM clusters
# RAMs 0 and 1 stand west of the channel turned R90, RAMs 2 and 3 east of
# it turned R270, so that every RAM's pin edge faces the channel.
set cluster_centers {}
for {set segment 0} {$segment < 4} {incr segment} {
  set west [expr {$vertical_east + $segment * ($cluster_width + $floorplan(cluster_gap))}]
  set channel_west [expr {$west + $ram_depth}]
  set channel_east [expr {$channel_west + $floorplan(cluster_channel)}]
  lappend cluster_centers [expr {($channel_west + $channel_east) / 2.0}]
  dict for {ram inst} [dict get $rams $segment] {
    set level [expr {$ram % 2}]
    set y [expr {$floorplan(ram_south) + $level * ($ram_length + $floorplan(ram_stack_gap))}]
    if {$ram < 2} {
      place_macro -macro_name [$inst getName] -location [list $west $y] -orientation R90 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $channel_east $y] -orientation R270 -exact
    }
    $inst setPlacementStatus LOCKED
  }
}
cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# Rows under the partitions for the lane ports' buffers, which cut_rows
# takes away with the rest of the narrow strip below them
foreach library [$db getLibs] {
  if {[set site [$library findSite CoreSite]] ne "NULL"} {
    break
  }
}
dict for {index inst} $partitions {
  set box [$inst getBBox]
  set top [expr {[microns [$box yMin]] - $floorplan(macro_halo)}]
  for {set row 0} {$margin_y + ($row + 1) * 3.78 <= $top + 0.001} {incr row} {
    odb::dbRow_create [db_block] ROW_SOUTH_${index}_$row $site [$box xMin] \
      [expr {round(($margin_y + $row * 3.78) * $units)}] [expr {$row % 2 ? "MX" : "R0"}] \
      HORIZONTAL [expr {[$box dx] / round(0.48 * $units)}] [expr {round(0.48 * $units)}]
  }
}

# South pins: each lane port right under the partition pins that it feeds
set placed_ports {}
foreach port [get_ports {rx*}] {
  set name [get_full_name $port]
  set xs {}
  foreach iterm [[[[db_block] findBTerm $name] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition} {
      lappend xs [microns [[$iterm getBBox] xCenter]]
    }
  }
  if {[llength $xs] == 0} {
    error "floorplan: $name reaches no partition pin"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  place_pin -pin_name $name -layer $floorplan(south_pin_layer) \
    -location [list [snap $x 0.48] 0] -force_to_die_boundary
  lappend placed_ports $name
}

# Scanout pins under their cluster's channel
foreach center $cluster_centers segment {0 1 2 3} {
  set names [ports_in_order [list so${segment}_de so${segment}_ls so${segment}_fs so${segment}_data*]]
  set x [expr {$center - $floorplan(scanout_pin_pitch) * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $floorplan(south_pin_layer) \
      -location [list [snap $x 0.48] 0] -force_to_die_boundary
    set x [expr {$x + $floorplan(scanout_pin_pitch)}]
  }
  lappend placed_ports {*}$names
}

# North pins over the vertical channel, with core_clk at its middle
set names [ports_in_order {sts_* axi_* core_clk cfg_clk core_rst_n cfg_rst_n scan_clk scan_en test_mode scan_in* scan_out*}]
set center [expr {($vertical_west + $vertical_east) / 2.0}]
set x [expr {$center - $floorplan(north_pin_pitch) * [lsearch -exact $names core_clk]}]
foreach name $names {
  place_pin -pin_name $name -layer $floorplan(north_pin_layer) \
    -location [list [snap $x 0.48] $die_height] -force_to_die_boundary
  set x [expr {$x + $floorplan(north_pin_pitch)}]
}
lappend placed_ports {*}$names
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    error "floorplan: port [get_full_name $port] has no side"
  }
}

# Scan flops
swap_scan_flops $scan(flop_map) scan_en

# Power grid
# Metal1 rails reach TopMetal1 straps, which the TopMetal2 straps cross. The
# turned RAMs' Metal4 supply stripes run east to west under the TopMetal1
# straps, and the partitions' TopMetal1 pins meet the TopMetal2 straps.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap1_width) \
  -pitch $pdn(strap1_pitch) -offset $pdn(strap1_offset)
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap2_width) \
  -pitch $pdn(strap2_pitch) -offset $pdn(strap2_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name ram -macro -cells $::sram -grid_over_boundary
add_pdn_connect -grid ram -layers {Metal4 TopMetal1}

define_pdn_grid -name partition -macro -cells $::partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
pdngen

save_stage 2_floorplan
