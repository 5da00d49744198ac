# Floorplan of the segment partition: outline, pins, scan flops, power grid

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/mso_segment/setup.tcl

read_kit
read_verilog $::env(NETLIST)
link_design $::design
set_kit_rc
read_constraints

# Outline
# The height is the top's row of partitions; the width follows from the
# cell area with scan flops at the utilization target.
set site_width 0.48
set row_height 3.78
set margin $floorplan(core_margin)
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set rows [expr {int(($floorplan(die_height) - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set area [cell_area $scan(flop_map)]
set sites [expr {int(ceil($area / $floorplan(utilization) / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height $floorplan(die_height)
puts [format "outline: cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# Lane pins on the south edge
# Lane 0 takes the west half and lane 1 the east half, each clock pin in
# the middle of its 40 data pins, with the shared reset between them.
set half [expr {$die_width / 2.0}]
set placed_ports {}
set lane_pitch [expr {min($floorplan(lane_pin_pitch), floor(0.9 * $half / 41 / $site_width) * $site_width)}]
foreach lane {lane0 lane1} center [list [expr {$half / 2}] [expr {1.5 * $half}]] {
  set names {}
  for {set bit 0} {$bit < 40} {incr bit} {
    if {$bit == 20} {
      lappend names ${lane}_clk
    }
    lappend names "${lane}_data\[$bit\]"
  }
  set x [expr {$center - $lane_pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $floorplan(lane_pin_layer) \
      -location [list [snap $x $site_width] 0] -force_to_die_boundary
    set x [expr {$x + $lane_pitch}]
  }
  lappend placed_ports {*}$names
}
place_pin -pin_name lane_rst_n -layer $floorplan(lane_pin_layer) \
  -location [list [snap $half $site_width] 0] -force_to_die_boundary
lappend placed_ports lane_rst_n

# Core-side pins on the east edge
# One band near the north end, the same in all four copies: clocks and test
# first, then control, status and pixels.
set core_ports [ports_in_order {core_* test_mode scan_* ctl_* sts_* pix_*}]
set y [snap [expr {$die_height - $floorplan(core_band_from_north)}] 0.42]
foreach name $core_ports {
  place_pin -pin_name $name -layer $floorplan(core_pin_layer) \
    -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y - $floorplan(core_pin_pitch)}]
}
lappend placed_ports {*}$core_ports
foreach port [get_ports *] {
  if {[lsearch -exact $placed_ports [get_full_name $port]] < 0} {
    error "floorplan: port [get_full_name $port] has no side"
  }
}

# Scan flops
swap_scan_flops $scan(flop_map) scan_en

# Power grid
# Metal1 rails join the TopMetal1 straps through via stacks. The straps are
# the partition's supply pins, reached by the top's TopMetal2.
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width) \
  -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

save_stage 2_floorplan

# Early abstract, from which the top can start
write_partition_abstract $::build/2_floorplan.lef
