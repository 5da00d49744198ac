# Own simulation runs: the four-state reset check and the elastic-buffer depths


SIM_REPORTS = $(BUILD)/reports
SIM_OUT = $(BUILD)/xsim

# The scripts take the simulator's command and option words from here
sim_environment = BUILD=$(BUILD) SIM_COMMAND="$(SIM) $(SIM_RTL_OPTIONS)" \
  SIM_LIST_OPTION="$(SIM_LIST_OPTION)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" \
  SIM_PARAMETER_OPTION="$(SIM_PARAMETER_OPTION)"

# Runs a script into its report, and shows the end of it, more on failure
define sim_report
	@mkdir -p $(SIM_REPORTS)
	@if $(sim_environment) $(1) > $(SIM_REPORTS)/$(2) 2>&1; then tail -n $(3) $(SIM_REPORTS)/$(2); \
	  else tail -n 30 $(SIM_REPORTS)/$(2); exit 1; fi
endef

.PHONY: xcheck xcheck-netlist sim-entries gray-cases unit bench-sim review-runs fix-runs

# Control outputs known after reset on the RTL, with the sources' stream on
# the lanes and with unknown lanes, and the check's own bad cases
xcheck:
	$(call sim_report,tests/xcheck/run_xcheck.sh rtl stream $(SIM_OUT)/xcheck/rtl,xcheck.log,1)
	$(call sim_report,tests/xcheck/run_xcheck.sh rtl unknown $(SIM_OUT)/xcheck/rtl_unknown_lanes,xcheck_unknown_lanes.log,1)
	$(call sim_report,sh tests/check_xcheck_cases.sh,xcheck_cases.log,7)

.PHONY: xcheck-netlist-unknown-lanes xcheck-netlist-cases

# The same check on the final netlists with the kit's cell models
xcheck-netlist: $(foreach level,$(LEVELS),$(call final_out,$(level)))
	$(call sim_report,tests/xcheck/run_xcheck.sh netlist stream $(SIM_OUT)/xcheck/netlist,xcheck_netlist.log,1)

# The netlists with the lane data unknown for the whole run, which fails
# because lock follows the lane data
xcheck-netlist-unknown-lanes: $(foreach level,$(LEVELS),$(call final_out,$(level)))
	$(call sim_report,tests/xcheck/run_xcheck.sh netlist unknown $(SIM_OUT)/xcheck/netlist_unknown_lanes,xcheck_netlist_unknown_lanes.log,1)

# A partition netlist whose framing lock flop has no reset, which the netlist check must fail on
xcheck-netlist-cases: $(foreach level,$(LEVELS),$(call final_out,$(level)))
	$(call sim_report,sh tests/check_xcheck_cases.sh netlist,xcheck_netlist_cases.log,1)

# Workload and crossing runs at 6 and 30 elastic-buffer entries
sim-entries:
	$(call sim_report,tests/entries/run_entries.sh,sim_entries.log,4)

# The FIFO's Gray-step assertion passes on the RTL and fails on binary pointers
gray-cases:
	$(call sim_report,sh tests/check_gray_cases.sh,gray_cases.log,4)

# Unit testbenches of the RTL units, and the runner's own bad cases
unit:
	$(call sim_report,tests/unit/run_units.sh $(SIM_OUT)/unit,unit.log,1)
	$(call sim_report,sh tests/check_unit_cases.sh,unit_cases.log,2)

# Every run of the top-level bench in the simulator, and the runner's bad cases
bench-sim:
	$(call sim_report,tests/bench/run_bench.sh $(SIM_OUT)/bench,bench_sim.log,20)
	$(call sim_report,sh tests/check_bench_cases.sh,bench_cases.log,4)

# Runs of the second review's open faults, which fail on the RTL
review-runs:
	$(call sim_report,env TESTS="review_skipped_line review_lane1_sr review_false_bs review_late_false_bs review_vbid_code_error" tests/bench/run_bench.sh $(SIM_OUT)/review,review_runs.log,24)

# Runs of the faults mended since release 1.0, each failing on the RTL of the
# release it was found in, and the crossing run at LOCK_DELAY 12 in the two
# spread draws that overflowed there
fix-runs:
	$(call sim_report,env TESTS="fix_acquisition_stale_line0 fix_lane_bs_lost fix_last_blank_bs_lost fix_mid_frame_enable fix_line0_vbid fix_lost_lines fix_spread_lost_bs fix_reenable_lead fix_reenable_sweep fix_reenable_boundary fix_reenable_boundary_sweep" tests/bench/run_bench.sh $(SIM_OUT)/fix,fix_runs.log,20)
	$(call sim_report,env SIM_COMMAND="$(SIM) $(SIM_RTL_OPTIONS) +lock_delay=12 +spread_seed=6" TESTS=crossing tests/bench/run_bench.sh $(SIM_OUT)/fix_draw6,fix_draw6.log,4)
	$(call sim_report,env SIM_COMMAND="$(SIM) $(SIM_RTL_OPTIONS) +lock_delay=12 +spread_seed=20" TESTS=crossing tests/bench/run_bench.sh $(SIM_OUT)/fix_draw20,fix_draw20.log,4)
