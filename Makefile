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
	tile-cts tile-route tile-final tile-gds tile-ir top-cts top-route top-eco top-timing-eco top-timing-mend top-timing-touch top-clock-mend top-clock-slew top-final top-gds \
	top-synth top-floorplan top-pdn top-pins top-global-place top-place top-abstract top-views top-image \
	top-bumps check-bumps top-ir top-clock-image

help:
	@echo "Stages by level: tile-* for $(TILE), top-* for $(TOP)"
	@echo "  synth floorplan pdn pins global-place place abstract views image"
	@echo "  tile-cts tile-route tile-final tile-gds take the tile on to its stream, and tile-ir estimates its drop"
	@echo "  top-bumps writes the bump feed points for sign-off, and top-ir estimates the top's drop"
	@echo "  ci-flow runs the tile through global placement and checks its constraints and supplies"
	@echo "  EJECT_DEPTH=N overrides the eject queue depth in a sizing trial of tile-synth"
	@echo "  SPINE_STRAPS=0 builds the tile's grid without the straps over the ring spine"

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
image_script_$(2) ?= flow/layout_image.py
final_$(2) = $$(wildcard $(BUILD)/$(2)/6_final.odb.sha256)

$(1)-synth:
	$$(call stage,$(2),synth,1_synth.v,$(YOSYS) -c flow/synth.tcl,$$(rtl_$(2)) $$(settings_$(2)) flow/synth.tcl,EJECT_DEPTH=$$(EJECT_DEPTH))

$(1)-floorplan: $(1)-synth
	$$(call stage,$(2),floorplan,2_1_floorplan.odb,$$(OPENROAD) $$(floorplan_script_$(2)),$(BUILD)/$(2)/1_synth.v.sha256 $$(settings_$(2)) $$(floorplan_script_$(2)) $$(floorplan_inputs_$(2)))

$(1)-pdn: $(1)-floorplan
	$$(call stage,$(2),pdn,2_2_pdn.odb,$$(OPENROAD) $$(pdn_script_$(2)),$(BUILD)/$(2)/2_1_floorplan.odb.sha256 $$(settings_$(2)) $$(pdn_script_$(2)) $$(pdn_inputs_$(2)))

$(1)-pins: $(1)-pdn
	$$(call stage,$(2),pins,2_3_pins.odb,$$(OPENROAD) flow/pins.tcl,$(BUILD)/$(2)/2_2_pdn.odb.sha256 $$(settings_$(2)) flow/pins.tcl)

$(1)-global-place: $(1)-pins
	$$(call stage,$(2),global_place,3_1_global_place.odb,$$(OPENROAD) flow/global_place.tcl,$(BUILD)/$(2)/2_3_pins.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/global_place.tcl flow/scan_order.tcl $$(place_inputs_$(2)))

$(1)-place: $(1)-global-place
	$$(call stage,$(2),place,3_2_place.odb,$$(OPENROAD) flow/place.tcl,$(BUILD)/$(2)/3_1_global_place.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/place.tcl $$(place_inputs_$(2)))

$(1)-abstract: $(1)-place
	$$(call stage,$(2),abstract,$(2).lef,$$(OPENROAD) flow/abstract.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(final_$(2)) $$(settings_$(2)) flow/abstract.tcl)

# Write each corner's timing view in a session of its own, so that no view takes another corner's delays
# The abstract and the views are taken from the routed database once it exists.
$(1)-views: $(1)-place
	$$(call stage,$(2),view_SS,$(2)_SS.lib,env CORNER=SS $$(OPENROAD) flow/timing_view.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(final_$(2)) $$(settings_$(2)) $$(sdc_$(2)) flow/timing_view.tcl)
	$$(call stage,$(2),view_FF,$(2)_FF.lib,env CORNER=FF $$(OPENROAD) flow/timing_view.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(final_$(2)) $$(settings_$(2)) $$(sdc_$(2)) flow/timing_view.tcl)
	$$(call stage,$(2),view_TT,$(2)_TT.lib,env CORNER=TT $$(OPENROAD) flow/timing_view.tcl,$(BUILD)/$(2)/3_2_place.odb.sha256 $$(final_$(2)) $$(settings_$(2)) $$(sdc_$(2)) flow/timing_view.tcl)

$(1)-image: $(1)-place
	$$(call stage,$(2),image,$(2)_placed.png,$$(PYTHON_EXE) $$(image_script_$(2)),$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) $$(image_script_$(2)))
endef

# Give the top its own floorplan, grid and picture scripts, the tile's views and its scan chain ends
# The top takes an abstract of the tile's pin stage until the tile's own abstract is written.
floorplan_script_$(TOP) := flow/top_floorplan.tcl
pdn_script_$(TOP) := flow/top_pdn.tcl
image_script_$(TOP) := flow/top_image.py
floorplan_inputs_$(TOP) = $(BUILD)/$(TILE)/2_3_pins.odb.sha256 $(wildcard $(BUILD)/$(TILE)/$(TILE).lef)
pdn_inputs_$(TOP) := flow/tie_supplies.tcl
place_inputs_$(TOP) = flow/top_scan_exit.tcl $(wildcard $(BUILD)/$(TILE)/$(TILE)_SS.lib)
top-floorplan: tile-pins

# Build the tile's grid without its spine straps, to time the tile against the strapped one
# (runs/ring_tile_hot_spot.rst). The setting picks a grid script of its own, so that the strapped default keeps
# the stage hashes of its databases.
SPINE_STRAPS ?= 1
ifeq ($(SPINE_STRAPS),0)
pdn_script_$(TILE) := flow/pdn_without_spine.tcl
endif

$(eval $(call level_stages,tile,$(TILE)))
$(eval $(call level_stages,top,$(TOP)))

# Back end of one level, from the placed database to the stream
# Arguments: target prefix, level
define backend_stages
$(1)-cts: $(1)-place
	$$(call stage,$(2),cts,4_cts.odb,$$(OPENROAD) $$(cts_script_$(2)),$(BUILD)/$(2)/3_2_place.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) $$(cts_script_$(2)) flow/cts_repair.tcl flow/hold_keep.tcl flow/clock_sinks.tcl $$(macro_inputs_$(2)))

$(1)-route: $(1)-cts
	$$(call stage,$(2),route,5_route.odb,$$(OPENROAD) flow/route.tcl,$(BUILD)/$(2)/4_cts.odb.sha256 $$(settings_$(2)) $$(sdc_$(2)) flow/route.tcl flow/hold_keep.tcl)

$(1)-final: $$(final_after_$(2))
	$$(call stage,$(2),final,6_final.odb,$$(final_levels_$(2)) $$(OPENROAD) flow/finish.tcl,$(BUILD)/$(2)/$$(final_input_$(2)).sha256 $$(settings_$(2)) $$(final_settings_$(2)) $$(sdc_$(2)) flow/finish.tcl flow/tie_supplies.tcl flow/flavour_eco.tcl flow/flavour_apply.tcl)

$(1)-gds: $(1)-final
	$$(call stage,$(2),gds,6_final.gds,$$(PYTHON_EXE) flow/gds.py,$(BUILD)/$(2)/6_final.odb.sha256 flow/platform.tcl flow/gds.py $$(gds_inputs_$(2)))
	$$(call stage,$(2),routed_image,$(2)_routed.png,env ROUTED=1 $$(PYTHON_EXE) flow/layout_image.py,$(BUILD)/$(2)/6_final.gds.sha256 flow/layout_image.py)
endef

# The top builds its own trunk, and its tree and stream take the tile's routed views
# The top's final stage reads the route stage's database through a settings file of its own
# (flow/pequin_rms_final.tcl). The ECO stage and the timing ECO, mend, touch and clock slew stages below are
# outside that chain.
cts_script_$(TILE) := flow/cts.tcl
cts_script_$(TOP) := flow/top_cts.tcl
macro_inputs_$(TOP) = flow/top_cts_balance.tcl flow/top_clock_split.tcl $(BUILD)/$(TILE)/$(TILE)_SS.lib.sha256 \
  $(BUILD)/$(TILE)/$(TILE)_FF.lib.sha256 $(BUILD)/$(TILE)/$(TILE)_TT.lib.sha256 flow/top_timing_eco.sh \
  flow/top_timing_eco_step.tcl flow/top_timing_eco_probe.tcl flow/top_timing_eco_edits.tcl flow/flavour_eco.tcl \
  flow/tie_supplies.tcl
final_after_$(TILE) := tile-route
final_input_$(TILE) := 5_route.odb
final_after_$(TOP) := top-route
final_input_$(TOP) := 5_route.odb
final_settings_$(TOP) := flow/$(TOP)_final.tcl
final_levels_$(TOP) := env LEVEL=$(TOP)_final
gds_inputs_$(TOP) = $(BUILD)/$(TILE)/6_final.gds.sha256 $(BUILD)/$(TILE)/$(TILE).lef.sha256
top-cts: tile-views

$(eval $(call backend_stages,tile,$(TILE)))
$(eval $(call backend_stages,top,$(TOP)))

# Mend the routed top by ECO: slew on the test controls and the last hold misses
top-eco: top-route
	$(call stage,$(TOP),eco,5_2_eco.odb,$(OPENROAD) flow/top_eco.tcl,$(BUILD)/$(TOP)/5_route.odb.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_eco.tcl flow/top_eco_probe.tcl flow/tie_supplies.tcl)

# Mend the last hold, setup, slew and clock misses on the routed top, and route only the touched nets
top-timing-eco: top-eco
	$(call stage,$(TOP),timing_eco,5_3_timing_eco.odb,env THREADS=$(THREADS) bash flow/top_timing_eco.sh,$(BUILD)/$(TOP)/5_2_eco.odb.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_timing_eco.sh flow/top_timing_eco_step.tcl flow/top_timing_eco_probe.tcl flow/top_timing_eco_edits.tcl flow/flavour_eco.tcl flow/top_clock_split.tcl flow/tie_supplies.tcl)

# Mend on the timing ECO's new wires: repeaters on long nets, the last hold misses and setup; route the touched nets
top-timing-mend: top-timing-eco
	$(call stage,$(TOP),timing_mend,5_4_timing_mend.odb,env THREADS=$(THREADS) bash flow/top_timing_mend.sh,$(BUILD)/$(TOP)/5_3_timing_eco.odb.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_timing_mend.sh flow/top_timing_mend_step.tcl flow/top_timing_eco_probe.tcl flow/top_timing_eco_edits.tcl flow/flavour_eco.tcl flow/top_clock_split.tcl)

# Threshold flavour touches on the mended top, which route nothing: clock gates whose enable misses setup, and hold
top-timing-touch: top-timing-mend
	$(call stage,$(TOP),timing_touch,5_5_timing_touch.odb,$(OPENROAD) flow/top_timing_touch.tcl,$(BUILD)/$(TOP)/5_4_timing_mend.odb.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_timing_touch.tcl flow/flavour_eco.tcl)

# Trial, outside the chain to the final stage: route the leaf clock nets whose register clock pins see too much
# slew at TT again, on wide wires. On the touched top it raised the worst such slew from 78.8 ps to 111.5 ps, so the
# final stage keeps reading the timing touch's database.
top-clock-mend: top-timing-touch tile-views
	$(call stage,$(TOP),clock_mend,5_6_clock_mend.odb,env THREADS=$(THREADS) bash flow/top_clock_mend.sh,$(BUILD)/$(TOP)/5_5_timing_touch.odb.sha256 $(BUILD)/$(TILE)/$(TILE)_TT.lib.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_clock_mend.sh flow/top_clock_mend.tcl flow/clock_pin_slew.tcl)

# Split each clock driver one of whose register clock pins sees more than 60 ps at TT in two by location, each
# half driven from amid its own registers, route the touched nets, then put delay cells ahead of the pins that its
# new clock wires leave short of hold and route those (runs/pequin_rms_clock_slew.rst). The final stage reads its
# database.
# The stage runs at six threads whatever THREADS says, because the detailed router's result depends on the count
# and the split at six threads is the one that sign-off judged (runs/pequin_rms_clock_slew.rst).
CLOCK_SLEW_THREADS := 6
top-clock-slew: top-timing-touch tile-views
	$(call stage,$(TOP),clock_slew,5_6_clock_slew.odb,env THREADS=$(CLOCK_SLEW_THREADS) bash flow/top_clock_slew.sh,$(BUILD)/$(TOP)/5_5_timing_touch.odb.sha256 $(BUILD)/$(TILE)/$(TILE)_TT.lib.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_clock_slew.sh flow/top_clock_slew.tcl flow/clock_pin_slew.tcl flow/top_timing_eco_edits.tcl flow/top_clock_split.tcl flow/flavour_eco.tcl flow/top_timing_eco_probe.tcl)

# Estimate the placed tile's static drop on the workload
tile-ir: tile-place
	$(call stage,$(TILE),ir,reports/ir_3_2_place_summary.txt,$(OPENROAD) flow/tile_ir.tcl,$(BUILD)/$(TILE)/3_2_place.odb.sha256 $(settings_$(TILE)) $(sdc_$(TILE)) flow/tile_ir.tcl)
	$(call stage,$(TILE),ir_image,$(TILE)_ir_3_2_place.png,$(PYTHON_EXE) flow/ir_image.py,$(BUILD)/$(TILE)/reports/ir_3_2_place_summary.txt.sha256 flow/ir_image.py)

# Draw the top's routed clock wires over its floorplan
top-clock-image: top-final
	$(call stage,$(TOP),clock_image,$(TOP)_clock_nets.png,$(PYTHON_EXE) flow/clock_image.py,$(BUILD)/$(TOP)/6_final.odb.sha256 flow/clock_image.py)

# Write the bump feed points of the top's grid, as sign-off's power sources and for the drop estimate
top-bumps: top-pdn
	$(call stage,$(TOP),bumps,bump_sources.toml,$(OPENROAD) flow/bump_sources.tcl,$(BUILD)/$(TOP)/2_2_pdn.odb.sha256 $(settings_$(TOP)) flow/bump_sources.tcl)

# Check that sign-off's bump feed points are the ones that the top's grid gives
check-bumps: top-bumps
	@$(PYTHON_EXE) scripts/check_bumps.py

# Estimate the placed top's static drop on the workload, with each tile at its own estimate
top-ir: top-place top-bumps tile-ir
	$(call stage,$(TOP),ir,reports/ir_3_2_place_summary.txt,$(OPENROAD) flow/top_ir.tcl,$(BUILD)/$(TOP)/3_2_place.odb.sha256 $(BUILD)/$(TOP)/bump_sources.toml.sha256 $(BUILD)/$(TILE)/reports/ir_3_2_place_summary.txt.sha256 $(settings_$(TOP)) $(sdc_$(TOP)) flow/top_ir.tcl)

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
	@echo "ci-flow: checking the floorplan and scan chains of $(TILE)"
	@log=$(BUILD)/$(TILE)/logs/check_floorplan.log; \
	LEVEL=$(TILE) STAGE=3_1_global_place SCAN=stitched $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1 || \
	  { tail -n 30 $$log; exit 1; }; \
	tail -n 1 $$log
	@echo "ci-flow: passed"

# Protocol models, run outside CI
include model/model.mk

# Flat timing, clock arrivals and cell flavours of the final databases
include scripts/checks.mk

# Hand-off views of both levels
include flow/views.mk

# Project checks
# The scan shift simulation needs the final databases, which take hours to build, so it is run outside CI.
.PHONY: check-floorplan check-reset check-scan check-divider test-checks

# Hold both placed levels to the floorplan and scan targets
check-floorplan: tile-place top-place
	@failed=0; \
	for level in $(TILE) $(TOP); do \
	  LEVEL=$$level STAGE=3_2_place SCAN=stitched $(OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	done; \
	exit $$failed

# Simulate both synthesized netlists from power-up through each reset
check-reset: tile-synth top-synth
	@scripts/reset_sim.sh

# Shift through every chain of both final databases
# The compile has its own thread count, because make passes a THREADS given to it on to the script.
SCAN_THREADS ?= 4
check-scan: tile-final top-final
	@failed=0; \
	for level in $(TILE) $(TOP); do \
	  SCAN_THREADS=$(SCAN_THREADS) scripts/scan_shift.sh $$level || failed=1; \
	done; \
	exit $$failed

# Prove that axi_aresetn, one ring period late, changes nothing in the divider, and reach the states that matter
check-divider:
	@mkdir -p $(BUILD)/formal
	@failed=0; \
	for task in prove cover; do \
	  log=$(BUILD)/formal/divider_multicycle_$$task.log; \
	  sby -f -d $(BUILD)/formal/divider_multicycle_$$task formal/divider_multicycle.sby $$task > $$log 2>&1; \
	  status=$$?; \
	  echo "check-divider: $$task: $$(tail -n 1 $$log)"; \
	  if [ $$status -ne 0 ] || ! grep -q 'DONE (PASS' $$log; then failed=1; fi; \
	done; \
	exit $$failed

# Run each check on the built design and on the bad cases in tests/cases
test-checks: tile-place top-place
	@scripts/test_checks.sh

# Rebuild every level to its stream, run sign-off at both levels and the project's own checks, and write the
# sign-off table. Each level is made in its own make run, so that the tile's views and abstract are taken from
# its routed database. A failing check does not stop the others, and the target fails at the end.
.PHONY: signoff
signoff:
	$(MAKE) tile-gds
	$(MAKE) tile-abstract tile-views
	$(MAKE) top-gds
	@failed=""; \
	for level in $(TILE) $(TOP); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(PYTHON_EXE) scripts/signoff_table.py || failed="$$failed signoff_table"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: passed"

# Test command: function and mutants at both levels, the tile through global placement with its checks, and the
# early sign-off of both levels, the top on its netlist with the tile's placed views
SIGNOFF_CORES ?= 8
# Further arguments to signoff run, such as --record to write the runs table's rows after a change that moves them
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS ?= check-scan check-reset check-divider check-floorplan check-bumps check-flat-timing check-clocks check-slvt \
  check-ir-scaled
ci: ci-flow check-divider tile-views top-synth
	signoff run signoff/$(TILE).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/$(TILE)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/ci/$(TOP)
	signoff run signoff/$(TILE).toml --early $(BUILD)/$(TILE)/3_1_global_place.odb -j $(SIGNOFF_CORES) --out $(BUILD)/ci/$(TILE).early
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v -j $(SIGNOFF_CORES) --out $(BUILD)/ci/$(TOP).early
	@echo "ci: passed"
