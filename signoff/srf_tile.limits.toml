# ============================================================================
# srf_tile.limits.toml    Pair-force tile: sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"
cells = 54000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# ---------------------------------------------------------------------------
# Clocks by mode
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_pair_latency_cycles"
max    = 32

# The tile's outline at 58% starting utilization of the frozen RTL's
# synthesized area, with its core margin.
[[goal]]
figure = "die_area_um2"
max    = 9550
