# ============================================================================
# srf_top_eco.toml    Force engine top after the metal-only ECO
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

# Release 1.7's final top layout, after the Vt stage. The change reconnects
# spare cells and routes only the nets that it changes, below M6.
[frozen]
start  = "build/srf_top/7_vt.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only ECO of release 1.7.1 on the signed-off layout of release 1.7: every cell, fill and the clock tree held, and every mask from V5 up unchanged"

# ---------------------------------------------------------------------------
# Size of the change
# ---------------------------------------------------------------------------

# No cell is added, removed, resized or moved (specification, section 17).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets that the change routes (specification, section 17.4): its 18 new
# nets, the released nets that gain or lose a pin and the tie nets of the
# rows whose inputs are cut.
[[goal]]
figure = "nets_rerouted"
max    = 45
