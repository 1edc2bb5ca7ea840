# Checks of the final databases

BUILD ?= build
TILE ?= ring_tile
TOP ?= pequin_rms
CHECK_THREADS ?= 3
CHECK_STA ?= sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD ?= openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_STAGE ?= 6_final
CHECK_TIME_LIMIT ?= 3600
CHECK_LEVELS ?= $(TILE) $(TOP)
CHECK_DIR = $(BUILD)/checks

.PHONY: check-flat-timing check-clocks check-slvt check-ir-scaled

# Run one check into its log, then show its verdicts and mark a failure
# The check reads what the build holds and fails on a missing file, so no target here starts a stage.
# Arguments: log, command
define run_check
echo "$(notdir $(basename $(1))): running, log in $(1)"; \
if ! timeout $(CHECK_TIME_LIMIT) $(2) > $(1) 2>&1 || ! tail -n 1 $(1) | grep -q ': PASS'; then failed=1; fi; \
grep -E '^[a-z_]+: (pass |FAIL|note |PASS)' $(1) || tail -n 5 $(1)
endef

# Time the top flat, setup at SS and hold at FF
check-flat-timing:
	@mkdir -p $(CHECK_DIR); \
	failed=0; \
	for corner in SS FF; do \
	  $(call run_check,$(CHECK_DIR)/flat_timing_$$corner.log,env BUILD=$(BUILD) TOP=$(TOP) TILE=$(TILE) \
	    STAGE=$(CHECK_STAGE) CORNER=$$corner $(CHECK_STA) scripts/flat_timing.tcl); \
	done; \
	exit $$failed

# Measure the clock arrivals of the tile alone and of the top flat, at SS and FF
check-clocks:
	@mkdir -p $(CHECK_DIR); \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  for corner in SS FF; do \
	    $(call run_check,$(CHECK_DIR)/clock_checks_$${level}_$$corner.log,env BUILD=$(BUILD) TOP=$(TOP) \
	      TILE=$(TILE) LEVEL=$$level STAGE=$(CHECK_STAGE) CORNER=$$corner $(CHECK_STA) scripts/clock_checks.tcl); \
	  done; \
	done; \
	exit $$failed

# Count the threshold flavours of both levels' cells and report their utilization
check-slvt:
	@mkdir -p $(CHECK_DIR); \
	failed=0; \
	for level in $(CHECK_LEVELS); do \
	  $(call run_check,$(CHECK_DIR)/cells_$$level.log,env LEVEL=$$level SCOPE=cells \
	    DATABASE=$(BUILD)/$$level/$(CHECK_STAGE).odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl); \
	done; \
	exit $$failed

# Add the tile's and the top's static drop at 1.25 times the workload, per rail
check-ir-scaled:
	@mkdir -p $(CHECK_DIR); \
	failed=0; \
	$(call run_check,$(CHECK_DIR)/ir_scaled.log,env TILE=$(TILE) TOP=$(TOP) TILE_IR=$(BUILD)/signoff/$(TILE)/ir \
	  TOP_IR=$(BUILD)/signoff/$(TOP)/ir REPORT=$(CHECK_DIR)/ir_scaled.txt $(PYTHON_EXE) scripts/ir_scaled.py); \
	exit $$failed
