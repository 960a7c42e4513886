# ============================================================================
# srf_top.limits.toml    Short-range force engine top: sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.943

[power]
macro_mw.fakeram_256x128 = 3.0

# ---------------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["aclk"]
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk", "aclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Port budgets by interface and mode
# ---------------------------------------------------------------------------

# particle memory, west edge
[[timing.port]]
name      = ["creq_*", "part_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# integrator, east edge
[[timing.port]]
name      = ["force_*"]
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# register interface, north edge
[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# clocks, resets and scan in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.380]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_pairs_per_cycle"
min    = 8.0

# The top's 2:1 outline at RTL freeze: eight tiles in two rows with their
# channels, the strips and the SRAM columns.
[[goal]]
figure = "die_area_um2"
max    = 132200
