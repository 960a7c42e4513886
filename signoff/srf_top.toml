# ============================================================================
# srf_top.toml    Force engine top: sign-off configuration
# ============================================================================

include = ["signoff/srf_top.limits.toml", "signoff/srf_top.common.toml"]
design  = "designs/srf_top.json"

[files]
synth = "build/srf_top/1_synth.v"
def   = "build/srf_top/7_vt.def"
gds   = "build/srf_top/7_vt.gds"
