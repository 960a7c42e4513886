# ============================================================================
# top_eco.mk    Functional ECO of the top on the released database
# ============================================================================

.PHONY: eco-change eco-sources eco-layout top-eco top-eco-signoff top-eco-handoff checks-eco \
    check-eco-change fault-eco-change

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

# The frozen top stays in its own folder. The ECO builds beside it: the
# patched sources, their synthesis, the changed layout, its GDS and views.
# An ECO brings its patches (eco/*.patch), its change script, its design
# description (designs/srf_top_eco.json) and its sign-off configuration
# (signoff/srf_top_eco.toml). A release without an ECO has none of them,
# and the ECO stage stops at once.
ECO_DIR     := $(dir $(BUILD_DIR))srf_top_eco
FROZEN_TOP  := $(dir $(BUILD_DIR))srf_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CHANGE  ?= flow/eco/change.tcl

# Make of the ECO's folder, with the patched design description and the ECO
# stage as the last stage of the layout
eco_make = $(MAKE) LEVEL=srf_top DESIGN=srf_top_eco BUILD_DIR=$(ECO_DIR) FINAL=8_eco FINAL_TARGET=eco-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released. The patches apply, in name order, to a copy
# of both in the ECO's folder.
ECO_SOURCES_COMMAND = { rm -rf $(BUILD_DIR)/src && mkdir -p $(BUILD_DIR)/src && cp -r rtl tb $(BUILD_DIR)/src/ \
    $(foreach patch,$(ECO_PATCHES),&& patch -p1 -d $(BUILD_DIR)/src --no-backup-if-mismatch -i $(CURDIR)/$(patch)); }

eco-sources:
	$(call stage,0_sources,$(sort $(shell find rtl tb -type f)) $(ECO_PATCHES),$(ECO_SOURCES_COMMAND))

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# The released top database, after the Vt stage, with its parasitics
FROZEN_FILES = $(foreach suffix,odb def v sdc spef,$(FROZEN_TOP)/7_vt.$(suffix))

CHANGE_INPUTS = $(FROZEN_FILES) $(BUILD_DIR)/1_synth.v $(FUNC_SDC) $(SETTINGS) $(LEFS) \
    $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/common.tcl flow/checks.tcl \
    flow/backend.tcl flow/routed.tcl flow/extract.tcl flow/correlate.tcl $(ECO_CHANGE) flow/8_eco.tcl \
    flow/8_eco_route.tcl flow/8_eco_finish.tcl scripts/eco_splice.py

# The new cells of the change on the placed and routed top: database, DEF,
# netlists, parasitics and the ECO's figures (reports/eco_change/eco.rpt)
# The stage reads the top's layout libraries and LEFs, the tile's views
# among them, as the top's layout stages do.
eco-layout: private export SLOW_LIBS = $(LAYOUT_SLOW_LIBS)
eco-layout: private export FAST_LIBS = $(LAYOUT_FAST_LIBS)
eco-layout: private export LEFS = $(LAYOUT_LEFS)
eco-layout: eco-change eco-sources synth
	$(call stage,8_eco,$(CHANGE_INPUTS),{ export ECO_START=$(FROZEN_TOP)/7_vt ECO_CHANGE=$(ECO_CHANGE) $(ROUTED_TIMING) $(VT_ENV); \
	    $(LAYOUT) flow/8_eco.tcl && $(LAYOUT) flow/8_eco_route.tcl && \
	    python3 scripts/eco_splice.py --patched $(BUILD_DIR)/8_eco_patched.def --routed $(BUILD_DIR)/8_eco_routed.def \
	        --nets $(BUILD_DIR)/reports/eco_change/touched.txt --again $(BUILD_DIR)/reports/eco_change/routed_again.txt \
	        --routed-again $(BUILD_DIR)/8_eco_routed_again.def --out $(BUILD_DIR)/8_eco_spliced.def && \
	    $(LAYOUT) flow/8_eco_finish.tcl; })

eco-change:
	@test -f $(ECO_CHANGE) && test -f designs/srf_top_eco.json || \
	    { echo "eco: no change to apply ($(ECO_CHANGE), designs/srf_top_eco.json)"; exit 1; }

# ----------------------------------------------------------------------------
# From the frozen levels to the ECO's sign-off
# ----------------------------------------------------------------------------

# The released top, then the ECO on its database and the GDS with the tile
# merged
top-eco:
	$(call level_make,srf_top) vt
	$(eco_make) gds

top-eco-signoff: top-eco
	signoff run signoff/srf_top_eco.toml

# The region of the change: the routed nets and the spares used over the
# layout (runs/pictures)
.PHONY: eco-picture
ECO_PICTURE_INPUTS = $(ECO_DIR)/8_eco.def $(ECO_DIR)/reports/eco_change/touched.txt \
    $(ECO_DIR)/reports/eco_change/spares_used.txt flow/eco/picture.tcl

eco-picture:
	$(eco_make) -o eco-layout eco-picture-level

eco-picture-level: private export LEFS = $(LAYOUT_LEFS)
eco-picture-level:
	$(call stage,eco_picture,$(ECO_PICTURE_INPUTS),{ PICTURE_STAGE=8_eco ECO_PICTURE_NETS=$(BUILD_DIR)/reports/eco_change/touched.txt \
	    ECO_PICTURE_SPARES=$(BUILD_DIR)/reports/eco_change/spares_used.txt QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init flow/eco/picture.tcl; })

# The ECO'd top's hand-off files beside the tile's
top-eco-handoff: top-eco
	$(eco_make) handoff-level

# ----------------------------------------------------------------------------
# Own checks on the ECO'd top
# ----------------------------------------------------------------------------

# The top's checks with the ECO's netlist, patched design, sign-off run and
# placed DEF; the tile's stay as they are.
ECO_CHECK_VARS = TOP_DIR=$(ECO_DIR) TOP_RUN=srf_top_eco TOP_DESIGN=designs/srf_top_eco.json \
    FLOORPLAN_STAGE=8_eco CHECK_DIR=$(dir $(BUILD_DIR))checks/eco

ECO_CHECK_VARS += SPARES_STAGE=8_eco SPARES_USED=$(ECO_DIR)/reports/eco_change/spares_used.txt

ECO_CHECKS := check-scan-top check-scan-enable-top check-reset check-four-state-top check-vt-top check-ir check-latency \
    check-flat-timing check-floorplan-top check-spares-top check-eco-change

checks-eco:
	$(MAKE) -k $(ECO_CHECK_VARS) $(ECO_CHECKS)

# ----------------------------------------------------------------------------
# Paths of the change, one corner a session
# ----------------------------------------------------------------------------

# The ECO stage times the change's paths with both corners in one session;
# this check times every path through the change's pins at SS alone and at
# FF alone, in the functional mode and in scan shift with sign-off's
# constraints, against the stage's floors (the top's Vt margins). $(1)
# mode, $(2) corner, $(3) folder of the layout, $(4) constraints, $(5) work
# folder
ECO_CHANGE_PINS := $(ECO_DIR)/reports/eco_change/change_pins.txt
eco_change_step = ECO_TIMING_LEVEL=srf_top ECO_TIMING_MODE=$(1) ECO_TIMING_CORNER=$(2) \
    ECO_TIMING_DB=$(3)/$(notdir $(call latest_stage,$(3))).odb ECO_TIMING_SPEF=$(3)/$(notdir $(call latest_stage,$(3))).spef \
    ECO_TIMING_SDC="$(4)" ECO_TIMING_LIBS="$(call vt_libs,$(2),srf_top)" ECO_TIMING_PINS=$(ECO_CHANGE_PINS) \
    ECO_TIMING_WORK=$(5) THREADS=4 $(LAYOUT) scripts/eco_change_timing.tcl

ECO_CHANGE_CHECK_DIR := $(dir $(BUILD_DIR))checks/eco/change

check-eco-change:
	$(call eco_change_step,func,SS,$(ECO_DIR),constraints/srf_top.func.sdc,$(ECO_CHANGE_CHECK_DIR))
	$(call eco_change_step,func,FF,$(ECO_DIR),constraints/srf_top.func.sdc,$(ECO_CHANGE_CHECK_DIR))
	$(call eco_change_step,shift,SS,$(ECO_DIR),constraints/srf_top.shift.sdc,$(ECO_CHANGE_CHECK_DIR))
	$(call eco_change_step,shift,FF,$(ECO_DIR),constraints/srf_top.shift.sdc,$(ECO_CHANGE_CHECK_DIR))

# Bad inputs: release 1.7's top, on which the spares that the change uses
# drive nothing, so that their pins have no path; and the ECO'd top with a
# hold uncertainty that takes its change's hold at FF under the floor.
ECO_CHANGE_FAULT_DIR := $(dir $(BUILD_DIR))checks/faults/eco_change

fault-eco-change:
	$(call expect_fail,eco-change-unwired,$(call eco_change_step,func,FF,$(FROZEN_TOP),constraints/srf_top.func.sdc,$(ECO_CHANGE_FAULT_DIR)/unwired))
	$(call expect_fail,eco-change-hold,$(call eco_change_step,func,FF,$(ECO_DIR),constraints/srf_top.func.sdc tests/faults/eco_change_hold.sdc,$(ECO_CHANGE_FAULT_DIR)/hold))
