# Equivalence of each level's routed netlist to the RTL

EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900

equiv_libs_mso_segment := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
equiv_libs_mso_top := $(equiv_libs_mso_segment) $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
equiv_clocks_mso_segment := core_clk lane0_clk lane1_clk scan_clk
equiv_clocks_mso_top := core_clk cfg_clk rxa_l0_clk rxa_l1_clk rxa_l2_clk rxa_l3_clk \
  rxb_l0_clk rxb_l1_clk rxb_l2_clk rxb_l3_clk scan_clk
equiv_resets_mso_segment := core_rst_n lane_rst_n
equiv_resets_mso_top := core_rst_n cfg_rst_n rxa_rst_n rxb_rst_n

.PHONY: equiv $(foreach level,$(LEVELS),equiv-$(level))

equiv: $(foreach level,$(LEVELS),equiv-$(level))

# The tool refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with the netlists one folder below.
define equiv_rules
equiv-$(1): $(call final_out,$(1))
	@echo "$(1): equivalence"
	@rm -rf $(BUILD)/$(1)/equiv
	@mkdir -p $(BUILD)/$(1)/equiv/in

	@$(SYNTH) ref --top $(1) $(foreach lib,$(equiv_libs_$(1)),--lib $(lib)) \
	  $(foreach box,$(blackbox_$(1)),--blackbox $(box)) --remove-port scan_out \
	  --findings $(BUILD)/$(1)/equiv/in/findings.txt -o $(BUILD)/$(1)/equiv/in/ref.v \
	  $(RTL_FILES) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	@tools/equiv_netlist.sh $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/equiv/in/net.v scan_out

	@tools/equiv_job.sh $(1) $$$$(realpath $(BUILD)/$(1)/synth/stages) $(EQUIV_THREADS) $(EQUIV_WALL) \
	  "$$$$(realpath $(equiv_libs_$(1)))" "$(equiv_clocks_$(1))" "$(equiv_resets_$(1))" \
	  > $(BUILD)/$(1)/equiv/job.yaml
	@cd $$$$(realpath $(BUILD)/$(1)/equiv) && $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || { grep -v 'search is at work' run.log | tail -20; echo "$(1): not proven equivalent"; exit 1; }
	@grep 'Verdict' $(BUILD)/$(1)/equiv/run.log | cut -c1-200
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))
