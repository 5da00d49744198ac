# Scan shift simulation of the final netlists of both levels


SCAN_LOG := $(BUILD)/reports/scan_shift.log
SCAN_INPUTS := $(BUILD)/mso_segment/6_final.v $(BUILD)/mso_segment/reports/scan_chains.txt \
  $(BUILD)/mso_top/6_final.v $(BUILD)/mso_top/reports/scan_chains.txt

.PHONY: scan-sim scan-cases

# The targets read the netlists and chain reports that are there and never
# start the layout, so a missing input fails them.
scan-sim: $(SCAN_INPUTS)
	@mkdir -p $(dir $(SCAN_LOG))
	@echo "scan shift simulation"
	@SIM="$(SIM)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	  sh tests/scan/run_scan_shift.sh $(SCAN_INPUTS) $(BUILD)/scansim/run > $(SCAN_LOG) 2>&1 \
	  || { tail -30 $(SCAN_LOG); exit 1; }
	@grep '^chain ' $(SCAN_LOG)
	@tail -n 1 $(SCAN_LOG)

scan-cases: $(SCAN_INPUTS)
	@SIM="$(SIM)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" sh tests/check_scan_cases.sh $(BUILD)
