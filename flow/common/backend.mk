# ============================================================================
# backend.mk    Clock tree, routing, GDS and views of a level
# ============================================================================

.PHONY: cts groute route finish extract gds block-views

BACKEND_INPUTS := $(FUNC_SDC) $(SETTINGS) flow/common.tcl flow/checks.tcl flow/backend.tcl

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# A level with a tree of its own names its script in its make include.
CTS_SCRIPT ?= flow/6_1_cts.tcl

cts: place
	$(call stage,6_1_cts,$(BUILD_DIR)/5_place.odb $(BACKEND_INPUTS) $(CTS_SCRIPT),$(LAYOUT) $(CTS_SCRIPT))

groute: cts
	$(call stage,6_2_groute,$(BUILD_DIR)/6_1_cts.odb $(BACKEND_INPUTS) flow/6_2_groute.tcl,$(LAYOUT) flow/6_2_groute.tcl)

route: groute
	$(call stage,6_3_droute,$(BUILD_DIR)/6_2_groute.odb $(BACKEND_INPUTS) flow/6_3_droute.tcl,$(LAYOUT) flow/6_3_droute.tcl)

finish: route
	$(call stage,6_4_finish,$(BUILD_DIR)/6_3_droute.odb $(BACKEND_INPUTS) flow/6_4_finish.tcl,$(LAYOUT) flow/6_4_finish.tcl)

# The routed layout's parasitics, by the extraction that sign-off runs
extract: finish
	$(call stage,6_5_extract,$(BUILD_DIR)/6_final.def $(LEFS) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules flow/extract.tcl,EXTRACT_DEF=$(BUILD_DIR)/6_final.def EXTRACT_SPEF=$(BUILD_DIR)/6_final.spef openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The DEF is streamed by KLayout with the flow's layer map and merged with
# the kit's cell layouts. The technology file names the LEFs relative to the
# DEF's folder; with any other base the vias are lost, with warnings only.
# The layout is the Vt stage's, the last of the flow.
GDS_LYT   := $(BUILD_DIR)/$(FINAL).lyt
CELL_GDS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

GDS_COMMAND = { python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(GDS_LYT) \
        --lef-files $(LEFS) --reference-dir $(BUILD_DIR) \
    && klayout -zz -rd design_name=$(LEVEL) -rd tech_file=$(GDS_LYT) -rd layer_map= \
        -rd in_def=$(BUILD_DIR)/$(FINAL).def -rd "in_files=$(CELL_GDS)" -rd seal_file= \
        -rd out_file=$(BUILD_DIR)/$(FINAL).gds -r $(FLOW_HOME)/util/def2stream.py; }

gds: $(FINAL_TARGET)
	$(call stage,gds,$(BUILD_DIR)/$(FINAL).def $(CELL_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt,$(GDS_COMMAND))

# ----------------------------------------------------------------------------
# Views of a hardened level
# ----------------------------------------------------------------------------

# LEF and one Liberty file a corner from the routed database and its
# extracted parasitics, each corner in a session of its own
BLOCK_VIEWS := $(BUILD_DIR)/views
VIEW_INPUTS := $(BUILD_DIR)/$(FINAL).odb $(BUILD_DIR)/$(FINAL).spef $(FUNC_SDC) flow/abstract.tcl
VIEW_COMMON := VIEW_LEVEL=$(LEVEL) VIEW_DIR=$(BLOCK_VIEWS) VIEW_DB=$(BUILD_DIR)/$(FINAL).odb \
    VIEW_SPEF=$(BUILD_DIR)/$(FINAL).spef VIEW_SDC=$(FUNC_SDC)

block-views: vt
	$(call stage,views_ss,$(VIEW_INPUTS),$(VIEW_COMMON) VIEW_CORNER=SS VIEW_LIBS="$(call corner_libs,SS)" VIEW_LEF=$(BLOCK_VIEWS)/$(LEVEL).lef $(LAYOUT) flow/abstract.tcl)
	$(call stage,views_tt,$(VIEW_INPUTS),$(VIEW_COMMON) VIEW_CORNER=TT VIEW_LIBS="$(call corner_libs,TT)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)
	$(call stage,views_ff,$(VIEW_INPUTS),$(VIEW_COMMON) VIEW_CORNER=FF VIEW_LIBS="$(call corner_libs,FF)" VIEW_LEF= $(LAYOUT) flow/abstract.tcl)

# ----------------------------------------------------------------------------
# Extraction correlation
# ----------------------------------------------------------------------------

.PHONY: correlation

# Endpoint slack of the Vt stage's layout under the router's extraction, the
# flow's and the last sign-off run's, and of the layout before the Vt stage
# at global route (the stage's own estimate) and routed, one corner a
# session; then the tables of their
# differences on the worst paths
CORRELATION_DIR     := $(BUILD_DIR)/reports/correlation
CORRELATION_SIGNOFF ?= $(dir $(BUILD_DIR))signoff/$(LEVEL)/parasitics
CORRELATION_LIBS     = $(call corner_libs,$(1)) $(if $(filter srf_top,$(LEVEL)),$(SRAM_LIB) $(TILE_VIEWS)/srf_tile_$(1).lib)

# The global-route stage writes its estimate by scene: slow for SS, fast for FF
CORRELATION_SCENE_SS := slow
CORRELATION_SCENE_FF := fast

# $(1) corner, $(2) name, $(3) database, $(4) parasitics
define correlation_step
	CORRELATE_CORNER=$(1) CORRELATE_TABLE=$(CORRELATION_DIR)/$(2)_$(1).tsv CORRELATE_COUNT=1000 \
	    CORRELATE_LIBS="$(call CORRELATION_LIBS,$(1))" CORRELATE_DB=$(3) \
	    CORRELATE_SPEF=$(4) $(LAYOUT) flow/correlate.tcl > $(CORRELATION_DIR)/$(2)_$(1).log 2>&1

endef

correlation:
	mkdir -p $(CORRELATION_DIR)
	$(foreach corner,SS FF,$(call correlation_step,$(corner),router,$(BUILD_DIR)/7_vt.odb,$(BUILD_DIR)/6_4_finish.spef))
	$(foreach corner,SS FF,$(call correlation_step,$(corner),flow,$(BUILD_DIR)/7_vt.odb,$(BUILD_DIR)/7_vt.spef))
	$(foreach corner,SS FF,$(call correlation_step,$(corner),signoff,$(BUILD_DIR)/7_vt.odb,$(CORRELATION_SIGNOFF)/$(corner).spef))
	$(foreach corner,SS FF,$(call correlation_step,$(corner),groute,$(BUILD_DIR)/6_2_groute.odb,$(BUILD_DIR)/reports/groute/estimate_$(CORRELATION_SCENE_$(corner)).spef))
	$(foreach corner,SS FF,$(call correlation_step,$(corner),routed,$(BUILD_DIR)/6_final.odb,$(BUILD_DIR)/6_final.spef))
	python3 scripts/correlation.py --level $(LEVEL) --folder $(CORRELATION_DIR) --count 20 \
	    > $(CORRELATION_DIR)/correlation.rpt
	cat $(CORRELATION_DIR)/correlation.rpt
