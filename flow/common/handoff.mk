# ============================================================================
# handoff.mk    Hand-off views and the whole sign-off of both levels
# ============================================================================

.PHONY: handoff handoff-level handoff-sdc handoff-files top-views integration-tables signoff fault-handoff-sdc \
    fault-view-corner fault-view-resets

# ----------------------------------------------------------------------------
# Make of another level
# ----------------------------------------------------------------------------

# BUILD_DIR is exported, so a make of another level is given its own folder
# beside this level's, or it would build into this one.
# $(1) level
level_make = $(MAKE) LEVEL=$(1) BUILD_DIR=$(dir $(BUILD_DIR))$(1)

# ----------------------------------------------------------------------------
# Libraries of a corner
# ----------------------------------------------------------------------------

# The top is timed with its SRAM's typical view, which serves every corner,
# and the tile's views of the corner.
# $(1) corner
handoff_libs = $(call corner_libs,$(1)) \
    $(if $(filter srf_top,$(LEVEL)),$(SRAM_LIB) $(TILE_VIEWS)/srf_tile_$(1).lib)

# ----------------------------------------------------------------------------
# Views of the top
# ----------------------------------------------------------------------------

# The top's own views also need the timing views of its macros. Each
# corner's timing model goes to a folder of its own, and its view is that
# model with the resets' setup checks measured as their bound counts them.
TOP_MODELS      := $(BUILD_DIR)/views/model
TOP_VIEW_INPUTS := $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(FUNC_SDC) flow/abstract.tcl
TOP_VIEW_COMMON  = VIEW_LEVEL=srf_top VIEW_DIR=$(TOP_MODELS) VIEW_DB=$(BUILD_DIR)/$(FINAL).odb \
    VIEW_SPEF=$(BUILD_DIR)/$(FINAL).spef VIEW_SDC=$(FUNC_SDC)

# $(1) corner
view_resets_inputs = $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(call handoff_libs,$(1)) \
    $(TOP_MODELS)/srf_top_$(1).lib $(TOP_MODELS)/srf_top_$(1).sdc flow/view_resets.tcl
view_resets_env = RESET_PORTS="$(srf_top_RESETS)" VIEW_CORNER=$(1) VIEW_LIBS="$(call handoff_libs,$(1))" \
    VIEW_DB=$(BUILD_DIR)/$(FINAL).odb VIEW_SPEF=$(BUILD_DIR)/$(FINAL).spef VIEW_SDC=$(TOP_MODELS)/srf_top_$(1).sdc \
    VIEW_MODEL=$(TOP_MODELS)/srf_top_$(1).lib VIEW_LIB=$(BUILD_DIR)/views/srf_top_$(1).lib

top-views: $(FINAL_TARGET)
	$(call stage,views_ss,$(TOP_VIEW_INPUTS) $(TILE_VIEWS)/srf_tile_SS.lib,$(TOP_VIEW_COMMON) VIEW_CORNER=SS VIEW_LIBS="$(call handoff_libs,SS)" VIEW_LEF=$(BUILD_DIR)/views/srf_top.lef $(LAYOUT) flow/abstract.tcl)
	$(call stage,views_tt,$(TOP_VIEW_INPUTS) $(TILE_VIEWS)/srf_tile_TT.lib,$(TOP_VIEW_COMMON) VIEW_CORNER=TT VIEW_LIBS="$(call handoff_libs,TT)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)
	$(call stage,views_ff,$(TOP_VIEW_INPUTS) $(TILE_VIEWS)/srf_tile_FF.lib,$(TOP_VIEW_COMMON) VIEW_CORNER=FF VIEW_LIBS="$(call handoff_libs,FF)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)
	$(call stage,view_resets_ss,$(call view_resets_inputs,SS),$(call view_resets_env,SS) $(LAYOUT) flow/view_resets.tcl)
	$(call stage,view_resets_tt,$(call view_resets_inputs,TT),$(call view_resets_env,TT) $(LAYOUT) flow/view_resets.tcl)
	$(call stage,view_resets_ff,$(call view_resets_inputs,FF),$(call view_resets_env,FF) $(LAYOUT) flow/view_resets.tcl)

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# The design's constraints count the port budgets from the mean clock
# arrival, which they ask of sign-off's procedures. The hand-off SDC of each
# mode and corner holds that arrival as numbers, measured on the final
# database and its parasitics.
HANDOFF_WORK := $(BUILD_DIR)/handoff

# $(1) corner
handoff_sdc_inputs = $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(call handoff_libs,$(1)) \
    flow/handoff_timing.tcl flow/handoff_sdc.tcl /opt/signoff/sdc.tcl

# $(1) mode, $(2) corner
handoff_sdc_env = HANDOFF_DESIGN_SDC=constraints/$(LEVEL).$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
    HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_WORK=$(HANDOFF_WORK)/$(2) \
    HANDOFF_DB=$(BUILD_DIR)/$(FINAL).odb HANDOFF_SPEF=$(BUILD_DIR)/$(FINAL).spef \
    HANDOFF_SDC=$(HANDOFF_WORK)/$(LEVEL).$(1).$(2).sdc HANDOFF_CLOCKS=$(HANDOFF_WORK)/clocks.$(1).$(2).tsv

# The check times the final database at SS with the design's SDC and with
# the stand-alone one; every port's worst setup and hold slack must agree
# within 1 ps. The same holds at TT and FF (handoff_check_at).
PORT_SLACK_INPUTS = $(call handoff_sdc_inputs,SS) flow/port_slack.tcl scripts/compare_port_slack.py

# $(1) SDC, $(2) slack list
port_slack = PORT_LIBS="$(call handoff_libs,SS)" PORT_WORK=$(HANDOFF_WORK)/SS \
    PORT_DB=$(BUILD_DIR)/$(FINAL).odb PORT_SPEF=$(BUILD_DIR)/$(FINAL).spef \
    PORT_SDC=$(1) PORT_SLACK=$(2) $(LAYOUT) flow/port_slack.tcl

# $(1) mode
handoff_check = { $(call port_slack,constraints/$(LEVEL).$(1).sdc,$(HANDOFF_WORK)/slack.$(1).design.tsv) \
    && $(call port_slack,$(HANDOFF_WORK)/$(LEVEL).$(1).SS.sdc,$(HANDOFF_WORK)/slack.$(1).alone.tsv) \
    && python3 scripts/compare_port_slack.py --label "$(LEVEL) $(1) SS" \
        --reference $(HANDOFF_WORK)/slack.$(1).design.tsv --candidate $(HANDOFF_WORK)/slack.$(1).alone.tsv; }

# The same at TT and FF, where the stand-alone SDC holds the arrivals that
# the final database gives at that corner; FF is the corner of hold.
# $(1) mode, $(2) corner
handoff_check_at = { $(call port_slack_at,$(2),constraints/$(LEVEL).$(1).sdc,$(HANDOFF_WORK)/slack.$(1).design.$(2).tsv) \
    && $(call port_slack_at,$(2),$(HANDOFF_WORK)/$(LEVEL).$(1).$(2).sdc,$(HANDOFF_WORK)/slack.$(1).alone.$(2).tsv) \
    && python3 scripts/compare_port_slack.py --label "$(LEVEL) $(1) $(2)" \
        --reference $(HANDOFF_WORK)/slack.$(1).design.$(2).tsv --candidate $(HANDOFF_WORK)/slack.$(1).alone.$(2).tsv; }

# $(1) mode, $(2) corner
handoff_check_inputs = $(call handoff_sdc_inputs,$(2)) flow/port_slack.tcl scripts/compare_port_slack.py \
    $(HANDOFF_WORK)/$(LEVEL).$(1).$(2).sdc constraints/$(LEVEL).$(1).sdc

# ----------------------------------------------------------------------------
# Timing view against full timing
# ----------------------------------------------------------------------------

# The level's view of a corner in place of its layout, the full layout and
# the wrapped view timed at that corner with the same stand-alone
# constraints, and the difference of the port slacks by interface, at each
# corner of the hand-off. SS judges setup and FF hold, where a view that
# carried another corner's delays would hide misses at the level above;
# TT is the corner of the power figures. No data port may read more
# than VIEW_TOLERANCE better in the view than in full: half of the 5 ps
# floor that the ECO and Vt stages keep (specification, section 13.7).
VIEW_TOLERANCE := 2.5

# $(1) corner, $(2) SDC of the corner, $(3) slack list
port_slack_at = PORT_LIBS="$(call handoff_libs,$(1))" PORT_WORK=$(HANDOFF_WORK)/$(1) \
    PORT_DB=$(BUILD_DIR)/$(FINAL).odb PORT_SPEF=$(BUILD_DIR)/$(FINAL).spef \
    PORT_SDC=$(2) PORT_SLACK=$(3) $(LAYOUT) flow/port_slack.tcl

# $(1) corner, $(2) the level's view of that corner, $(3) slack list if not
# the hand-off's
view_slack = PORT_NETLIST=$(HANDOFF_WORK)/$(LEVEL)_view.v PORT_TOP=$(LEVEL)_view \
    PORT_SDC=$(HANDOFF_WORK)/$(LEVEL).func.$(1).sdc PORT_SLACK=$(or $(3),$(HANDOFF_WORK)/slack.func.view.$(1).tsv) \
    PORT_LIBS="$(call handoff_libs,$(1)) $(2)" PORT_WORK=$(HANDOFF_WORK)/$(1) \
    $(LAYOUT) flow/port_slack.tcl

# $(1) corner, $(2) output table, $(3) slack list of the view if not the
# hand-off's
view_table = python3 scripts/liberty_vs_timing.py table --level $(LEVEL) --corner $(1) \
    --tolerance $(VIEW_TOLERANCE) --full $(HANDOFF_WORK)/slack.func.full.$(1).tsv \
    --view $(or $(3),$(HANDOFF_WORK)/slack.func.view.$(1).tsv) --output $(2)

# $(1) corner
view_check = { python3 scripts/liberty_vs_timing.py wrapper --netlist $(BUILD_DIR)/$(FINAL).v --top $(LEVEL) \
        --output $(HANDOFF_WORK)/$(LEVEL)_view.v \
    && $(call port_slack_at,$(1),$(HANDOFF_WORK)/$(LEVEL).func.$(1).sdc,$(HANDOFF_WORK)/slack.func.full.$(1).tsv) \
    && $(call view_slack,$(1),$(BUILD_DIR)/views/$(LEVEL)_$(1).lib) \
    && $(call view_table,$(1),$(HANDOFF_WORK)/liberty_vs_timing.$(1).rst); }

# $(1) corner
view_check_inputs = $(call handoff_sdc_inputs,$(1)) flow/port_slack.tcl $(BUILD_DIR)/$(FINAL).v \
    $(BUILD_DIR)/views/$(LEVEL)_$(1).lib $(HANDOFF_WORK)/$(LEVEL).func.$(1).sdc scripts/liberty_vs_timing.py

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= $(dir $(BUILD_DIR))handoff/$(LEVEL)
HANDOFF_CORNERS := SS TT FF

# GDS, LEF, Liberty by corner, netlists, parasitics by corner and
# constraints by mode and corner
handoff-level: gds $(if $(filter srf_top,$(LEVEL)),top-views,block-views)
	$(MAKE) LEVEL=$(LEVEL) BUILD_DIR=$(BUILD_DIR) handoff-files

# The stand-alone SDC of each mode and corner; reads only the final files of
# the level, so it builds no layout. The flat timing of the top takes the
# top's.
handoff-sdc:
	$(call stage,handoff_sdc_func_ss,$(call handoff_sdc_inputs,SS) constraints/$(LEVEL).func.sdc,$(call handoff_sdc_env,func,SS) $(LAYOUT) flow/handoff_sdc.tcl)
	$(call stage,handoff_sdc_func_tt,$(call handoff_sdc_inputs,TT) constraints/$(LEVEL).func.sdc,$(call handoff_sdc_env,func,TT) $(LAYOUT) flow/handoff_sdc.tcl)
	$(call stage,handoff_sdc_func_ff,$(call handoff_sdc_inputs,FF) constraints/$(LEVEL).func.sdc,$(call handoff_sdc_env,func,FF) $(LAYOUT) flow/handoff_sdc.tcl)
	$(call stage,handoff_sdc_shift_ss,$(call handoff_sdc_inputs,SS) constraints/$(LEVEL).shift.sdc,$(call handoff_sdc_env,shift,SS) $(LAYOUT) flow/handoff_sdc.tcl)
	$(call stage,handoff_sdc_shift_tt,$(call handoff_sdc_inputs,TT) constraints/$(LEVEL).shift.sdc,$(call handoff_sdc_env,shift,TT) $(LAYOUT) flow/handoff_sdc.tcl)
	$(call stage,handoff_sdc_shift_ff,$(call handoff_sdc_inputs,FF) constraints/$(LEVEL).shift.sdc,$(call handoff_sdc_env,shift,FF) $(LAYOUT) flow/handoff_sdc.tcl)

# Reads only the final files of the level, so it builds no layout.
handoff-files: handoff-sdc
	$(call stage,handoff_netlist,$(BUILD_DIR)/$(FINAL).odb flow/handoff_netlist.tcl,NETLIST_DB=$(BUILD_DIR)/$(FINAL).odb NETLIST_OUT=$(HANDOFF_WORK)/$(LEVEL).v $(LAYOUT) flow/handoff_netlist.tcl)
	$(call stage,handoff_check_func,$(PORT_SLACK_INPUTS) $(HANDOFF_WORK)/$(LEVEL).func.SS.sdc constraints/$(LEVEL).func.sdc,$(call handoff_check,func))
	$(call stage,handoff_check_shift,$(PORT_SLACK_INPUTS) $(HANDOFF_WORK)/$(LEVEL).shift.SS.sdc constraints/$(LEVEL).shift.sdc,$(call handoff_check,shift))
	$(call stage,handoff_check_func_tt,$(call handoff_check_inputs,func,TT),$(call handoff_check_at,func,TT))
	$(call stage,handoff_check_func_ff,$(call handoff_check_inputs,func,FF),$(call handoff_check_at,func,FF))
	$(call stage,handoff_check_shift_tt,$(call handoff_check_inputs,shift,TT),$(call handoff_check_at,shift,TT))
	$(call stage,handoff_check_shift_ff,$(call handoff_check_inputs,shift,FF),$(call handoff_check_at,shift,FF))
	@grep -h '^PASS' $(foreach step,func shift func_tt func_ff shift_tt shift_ff,$(LOGS)/handoff_check_$(step).log)
	$(call stage,handoff_view_check_ss,$(call view_check_inputs,SS),$(call view_check,SS))
	$(call stage,handoff_view_check_tt,$(call view_check_inputs,TT),$(call view_check,TT))
	$(call stage,handoff_view_check_ff,$(call view_check_inputs,FF),$(call view_check,FF))
	@grep -h '^PASS' $(LOGS)/handoff_view_check_ss.log $(LOGS)/handoff_view_check_tt.log $(LOGS)/handoff_view_check_ff.log
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD_DIR)/$(FINAL).gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(BUILD_DIR)/views/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/views/$(LEVEL)_$(corner).lib) $(HANDOFF_DIR)/
	cp $(HANDOFF_WORK)/$(LEVEL).v $(HANDOFF_DIR)/$(LEVEL).v
	cp $(BUILD_DIR)/$(FINAL).v $(HANDOFF_DIR)/$(LEVEL).physical.v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(BUILD_DIR)/$(FINAL).spef $(HANDOFF_DIR)/$(LEVEL).$(corner).spef &&) true
	cp $(HANDOFF_WORK)/$(LEVEL).*.*.sdc $(HANDOFF_DIR)/
	cat $(HANDOFF_WORK)/clocks.func.SS.tsv > $(HANDOFF_DIR)/$(LEVEL).clocks.tsv
	$(foreach step,func.TT func.FF shift.SS shift.TT shift.FF,tail -n +2 $(HANDOFF_WORK)/clocks.$(step).tsv >> $(HANDOFF_DIR)/$(LEVEL).clocks.tsv &&) true

# Both levels as signed off: the tile as built, and the top as built or,
# where a release carries an ECO (signoff/srf_top_eco.toml), after it
ECO_RELEASE := $(wildcard signoff/srf_top_eco.toml)

handoff:
	$(call level_make,srf_tile) handoff-level
ifeq ($(ECO_RELEASE),)
	$(call level_make,srf_top) handoff-level
else
	$(call level_make,srf_top) vt
	$(eco_make) handoff-level
endif

# The figure tables of the integration notes, from the final build, its
# hand-off files and both levels' sign-off reports
integration-tables:
	python3 scripts/integration_tables.py --build $(dir $(BUILD_DIR)) --signoff $(dir $(BUILD_DIR))signoff \
	    --handoff $(dir $(BUILD_DIR))handoff --output doc/integration_tables.rst \
	    $(if $(ECO_RELEASE),--top-folder srf_top_eco --top-stage 8_eco --top-run srf_top_eco,--top-folder srf_top --top-stage 7_vt --top-run srf_top)

# The hand-off faults of both levels as delivered: the tile, and the top's
# folder that make handoff gathers (the ECO'd top where the release has an
# ECO)
.PHONY: fault-handoff
HANDOFF_FAULTS := fault-handoff-sdc fault-view-corner fault-view-resets

fault-handoff:
	$(call level_make,srf_tile) $(HANDOFF_FAULTS)
ifeq ($(ECO_RELEASE),)
	$(call level_make,srf_top) $(HANDOFF_FAULTS)
else
	$(eco_make) $(HANDOFF_FAULTS)
endif

# The check must fail on a stand-alone SDC whose first input budget is
# 10 ps larger than the design's: at SS on the -max budget (setup), and at
# FF on the -min budget (hold). The design's own slack lists, which make
# handoff writes, must be there first, so that the fault cannot pass on a
# missing reference.
fault-handoff-sdc:
	@mkdir -p $(CHECK_DIR)/faults
	@for file in $(HANDOFF_WORK)/slack.func.design.tsv $(HANDOFF_WORK)/slack.func.design.FF.tsv; do \
	    test -r $$file || { echo "fault handoff-sdc: no reference $$file; run make handoff first"; exit 1; }; \
	done
	awk '!done && /^set_input_delay / { for (i = 1; i < NF; i++) if ($$i == "-max") { $$(i + 1) += 10; done = 1; break } } { print }' \
	    $(HANDOFF_WORK)/$(LEVEL).func.SS.sdc > $(CHECK_DIR)/faults/$(LEVEL).func.SS.sdc
	$(call expect_fail,handoff-sdc,{ $(call port_slack,$(CHECK_DIR)/faults/$(LEVEL).func.SS.sdc,$(CHECK_DIR)/faults/slack.func.altered.tsv) \
	    && python3 scripts/compare_port_slack.py --label "$(LEVEL) func SS altered" \
	        --reference $(HANDOFF_WORK)/slack.func.design.tsv --candidate $(CHECK_DIR)/faults/slack.func.altered.tsv; })
	awk '!done && /^set_input_delay / { for (i = 1; i < NF; i++) if ($$i == "-min") { $$(i + 1) += 10; done = 1; break } } { print }' \
	    $(HANDOFF_WORK)/$(LEVEL).func.FF.sdc > $(CHECK_DIR)/faults/$(LEVEL).func.FF.sdc
	! cmp -s $(CHECK_DIR)/faults/$(LEVEL).func.FF.sdc $(HANDOFF_WORK)/$(LEVEL).func.FF.sdc
	$(call expect_fail,handoff-sdc-ff,{ $(call port_slack_at,FF,$(CHECK_DIR)/faults/$(LEVEL).func.FF.sdc,$(CHECK_DIR)/faults/slack.func.altered.FF.tsv) \
	    && python3 scripts/compare_port_slack.py --label "$(LEVEL) func FF altered" \
	        --reference $(HANDOFF_WORK)/slack.func.design.FF.tsv --candidate $(CHECK_DIR)/faults/slack.func.altered.FF.tsv; })

# The view check must fail at FF on the level's SS view, a fast view that
# carries the slow corner's delays, as one written with both corners loaded
# would.
fault-view-corner:
	$(call expect_fail,view-corner,{ $(call view_slack,FF,$(BUILD_DIR)/views/$(LEVEL)_SS.lib) \
	    && $(call view_table,FF,$(CHECK_DIR)/faults/liberty_vs_timing.FF.altered.rst); })

# The view check must fail at SS on a copy of the level's SS view whose
# reset checks are all 10 ps smaller, so that each reset reads 10 ps better
# than in full timing.
VIEW_RESETS_FAULT = $(CHECK_DIR)/faults/view_resets/$(LEVEL)_SS.lib

fault-view-resets:
	@mkdir -p $(dir $(VIEW_RESETS_FAULT))
	awk -v pins="$($(LEVEL)_RESETS)" \
	    'BEGIN { count = split(pins, names, " "); for (k = 1; k <= count; k++) resets["pin(\"" names[k] "\")"] = 1 } \
	     /^ *(pin|bus|bundle)\(/ { inside = ($$1 in resets) } \
	     inside && match($$0, /"[-0-9.,]+"/) { \
	         count = split(substr($$0, RSTART + 1, RLENGTH - 2), values, ","); text = ""; \
	         for (k = 1; k <= count; k++) text = text (k > 1 ? "," : "") sprintf("%.2f", values[k] - 10); \
	         $$0 = substr($$0, 1, RSTART) text substr($$0, RSTART + RLENGTH - 1) } \
	     { print }' \
	    $(BUILD_DIR)/views/$(LEVEL)_SS.lib > $(VIEW_RESETS_FAULT)
	! cmp -s $(VIEW_RESETS_FAULT) $(BUILD_DIR)/views/$(LEVEL)_SS.lib
	$(call expect_fail,view-resets,{ $(call view_slack,SS,$(VIEW_RESETS_FAULT),$(dir $(VIEW_RESETS_FAULT))slack.func.view.SS.tsv) \
	    && $(call view_table,SS,$(dir $(VIEW_RESETS_FAULT))liberty_vs_timing.SS.rst,$(dir $(VIEW_RESETS_FAULT))slack.func.view.SS.tsv); })
	$(foreach pin,$($(LEVEL)_RESETS),grep -q '^  $(pin) setup' $(CHECK_DIR)/faults/view-resets.log &&) true

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Both levels from their RTL to GDS, the tile first since the top is laid out
# against its views, each signed off whole, then a release's ECO on the top's
# database, signed off by its own configuration, then the project's own
# checks. SIGNOFF_FLAGS = --release adds the release bars to every run.
SIGNOFF_FLAGS ?=

signoff:
	$(call level_make,srf_tile) gds block-views
	signoff run signoff/srf_tile.toml $(SIGNOFF_FLAGS)
	$(call level_make,srf_top) gds
	signoff run signoff/srf_top.toml $(SIGNOFF_FLAGS)
ifneq ($(ECO_RELEASE),)
	$(eco_make) gds
	signoff run signoff/srf_top_eco.toml $(SIGNOFF_FLAGS)
endif
	$(MAKE) -k checks
