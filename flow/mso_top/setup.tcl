# Top level: four segment partitions and sixteen line RAMs

set ::design mso_top
set ::sdc_func $::env(SDC_FUNC)
set ::sdc_shift $::env(SDC_SHIFT)
set ::partition mso_segment

# The partition's abstract and layout, and its timing views once they exist
set ::block_lefs [list $::env(SEGMENT_LEF)]
set ::block_gds [list $::env(SEGMENT_GDS)]
array set ::block_libs {slow {} fast {} typ {}}
if {$::env(SEGMENT_LIBS) ne ""} {
  foreach corner {slow fast typ} {
    set ::block_libs($corner) [list $::env(SEGMENT_LIBS)/mso_segment_$corner.lib]
  }
}

source $::flow/mso_top/settings.tcl
source $::flow/mso_top/budgets.tcl
