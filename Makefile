# Pequin-RMS implementation

BUILD := build
THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON_EXE ?= python3
EJECT_DEPTH ?=

TILE := ring_tile
TOP := pequin_rms
MODES := func shift capture

.PHONY: help ci-flow \
	tile-synth tile-floorplan tile-pdn tile-pins tile-global-place tile-place tile-abstract tile-views tile-image \
	top-synth top-floorplan top-pdn top-pins top-global-place top-place top-abstract top-views top-image

help:
	@echo "Stages by level: tile-* for $(TILE), top-* for $(TOP)"
	@echo "  synth floorplan pdn pins global-place place abstract views image"
	@echo "  ci-flow runs the tile through global placement and checks its constraints and supplies"
	@echo "  EJECT_DEPTH=N overrides the eject queue depth in a sizing trial of tile-synth"

# Run one stage unless the hash of its inputs equals the one stored beside its result
# The hash covers the content of every input and the settings given on the command line, never file dates.
# Arguments: level, stage, result, command, input files, extra text
define stage
	@mkdir -p $(BUILD)/$(1)/logs
	@hash=$$( { echo '$(6)'; sha256sum $(5); } | sha256sum | cut -c1-64 ); \
	if [ -f $(BUILD)/$(1)/$(3) ] && [ "$$hash" = "$$(cat $(BUILD)/$(1)/$(3).sha256 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged, keeping $(3)"; \
	else \
	  echo "$(1) $(2): running, log in $(BUILD)/$(1)/logs/$(2).log"; \
	  rm -f $(BUILD)/$(1)/$(3).sha256; \
	  start=$$(date +%s); \
	  if LEVEL=$(1) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    echo "$$hash" > $(BUILD)/$(1)/$(3).sha256; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(BUILD)/$(1)/logs/$(2).log; \
	    echo "$(1) $(2): failed after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	fi
endef

# Declare the stages of one level
# Arguments: target prefix, level
define level_stages
rtl_$(2) = $$(shell grep -o 'rtl/[A-Za-z0-9_]*\.sv' flow/$(2).tcl)
settings_$(2) = flow/platform.tcl flow/$(2).tcl
sdc_$(2) = $$(addprefix constraints/$(2)/,$$(addsuffix .sdc,$(MODES)))
floorplan_script_$(2) ?= flow/floorplan.tcl
pdn_script_$(2) ?= flow/pdn.tcl

$(1)-synth:
	$$(call stage,$(2),synth,1_synth.v,$(YOSYS) -c flow/synth.tcl,$$(rtl_$(2)) $$(settings_$(2)) flow/synth.tcl,EJECT_DEPTH=$$(EJECT_DEPTH))

$(1)-floorplan: $(1)-synth
	$$(call stage,$(2),floorplan,2_1_floorplan.odb,$$(OPENROAD) $$(floorplan_script_$(2)),$(BUILD)/$(2)/1_synth.v.sha256 $$(settings_$(2)) $$(floorplan_script_$(2)) $$(floorplan_inputs_$(2)))

$(1)-pdn: $(1)-floorplan
	$$(call stage,$(2),pdn,2_2_pdn.odb,$$(OPENROAD) $$(pdn_script_$(2)),$(BUILD)/$(2)/2_1_floorplan.odb.sha256 $$(settings_$(2)) $$(pdn_script_$(2)))

$(1)-pins: $(1)-pdn
	$$(call stage,$(2),pins,2_3_pins.odb,$$(OPENROAD) flow/pins.tcl,$(BUILD)/$(2)/2_2_pdn.odb.sha256 $$(settings_$(2)) flow/pins.tcl)

$(1)-global-place: $(1)-pins
	$$(call stage,$(2),global_place,3_1_global_place.odb,$$(OPENROAD) flow/global_place.tcl,$(BUILD)/$(2)/2_3_pins.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/global_place.tcl $$(place_inputs_$(2)))

$(1)-place: $(1)-global-place
	$$(call stage,$(2),place,3_2_place.odb,$$(OPENROAD) flow/place.tcl,$(BUILD)/$(2)/3_1_global_place.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/place.tcl $$(place_inputs_$(2)))

$(1)-abstract: $(1)-place
	$$(call stage,$(2),abstract,$(2).lef,$$(OPENROAD) flow/abstract.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) flow/abstract.tcl)

# Write each corner's timing view in a session of its own, so that no view takes another corner's delays
$(1)-views: $(1)-place
	$$(call stage,$(2),view_SS,$(2)_SS.lib,env CORNER=SS $$(OPENROAD) flow/timing_view.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/timing_view.tcl)
	$$(call stage,$(2),view_FF,$(2)_FF.lib,env CORNER=FF $$(OPENROAD) flow/timing_view.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/timing_view.tcl)

$(1)-image: $(1)-place
	$$(call stage,$(2),image,$(2)_placed.png,$$(PYTHON_EXE) flow/layout_image.py,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) flow/layout_image.py)
endef

# Give the top its own floorplan and grid scripts, the tile's views and its scan chain ends
# The top takes an abstract of the tile's pin stage until the tile's own abstract is written.
floorplan_script_$(TOP) := flow/top_floorplan.tcl
pdn_script_$(TOP) := flow/top_pdn.tcl
floorplan_inputs_$(TOP) = $(BUILD)/$(TILE)/2_3_pins.odb.sha256 $(wildcard $(BUILD)/$(TILE)/$(TILE).lef)
place_inputs_$(TOP) = flow/top_scan_exit.tcl $(wildcard $(BUILD)/$(TILE)/$(TILE)_SS.lib)
top-floorplan: tile-pins

$(eval $(call level_stages,tile,$(TILE)))
$(eval $(call level_stages,top,$(TOP)))

# Check the tile after global placement in every mode
# The check fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow: tile-global-place
	@for mode in $(MODES); do \
	  log=$(BUILD)/$(TILE)/logs/check_$$mode.log; \
	  echo "ci-flow: checking $(TILE) in mode $$mode"; \
	  LEVEL=$(TILE) MODE=$$mode STAGE=3_1_global_place $(OPENROAD) flow/check.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  if grep -E 'STA-03(63|64|65|66|67|68|69)|not found' $$log; then \
	    echo "ci-flow: a constraint of mode $$mode matches nothing"; \
	    exit 1; \
	  fi; \
	done
	@echo "ci-flow: passed"
