# Kit views, corners and wire values shared by every stage

set ::platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set ::sram RM_IHPSG13_1P_512x64_c2_bm_bist

# Corner libraries: slow with max RC, fast with min RC, typical for power.
# The RAM's views are the build's run-time copies with its load limit mended.
set ::corner_libs(slow) [list \
  $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(KIT_DIR)/${::sram}_slow_1p08V_125C.lib]
set ::corner_libs(fast) [list \
  $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $::env(KIT_DIR)/${::sram}_fast_1p32V_m55C.lib]
set ::corner_libs(typ) [list \
  $::platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $::env(KIT_DIR)/${::sram}_typ_1p20V_25C.lib]

proc read_kit {{corners {slow fast}}} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_lef $::platform/lef/$::sram.lef
  foreach lef $::block_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::corner_libs($corner) $::block_libs($corner)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Cut resistances in ohms, as the technology LEF states them
proc kit_cut_resistances {} {
  set lef [open $::platform/lef/sg13g2_tech.lef]
  set cuts {}
  set layer ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $lef
  return $cuts
}

# The platform's wire values serve the estimates, but they also cut each
# via's resistance to a tenth of the LEF's. Extraction at sign-off keeps the
# LEF's, so the cuts get those back.
proc set_kit_rc {} {
  source $::platform/setRC.tcl
  dict for {layer ohms} [kit_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  layout_extraction_rules $::platform/IHP_rcx_patterns.rules
}

# Cells that repair and tree building may not use
proc set_kit_dont_use {} {
  set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*
  }
}

# Tracks on the cells' grid: 0.48 um across the vertical layers, 0.42 um
# across the horizontal ones. The platform's own tracks miss the pins.
proc make_kit_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
