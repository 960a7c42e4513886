# ============================================================================
# vt.mk    Vt recovery stage of a level
# ============================================================================

.PHONY: vt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

VT_SETTINGS := $(wildcard flow/$(LEVEL)/vt.tcl)

# The Vt settings are read by this stage alone, so the stamps of the stages
# before it leave them out and stay valid.
SETTINGS       := $(filter-out $(VT_SETTINGS),$(SETTINGS))
BACKEND_INPUTS := $(filter-out $(VT_SETTINGS),$(BACKEND_INPUTS))

VT_INPUTS = $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(FUNC_SDC) $(SETTINGS) $(VT_SETTINGS) \
    flow/common.tcl flow/checks.tcl flow/backend.tcl flow/7_vt.tcl

# The layout's libraries of each corner (the top's include its macros and
# the tile's views). The typical corner's files are the slow corner's with
# SS in their names read as TT.
VT_SLOW_LIBS    = $(or $(LAYOUT_SLOW_LIBS),$(SLOW_LIBS))
VT_FAST_LIBS    = $(or $(LAYOUT_FAST_LIBS),$(FAST_LIBS))
VT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(subst _SS.lib,_TT.lib,$(VT_SLOW_LIBS)))

VT_ENV = SLOW_LIBS="$(VT_SLOW_LIBS)" FAST_LIBS="$(VT_FAST_LIBS)" TYPICAL_LIBS="$(VT_TYPICAL_LIBS)"

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Swaps by slack, new fillers, database, DEF, netlist, parasitics and the
# figures before and after in reports/vt/vt.rpt. This is the last stage of
# the layout: GDS, views, sign-off and hand-off read its files.
vt: extract
	$(call stage,7_vt,$(VT_INPUTS),$(VT_ENV) $(LAYOUT) flow/7_vt.tcl)
