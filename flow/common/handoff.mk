# ============================================================================
# handoff.mk    Hand-off views and the whole sign-off of both levels
# ============================================================================

.PHONY: handoff handoff-level top-views signoff

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR ?= $(dir $(BUILD_DIR))handoff/$(LEVEL)

# The top's own views also need the timing views of its macros.
TOP_VIEW_INPUTS := $(BUILD_DIR)/7_vt.odb $(BUILD_DIR)/7_vt.spef $(FUNC_SDC) flow/abstract.tcl
TOP_VIEW_COMMON  = VIEW_LEVEL=srf_top VIEW_DIR=$(BUILD_DIR)/views VIEW_DB=$(BUILD_DIR)/7_vt.odb \
    VIEW_SPEF=$(BUILD_DIR)/7_vt.spef VIEW_SDC=$(FUNC_SDC)

top-views: vt
	$(call stage,views_ss,$(TOP_VIEW_INPUTS),$(TOP_VIEW_COMMON) VIEW_CORNER=SS VIEW_LIBS="$(call corner_libs,SS) $(SRAM_LIB) $(TILE_VIEWS)/srf_tile_SS.lib" VIEW_LEF=$(BUILD_DIR)/views/srf_top.lef $(LAYOUT) flow/abstract.tcl)
	$(call stage,views_ff,$(TOP_VIEW_INPUTS),$(TOP_VIEW_COMMON) VIEW_CORNER=FF VIEW_LIBS="$(call corner_libs,FF) $(SRAM_LIB) $(TILE_VIEWS)/srf_tile_FF.lib" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)

# GDS, LEF, Liberty by corner, netlist, parasitics and constraints by mode
handoff-level: gds $(if $(filter srf_top,$(LEVEL)),top-views,block-views)
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/7_vt.gds  $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD_DIR)/7_vt.v    $(HANDOFF_DIR)/$(LEVEL).v
	cp $(BUILD_DIR)/7_vt.spef $(HANDOFF_DIR)/$(LEVEL).spef
	cp $(BUILD_DIR)/views/$(LEVEL).lef $(BUILD_DIR)/views/$(LEVEL)_*.lib $(HANDOFF_DIR)/
	cp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc $(HANDOFF_DIR)/

handoff:
	$(MAKE) LEVEL=srf_tile handoff-level
	$(MAKE) LEVEL=srf_top handoff-level

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both levels from their RTL to GDS, the tile first since the top is laid out
# against its views, each signed off whole, then the project's own checks.
signoff:
	$(MAKE) LEVEL=srf_tile gds block-views
	signoff run signoff/srf_tile.toml
	$(MAKE) LEVEL=srf_top gds
	signoff run signoff/srf_top.toml
	$(MAKE) -k checks
