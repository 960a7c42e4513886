# ============================================================================
# checks.mk    The project's own sign-off checks and their faults
# ============================================================================

CHECK_DIR   ?= $(dir $(BUILD_DIR))checks
TILE_DIR    := $(dir $(BUILD_DIR))srf_tile
TOP_DIR     := $(dir $(BUILD_DIR))srf_top
SIGNOFF_DIR := $(dir $(BUILD_DIR))signoff

# The top's sign-off run and design description; the ECO's checks name its own
TOP_RUN    ?= srf_top
TOP_DESIGN ?= designs/srf_top.json

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODEL   := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SRAM_MODEL  := tb/models/fakeram_256x128.sv

# Last netlist of a level with its chains stitched: after the functional ECO,
# else Vt-recovered, else routed, else placed, else globally placed
latest_netlist = $(lastword $(wildcard $(1)/5_1_gplace.v $(1)/5_place.v $(1)/6_final.v $(1)/7_vt.v $(1)/8_eco.v))

.PHONY: checks faults
.PHONY: check-scan check-scan-tile check-scan-top check-reset check-vt check-vt-tile check-vt-top
.PHONY: check-ir check-latency check-flat-timing check-four-state-tile check-four-state-top check-gating
.PHONY: fault-scan fault-reset fault-vt fault-ir fault-latency fault-flat-timing fault-floorplan fault-eco-guard \
    fault-vt-hold-guard fault-four-state fault-four-state-probe check-four-state fault-gating

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SIMULATE)" --cells $(CELL_MODELS)

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	$(SCAN_SHIFT) --top srf_tile --netlist "$(call latest_netlist,$(TILE_DIR))" \
	    --work $(CHECK_DIR)/scan/srf_tile

check-scan-top:
	$(SCAN_SHIFT) --top srf_top --netlist "$(call latest_netlist,$(TOP_DIR))" \
	    --block srf_tile="$(call latest_netlist,$(TILE_DIR))" --models $(SRAM_MODEL) \
	    --clocks clk aclk --work $(CHECK_DIR)/scan/srf_top

# ----------------------------------------------------------------------------
# Scan enable timed in shift
# ----------------------------------------------------------------------------

# Final database and parasitics of a level: after the functional ECO, else
# Vt-recovered
latest_stage = $(basename $(lastword $(wildcard $(1)/7_vt.odb $(1)/8_eco.odb)))

# Setup at SS and hold at FF from scan_en into each clock's registers, in the
# shift mode with scan enable free. The tile's shift constraints leave it
# free; the top's hold it, and sign-off would take its arrival against one
# clock as a crossing into the other's, so its own check frees it.
# $(1) level, $(2) folder, $(3) corner, $(4) constraints
scan_enable_step = SCAN_ENABLE_LEVEL=$(1) SCAN_ENABLE_CORNER=$(3) SCAN_ENABLE_WORK=$(CHECK_DIR)/scan_enable/$(1) \
    SCAN_ENABLE_DB=$(call latest_stage,$(2)).odb SCAN_ENABLE_SPEF=$(call latest_stage,$(2)).spef \
    SCAN_ENABLE_SDC="$(4)" SCAN_ENABLE_LIBS="$(call vt_libs,$(3),$(1))" THREADS=4 \
    $(LAYOUT) scripts/scan_enable_timing.tcl

SCAN_ENABLE_TILE_SDC := constraints/srf_tile.shift.sdc
SCAN_ENABLE_TOP_SDC  := constraints/srf_top.shift.sdc constraints/srf_top.scan_enable.sdc

.PHONY: check-scan-enable check-scan-enable-tile check-scan-enable-top fault-scan-enable

check-scan-enable: check-scan-enable-tile check-scan-enable-top

check-scan-enable-tile:
	$(call scan_enable_step,srf_tile,$(TILE_DIR),SS,$(SCAN_ENABLE_TILE_SDC))
	$(call scan_enable_step,srf_tile,$(TILE_DIR),FF,$(SCAN_ENABLE_TILE_SDC))

check-scan-enable-top:
	$(call scan_enable_step,srf_top,$(TOP_DIR),SS,$(SCAN_ENABLE_TOP_SDC))
	$(call scan_enable_step,srf_top,$(TOP_DIR),FF,$(SCAN_ENABLE_TOP_SDC))

# ----------------------------------------------------------------------------
# Control outputs known after reset
# ----------------------------------------------------------------------------

# Minimum reset length: 16 cycles of clk and 8 of aclk
RESET_KNOWN = python3 scripts/reset_known.py --simulator "$(SIMULATE)" \
    --clocks clk=0.943 aclk=1.886 --resets rst_n aresetn --cycles 16 8

check-reset:
	$(RESET_KNOWN) --top srf_top --design $(TOP_DESIGN) --models $(SRAM_MODEL) $(SEQ_MODEL) \
	    --work $(CHECK_DIR)/reset/srf_top

# ----------------------------------------------------------------------------
# Bench runs in four-state simulation
# ----------------------------------------------------------------------------

# Every bench run of each level on the RTL from power-up, with registers and
# SRAM words unknown, so that the first run's records are checked in four
# states (design review, R5)
BENCH_FOUR_STATE = python3 scripts/bench_four_state.py --simulator "$(SIMULATE)" --period-ns 0.943 \
    --models $(SRAM_MODEL) $(SEQ_MODEL)

check-four-state: check-four-state-tile check-four-state-top

check-four-state-tile:
	$(BENCH_FOUR_STATE) --design designs/srf_tile.json --work $(CHECK_DIR)/four_state/srf_tile

check-four-state-top:
	$(BENCH_FOUR_STATE) --design $(TOP_DESIGN) --work $(CHECK_DIR)/four_state/srf_top

# ----------------------------------------------------------------------------
# Pair gating in the tile
# ----------------------------------------------------------------------------

# The tile's bench runs with the gating assertions bound into the tile. Every
# run must pass with no assertion failed, and every cover must be hit.
GATING_CHECK = python3 scripts/gating_check.py --simulator "$(SIMULATE)" --period-ns 0.943 \
    --design designs/srf_tile.json --bind tb/srf_tile_gating.sv --models $(SEQ_MODEL)

GATING_RUNS := "+test=random" "+test=edges" "+test=directed" "+test=edges +reset_at=400" \
    "+test=random +cases=tests/cases/gating" "+test=edges +cases=tests/cases/gating" \
    "+test=random +cases=tests/cases/gating +reset_at=3000"

check-gating:
	$(GATING_CHECK) --runs $(GATING_RUNS) --work $(CHECK_DIR)/gating

# ----------------------------------------------------------------------------
# Vt mix and leakage of each level
# ----------------------------------------------------------------------------

# By cells: SLVT at most 25%, RVT at least 35%. Leakage of the level's own
# cells at TT and SS as the timer gives it with every input at duty 0.5, the
# Vt stage's method, so that both report one figure.
VT_MIX = python3 scripts/vt_mix.py --timer "$(LAYOUT)" --threads 4 --slvt-max 25 --rvt-min 35

# Libraries of corner $(1), with the top's SRAM and tile views for level $(2)
vt_libs = $(call corner_libs,$(1)) \
    $(if $(filter srf_top,$(2)),$(LIB_DIR)/fakeram_256x128.lib $(TILE_DIR)/views/srf_tile_$(1).lib)

# Level $(1) in folder $(2), with the Vt stage's input recorded beside its
# output where that stage has run
vt_mix = $(VT_MIX) --top $(1) --layout "$(call latest_netlist,$(2))" \
    $(if $(wildcard $(2)/7_vt.v),--before $(2)/6_6_eco.v) \
    --sdc constraints/$(1).func.sdc $(if $($(1)_BOXES),--blocks $($(1)_BOXES)) --work $(CHECK_DIR)/vt/$(1) \
    --corner TT $(call vt_libs,TT,$(1)) --corner SS $(call vt_libs,SS,$(1))

check-vt: check-vt-tile check-vt-top

check-vt-tile:
	$(call vt_mix,srf_tile,$(TILE_DIR))

check-vt-top:
	$(call vt_mix,srf_top,$(TOP_DIR))

# ----------------------------------------------------------------------------
# Static IR drop of both levels by rail
# ----------------------------------------------------------------------------

# Each level within its own share, and tile plus top within 3% on each rail
IR_SUM = python3 scripts/ir_sum.py --total 3.0 \
    --tile-limits signoff/srf_tile.limits.toml --top-limits signoff/srf_top.limits.toml

check-ir:
	$(IR_SUM) --tile-report $(SIGNOFF_DIR)/srf_tile/report.json --top-report $(SIGNOFF_DIR)/$(TOP_RUN)/report.json

# ----------------------------------------------------------------------------
# Equal pair latency of the tiles
# ----------------------------------------------------------------------------

# One hardened master for every tile of the top, and one j beat and the
# drains through the tile netlist, each result TILE_LATENCY cycles later
TILE_LATENCY = python3 scripts/tile_latency.py --simulator "$(SIMULATE)" --cells $(CELL_MODELS) \
    --package rtl/srf_pkg.sv --bench scripts/tile_latency_tb.sv --limit 32 \
    --tile-netlist "$(call latest_netlist,$(TILE_DIR))"

check-latency:
	$(TILE_LATENCY) --top-netlist "$(call latest_netlist,$(TOP_DIR))" --work $(CHECK_DIR)/latency

# ----------------------------------------------------------------------------
# Flat timing of the top with the tiles' netlists and parasitics
# ----------------------------------------------------------------------------

# Both levels' whole sign-off runs, in each mode at SS and FF, one session
# each
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF
FLAT_THREADS := 4

# $(1) mode, $(2) corner, $(3) top run folder, $(4) tile run folder
flat_timing = FLAT_TOP_DIR=$(3) FLAT_TILE_DIR=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
    FLAT_SDC=$(TOP_DIR)/handoff/srf_top.$(1).$(2).sdc FLAT_REPORTS=$(CHECK_DIR)/flat/$(1)_$(2) \
    FLAT_LIBS="$(call corner_libs,$(2)) $(LIB_DIR)/fakeram_256x128.lib" THREADS=$(FLAT_THREADS) \
    $(LAYOUT) scripts/flat_timing.tcl

# $(1) mode, $(2) corner; a session counts as passed only by its PASS line
define flat_step
log=$(CHECK_DIR)/flat/$(1)_$(2).log; \
$(call flat_timing,$(1),$(2),$(SIGNOFF_DIR)/$(TOP_RUN),$(SIGNOFF_DIR)/srf_tile) > $$log 2>&1; \
grep -E '^(PASS|FAIL) flat timing' $$log || echo "FAIL flat timing $(1) $(2): no result line, see $$log"; \
grep -q '^PASS flat timing' $$log || failed=$$((failed + 1));
endef

# The stand-alone SDC of the top's layout, the ECO's for its run
top_make = $(if $(filter srf_top_eco,$(TOP_RUN)),$(eco_make),$(call level_make,srf_top))

check-flat-timing:
	$(top_make) handoff-sdc
	@mkdir -p $(CHECK_DIR)/flat; \
	failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_step,$(mode),$(corner)))) \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Floorplan and scan targets of each placed level
# ----------------------------------------------------------------------------

.PHONY: check-floorplan-tile check-floorplan-top

FLOORPLAN_STAGE := 5_place

check-floorplan-tile:
	$(call check_floorplan,srf_tile,$(TILE_DIR),$(FLOORPLAN_STAGE),$(TECH_LEF) $(CELL_LEFS))

check-floorplan-top:
	$(call check_floorplan,srf_top,$(TOP_DIR),$(FLOORPLAN_STAGE),$(TECH_LEF) $(CELL_LEFS) \
	    $(LEF_DIR)/fakeram_256x128.lef $(TILE_DIR)/views/srf_tile.lef) $(if $(SPARES_USED),--used $(SPARES_USED))

checks: check-floorplan-tile check-floorplan-top

# ----------------------------------------------------------------------------
# Spare cells of each final level
# ----------------------------------------------------------------------------

# The clusters of the final layout against the plan in the level's settings:
# count by region, complete and fixed, tied, out of the chains, reach and
# area (specification, section 16)
.PHONY: check-spares check-spares-tile check-spares-top fault-spares

SPARES_STAGE := 7_vt
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(TILE_DIR)/views/srf_tile.lef

check-spares: check-spares-tile check-spares-top

check-spares-tile:
	$(call check_floorplan,srf_tile,$(TILE_DIR),7_vt,$(TECH_LEF) $(CELL_LEFS)) --spares-only

# SPARES_USED lists the spares that an ECO took.
SPARES_USED ?=

check-spares-top:
	$(call check_floorplan,srf_top,$(TOP_DIR),$(SPARES_STAGE),$(TOP_LEFS)) --spares-only $(if $(SPARES_USED),--used $(SPARES_USED))

# ----------------------------------------------------------------------------
# Engine power under the top's workload
# ----------------------------------------------------------------------------

.PHONY: engine-power power-groups fault-engine-power

# The top's workload on its final netlist with the tile's netlist in every
# instance, one timer session at TT a tile with its own activity and
# parasitics, and the top's own logic and SRAMs from its sign-off run.
# POWER_ROOT is the checkout that the layouts were built from, whose bench,
# constraints and sign-off configuration the check reads.
POWER_ROOT   ?= .
POWER_CONFIG  = $(POWER_ROOT)/signoff/srf_top.common.toml $(POWER_ROOT)/signoff/srf_top.limits.toml
POWER_DIR    ?= $(CHECK_DIR)/engine_power

ENGINE_POWER = python3 scripts/engine_power.py --simulator "$(SIMULATE_VERILATOR)" --timer "$(LAYOUT)" --threads 4 \
    --cells $(CELL_MODELS) --sram-model $(POWER_ROOT)/$(SRAM_MODEL) --libs $(call corner_libs,TT) \
    --design $(POWER_ROOT)/$(TOP_DESIGN) --tile-design $(POWER_ROOT)/designs/srf_tile.json \
    --tile-sdc $(POWER_ROOT)/constraints/srf_tile.func.sdc --config $(POWER_CONFIG) \
    --top-netlist "$(call latest_netlist,$(TOP_DIR))" --tile-netlist "$(call latest_netlist,$(TILE_DIR))" \
    --tile-spef "$(call latest_stage,$(TILE_DIR)).spef" --tile-report $(SIGNOFF_DIR)/srf_tile/report.json \
    --top-report $(SIGNOFF_DIR)/$(TOP_RUN)/report.json --top-instances $(SIGNOFF_DIR)/$(TOP_RUN)/power/instances.tsv

# The bound of release 1.6: the gating's predicted 141.2 mW with a margin of
# 5% (specification, section 15.3)
ENGINE_POWER_MAX_MW ?= 148.2

engine-power:
	$(ENGINE_POWER) $(if $(ENGINE_POWER_MAX_MW),--max-mw $(ENGINE_POWER_MAX_MW)) --work $(POWER_DIR)

# The tile by stage group on both workloads and the top by unit, from the
# engine power run and the sign-off runs
power-groups:
	python3 scripts/power_groups.py --cells $(CELL_MODELS) --sram-model $(POWER_ROOT)/$(SRAM_MODEL) \
	    --config $(POWER_CONFIG) --engine $(POWER_DIR) \
	    --tile-netlist "$(call latest_netlist,$(TILE_DIR))" --tile-bench $(SIGNOFF_DIR)/srf_tile/power/instances.tsv \
	    --top-netlist "$(call latest_netlist,$(TOP_DIR))" --top-instances $(SIGNOFF_DIR)/$(TOP_RUN)/power/instances.tsv \
	    --work $(CHECK_DIR)/power_groups

# ----------------------------------------------------------------------------
# Fault demonstrations
# ----------------------------------------------------------------------------

# $(1) name, $(2) command that must fail with a FAIL line
define expect_fail
	@mkdir -p $(CHECK_DIR)/faults
	@if $(2) > $(CHECK_DIR)/faults/$(1).log 2>&1; then status=0; else status=$$?; fi; \
	cat $(CHECK_DIR)/faults/$(1).log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL' $(CHECK_DIR)/faults/$(1).log; then \
	    echo "fault $(1): the check fails, as it must"; \
	else \
	    echo "fault $(1): the check did not fail on its bad input"; \
	    exit 1; \
	fi
endef

fault-scan:
	$(call expect_fail,scan,$(SCAN_SHIFT) --top scan_enable_tied --netlist tests/faults/scan_enable_tied.v \
	    --work $(CHECK_DIR)/faults/scan)

fault-reset:
	$(call expect_fail,reset,$(RESET_KNOWN) --top reset_irq_unset --files tests/faults/reset_irq_unset.sv \
	    --work $(CHECK_DIR)/faults/reset)

fault-vt:
	$(call expect_fail,vt,$(VT_MIX) --top vt_mix_slvt --layout tests/faults/vt_mix_slvt.v \
	    --work $(CHECK_DIR)/faults/vt --corner TT $(call vt_libs,TT) --corner SS $(call vt_libs,SS))

fault-ir:
	$(call expect_fail,ir,$(IR_SUM) --tile-report tests/faults/ir_tile.json --top-report tests/faults/ir_top.json)

fault-latency:
	$(call expect_fail,latency,$(TILE_LATENCY) --top-netlist tests/faults/latency_mixed_tiles.v \
	    --work $(CHECK_DIR)/faults/latency)

# The top's placed DEF with the integrator's force_data[0] pin moved from the
# east edge to the west edge
FLOORPLAN_FAULT_DEF := $(CHECK_DIR)/faults/floorplan/srf_top_pin_west.def

fault-floorplan:
	@mkdir -p $(dir $(FLOORPLAN_FAULT_DEF))
	sed -e '/^ *- force_data\[0\] + NET/,/;/ s/FIXED ( 514038 /FIXED ( 42 /' \
	    $(TOP_DIR)/$(FLOORPLAN_STAGE).def > $(FLOORPLAN_FAULT_DEF)
	! cmp -s $(FLOORPLAN_FAULT_DEF) $(TOP_DIR)/$(FLOORPLAN_STAGE).def
	$(call expect_fail,floorplan,$(call check_floorplan,srf_top,$(TOP_DIR),$(FLOORPLAN_STAGE),$(TECH_LEF) $(CELL_LEFS) \
	    $(LEF_DIR)/fakeram_256x128.lef $(TILE_DIR)/views/srf_tile.lef) --def $(FLOORPLAN_FAULT_DEF))

# The top's final DEF with one cluster of spares taken out
SPARES_FAULT_DEF := $(CHECK_DIR)/faults/spares/srf_top_one_cluster_out.def

fault-spares:
	@mkdir -p $(dir $(SPARES_FAULT_DEF))
	sed -e '/^ *- u_spare07_[ab][0-9]* /d' $(TOP_DIR)/$(SPARES_STAGE).def > $(SPARES_FAULT_DEF)
	! cmp -s $(SPARES_FAULT_DEF) $(TOP_DIR)/$(SPARES_STAGE).def
	$(call expect_fail,spares,$(call check_floorplan,srf_top,$(TOP_DIR),$(SPARES_STAGE),$(TOP_LEFS)) \
	    --spares-only --def $(SPARES_FAULT_DEF))

# Run folders without the final netlists and parasitics
fault-flat-timing:
	$(call expect_fail,flat-timing,$(call flat_timing,func,SS,tests/faults,tests/faults))

# The ECO stage's guard passes figures that kept their level and fails a
# repair that pushed setup under zero and added limit and router violations,
# and one that pushed hold in shift under zero.
fault-eco-guard:
	tclsh tests/faults/eco_guard.tcl kept
	$(call expect_fail,eco-guard,tclsh tests/faults/eco_guard.tcl worse)
	$(call expect_fail,eco-guard-shift,tclsh tests/faults/eco_guard.tcl shift)

# The top's workload run with the read-modify-write's first-pass flag held
# off, so that the first pass adds the unknown words of the SRAM: its
# records must end unknown and the run fail
FOUR_STATE_FAULT := $(CHECK_DIR)/faults/four_state/srf_rmw.sv

fault-four-state:
	@mkdir -p $(dir $(FOUR_STATE_FAULT))
	sed -e 's/keep <= !done_first_pass;/keep <= 1'"'"'b1;/' rtl/top/srf_rmw.sv > $(FOUR_STATE_FAULT)
	! cmp -s $(FOUR_STATE_FAULT) rtl/top/srf_rmw.sv
	$(call expect_fail,four-state,$(BENCH_FOUR_STATE) --design designs/srf_top.json --runs test=workload \
	    --replace rtl/top/srf_rmw.sv=$(FOUR_STATE_FAULT) --work $(CHECK_DIR)/faults/four_state/run)

# The tile's bench under a simulator that starts every variable known: the
# probe must refuse it before any run
fault-four-state-probe:
	$(call expect_fail,four-state-probe,python3 scripts/bench_four_state.py --simulator "$(SIMULATE_TWO_STATE)" \
	    --period-ns 0.943 --models $(SRAM_MODEL) $(SEQ_MODEL) --design designs/srf_tile.json \
	    --work $(CHECK_DIR)/faults/four_state_probe)

# Four copies of the tile's RTL: the softened term's normalization gate on
# valid, the force values loaded on every valid pair without the clear, the
# kernel's rounding gate on valid, and the cutoff's s = 0 test held false.
# The third reloads the value it holds, so only the assertion on its gated
# clock sees it. The last makes a pair with n = 0 on every axis live under
# EPS2 = 0, which adds zero either way, so only the cutoff reference sees it.
GATING_FAULT_DIR := $(CHECK_DIR)/faults/gating

fault-gating:
	@mkdir -p $(GATING_FAULT_DIR)/normalize $(GATING_FAULT_DIR)/values $(GATING_FAULT_DIR)/round $(GATING_FAULT_DIR)/zero
	sed -e 's/(live\[19:5\])/({live[19:6], valid[5]})/' rtl/tile/srf_tile.sv > $(GATING_FAULT_DIR)/normalize/srf_tile.sv
	! cmp -s $(GATING_FAULT_DIR)/normalize/srf_tile.sv rtl/tile/srf_tile.sv
	sed -e 's/assign value_load = .*;/assign value_load = value_valid;/' -e 's/assign value_zero = .*;/assign value_zero = zero;/' \
	    rtl/tile/srf_tile_force.sv > $(GATING_FAULT_DIR)/values/srf_tile_force.sv
	[ $$(diff rtl/tile/srf_tile_force.sv $(GATING_FAULT_DIR)/values/srf_tile_force.sv | grep -c '^>') -eq 2 ]
	sed -e 's/(live\[22:19\])/({valid[22], live[21:19]})/' rtl/tile/srf_tile.sv > $(GATING_FAULT_DIR)/round/srf_tile.sv
	! cmp -s $(GATING_FAULT_DIR)/round/srf_tile.sv rtl/tile/srf_tile.sv
	sed -e 's/square_zero <= (pair_x == 20'"'"'sd0) &/square_zero <= 1'"'"'b0 \&/' \
	    rtl/tile/srf_tile_geometry.sv > $(GATING_FAULT_DIR)/zero/srf_tile_geometry.sv
	! cmp -s $(GATING_FAULT_DIR)/zero/srf_tile_geometry.sv rtl/tile/srf_tile_geometry.sv
	$(call expect_fail,gating-normalize,$(GATING_CHECK) --runs $(GATING_RUNS) \
	    --replace rtl/tile/srf_tile.sv=$(GATING_FAULT_DIR)/normalize/srf_tile.sv --work $(GATING_FAULT_DIR)/normalize)
	$(call expect_fail,gating-values,$(GATING_CHECK) --runs $(GATING_RUNS) \
	    --replace rtl/tile/srf_tile_force.sv=$(GATING_FAULT_DIR)/values/srf_tile_force.sv --work $(GATING_FAULT_DIR)/values)
	$(call expect_fail,gating-round,$(GATING_CHECK) --runs $(GATING_RUNS) \
	    --replace rtl/tile/srf_tile.sv=$(GATING_FAULT_DIR)/round/srf_tile.sv --work $(GATING_FAULT_DIR)/round)
	$(call expect_fail,gating-zero,$(GATING_CHECK) --runs $(GATING_RUNS) \
	    --replace rtl/tile/srf_tile_geometry.sv=$(GATING_FAULT_DIR)/zero/srf_tile_geometry.sv --work $(GATING_FAULT_DIR)/zero)

# The top's shift constraints alone hold scan enable constant, so the check
# finds no path and must fail.
fault-scan-enable:
	$(call expect_fail,scan-enable,$(call scan_enable_step,srf_top,$(TOP_DIR),SS,constraints/srf_top.shift.sdc))

# The Vt stage's hold guard passes endpoints over its floor and fails two
# under it.
fault-vt-hold-guard:
	tclsh tests/faults/vt_hold_guard.tcl kept
	$(call expect_fail,vt-hold-guard,tclsh tests/faults/vt_hold_guard.tcl under)

# Release 1.5's layouts against the goal of the next release, 20% under
# their own 229.2 mW. POWER_ROOT, TILE_DIR, TOP_DIR, SIGNOFF_DIR, TOP_RUN and
# TOP_DESIGN must name release 1.5's checkout and folders.
ENGINE_POWER_FAULT_MW ?= 183.4

fault-engine-power:
	$(call expect_fail,engine-power,$(ENGINE_POWER) --max-mw $(ENGINE_POWER_FAULT_MW) \
	    --work $(CHECK_DIR)/faults/engine_power)

# ----------------------------------------------------------------------------
# Proofs of the top's two surviving mutants
# ----------------------------------------------------------------------------

.PHONY: check-mutant-proofs fault-mutant-proofs

# An induction miter of the core against each mutant, at most four solver
# processes at a time. A time-out or an unknown result fails.
MUTANT_PROOF  = python3 scripts/mutant_proof.py --design designs/srf_top.json --threads 4 --timeout 300
MUTANT_PROOFS := readout_settled pass_start

check-mutant-proofs:
	@mkdir -p $(CHECK_DIR)/mutant_proofs; \
	failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	    $(MUTANT_PROOF) --proof tests/formal/$$proof.toml --work $(CHECK_DIR)/mutant_proofs/$$proof || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Two mutants that the top's bench catches (the readout pointer reset to 1,
# and the pass's READY test with bit 0 of the state held at 1) must fail
# the proofs, and so must the settled-pair proof with scan enable left free.
MUTANT_PROOF_FAULT_DIR := $(CHECK_DIR)/faults/mutant_proofs

fault-mutant-proofs:
	@mkdir -p $(MUTANT_PROOF_FAULT_DIR)
	sed -e '/if (!rst_n) begin/,/end/ s/pointer   <= 1'"'"'b0;/pointer   <= 1'"'"'b1;/' \
	    rtl/top/srf_readout.sv > $(MUTANT_PROOF_FAULT_DIR)/srf_readout.sv
	[ $$(diff rtl/top/srf_readout.sv $(MUTANT_PROOF_FAULT_DIR)/srf_readout.sv | grep -c '^>') -eq 1 ]
	sed -e 's/(pair_state\[pointer\] == PAIR_READY)/((pair_state[pointer] | 3'"'"'b001) == PAIR_READY)/' \
	    rtl/top/srf_pass.sv > $(MUTANT_PROOF_FAULT_DIR)/srf_pass.sv
	[ $$(diff rtl/top/srf_pass.sv $(MUTANT_PROOF_FAULT_DIR)/srf_pass.sv | grep -c '^>') -eq 1 ]
	$(call expect_fail,mutant-proof-pointer,$(MUTANT_PROOF) --proof tests/formal/readout_settled.toml \
	    --replace rtl/top/srf_readout.sv=$(MUTANT_PROOF_FAULT_DIR)/srf_readout.sv --work $(MUTANT_PROOF_FAULT_DIR)/pointer)
	$(call expect_fail,mutant-proof-ready,$(MUTANT_PROOF) --proof tests/formal/pass_start.toml \
	    --replace rtl/top/srf_pass.sv=$(MUTANT_PROOF_FAULT_DIR)/srf_pass.sv --work $(MUTANT_PROOF_FAULT_DIR)/ready)
	$(call expect_fail,mutant-proof-scan,$(MUTANT_PROOF) --proof tests/formal/readout_settled.toml --free-scan-enable \
	    --work $(MUTANT_PROOF_FAULT_DIR)/scan)

# ----------------------------------------------------------------------------
# All
# ----------------------------------------------------------------------------

CHECKS := check-scan check-scan-enable check-reset check-four-state check-gating check-vt check-ir check-latency check-flat-timing \
    check-spares check-mutant-proofs engine-power power-groups $(if $(wildcard signoff/srf_top_eco.toml),checks-eco)
FAULTS := fault-scan fault-scan-enable fault-reset fault-four-state fault-four-state-probe fault-gating fault-vt fault-ir fault-latency \
    fault-flat-timing fault-floorplan fault-spares fault-eco-guard fault-vt-hold-guard fault-mutant-proofs \
    $(if $(wildcard signoff/srf_top_eco.toml),fault-eco-change)

# With -k, every check or fault runs, whatever fails before it.
checks: $(CHECKS)

faults: $(FAULTS)
