# Hand-off constraints of each level, mode and corner, and their check

HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_SDC_DIR := $(BUILD)/handoff_sdc
HANDOFF_THREADS ?= 2

.PHONY: handoff-sdc handoff-check handoff-check-one handoff-cases

# Both scripts run in OpenROAD, as sign-off's timing does. The sign-off
# procedures that the committed constraints source measure clock arrivals by
# another route in the router, so the budgets are resolved where sign-off
# resolves them.
HANDOFF_SESSION = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit

# Kit views of each corner
handoff_cells_slow := slow_1p08V_125C
handoff_cells_typ := typ_1p20V_25C
handoff_cells_fast := fast_1p32V_m40C
handoff_ram_slow := slow_1p08V_125C
handoff_ram_typ := typ_1p20V_25C
handoff_ram_fast := fast_1p32V_m55C
HANDOFF_KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM).lef
handoff_kit_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(handoff_cells_$(1)).lib \
  $(PLATFORM_DIR)/lib/$(SRAM)_$(handoff_ram_$(1)).lib

# Parasitics that the budgets are resolved on
# The views' own: each corner's extraction, which is handed off with the
# netlist. In the path, %LEVEL% stands for the level, %CORNER% for slow,
# typ or fast and %KIT_CORNER% for the kit's name of the corner, so
# HANDOFF_SPEF='$(SIGNOFF_OUT)/%LEVEL%/parasitics/%KIT_CORNER%.spef' takes
# sign-off's extraction once sign-off has run.
HANDOFF_SPEF ?= $(BUILD)/%LEVEL%/6_final_%CORNER%.spef
handoff_spef = $(subst %LEVEL%,$(1),$(subst %KIT_CORNER%,$(handoff_cells_$(2)),$(subst %CORNER%,$(2),$(HANDOFF_SPEF))))

# The partition's views for the top, by mode and corner
handoff_build_views = $(if $(filter mso_top,$(1)),$(BUILD)/mso_segment/views/mso_segment.lef \
  $(BUILD)/mso_segment/views/mso_segment_$(if $(filter shift,$(2)),shift_)$(3).lib)
handoff_views = $(if $(filter mso_top,$(1)),$(HANDOFF)/mso_segment/mso_segment.lef \
  $(HANDOFF)/mso_segment/mso_segment_$(2)_$(3).lib)

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_SDC_DIR)/$(1)/$(1).$(mode).$(corner).sdc))

# Generation
# Each file is written in one session on the committed constraints, and
# read alone in a second one, which must time every endpoint as the first.
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(3).sdc: $(CONSTRAINTS)/$(1).$(2).sdc $(SIGNOFF_HOME)/sdc.tcl scripts/handoff_sdc.tcl \
  $(BUILD)/$(1)/6_final.v $(call handoff_spef,$(1),$(3)) $(call handoff_build_views,$(1),$(2),$(3))
	@mkdir -p $$(@D)
	@echo "$(1): hand-off constraints of the $(2) mode at the $(3) corner"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE=$$< \
	  HANDOFF_SIGNOFF_TCL=$(SIGNOFF_HOME)/sdc.tcl HANDOFF_OUT=$$@ HANDOFF_THREADS=$(HANDOFF_THREADS) \
	  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(filter %.lef,$(call handoff_build_views,$(1),$(2),$(3)))" \
	  HANDOFF_LIBS="$(call handoff_kit_libs,$(3)) $(filter %.lib,$(call handoff_build_views,$(1),$(2),$(3)))" \
	  HANDOFF_NETLIST=$(BUILD)/$(1)/6_final.v HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	  $(HANDOFF_SESSION) scripts/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	  || { grep -v '^\[INFO' $$(basename $$@).log | tail -20; exit 1; }
	@grep '^handoff_sdc: .* agrees' $$(basename $$@).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-sdc: $(foreach level,$(LEVELS),$(call handoff_sdc_files,$(level)))

# One check session on a hand-off file
# $(call handoff_check_run,LEVEL,MODE,CORNER,SDC,REPORT) reads the level's
# netlist and parasitics and the partition's views from the hand-off folder,
# and the kit's views of the corner, and logs beside the report.
handoff_check_run = HANDOFF_LEVEL=$(1) HANDOFF_SDC=$(4) HANDOFF_REPORT=$(5) \
  HANDOFF_LEFS="$(HANDOFF_KIT_LEFS) $(filter %.lef,$(call handoff_views,$(1),$(2),$(3)))" \
  HANDOFF_LIBS="$(call handoff_kit_libs,$(3)) $(filter %.lib,$(call handoff_views,$(1),$(2),$(3)))" \
  HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
  $(HANDOFF_SESSION) scripts/handoff_check.tcl > $(basename $(5)).log 2>&1

# Every hand-off file, each checked even when one before it fails
HANDOFF_CHECKS := $(HANDOFF_SDC_DIR)/check
handoff-check:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  if $(call handoff_check_run,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc,$(HANDOFF_CHECKS)/$(level).$(mode).$(corner).rpt); \
	  then grep '^handoff_check: PASS' $(HANDOFF_CHECKS)/$(level).$(mode).$(corner).log; \
	  else echo "$(level): hand-off check of the $(mode) mode at the $(corner) corner failed"; \
	    grep -v '^\[INFO' $(HANDOFF_CHECKS)/$(level).$(mode).$(corner).log | tail -20; status=1; fi; ))) \
	exit $$status

# One file given by HANDOFF_CHECK_LEVEL, _MODE, _CORNER, _SDC and _REPORT
handoff-check-one:
	@mkdir -p $(dir $(HANDOFF_CHECK_REPORT))
	@$(call handoff_check_run,$(HANDOFF_CHECK_LEVEL),$(HANDOFF_CHECK_MODE),$(HANDOFF_CHECK_CORNER),$(HANDOFF_CHECK_SDC),$(HANDOFF_CHECK_REPORT))

# Broken hand-off files that the check must fail on
handoff-cases:
	BUILD=$(BUILD) MAKE="$(MAKE)" sh tests/check_handoff_cases.sh
