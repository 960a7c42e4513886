# ============================================================================
# top.mk    Tile views and the top's macros
# ============================================================================

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top is laid out against a LEF and a Liberty view of each corner, taken
# from the tile's latest placed or routed database beside the top's build
# folder.
TOP_BUILD_DIR  := $(dir $(BUILD_DIR))srf_top
TILE_BUILD_DIR := $(dir $(BUILD_DIR))srf_tile
TILE_STAGE     ?= 5_place
TILE_DB        := $(TILE_BUILD_DIR)/$(TILE_STAGE).odb
TILE_VIEWS     := $(TOP_BUILD_DIR)/views

# One corner a session, so that each view holds only its own corner's arcs.
# The typical view serves sign-off's power and clock checks.
VIEW_ENV = VIEW_LEVEL=srf_tile VIEW_DIR=$(TILE_VIEWS) VIEW_DB=$(TILE_DB) \
    VIEW_SDC=constraints/srf_tile.func.sdc

.PHONY: views view-ss view-tt view-ff

views: view-ss view-tt view-ff

view-ss:
	$(call stage,view_ss,$(TILE_DB) constraints/srf_tile.func.sdc flow/abstract.tcl,$(VIEW_ENV) VIEW_CORNER=SS VIEW_LIBS="$(call corner_libs,SS)" VIEW_LEF=$(TILE_VIEWS)/srf_tile.lef $(LAYOUT) flow/abstract.tcl)

view-tt:
	$(call stage,view_tt,$(TILE_DB) constraints/srf_tile.func.sdc flow/abstract.tcl,$(VIEW_ENV) VIEW_CORNER=TT VIEW_LIBS="$(call corner_libs,TT)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)

view-ff:
	$(call stage,view_ff,$(TILE_DB) constraints/srf_tile.func.sdc flow/abstract.tcl,$(VIEW_ENV) VIEW_CORNER=FF VIEW_LIBS="$(call corner_libs,FF)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)

# ----------------------------------------------------------------------------
# Macros of the top
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, which serves both corners. Macro views
# come after the cells, whose first file sets the units.
ifeq ($(LEVEL),srf_top)
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef

SLOW_LIBS += $(SRAM_LIB)
FAST_LIBS += $(SRAM_LIB)
LEFS      += $(SRAM_LEF)

# Synthesis sees the tile as its RTL's ports; layout reads its views.
LAYOUT_SLOW_LIBS := $(SLOW_LIBS) $(TILE_VIEWS)/srf_tile_SS.lib
LAYOUT_FAST_LIBS := $(FAST_LIBS) $(TILE_VIEWS)/srf_tile_FF.lib
LAYOUT_LEFS      := $(LEFS) $(TILE_VIEWS)/srf_tile.lef

# Private, so that synthesis, a prerequisite of every layout stage, keeps
# its own list.
LAYOUT_TARGETS := floorplan pdn scan gplace place pictures check-floorplan
$(LAYOUT_TARGETS): private export SLOW_LIBS := $(LAYOUT_SLOW_LIBS)
$(LAYOUT_TARGETS): private export FAST_LIBS := $(LAYOUT_FAST_LIBS)
$(LAYOUT_TARGETS): private export LEFS := $(LAYOUT_LEFS)
floorplan: views
endif
