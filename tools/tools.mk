# ============================================================================
# tools.mk    Commands and options of the four design tools
# ============================================================================

TOOL_COMMANDS   = gatesyn laypnr poppy eqcheck

# Versions, part of every stage's content stamp, so that a new tool redoes
# the stages it runs
TOOL_VERSIONS  := $(shell for tool in gatesyn laypnr eqcheck; do $$tool --version 2>&1 | head -n 1; done)

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

SYNTHESIZE      = gatesyn tools/synth.tcl
SYNTH_EFFORT   ?= medium

# The wrapper's clock gate, kept as instantiated
SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Layout: laypnr, which reads OpenROAD's Tcl
# ----------------------------------------------------------------------------

LAYOUT          = laypnr -exit

# Settings of a timing session that links netlists without a database
TIMING_HOOK     = tools/timing.tcl
export TIMING_HOOK

# The layout tool's own settings of the layout stages: its crosstalk
# buffering off, and global-route estimates by the extraction rules
LAYOUT_HOOK     = tools/layout.tcl
export LAYOUT_HOOK

# ----------------------------------------------------------------------------
# Simulation: poppy
# ----------------------------------------------------------------------------

SIMULATE        = poppy sim
SIMULATE_VERILATOR = poppy verilate

# A simulator that starts every variable known, which the four-state bench
# check's probe must refuse
SIMULATE_TWO_STATE = tools/two_state_sim.sh

# ----------------------------------------------------------------------------
# Equivalence: eqcheck
# ----------------------------------------------------------------------------

EQUIVALENCE       = eqcheck
EQUIVALENCE_CHECK = tools/equiv.sh
