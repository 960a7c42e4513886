# ============================================================================
# Makefile    Synthesis, layout stages and checks by level
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

.DEFAULT_GOAL := place

LEVEL   ?= srf_tile
THREADS ?= 8

BUILD_DIR ?= build/$(LEVEL)

# Last stage of the layout, which GDS, views and hand-off read, and its
# make target
FINAL        ?= 7_vt
FINAL_TARGET ?= vt
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# RVT first, since the first library sets the units.
VTS := RVT LVT SLVT

# Liberty of one corner (SS or FF) in every flavour
corner_libs = $(foreach vt,$(VTS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Weak cells that crowd the pins, flip-flops without a scan twin, latches,
# scan flops (swapped in by the flow) and clock gates other than the wrapper's.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* \
            ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# RTL files of a level as its design description lists them for sign-off
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

srf_tile_SOURCES = $(call design_files,srf_tile)
srf_tile_CLOCKS  := clk
srf_tile_RESETS  := rst_n
srf_tile_BOXES   :=
srf_tile_KEEP    :=
srf_tile_SCAN_OUT := scan_out

srf_top_SOURCES  = $(call design_files,srf_top)
srf_top_CLOCKS   := clk aclk
srf_top_RESETS   := rst_n aresetn
srf_top_BOXES    := srf_tile
srf_top_KEEP     :=
srf_top_SCAN_OUT := scan_out

# A design description other than the level's own, such as the ECO's with
# the patched RTL
DESIGN   ?= $(LEVEL)
SOURCES  := $(if $(filter $(LEVEL),$(DESIGN)),$($(LEVEL)_SOURCES),$(call design_files,$(DESIGN)))

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
LEFS      := $(TECH_LEF) $(CELL_LEFS)
FUNC_SDC := constraints/$(LEVEL).func.sdc
# The level's settings and the layout tool's own, read by every layout stage
SETTINGS := $(wildcard flow/$(LEVEL)/*.tcl) $(LAYOUT_HOOK)

export LEVEL THREADS BUILD_DIR PLATFORM_DIR SLOW_LIBS FAST_LIBS LEFS DONT_USE
export SDC := $(FUNC_SDC)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs when the digest of its inputs (files, command and tool
# versions) differs from the one stored at its last success; dates play no
# part.
# $(1) stage, $(2) input files, $(3) command
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@digest=$$( { echo '$(TOOL_VERSIONS) $(strip $(3))'; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$digest" ]; then \
	    echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(LEVEL) $(1): running, log in $(LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    if $(3) > $(LOGS)/$(1).log 2>&1; then \
	        echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s"; \
	        echo $$digest > $(STAMPS)/$(1); \
	    else \
	        tail -n 40 $(LOGS)/$(1).log; \
	        echo "$(LEVEL) $(1): FAILED"; \
	        exit 1; \
	    fi; \
	fi
endef

# Each level's own additions: macro views, and the views of hardened blocks
include $(sort $(wildcard flow/*/*.mk))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The design tools and sign-off are installed on the machine.
tools:
	@for command in $(TOOL_COMMANDS) signoff openroad python3 tclsh; do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

.PHONY: synth floorplan pdn scan gplace place pictures pictures-final
.PHONY: tools equiv early early-top check-floorplan ci clean

SYNTH_ENV = SYNTH_TOP=$(LEVEL) SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC=$(FUNC_SDC) \
    SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" \
    SYNTH_DONT_USE="$(DONT_USE)" SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
    SYNTH_RESETS="$($(LEVEL)_RESETS)" SYNTH_BLACKBOXES="$($(LEVEL)_BOXES)" \
    SYNTH_KEEP_MODULES="$($(LEVEL)_KEEP)" SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    SYNTH_NETLIST=$(BUILD_DIR)/1_synth.v SYNTH_REPORTS=$(BUILD_DIR)/reports/synth \
    SYNTH_STAGES=$(BUILD_DIR)/synth_stages

synth:
	$(call stage,1_synth,$(SOURCES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_ENV) $(SYNTHESIZE))

floorplan: synth
	$(call stage,2_floorplan,$(BUILD_DIR)/1_synth.v $(FUNC_SDC) $(SETTINGS) flow/common.tcl flow/2_floorplan.tcl,$(LAYOUT) flow/2_floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD_DIR)/2_floorplan.odb $(SETTINGS) flow/common.tcl flow/3_pdn.tcl,$(LAYOUT) flow/3_pdn.tcl)

scan: pdn
	$(call stage,4_scan,$(BUILD_DIR)/3_pdn.odb $(SETTINGS) flow/common.tcl flow/scan.tcl flow/4_scan.tcl,$(LAYOUT) flow/4_scan.tcl)

gplace: scan
	$(call stage,5_1_gplace,$(BUILD_DIR)/4_scan.odb $(FUNC_SDC) $(SETTINGS) flow/common.tcl flow/scan.tcl flow/checks.tcl flow/spares.tcl flow/5_1_gplace.tcl,$(LAYOUT) flow/5_1_gplace.tcl)

place: gplace
	$(call stage,5_place,$(BUILD_DIR)/5_1_gplace.odb $(FUNC_SDC) $(SETTINGS) flow/common.tcl flow/checks.tcl flow/5_place.tcl,$(LAYOUT) flow/5_place.tcl)

# Spare clusters outlined on a picture drawn over the die; $(1) picture
# without its suffix
mark_spares = python3 scripts/mark_spares.py --png $(1).png --boxes $(1)_spares.txt --out $(1).png

pictures: place
	$(call stage,pictures,$(BUILD_DIR)/5_place.def flow/picture.tcl flow/picture_spares.tcl scripts/mark_spares.py,{ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl && $(call mark_spares,$(BUILD_DIR)/pictures/$(LEVEL)_5_place); })

# The routed level, small enough for the documents
pictures-final:
	$(call stage,pictures_final,$(BUILD_DIR)/$(FINAL).def flow/picture.tcl flow/picture_spares.tcl scripts/mark_spares.py,{ PICTURE_STAGE=$(FINAL) PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl && $(call mark_spares,$(BUILD_DIR)/pictures/$(LEVEL)_$(FINAL)); })

# The top's IR-drop sources from its bumps, M9 mesh and placed outline;
# BUMP_MODE=--check compares them with the configuration
BUMP_MODE ?=

bump-points:
	python3 scripts/bump_points.py $(BUMP_MODE) --config signoff/srf_top.common.toml \
	    --pdn flow/srf_top/pdn.tcl --def $(dir $(BUILD_DIR))srf_top/5_place.def

.PHONY: bump-points

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed netlist of the CI flow against the RTL, scan held off
equiv: gplace
	$(call stage,equiv,$(BUILD_DIR)/5_1_gplace.v $(SOURCES) tools/equiv.sh,$(EQUIVALENCE_CHECK) $(LEVEL) $(BUILD_DIR)/5_1_gplace.v $(BUILD_DIR)/equiv "$($(LEVEL)_CLOCKS)" "$(SOURCES)" "$(SLOW_LIBS)" $(BUILD_DIR)/synth_stages scan_en "$($(LEVEL)_SCAN_OUT)" "$($(LEVEL)_RESETS)")

# The placed design and the flow's settings against the floorplan and scan
# targets; CI takes the global placement, CHECKED=5_place the legal one
CHECKED ?= 5_1_gplace

# Widest channel between tiles (Specification, section 9.2)
TILE_CHANNEL_MAX := 12

# $(1) level, $(2) build folder, $(3) stage, $(4) LEFs. The RTL and the
# hardened blocks' settings give the chains through the blocks.
check_floorplan = python3 scripts/check_floorplan.py --settings flow/$(1)/settings.tcl \
    --limits signoff/$(1).limits.toml --def $(2)/$(3).def --netlist $(2)/1_synth.v \
    --lef $(4) --rtl $($(1)_SOURCES) --max-channel $(TILE_CHANNEL_MAX) \
    $(if $($(1)_BOXES),--blocks $(foreach block,$($(1)_BOXES),flow/$(block)/settings.tcl))

check-floorplan: $(if $(filter 5_place,$(CHECKED)),place,gplace)
	$(call check_floorplan,$(LEVEL),$(BUILD_DIR),$(CHECKED),$(LEFS))

# Constraints and taps of the placed tile, and of the top's synthesized
# netlist once the top has a configuration
early: gplace
	signoff run signoff/$(LEVEL).toml --early $(BUILD_DIR)/5_1_gplace.def

early-top:
	$(MAKE) synth LEVEL=srf_top BUILD_DIR=$(dir $(BUILD_DIR))srf_top
	signoff run signoff/srf_top.toml --early $(dir $(BUILD_DIR))srf_top/1_synth.v

# Reference model tests
model-test:
	python3 -m pytest -q model

# Lock, design description, benches, coverage and mutants of each level
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench-tile:
	signoff run signoff/srf_tile.toml --only $(FUNCTION_CHECKS) -j 4

bench-top:
	signoff run signoff/srf_top.toml --only $(FUNCTION_CHECKS) -j 4

# A release's ECO: its patched RTL and bench, in the folder that its design
# description names
bench-eco:
	$(MAKE) LEVEL=srf_top DESIGN=srf_top_eco BUILD_DIR=build/srf_top_eco eco-sources
	signoff run signoff/srf_top_eco.toml --only $(FUNCTION_CHECKS) -j 4

.PHONY: model-test bench-tile bench-top bench-eco

# Continuous integration: the model tests, the benches of both levels and of
# a release's ECO with their mutants, the levels' benches in four-state
# simulation, the gating
# assertions in the tile's bench, the tile through global placement with its checks, equivalence, the floorplan check
# and the early sign-off of each level
CI_STEPS := model-test bench-tile bench-top $(if $(wildcard signoff/srf_top_eco.toml),bench-eco) check-four-state check-gating \
    gplace equiv check-floorplan early $(if $(wildcard signoff/srf_top.toml),early-top)

# The benches and the tile's flow have nothing in common, so they run side by
# side, each with the threads it sets itself.
ci: tools
	$(MAKE) -j 3 --output-sync=target $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

clean:
	rm -rf $(BUILD_DIR)

# Own sign-off scripts
include scripts/checks.mk
