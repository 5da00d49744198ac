tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
tb/models/sg13g2_mux2_1.sv
tb/models/sg13g2_slgcp_1.sv
