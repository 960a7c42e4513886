# ============================================================================
# srf_top.toml    Force engine top: sign-off configuration
# ============================================================================

include = "signoff/srf_top.limits.toml"
design  = "designs/srf_top.json"

[files]
synth = "build/srf_top/1_synth.v"
def   = "build/srf_top/7_vt.def"
gds   = "build/srf_top/7_vt.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srf_top.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The tile's views are written by its own flow from its routed database and
# extracted parasitics, one corner a session.
[[macro]]
name  = "srf_tile"
lef   = "build/srf_tile/views/srf_tile.lef"
gds   = "build/srf_tile/7_vt.gds"
lib   = { slow = "build/srf_tile/views/srf_tile_SS.lib", typical = "build/srf_tile/views/srf_tile_TT.lib", fast = "build/srf_tile/views/srf_tile_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Constant outputs
# ---------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register interface answers OKAY (0) or SLVERR (2) only, so the low bit of each response is always 0"

# ---------------------------------------------------------------------------
# Crossings between clk and aclk
# ---------------------------------------------------------------------------

# Four-phase handshakes: START request and DONE acknowledge into clk, START
# acknowledge, DONE request and the run state into aclk
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_request", "u_cdc.done_acknowledge"]
reason = "START request and DONE acknowledge of the four-phase handshakes, into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.start_acknowledge", "u_cdc.done_request", "u_cdc.core_busy"]
reason = "START acknowledge, DONE request and the run state, into two-flop synchronizers on aclk"

# Words held stable by the sending side and captured under a synchronized
# request
[[crossing]]
scheme = "qualified"
from   = ["u_regfile.g_config*"]
to     = ["u_cdc.g_config*"]
reason = "configuration, stable while BUSY and captured in the core when the synchronized START request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_run.*", "u_core.u_force_out.u_records.*"]
to     = ["u_cdc.u_results.*"]
reason = "CYCLES, RECORDS and the protocol error, held by the core from DONE to the next START and captured under the synchronized DONE request"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Each reset enters a two-flop synchronizer in each clock domain. In shift
# the synchronizers' first stages take their scan inputs, so the resets reach
# no register there and need no entry.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each synchronized in clk and in aclk"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chains 0 (aclk) and 1 (clk) are stitched through the top's own flops after
# placement; chains 2 and 3 pass through the tiles in the RTL.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops and the top's two chains are put in by the layout flow after the floorplan"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Bumps at a 50 um pitch for each rail, VSS offset by half a pitch in both
# directions. Each bump lands on the nearest M9 strap of its rail, taken as
# three points under its 16 um pad; the north row of VSS bumps stops at the
# straps' end, 254.9 um up.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"

# Each tile counts with the power of its own whole sign-off run on the same
# GDS (24.81 mW over its sustained random workload), stated here so that the
# top's drop does not fall back to the tiles' bare pins when that run's
# folder holds a later partial run.
macro_mw.srf_tile = 24.81
sources.VDD = [
    ["M9", 22.36, 19.0], ["M9", 22.36, 25.0], ["M9", 22.36, 31.0],
    ["M9", 76.36, 19.0], ["M9", 76.36, 25.0], ["M9", 76.36, 31.0],
    ["M9", 130.36, 19.0], ["M9", 130.36, 25.0], ["M9", 130.36, 31.0],
    ["M9", 173.56, 19.0], ["M9", 173.56, 25.0], ["M9", 173.56, 31.0],
    ["M9", 227.56, 19.0], ["M9", 227.56, 25.0], ["M9", 227.56, 31.0],
    ["M9", 270.76, 19.0], ["M9", 270.76, 25.0], ["M9", 270.76, 31.0],
    ["M9", 324.76, 19.0], ["M9", 324.76, 25.0], ["M9", 324.76, 31.0],
    ["M9", 378.76, 19.0], ["M9", 378.76, 25.0], ["M9", 378.76, 31.0],
    ["M9", 421.96, 19.0], ["M9", 421.96, 25.0], ["M9", 421.96, 31.0],
    ["M9", 475.96, 19.0], ["M9", 475.96, 25.0], ["M9", 475.96, 31.0],
    ["M9", 22.36, 69.0], ["M9", 22.36, 75.0], ["M9", 22.36, 81.0],
    ["M9", 76.36, 69.0], ["M9", 76.36, 75.0], ["M9", 76.36, 81.0],
    ["M9", 130.36, 69.0], ["M9", 130.36, 75.0], ["M9", 130.36, 81.0],
    ["M9", 173.56, 69.0], ["M9", 173.56, 75.0], ["M9", 173.56, 81.0],
    ["M9", 227.56, 69.0], ["M9", 227.56, 75.0], ["M9", 227.56, 81.0],
    ["M9", 270.76, 69.0], ["M9", 270.76, 75.0], ["M9", 270.76, 81.0],
    ["M9", 324.76, 69.0], ["M9", 324.76, 75.0], ["M9", 324.76, 81.0],
    ["M9", 378.76, 69.0], ["M9", 378.76, 75.0], ["M9", 378.76, 81.0],
    ["M9", 421.96, 69.0], ["M9", 421.96, 75.0], ["M9", 421.96, 81.0],
    ["M9", 475.96, 69.0], ["M9", 475.96, 75.0], ["M9", 475.96, 81.0],
    ["M9", 22.36, 119.0], ["M9", 22.36, 125.0], ["M9", 22.36, 131.0],
    ["M9", 76.36, 119.0], ["M9", 76.36, 125.0], ["M9", 76.36, 131.0],
    ["M9", 130.36, 119.0], ["M9", 130.36, 125.0], ["M9", 130.36, 131.0],
    ["M9", 173.56, 119.0], ["M9", 173.56, 125.0], ["M9", 173.56, 131.0],
    ["M9", 227.56, 119.0], ["M9", 227.56, 125.0], ["M9", 227.56, 131.0],
    ["M9", 270.76, 119.0], ["M9", 270.76, 125.0], ["M9", 270.76, 131.0],
    ["M9", 324.76, 119.0], ["M9", 324.76, 125.0], ["M9", 324.76, 131.0],
    ["M9", 378.76, 119.0], ["M9", 378.76, 125.0], ["M9", 378.76, 131.0],
    ["M9", 421.96, 119.0], ["M9", 421.96, 125.0], ["M9", 421.96, 131.0],
    ["M9", 475.96, 119.0], ["M9", 475.96, 125.0], ["M9", 475.96, 131.0],
    ["M9", 22.36, 169.0], ["M9", 22.36, 175.0], ["M9", 22.36, 181.0],
    ["M9", 76.36, 169.0], ["M9", 76.36, 175.0], ["M9", 76.36, 181.0],
    ["M9", 130.36, 169.0], ["M9", 130.36, 175.0], ["M9", 130.36, 181.0],
    ["M9", 173.56, 169.0], ["M9", 173.56, 175.0], ["M9", 173.56, 181.0],
    ["M9", 227.56, 169.0], ["M9", 227.56, 175.0], ["M9", 227.56, 181.0],
    ["M9", 270.76, 169.0], ["M9", 270.76, 175.0], ["M9", 270.76, 181.0],
    ["M9", 324.76, 169.0], ["M9", 324.76, 175.0], ["M9", 324.76, 181.0],
    ["M9", 378.76, 169.0], ["M9", 378.76, 175.0], ["M9", 378.76, 181.0],
    ["M9", 421.96, 169.0], ["M9", 421.96, 175.0], ["M9", 421.96, 181.0],
    ["M9", 475.96, 169.0], ["M9", 475.96, 175.0], ["M9", 475.96, 181.0],
    ["M9", 22.36, 219.0], ["M9", 22.36, 225.0], ["M9", 22.36, 231.0],
    ["M9", 76.36, 219.0], ["M9", 76.36, 225.0], ["M9", 76.36, 231.0],
    ["M9", 130.36, 219.0], ["M9", 130.36, 225.0], ["M9", 130.36, 231.0],
    ["M9", 173.56, 219.0], ["M9", 173.56, 225.0], ["M9", 173.56, 231.0],
    ["M9", 227.56, 219.0], ["M9", 227.56, 225.0], ["M9", 227.56, 231.0],
    ["M9", 270.76, 219.0], ["M9", 270.76, 225.0], ["M9", 270.76, 231.0],
    ["M9", 324.76, 219.0], ["M9", 324.76, 225.0], ["M9", 324.76, 231.0],
    ["M9", 378.76, 219.0], ["M9", 378.76, 225.0], ["M9", 378.76, 231.0],
    ["M9", 421.96, 219.0], ["M9", 421.96, 225.0], ["M9", 421.96, 231.0],
    ["M9", 475.96, 219.0], ["M9", 475.96, 225.0], ["M9", 475.96, 231.0],
]
sources.VSS = [
    ["M9", 46.66, 44.0], ["M9", 46.66, 50.0], ["M9", 46.66, 56.0],
    ["M9", 100.66, 44.0], ["M9", 100.66, 50.0], ["M9", 100.66, 56.0],
    ["M9", 143.86, 44.0], ["M9", 143.86, 50.0], ["M9", 143.86, 56.0],
    ["M9", 197.86, 44.0], ["M9", 197.86, 50.0], ["M9", 197.86, 56.0],
    ["M9", 251.86, 44.0], ["M9", 251.86, 50.0], ["M9", 251.86, 56.0],
    ["M9", 295.06, 44.0], ["M9", 295.06, 50.0], ["M9", 295.06, 56.0],
    ["M9", 349.06, 44.0], ["M9", 349.06, 50.0], ["M9", 349.06, 56.0],
    ["M9", 392.26, 44.0], ["M9", 392.26, 50.0], ["M9", 392.26, 56.0],
    ["M9", 446.26, 44.0], ["M9", 446.26, 50.0], ["M9", 446.26, 56.0],
    ["M9", 500.26, 44.0], ["M9", 500.26, 50.0], ["M9", 500.26, 56.0],
    ["M9", 46.66, 94.0], ["M9", 46.66, 100.0], ["M9", 46.66, 106.0],
    ["M9", 100.66, 94.0], ["M9", 100.66, 100.0], ["M9", 100.66, 106.0],
    ["M9", 143.86, 94.0], ["M9", 143.86, 100.0], ["M9", 143.86, 106.0],
    ["M9", 197.86, 94.0], ["M9", 197.86, 100.0], ["M9", 197.86, 106.0],
    ["M9", 251.86, 94.0], ["M9", 251.86, 100.0], ["M9", 251.86, 106.0],
    ["M9", 295.06, 94.0], ["M9", 295.06, 100.0], ["M9", 295.06, 106.0],
    ["M9", 349.06, 94.0], ["M9", 349.06, 100.0], ["M9", 349.06, 106.0],
    ["M9", 392.26, 94.0], ["M9", 392.26, 100.0], ["M9", 392.26, 106.0],
    ["M9", 446.26, 94.0], ["M9", 446.26, 100.0], ["M9", 446.26, 106.0],
    ["M9", 500.26, 94.0], ["M9", 500.26, 100.0], ["M9", 500.26, 106.0],
    ["M9", 46.66, 144.0], ["M9", 46.66, 150.0], ["M9", 46.66, 156.0],
    ["M9", 100.66, 144.0], ["M9", 100.66, 150.0], ["M9", 100.66, 156.0],
    ["M9", 143.86, 144.0], ["M9", 143.86, 150.0], ["M9", 143.86, 156.0],
    ["M9", 197.86, 144.0], ["M9", 197.86, 150.0], ["M9", 197.86, 156.0],
    ["M9", 251.86, 144.0], ["M9", 251.86, 150.0], ["M9", 251.86, 156.0],
    ["M9", 295.06, 144.0], ["M9", 295.06, 150.0], ["M9", 295.06, 156.0],
    ["M9", 349.06, 144.0], ["M9", 349.06, 150.0], ["M9", 349.06, 156.0],
    ["M9", 392.26, 144.0], ["M9", 392.26, 150.0], ["M9", 392.26, 156.0],
    ["M9", 446.26, 144.0], ["M9", 446.26, 150.0], ["M9", 446.26, 156.0],
    ["M9", 500.26, 144.0], ["M9", 500.26, 150.0], ["M9", 500.26, 156.0],
    ["M9", 46.66, 194.0], ["M9", 46.66, 200.0], ["M9", 46.66, 206.0],
    ["M9", 100.66, 194.0], ["M9", 100.66, 200.0], ["M9", 100.66, 206.0],
    ["M9", 143.86, 194.0], ["M9", 143.86, 200.0], ["M9", 143.86, 206.0],
    ["M9", 197.86, 194.0], ["M9", 197.86, 200.0], ["M9", 197.86, 206.0],
    ["M9", 251.86, 194.0], ["M9", 251.86, 200.0], ["M9", 251.86, 206.0],
    ["M9", 295.06, 194.0], ["M9", 295.06, 200.0], ["M9", 295.06, 206.0],
    ["M9", 349.06, 194.0], ["M9", 349.06, 200.0], ["M9", 349.06, 206.0],
    ["M9", 392.26, 194.0], ["M9", 392.26, 200.0], ["M9", 392.26, 206.0],
    ["M9", 446.26, 194.0], ["M9", 446.26, 200.0], ["M9", 446.26, 206.0],
    ["M9", 500.26, 194.0], ["M9", 500.26, 200.0], ["M9", 500.26, 206.0],
    ["M9", 46.66, 244.0], ["M9", 46.66, 250.0], ["M9", 46.66, 254.0],
    ["M9", 100.66, 244.0], ["M9", 100.66, 250.0], ["M9", 100.66, 254.0],
    ["M9", 143.86, 244.0], ["M9", 143.86, 250.0], ["M9", 143.86, 254.0],
    ["M9", 197.86, 244.0], ["M9", 197.86, 250.0], ["M9", 197.86, 254.0],
    ["M9", 251.86, 244.0], ["M9", 251.86, 250.0], ["M9", 251.86, 254.0],
    ["M9", 295.06, 244.0], ["M9", 295.06, 250.0], ["M9", 295.06, 254.0],
    ["M9", 349.06, 244.0], ["M9", 349.06, 250.0], ["M9", 349.06, 254.0],
    ["M9", 392.26, 244.0], ["M9", 392.26, 250.0], ["M9", 392.26, 254.0],
    ["M9", 446.26, 244.0], ["M9", 446.26, 250.0], ["M9", 446.26, 254.0],
    ["M9", 500.26, 244.0], ["M9", 500.26, 250.0], ["M9", 500.26, 254.0],
]
