# Yamdrok-MSO: synthesis and layout of the segment partition and the top

include tools/tools.mk
include tools/sim.mk

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_HOME ?= /opt/signoff
BUILD ?= build
CONSTRAINTS ?= constraints
RTL_FILES ?= rtl/mso_pkg.sv $(filter-out rtl/mso_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_EFFORT ?= medium

LEVELS := mso_segment mso_top
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

export THREADS PLATFORM_DIR
export FLOW_DIR := flow

.PHONY: all synth floorplan place cts route final views handoff fill images counts counts-placed check-floorplan floorplan-cases check-layout layout-cases signoff ci clean FORCE
.DELETE_ON_ERROR:

all: final views fill
	@$(MAKE) --no-print-directory images

# Stage outputs of each level
synth_out = $(BUILD)/$(1)/1_synth.v
floorplan_out = $(BUILD)/$(1)/2_floorplan.odb
place_out = $(BUILD)/$(1)/3_place.odb
cts_out = $(BUILD)/$(1)/4_cts.odb
route_out = $(BUILD)/$(1)/5_route.odb
final_out = $(BUILD)/$(1)/6_final.odb

synth: $(foreach level,$(LEVELS),$(call synth_out,$(level)))
floorplan: $(foreach level,$(LEVELS),$(call floorplan_out,$(level)))
place: $(foreach level,$(LEVELS),$(call place_out,$(level)))
cts: $(foreach level,$(LEVELS),$(call cts_out,$(level)))
route: $(foreach level,$(LEVELS),$(call route_out,$(level)))
final: $(foreach level,$(LEVELS),$(call final_out,$(level)))
views: $(BUILD)/mso_segment/views/mso_segment.lef

$(foreach level,$(LEVELS),$(eval $(level)-synth: $(call synth_out,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-floorplan: $(call floorplan_out,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-place: $(call place_out,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-cts: $(call cts_out,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-route: $(call route_out,$(level))))
$(foreach level,$(LEVELS),$(eval $(level)-final: $(call final_out,$(level))))
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,synth floorplan place cts route final,$(level)-$(stage)))

# Content stamps
# A stage runs again only when the content of one of its inputs changes: the
# stamp lists their hashes and is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@sha1sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a layout script of a level, and shows the end of its log on failure
define layout_step
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(call synth_out,$(1)) \
	  SDC_FUNC=$(call sdc_func,$(1)) SDC_SHIFT=$(call sdc_shift,$(1)) SEGMENT_LEF=$(SEGMENT_LEF) SEGMENT_LIBS=$(SEGMENT_LIBS) SEGMENT_GDS=$(SEGMENT_GDS) \
	  CORNER=$(4) VIEW_MODE=$(5) $(call pnr_run,$(3),$(BUILD)/$(1)/logs/$(2).log) \
	  || { tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

sdc_func = $(CONSTRAINTS)/$(1).func.sdc
sdc_shift = $(CONSTRAINTS)/$(1).shift.sdc

# Run-time copies of the RAM's timing views
# The kit gives the read data pins a load limit of 6.4e-14 in a file whose
# unit is the pF, which every load breaks, and repair would put a buffer on
# each read path for it. The copies give 0.064 pF, the largest load of the
# RAM's own delay tables.
KIT_DIR := $(BUILD)/kit
RAM_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
RAM_LIBS := $(foreach corner,$(RAM_CORNERS),$(KIT_DIR)/$(SRAM)_$(corner).lib)
export KIT_DIR

$(KIT_DIR)/$(SRAM)_%.lib: $(PLATFORM_DIR)/lib/$(SRAM)_%.lib
	@mkdir -p $(@D)
	@sed 's/\(max_capacitance *: *\)"6.4e-14"/\1"0.064"/' $< > $@
	@grep -q 'max_capacitance *: *"0.064"' $@ || { echo "$@: load limit not found"; exit 1; }

# Run-time copies of the extraction rules for the slow and fast corners
# Sign-off extracts the slow corner with 12% more capacitance, coupling and
# ground, than the kit's rules give, and the fast corner with 12% less. The
# copies scale both columns of every table but the resistance tables, for the
# top's routed repair.
CORNER_RULES := $(KIT_DIR)/rcx_patterns_slow.rules $(KIT_DIR)/rcx_patterns_fast.rules
rules_factor_slow := 1.12
rules_factor_fast := 0.88
$(KIT_DIR)/rcx_patterns_%.rules: $(PLATFORM_DIR)/IHP_rcx_patterns.rules
	@mkdir -p $(@D)
	@awk -v factor=$(rules_factor_$*) '/^Metal [0-9]+ / { resistance = ($$3 == "RESOVER") } \
	  NF == 4 && $$1 ~ /^[0-9.]+$$/ && !resistance { printf "%s %.6g %.6g %s\n", $$1, $$2 * factor, $$3 * factor, $$4; scaled++; next } \
	  { print } END { if (scaled < 1000 || factor == "") exit 1 }' $< > $@ \
	  || { echo "$@: no factor, or too few capacitance rows scaled"; rm -f $@; exit 1; }

# Synthesis
# The top takes the partition as a black box, placed later from its views.
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/$(SRAM)_slow_1p08V_125C.lib
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM).lef
blackbox_mso_top := mso_segment

define synth_rules
$(BUILD)/$(1)/synth.stamp: $(RTL_FILES) $(call sdc_func,$(1)) $(SYNTH_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$$(stamp)

$(call synth_out,$(1)): $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/synth
	@echo "$(1): synthesis"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_RTL="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_BLACKBOX="$(blackbox_$(1))" \
	  SYNTH_SDC=$(call sdc_func,$(1)) SIGNOFF_DIR=$(SIGNOFF_HOME) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $$(call synth_run,$(BUILD)/$(1)/synth/synth.log) \
	  || { tail -40 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@cp $(BUILD)/$(1)/synth/netlist.v $$@
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout stages
# Each stage starts from the database that the one before it saved. The top
# takes the partition's finished views; SEGMENT_LEF may name the early
# abstract from the partition's floorplan to start the top sooner.
SEGMENT_LEF ?= $(BUILD)/mso_segment/views/mso_segment.lef
SEGMENT_GDS := $(BUILD)/mso_segment/6_final.gds
SEGMENT_LIBS := $(if $(findstring /views/,$(SEGMENT_LEF)),$(patsubst %/,%,$(dir $(SEGMENT_LEF))))
SEGMENT_VIEWS := $(SEGMENT_LEF) $(if $(SEGMENT_LIBS),$(foreach corner,slow typ fast,$(SEGMENT_LIBS)/mso_segment_$(corner).lib) \
  $(foreach view,slow fast shift_slow shift_fast,$(SEGMENT_LIBS)/mso_segment_$(view).latency) $(SEGMENT_GDS))
level_inputs = $(FLOW_COMMON) flow/$(1)/setup.tcl flow/$(1)/settings.tcl $(call sdc_func,$(1)) $(call sdc_shift,$(1)) \
  $(RAM_LIBS) tools/tools.mk $(LAYOUT_HOOKS) $(if $(filter mso_top,$(1)),$(SEGMENT_VIEWS))

define layout_rules
$(BUILD)/$(1)/floorplan.stamp: $(call synth_out,$(1)) $(call level_inputs,$(1)) flow/$(1)/floorplan.tcl FORCE
	$$(stamp)
$(call floorplan_out,$(1)): $(BUILD)/$(1)/floorplan.stamp
	$$(call layout_step,$(1),2_floorplan,flow/$(1)/floorplan.tcl)

$(BUILD)/$(1)/place.stamp: $(call floorplan_out,$(1)) $(call level_inputs,$(1)) flow/place.tcl FORCE
	$$(stamp)
$(call place_out,$(1)): $(BUILD)/$(1)/place.stamp
	$$(call layout_step,$(1),3_place,flow/place.tcl)

$(BUILD)/$(1)/cts.stamp: $(call place_out,$(1)) $(call level_inputs,$(1)) flow/$(1)/clock.tcl FORCE
	$$(stamp)
$(call cts_out,$(1)): $(BUILD)/$(1)/cts.stamp
	$$(call layout_step,$(1),4_cts,flow/$(1)/clock.tcl)

$(BUILD)/$(1)/route.stamp: $(call cts_out,$(1)) $(call level_inputs,$(1)) flow/route.tcl FORCE
	$$(stamp)
$(call route_out,$(1)): $(BUILD)/$(1)/route.stamp
	$$(call layout_step,$(1),5_route,flow/route.tcl)

$(BUILD)/$(1)/final.stamp: $(call route_out,$(1)) $(call level_inputs,$(1)) flow/$(1)/eco.tcl flow/finish.tcl $(CORNER_RULES) FORCE
	$$(stamp)
$(call final_out,$(1)): $(BUILD)/$(1)/final.stamp
	$$(call layout_step,$(1),6_final,flow/finish.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# The early abstract comes with the partition's floorplan, its GDS with
# its final stage
$(BUILD)/mso_segment/2_floorplan.lef: $(call floorplan_out,mso_segment)
$(SEGMENT_GDS): $(call final_out,mso_segment)

# Parasitics of each corner for the timing views, extracted in OpenROAD as
# the sign-off extracts them
corner_spefs = $(foreach corner,slow typ fast,$(BUILD)/$(1)/6_final_$(corner).spef)
define corner_spef_rules
$(call corner_spefs,$(1)) &: $(call final_out,$(1)) flow/extract.tcl
	@echo "$(1): extraction of each corner"
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FUNC=$(call sdc_func,$(1)) SDC_SHIFT=$(call sdc_shift,$(1)) \
	  SEGMENT_LEF=$(SEGMENT_LEF) SEGMENT_LIBS=$(SEGMENT_LIBS) SEGMENT_GDS=$(SEGMENT_GDS) \
	  openroad -no_splash -no_init -threads $(THREADS) -exit flow/extract.tcl > $(BUILD)/$(1)/logs/6_extract.log 2>&1 \
	  || { tail -40 $(BUILD)/$(1)/logs/6_extract.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call corner_spef_rules,$(level))))

# Timing views of a level, one corner and one mode a session
define view_steps
	$(call layout_step,$(1),7_views_slow,flow/views.tcl,slow,func)
	$(call layout_step,$(1),7_views_typ,flow/views.tcl,typ,func)
	$(call layout_step,$(1),7_views_fast,flow/views.tcl,fast,func)
	$(call layout_step,$(1),7_views_shift_slow,flow/views.tcl,slow,shift)
	$(call layout_step,$(1),7_views_shift_typ,flow/views.tcl,typ,shift)
	$(call layout_step,$(1),7_views_shift_fast,flow/views.tcl,fast,shift)
endef

# Partition views for the top, which is timed with the functional views in
# its func mode and with the shift views in its shift mode
$(BUILD)/mso_segment/views.stamp: $(call final_out,mso_segment) $(call corner_spefs,mso_segment) $(call level_inputs,mso_segment) flow/views.tcl FORCE
	$(stamp)
$(BUILD)/mso_segment/views/mso_segment.lef: $(BUILD)/mso_segment/views.stamp
	$(call view_steps,mso_segment)
$(foreach corner,slow typ fast,$(BUILD)/mso_segment/views/mso_segment_$(corner).lib $(BUILD)/mso_segment/views/mso_segment_shift_$(corner).lib \
  $(BUILD)/mso_segment/views/mso_segment_$(corner).latency $(BUILD)/mso_segment/views/mso_segment_shift_$(corner).latency): \
  $(BUILD)/mso_segment/views/mso_segment.lef

# The top's own views for chip integration, also one corner and mode a session
TOP_VIEW_INPUTS := $(call final_out,mso_top) $(call corner_spefs,mso_top) $(call level_inputs,mso_top) flow/views.tcl \
  $(foreach corner,slow typ fast,$(BUILD)/mso_segment/views/mso_segment_shift_$(corner).lib)
$(BUILD)/mso_top/views.stamp: $(TOP_VIEW_INPUTS) FORCE
	$(stamp)
$(BUILD)/mso_top/views/mso_top.lef: $(BUILD)/mso_top/views.stamp
	$(call view_steps,mso_top)

# Hand-off views of both levels: GDS, abstract, Liberty by mode and corner,
# netlist, parasitics by corner and constraints by mode and corner
HANDOFF := $(BUILD)/handoff
handoff: $(BUILD)/mso_segment/views/mso_segment.lef $(BUILD)/mso_top/views/mso_top.lef fill handoff-sdc \
  $(foreach level,$(LEVELS),$(call corner_spefs,$(level)))
	@for level in $(LEVELS); do \
	  out=$(HANDOFF)/$$level; rm -rf $$out; mkdir -p $$out; \
	  cp $(BUILD)/$$level/6_filled.gds $$out/$$level.gds; \
	  cp $(BUILD)/$$level/views/$$level.lef $$out/$$level.lef; \
	  cp $(BUILD)/$$level/6_final.v $$out/$$level.v; \
	  for corner in slow typ fast; do cp $(BUILD)/$$level/6_final_$$corner.spef $$out/$${level}_$$corner.spef; done; \
	  cp $(call handoff_sdc_files,$$level) $$out/; \
	  for corner in slow typ fast; do \
	    cp $(BUILD)/$$level/views/$${level}_$$corner.lib $$out/$${level}_func_$$corner.lib; \
	    cp $(BUILD)/$$level/views/$${level}_shift_$$corner.lib $$out/$${level}_shift_$$corner.lib; \
	  done; \
	  (cd $$out && sha1sum * > SHA1SUMS); \
	  echo "$$level: hand-off views in $$out"; \
	done
	@$(MAKE) --no-print-directory handoff-check

# Metal fill of both levels' GDS, which the sign-off reads: the partition
# fills Metal1 to Metal4, the top every metal outside the partitions' and
# RAMs' own layers, with the filled partition in place. The top also takes
# Activ fill outside the partitions and RAMs, since its Activ density is
# close to the kit's minimum without it.
PYTHON_EXE ?= python3
FILL_BLOCKS := mso_segment:Metal1,Metal2,Metal3,Metal4 $(SRAM):Metal1,Metal2,Metal3,Metal4
fill: $(BUILD)/mso_top/6_filled.gds
$(BUILD)/mso_segment/6_filled.gds: $(SEGMENT_GDS) flow/fill.py
	$(PYTHON_EXE) flow/fill.py input=$< output=$@ layers=Metal1,Metal2,Metal3,Metal4 threads=$(THREADS) \
	  > $(BUILD)/mso_segment/logs/fill.log 2>&1 || { tail -20 $(BUILD)/mso_segment/logs/fill.log; exit 1; }
$(BUILD)/mso_top/6_filled.gds: $(call final_out,mso_top) $(BUILD)/mso_segment/6_filled.gds flow/fill.py
	$(PYTHON_EXE) flow/fill.py input=$(BUILD)/mso_top/6_final.gds output=$@ cells=$(BUILD)/mso_segment/6_filled.gds \
	  layers=Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1,TopMetal2,Activ "blocks=$(FILL_BLOCKS) mso_segment:Activ $(SRAM):Activ" threads=$(THREADS) \
	  > $(BUILD)/mso_top/logs/fill.log 2>&1 || { tail -20 $(BUILD)/mso_top/logs/fill.log; exit 1; }

# Pictures of every stage's layout, drawn by OpenROAD from the DEF
images:
	@for def in $(foreach level,$(LEVELS),$(wildcard $(BUILD)/$(level)/[0-9]_*.def)); do \
	  level=$$(basename $$(dirname $$def)); \
	  image=$(BUILD)/$$level/images/$$(basename $$def .def).png; \
	  mkdir -p $(BUILD)/$$level/images $(BUILD)/$$level/logs; \
	  echo "$$level: picture of $$def"; \
	  LEVEL=$$level DEF=$$def IMAGE=$$image SEGMENT_LEF=$(SEGMENT_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -no_init -exit flow/image.tcl > $(BUILD)/$$level/logs/image.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/logs/image.log; exit 1; }; \
	done

# The README's picture, from the top's final layout
$(BUILD)/mso_top/images/6_final.png: $(call final_out,mso_top)
	$(MAKE) images

doc/images/mso_top.png: $(BUILD)/mso_top/images/6_final.png
	convert $< -resize 640x -colors 64 $@

# Pictures of both levels at placement, for the run records
$(foreach level,$(LEVELS),$(BUILD)/$(level)/images/3_place.png): $(BUILD)/%/images/3_place.png: $(BUILD)/%/3_place.odb
	$(MAKE) images

runs/images/%_place.png: $(BUILD)/%/images/3_place.png
	@mkdir -p runs/images
	convert $< -resize 800x800 -colors 64 $@

# Cell counts of the synthesized netlists, and the cells placed in the
# final layouts
counts: synth
	@for level in $(LEVELS); do tclsh flow/cell_counts.tcl $(BUILD)/$$level/1_synth.v; done

counts-placed: final
	@for level in $(LEVELS); do tclsh flow/cell_counts.tcl $(BUILD)/$$level/6_final.v; done

# Floorplan and scan targets on each level's placed layout
check-floorplan: place
	@for level in $(LEVELS); do \
	  LEVEL=$$level DEF=$(BUILD)/$$level/3_place.def PARTITION_LEF=$(SEGMENT_LEF) \
	    openroad -no_splash -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# Broken floorplans that the floorplan check must fail on
floorplan-cases: place
	PNR="$(PNR)" BUILD=$(BUILD) PARTITION_LEF=$(SEGMENT_LEF) sh tests/check_floorplan_cases.sh

# Macros, supplies and routing on each level's routed layout
check-layout: route
	@status=0; for level in $(LEVELS); do \
	  LEVEL=$$level LAYOUT=$(BUILD)/$$level/5_route.def PARTITION_LEF=$(SEGMENT_LEF) \
	    openroad -no_splash -no_init -exit scripts/check_layout.tcl || status=1; \
	done; exit $$status

# Broken layouts that the layout check must fail on
layout-cases: route
	PNR="$(PNR)" BUILD=$(BUILD) PARTITION_LEF=$(SEGMENT_LEF) sh tests/check_layout_cases.sh

# Sign-off of every level, the partition first, then the project's own
# checks on the same layouts
# A failing sign-off run stops make. The own checks each run even when one
# before them fails, and a failing one counts as open while signoff/pending
# lists it under its target's name. The flat reports read the sign-off
# runs' extraction of each corner.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS := equiv scan-sim xcheck xcheck-netlist xcheck-netlist-unknown-lanes xcheck-netlist-cases flat-reports review-runs fix-runs antenna-strict

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, and
# SIGNOFF_FLAGS=--release fails the run on any open item of the sign-off
# command
SIGNOFF_FLAGS ?=

signoff: all handoff check-floorplan
	signoff run signoff/mso_segment.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/mso_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$target \
	    FLAT_TOP_SPEF='$(SIGNOFF_OUT)/mso_top/parasitics/%CORNER%.spef' \
	    FLAT_SEGMENT_SPEF='$(SIGNOFF_OUT)/mso_segment/parasitics/%CORNER%.spef'; then \
	    echo "signoff: $$target passed"; \
	  elif grep -q "^$$target[[:space:]]" signoff/pending; then \
	    echo "signoff: $$target failed, open in signoff/pending"; \
	  else \
	    echo "signoff: $$target failed"; status=1; \
	  fi; \
	done; \
	exit $$status

# Continuous integration
CI_OUT := $(BUILD)/ci
CI_FUNCTION := lock,design,bench,mutants,coverage

ci:
	signoff run signoff/mso_segment.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/mso_segment
	signoff run signoff/mso_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_OUT)/mso_top
	$(MAKE) route
	tclsh scripts/check_route.tcl $(BUILD) signoff/pending $(LEVELS)
	$(MAKE) check-layout layout-cases
	$(MAKE) check-floorplan floorplan-cases
	signoff run signoff/mso_segment.toml --early $(BUILD)/mso_segment/3_place.def --out $(CI_OUT)/early_mso_segment
	signoff run signoff/mso_top.toml --early $(BUILD)/mso_top/3_place.def --out $(CI_OUT)/early_mso_top
	$(MAKE) equiv
	$(MAKE) xcheck-netlist xcheck-netlist-cases
	$(MAKE) xcheck sim-entries gray-cases unit bench-sim review-runs fix-runs
	$(MAKE) scan-sim scan-cases
	$(MAKE) flat-reports reports-cases
	sh tests/check_route_cases.sh
	$(MAKE) antenna-cases

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

FORCE:

include tools/equiv.mk
include tests/sim.mk
include tests/scan/scan.mk
include scripts/reports.mk
include scripts/antenna.mk
include scripts/handoff.mk
