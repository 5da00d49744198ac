# Steps of the layout tool that OpenROAD has no command for
# The flow calls these procs only; a change of layout tool rewrites this file.

# Extraction rules for the repair and reports that extract by themselves
proc layout_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair of setup, hold and limits on the extracted wires of a routed
# database, routing what it changes
proc layout_routed_repair {rules setup_margin hold_margin limit_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
}

# GDS of the finished level, with the cells' and blocks' own layouts merged
proc layout_write_gds {tech cells empty_cells output} {
  write_gds -tech $tech -cells $cells -allow_empty $empty_cells $output
}
