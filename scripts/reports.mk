# Flat reports of the routed levels: timing, clock trees and Gray-coded buses

REPORTS_DIR := $(BUILD)/reports
FLAT_CONSTRAINTS ?= constraints
FLAT_KNOWN_MISSES ?= signoff/pending
FLAT_MAX_UNANNOTATED ?= 0
FLAT_SESSION = $(PNR) -no_splash -no_init -threads 2 -exit

# Two mixed-clock FIFOs in each of the four partitions, the deskew FIFO of 8
# entries and the elastic buffer of ELASTIC_ENTRIES (30), each with a write
# and a read pointer of clog2(2 x depth) bits: 8 buses of 4 bits and 8 of 6
FLAT_GRAY_BUSES ?= 16
FLAT_GRAY_BITS ?= 80

.PHONY: flat-timing clock-report gray-report flat-reports reports-cases

# The final stage writes each level's netlist and parasitics with its database
$(BUILD)/mso_segment/6_final.v $(BUILD)/mso_segment/6_final.spef: $(BUILD)/mso_segment/6_final.odb ;
$(BUILD)/mso_top/6_final.v $(BUILD)/mso_top/6_final.spef: $(BUILD)/mso_top/6_final.odb ;

FLAT_INPUTS := $(foreach level,mso_segment mso_top,$(BUILD)/$(level)/6_final.v $(BUILD)/$(level)/6_final.spef) \
  $(foreach corner,slow_1p08V_125C fast_1p32V_m55C,$(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib) \
  $(wildcard $(FLAT_CONSTRAINTS)/mso_flat.*.sdc) scripts/flat_common.tcl

# The flow's nominal extraction by default; the sign-off runs' extraction of
# each corner with FLAT_TOP_SPEF=.../%CORNER%.spef and the same for the partition
FLAT_TOP_SPEF ?= $(BUILD)/mso_top/6_final.spef
FLAT_SEGMENT_SPEF ?= $(BUILD)/mso_segment/6_final.spef

flat_env = FLOW_DIR=flow KIT_DIR=$(BUILD)/kit FLAT_REPORTS=$(REPORTS_DIR) \
  FLAT_TOP_NETLIST=$(BUILD)/mso_top/6_final.v FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
  FLAT_SEGMENT_NETLIST=$(BUILD)/mso_segment/6_final.v FLAT_SEGMENT_SPEF='$(FLAT_SEGMENT_SPEF)' \
  FLAT_SDC_FUNC=$(FLAT_CONSTRAINTS)/mso_flat.func.sdc FLAT_SDC_SHIFT=$(FLAT_CONSTRAINTS)/mso_flat.shift.sdc \
  FLAT_SDC_CAPTURE=$(FLAT_CONSTRAINTS)/mso_flat.capture.sdc FLAT_MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED)

# Runs a report script, keeps its log, and shows the end of the log on failure
define flat_report
	@mkdir -p $(REPORTS_DIR)
	@echo "flat: $(1)"
	@$(flat_env) $(2) $(FLAT_SESSION) scripts/$(1).tcl > $(REPORTS_DIR)/$(1).log 2>&1 \
	  || { tail -60 $(REPORTS_DIR)/$(1).log; exit 1; }
	@cat $(REPORTS_DIR)/$(1).rpt
endef

flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl $(FLAT_KNOWN_MISSES)
	$(call flat_report,flat_timing,FLAT_KNOWN_MISSES=$(FLAT_KNOWN_MISSES))

clock-report: $(FLAT_INPUTS) scripts/clock_report.tcl
	$(call flat_report,clock_report,)

gray-report: $(FLAT_INPUTS) scripts/gray_report.tcl
	$(call flat_report,gray_report,FLAT_GRAY_BUSES=$(FLAT_GRAY_BUSES) FLAT_GRAY_BITS=$(FLAT_GRAY_BITS))

# All three, each run even when one before it fails
flat-reports:
	@status=0; \
	for target in flat-timing clock-report gray-report; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Bad inputs that each report script must fail on
reports-cases: $(FLAT_INPUTS)
	PNR="$(PNR)" BUILD=$(BUILD) FLAT_GRAY_BUSES=$(FLAT_GRAY_BUSES) FLAT_GRAY_BITS=$(FLAT_GRAY_BITS) \
	  sh tests/check_reports_cases.sh
