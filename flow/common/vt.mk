# ============================================================================
# vt.mk    Vt recovery stage of a level
# ============================================================================

.PHONY: vt vt-gds

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed database comes from the level's own folder unless VT_SOURCE
# names another, so that a trial can write elsewhere.
VT_SOURCE   ?= $(BUILD_DIR)
VT_SETTINGS := $(wildcard flow/$(LEVEL)/vt.tcl)

# The Vt settings are read by this stage alone, so the stamps of the stages
# before it leave them out and stay valid.
SETTINGS       := $(filter-out $(VT_SETTINGS),$(SETTINGS))
BACKEND_INPUTS := $(filter-out $(VT_SETTINGS),$(BACKEND_INPUTS))

# The sign-off's extraction of each corner (SS.spef, FF.spef, TT.spef),
# taken from the level's last sign-off run when that run read this very DEF
# and extracted it
VT_SIGNOFF_RUN ?= $(dir $(BUILD_DIR))signoff/$(LEVEL)
VT_PARASITICS  ?= $(shell python3 -c 'import hashlib, json, os, sys; run, layout = sys.argv[1:]; \
    inputs = json.load(open(run + "/report.json"))["inputs"]; \
    digest = hashlib.sha256(open(layout, "rb").read()).hexdigest(); \
    found = all(os.path.exists(f"{run}/parasitics/{name}.spef") for name in ("SS", "FF", "TT")); \
    print(run + "/parasitics" if found and digest in inputs.values() else "")' \
    $(VT_SIGNOFF_RUN) $(VT_SOURCE)/6_final.def 2> /dev/null)

VT_INPUTS = $(VT_SOURCE)/6_final.odb $(VT_SOURCE)/6_final.spef $(if $(VT_PARASITICS),$(wildcard $(VT_PARASITICS)/*.spef)) \
    $(FUNC_SDC) $(SETTINGS) $(VT_SETTINGS) flow/common.tcl flow/checks.tcl flow/backend.tcl flow/7_vt.tcl

# The layout's libraries of each corner (the top's include its macros and
# the tile's views). The typical corner's files are the slow corner's with
# SS in their names read as TT.
VT_SLOW_LIBS    = $(or $(LAYOUT_SLOW_LIBS),$(SLOW_LIBS))
VT_FAST_LIBS    = $(or $(LAYOUT_FAST_LIBS),$(FAST_LIBS))
VT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(subst _SS.lib,_TT.lib,$(VT_SLOW_LIBS)))

VT_ENV = VT_SOURCE=$(VT_SOURCE) VT_PARASITICS=$(VT_PARASITICS) SLOW_LIBS="$(VT_SLOW_LIBS)" \
    FAST_LIBS="$(VT_FAST_LIBS)" TYPICAL_LIBS="$(VT_TYPICAL_LIBS)"

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

# Swaps by slack, new fillers, database, DEF, netlist and the figures before
# and after in reports/vt/vt.rpt
vt: $(if $(filter $(VT_SOURCE),$(BUILD_DIR)),finish)
	$(call stage,7_vt,$(VT_INPUTS),$(VT_ENV) $(LAYOUT) flow/7_vt.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The back end's GDS command on the stage's DEF, with its own technology
# file and layout. At the top, the tile's layout is the tile's Vt stage's
# too, so the tile goes through this stage first.
VT_GDS_COMMAND = $(subst 6_final,7_vt,$(GDS_COMMAND))
VT_CELL_GDS    = $(subst 6_final,7_vt,$(CELL_GDS))

# The top's LEFs include the tile's view.
vt-gds: private LEFS = $(or $(LAYOUT_LEFS),$(TECH_LEF) $(CELL_LEFS))

vt-gds: vt
	$(call stage,7_vt_gds,$(BUILD_DIR)/7_vt.def $(VT_CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt,$(VT_GDS_COMMAND))
