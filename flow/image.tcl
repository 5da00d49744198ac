# Picture of one level's layout from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {$::env(LEVEL) eq "mso_top"} {
  read_lef $::env(SEGMENT_LEF)
}
read_def $::env(DEF)

# The longer side gets 1600 pixels
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set longer [expr {max([$die dx], [$die dy]) / double($units)}]
save_image -resolution [expr {$longer / 1600.0}] $::env(IMAGE)
