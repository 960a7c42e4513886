# ============================================================================
# vt.mk    ECO and Vt recovery stages of a level, on the routed database
# ============================================================================

.PHONY: eco vt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

VT_SETTINGS := $(wildcard flow/$(LEVEL)/vt.tcl)

# The Vt settings are read by these two stages alone (the ECO repairs to the
# Vt stage's margins), so the stamps of the stages before them leave them
# out and stay valid.
SETTINGS       := $(filter-out $(VT_SETTINGS),$(SETTINGS))
BACKEND_INPUTS := $(filter-out $(VT_SETTINGS),$(BACKEND_INPUTS))

# The level's other constraint files, since its Vt settings may name its
# shift constraints (shift_hold_sdc), whose hold at FF both stages time
SHIFT_HOLD_SDC := $(filter-out $(FUNC_SDC),$(wildcard constraints/$(LEVEL).*.sdc))

ECO_INPUTS = $(foreach suffix,odb def v sdc spef,$(BUILD_DIR)/6_final.$(suffix)) $(FUNC_SDC) $(SETTINGS) \
    $(VT_SETTINGS) $(SHIFT_HOLD_SDC) $(LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules \
    flow/common.tcl flow/checks.tcl flow/backend.tcl flow/routed.tcl flow/extract.tcl flow/correlate.tcl \
    flow/handoff_timing.tcl flow/6_6_eco.tcl

VT_INPUTS = $(BUILD_DIR)/6_6_eco.odb $(BUILD_DIR)/6_6_eco.spef $(FUNC_SDC) $(SHIFT_HOLD_SDC) $(SETTINGS) \
    $(VT_SETTINGS) flow/common.tcl flow/checks.tcl flow/backend.tcl flow/routed.tcl flow/correlate.tcl \
    flow/handoff_timing.tcl flow/7_vt.tcl

# The layout's libraries of each corner (the top's include its macros and
# the tile's views). The typical corner's files are the slow corner's with
# SS in their names read as TT.
VT_SLOW_LIBS    = $(or $(LAYOUT_SLOW_LIBS),$(SLOW_LIBS))
VT_FAST_LIBS    = $(or $(LAYOUT_FAST_LIBS),$(FAST_LIBS))
VT_TYPICAL_LIBS = $(subst _SS_,_TT_,$(subst _SS.lib,_TT.lib,$(VT_SLOW_LIBS)))

VT_ENV = SLOW_LIBS="$(VT_SLOW_LIBS)" FAST_LIBS="$(VT_FAST_LIBS)" TYPICAL_LIBS="$(VT_TYPICAL_LIBS)"

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Repair of the endpoints under the Vt stage's floors and of the pins over a
# limit, on the routed database and the parasitics that sign-off extracts;
# the routed files pass unchanged where there is none (reports/eco/eco.rpt).
# ECO_SETUP_FLOOR and ECO_HOLD_FLOOR (ps) raise the floors for a trial.
ECO_FLOORS = ECO_SETUP_FLOOR=$(ECO_SETUP_FLOOR) ECO_HOLD_FLOOR=$(ECO_HOLD_FLOOR)

# Hold at FF is timed one corner a session by the flow's timing script, in a
# session of the layout command of its own.
ROUTED_TIMING = ROUTED_TIMING="$(LAYOUT)"

eco: extract
	$(call stage,6_6_eco,$(ECO_INPUTS),$(ECO_FLOORS) $(ROUTED_TIMING) $(VT_ENV) $(LAYOUT) flow/6_6_eco.tcl)

# Swaps by slack, new fillers, database, DEF, netlist, parasitics and the
# figures before and after in reports/vt/vt.rpt. This is the last stage of
# the layout: GDS, views, sign-off and hand-off read its files.
vt: eco
	$(call stage,7_vt,$(VT_INPUTS),$(ROUTED_TIMING) $(VT_ENV) $(LAYOUT) flow/7_vt.tcl)
