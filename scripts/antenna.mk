# Stricter antenna check of each level's filled GDS, and the cases that it
# must judge rightly (scripts/antenna_strict.sh says what it changes)

ANTENNA_DIR := $(BUILD)/antenna
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

.PHONY: antenna-strict antenna-cases

# Each level is run even when the one before it fails
antenna-strict: fill
	@status=0; \
	for level in $(LEVELS); do \
	  THREADS=$(THREADS) sh scripts/antenna_strict.sh $(BUILD)/$$level/6_filled.gds $$level $(ANTENNA_DIR)/$$level || status=1; \
	done; \
	exit $$status

antenna-cases:
	BUILD=$(BUILD) PYTHON_EXE=$(PYTHON_EXE) sh tests/check_antenna_cases.sh
