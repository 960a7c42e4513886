# ============================================================================
# srf_top_eco.toml    Force engine top after the functional ECO
# ============================================================================

include = ["signoff/srf_top.limits.toml", "signoff/srf_top.common.toml"]
design  = "designs/srf_top_eco.json"

# The patched RTL, its synthesis and the ECO stage's layout
[files]
synth = "build/srf_top_eco/1_synth.v"
def   = "build/srf_top_eco/8_eco.def"
gds   = "build/srf_top_eco/8_eco.gds"

# ---------------------------------------------------------------------------
# Frozen layout
# ---------------------------------------------------------------------------

# Release 1.4's final top layout, after the Vt stage. The change adds cells
# in free sites and reroutes the nets that it touches.
[frozen]
start  = "build/srf_top/7_vt.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "functional ECO of release 1.5 on the signed-off layout of release 1.4, with its placement and clock tree held"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# Bounded by what the change needs (specification, section 14.3): 24 gates
# of new logic, and their 24 nets with the 41 released nets that gain a pin.
# No released cell is removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "nets_rerouted"
max    = 65

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
