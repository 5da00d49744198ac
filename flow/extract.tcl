# Parasitics of a finished level at each corner, extracted as at sign-off

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
source $::flow/common/kit.tcl
source $::flow/$::env(LEVEL)/setup.tcl

foreach lef [concat [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
    $::platform/lef/$::sram.lef] $::block_lefs] {
  read_lef $lef
}
read_def $::build/6_final.def
dict for {layer ohms} [kit_cut_resistances] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules hold one nominal model. The slow corner takes 12% more
# capacitance than it, ground and coupling alike, and the fast corner 12%
# less, as at sign-off. Resistance stays nominal at every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
foreach {corner factor} {typ 1.0 slow 1.12 fast 0.88} {
  adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
  write_spef $::build/6_final_$corner.spef
}
