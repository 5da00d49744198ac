# Segment partition

set ::design mso_segment
set ::sdc_func $::env(SDC_FUNC)
set ::sdc_shift $::env(SDC_SHIFT)

# No hardened blocks below this level
set ::block_lefs {}
set ::block_gds {}
array set ::block_libs {slow {} fast {} typ {}}

source $::flow/mso_segment/settings.tcl
