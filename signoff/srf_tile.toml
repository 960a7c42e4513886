# ============================================================================
# srf_tile.toml    Pair-force tile: sign-off configuration
# ============================================================================

include = "signoff/srf_tile.limits.toml"
design  = "designs/srf_tile.json"

[files]
synth = "build/srf_tile/1_synth.v"
def   = "build/srf_tile/7_vt.def"
gds   = "build/srf_tile/7_vt.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srf_tile.shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The broadcast comes straight from a trunk register in the top's strip.
[[timing.port]]
name      = ["bc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"

# The result goes straight into a reduction adder stage of the top.
[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 4.0

# Clock, reset and scan in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.450]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and the chain are put in by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Bits 127:120 of a beat carry only the top of a particle's index, which the
# tile does not use, and no configuration word reaches them.
[[allow]]
what   = "unread_input"
names  = ["bc_data[120]", "bc_data[121]", "bc_data[122]", "bc_data[123]",
          "bc_data[124]", "bc_data[125]", "bc_data[126]", "bc_data[127]"]
reason = "particle index bits, unused in the tile; the configuration words end at bit 119"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The random run streams groups of j beats with loads and drains between
# them, the nearest of the bench's runs to sustained passes. The supplies
# enter over the tile's M6 pins.
[power]
mode     = "func"
workload = "test=random"
