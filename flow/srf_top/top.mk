# ============================================================================
# top.mk    Tile views, macros and back-end stages of the top
# ============================================================================

ifeq ($(LEVEL),srf_top)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------

# The top is laid out against the tile's own views, written by the tile's
# flow from its routed database and extracted parasitics, one corner a
# session, and merged with the tile's GDS.
TILE_BUILD_DIR := $(dir $(BUILD_DIR))srf_tile
TILE_VIEWS     := $(TILE_BUILD_DIR)/views
TILE_LEF       := $(TILE_VIEWS)/srf_tile.lef
TILE_GDS       := $(TILE_BUILD_DIR)/7_vt.gds

# The views count among the settings of every layout stage, so that a new
# tile view runs the top again from its floorplan on.
SETTINGS += $(TILE_LEF) $(TILE_VIEWS)/srf_tile_SS.lib $(TILE_VIEWS)/srf_tile_FF.lib

# ----------------------------------------------------------------------------
# Macros of the top
# ----------------------------------------------------------------------------

# The SRAM has a typical view only, which serves both corners. Macro views
# come after the cells, whose first file sets the units.
SRAM_LIB := $(LIB_DIR)/fakeram_256x128.lib
SRAM_LEF := $(LEF_DIR)/fakeram_256x128.lef

SLOW_LIBS += $(SRAM_LIB)
FAST_LIBS += $(SRAM_LIB)
LEFS      += $(SRAM_LEF)

# Synthesis sees the tile as its RTL's ports; layout reads its views.
LAYOUT_SLOW_LIBS := $(SLOW_LIBS) $(TILE_VIEWS)/srf_tile_SS.lib
LAYOUT_FAST_LIBS := $(FAST_LIBS) $(TILE_VIEWS)/srf_tile_FF.lib
LAYOUT_LEFS      := $(LEFS) $(TILE_LEF)

# Private, so that synthesis, a prerequisite of every layout stage, keeps
# its own list.
LAYOUT_TARGETS := floorplan pdn scan gplace place pictures check-floorplan \
                  cts groute route finish extract eco vt gds routed-picture
$(LAYOUT_TARGETS): private export SLOW_LIBS := $(LAYOUT_SLOW_LIBS)
$(LAYOUT_TARGETS): private export FAST_LIBS := $(LAYOUT_FAST_LIBS)
$(LAYOUT_TARGETS): private export LEFS := $(LAYOUT_LEFS)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The top's tree takes the SRAMs' clock pins off the tree builder and hangs
# them on the register tree, so its stage runs the top's own script.
CTS_SCRIPT := flow/srf_top/cts.tcl

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The tile's routed GDS joins the cells' layouts. The kit gives the SRAM no
# layout, so its cell stays empty and is judged as a black box.
CELL_GDS += $(TILE_GDS)
export GDS_ALLOW_EMPTY := fakeram_256x128

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: routed-picture

routed-picture: $(FINAL_TARGET)
	$(call stage,routed_picture,$(BUILD_DIR)/$(FINAL).def flow/srf_top/picture.tcl flow/picture_spares.tcl scripts/mark_spares.py,{ PICTURE_STAGE=$(FINAL) QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/srf_top/picture.tcl && $(call mark_spares,$(BUILD_DIR)/pictures/srf_top_routed); })

endif
