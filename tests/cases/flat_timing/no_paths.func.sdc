# Functional mode with every path false, so that no report section has a path
source constraints/mso_flat.func.sdc
set_false_path -from [all_clocks]
set_false_path -from [all_inputs]
