# Hand-off views

VIEWS := $(BUILD)/views
TOP_REPORT := $(BUILD)/signoff/$(TOP)/report.json
TILE_REPORT := $(BUILD)/signoff/$(TILE)/report.json

.PHONY: views views-tile views-top

# Build both levels to their streams and abstracts, then gather the views of each
# Each level is made in a make run of its own, as in make signoff, so that the abstracts are taken from the
# routed databases.
views:
	$(MAKE) tile-gds
	$(MAKE) tile-abstract tile-views
	$(MAKE) top-gds
	$(MAKE) views-tile views-top

# Copy the tile's stream, netlist and constraints, and the abstract and Liberty that the top read
# The tile's LEF and Liberty are the very files that the top's stages and its sign-off read, never written again
# here, and the manifest fails unless the top's sign-off report records the same checksums.
views-tile:
	$(call stage,views/$(TILE),gds,$(TILE).gds,cp $(BUILD)/$(TILE)/6_final.gds $(VIEWS)/$(TILE)/$(TILE).gds,$(BUILD)/$(TILE)/6_final.gds)
	$(call stage,views/$(TILE),lef,$(TILE).lef,cp $(BUILD)/$(TILE)/$(TILE).lef $(VIEWS)/$(TILE)/$(TILE).lef,$(BUILD)/$(TILE)/$(TILE).lef)
	$(call stage,views/$(TILE),lib_SS,$(TILE)_SS.lib,cp $(BUILD)/$(TILE)/$(TILE)_SS.lib $(VIEWS)/$(TILE)/,$(BUILD)/$(TILE)/$(TILE)_SS.lib)
	$(call stage,views/$(TILE),lib_TT,$(TILE)_TT.lib,cp $(BUILD)/$(TILE)/$(TILE)_TT.lib $(VIEWS)/$(TILE)/,$(BUILD)/$(TILE)/$(TILE)_TT.lib)
	$(call stage,views/$(TILE),lib_FF,$(TILE)_FF.lib,cp $(BUILD)/$(TILE)/$(TILE)_FF.lib $(VIEWS)/$(TILE)/,$(BUILD)/$(TILE)/$(TILE)_FF.lib)
	$(call stage,views/$(TILE),netlist,$(TILE).v,cp $(BUILD)/$(TILE)/6_final.v $(VIEWS)/$(TILE)/$(TILE).v,$(BUILD)/$(TILE)/6_final.v)
	$(call stage,views/$(TILE),spef_SS,$(TILE)_SS.spef,env LEVEL=$(TILE) CORNER=SS VIEWS_DIR=$(VIEWS)/$(TILE) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TILE)/6_final.odb.sha256 $(settings_$(TILE)) flow/view_spef.tcl)
	$(call stage,views/$(TILE),spef_TT,$(TILE)_TT.spef,env LEVEL=$(TILE) CORNER=TT VIEWS_DIR=$(VIEWS)/$(TILE) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TILE)/6_final.odb.sha256 $(settings_$(TILE)) flow/view_spef.tcl)
	$(call stage,views/$(TILE),spef_FF,$(TILE)_FF.spef,env LEVEL=$(TILE) CORNER=FF VIEWS_DIR=$(VIEWS)/$(TILE) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TILE)/6_final.odb.sha256 $(settings_$(TILE)) flow/view_spef.tcl)
	$(call stage,views/$(TILE),sdc_func,$(TILE)_func.sdc,cp constraints/$(TILE)/func.sdc $(VIEWS)/$(TILE)/$(TILE)_func.sdc,constraints/$(TILE)/func.sdc)
	$(call stage,views/$(TILE),sdc_shift,$(TILE)_shift.sdc,cp constraints/$(TILE)/shift.sdc $(VIEWS)/$(TILE)/$(TILE)_shift.sdc,constraints/$(TILE)/shift.sdc)
	$(call stage,views/$(TILE),sdc_capture,$(TILE)_capture.sdc,cp constraints/$(TILE)/capture.sdc $(VIEWS)/$(TILE)/$(TILE)_capture.sdc,constraints/$(TILE)/capture.sdc)
	$(call stage,views/$(TILE),manifest,manifest.txt,$(PYTHON_EXE) flow/views_manifest.py $(tile_manifest),$(tile_views) $(TOP_REPORT) $(TILE_REPORT) flow/views_manifest.py)

tile_views = $(addprefix $(VIEWS)/$(TILE)/,$(TILE).gds $(TILE).lef $(TILE)_SS.lib $(TILE)_TT.lib $(TILE)_FF.lib \
  $(TILE).v $(TILE)_SS.spef $(TILE)_TT.spef $(TILE)_FF.spef $(TILE)_func.sdc $(TILE)_shift.sdc $(TILE)_capture.sdc)
tile_manifest = $(VIEWS)/$(TILE) --report $(TOP_REPORT) --report $(TILE_REPORT) \
  --signed-off $(BUILD)/$(TILE)/$(TILE).lef \
  $(foreach corner,SS TT FF,--signed-off $(BUILD)/$(TILE)/$(TILE)_$(corner).lib) \
  $(TILE).gds=$(BUILD)/$(TILE)/6_final.gds $(TILE).lef=$(BUILD)/$(TILE)/$(TILE).lef \
  $(foreach corner,SS TT FF,$(TILE)_$(corner).lib=$(BUILD)/$(TILE)/$(TILE)_$(corner).lib) \
  $(TILE).v=$(BUILD)/$(TILE)/6_final.v $(foreach corner,SS TT FF,$(TILE)_$(corner).spef=) \
  $(foreach mode,$(MODES),$(TILE)_$(mode).sdc=constraints/$(TILE)/$(mode).sdc)

# Copy the top's stream, abstract, netlist and constraints, extract each corner and write its Liberty
# The Liberty of each corner is timed on that corner's parasitics, with the tile's view of the same corner.
views-top: top-abstract
	$(call stage,views/$(TOP),gds,$(TOP).gds,cp $(BUILD)/$(TOP)/6_final.gds $(VIEWS)/$(TOP)/$(TOP).gds,$(BUILD)/$(TOP)/6_final.gds)
	$(call stage,views/$(TOP),lef,$(TOP).lef,cp $(BUILD)/$(TOP)/$(TOP).lef $(VIEWS)/$(TOP)/$(TOP).lef,$(BUILD)/$(TOP)/$(TOP).lef)
	$(call stage,views/$(TOP),netlist,$(TOP).v,cp $(BUILD)/$(TOP)/6_final.v $(VIEWS)/$(TOP)/$(TOP).v,$(BUILD)/$(TOP)/6_final.v)
	$(call stage,views/$(TOP),spef_SS,$(TOP)_SS.spef,env LEVEL=$(TOP) CORNER=SS VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TOP)/6_final.odb.sha256 $(settings_$(TOP)) flow/view_spef.tcl)
	$(call stage,views/$(TOP),spef_TT,$(TOP)_TT.spef,env LEVEL=$(TOP) CORNER=TT VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TOP)/6_final.odb.sha256 $(settings_$(TOP)) flow/view_spef.tcl)
	$(call stage,views/$(TOP),spef_FF,$(TOP)_FF.spef,env LEVEL=$(TOP) CORNER=FF VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_spef.tcl,$(BUILD)/$(TOP)/6_final.odb.sha256 $(settings_$(TOP)) flow/view_spef.tcl)
	$(call stage,views/$(TOP),lib_SS,$(TOP)_SS.lib,env LEVEL=$(TOP) CORNER=SS VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_liberty.tcl,$(VIEWS)/$(TOP)/$(TOP)_SS.spef.sha256 $(BUILD)/$(TILE)/$(TILE)_SS.lib $(settings_$(TOP)) constraints/$(TOP)/func.sdc flow/view_liberty.tcl)
	$(call stage,views/$(TOP),lib_TT,$(TOP)_TT.lib,env LEVEL=$(TOP) CORNER=TT VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_liberty.tcl,$(VIEWS)/$(TOP)/$(TOP)_TT.spef.sha256 $(BUILD)/$(TILE)/$(TILE)_TT.lib $(settings_$(TOP)) constraints/$(TOP)/func.sdc flow/view_liberty.tcl)
	$(call stage,views/$(TOP),lib_FF,$(TOP)_FF.lib,env LEVEL=$(TOP) CORNER=FF VIEWS_DIR=$(VIEWS)/$(TOP) $(OPENROAD) flow/view_liberty.tcl,$(VIEWS)/$(TOP)/$(TOP)_FF.spef.sha256 $(BUILD)/$(TILE)/$(TILE)_FF.lib $(settings_$(TOP)) constraints/$(TOP)/func.sdc flow/view_liberty.tcl)
	$(call stage,views/$(TOP),sdc_func,$(TOP)_func.sdc,cp constraints/$(TOP)/func.sdc $(VIEWS)/$(TOP)/$(TOP)_func.sdc,constraints/$(TOP)/func.sdc)
	$(call stage,views/$(TOP),sdc_shift,$(TOP)_shift.sdc,cp constraints/$(TOP)/shift.sdc $(VIEWS)/$(TOP)/$(TOP)_shift.sdc,constraints/$(TOP)/shift.sdc)
	$(call stage,views/$(TOP),sdc_capture,$(TOP)_capture.sdc,cp constraints/$(TOP)/capture.sdc $(VIEWS)/$(TOP)/$(TOP)_capture.sdc,constraints/$(TOP)/capture.sdc)
	$(call stage,views/$(TOP),manifest,manifest.txt,$(PYTHON_EXE) flow/views_manifest.py $(top_manifest),$(top_views) $(TOP_REPORT) flow/views_manifest.py)

top_views = $(addprefix $(VIEWS)/$(TOP)/,$(TOP).gds $(TOP).lef $(TOP)_SS.lib $(TOP)_TT.lib $(TOP)_FF.lib \
  $(TOP).v $(TOP)_SS.spef $(TOP)_TT.spef $(TOP)_FF.spef $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_capture.sdc)
top_manifest = $(VIEWS)/$(TOP) --report $(TOP_REPORT) \
  $(TOP).gds=$(BUILD)/$(TOP)/6_final.gds $(TOP).lef=$(BUILD)/$(TOP)/$(TOP).lef \
  $(foreach corner,SS TT FF,$(TOP)_$(corner).lib=) $(TOP).v=$(BUILD)/$(TOP)/6_final.v \
  $(foreach corner,SS TT FF,$(TOP)_$(corner).spef=) \
  $(foreach mode,$(MODES),$(TOP)_$(mode).sdc=constraints/$(TOP)/$(mode).sdc)
