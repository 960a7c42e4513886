# ============================================================================
# srf_top.toml    Force engine top: sign-off configuration
# ============================================================================

include = "signoff/srf_top.limits.toml"
design  = "designs/srf_top.json"

[files]
synth = "build/srf_top/1_synth.v"
def   = "build/srf_top/6_final.def"
gds   = "build/srf_top/6_final.gds"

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
gds   = "build/srf_tile/6_final.gds"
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

# Each reset enters a two-flop synchronizer in each clock domain.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous resets at the pins, each synchronized in clk and in aclk"

# In shift the synchronizers are scan flops on the chains, and the resets
# are held by the tester.
[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "resets held inactive in scan shift, synchronizer flops shifted through their scan inputs"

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
# three points under its 16 um pad.
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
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
    ["M9", 49.36, 44.0], ["M9", 49.36, 50.0], ["M9", 49.36, 56.0],
    ["M9", 103.36, 44.0], ["M9", 103.36, 50.0], ["M9", 103.36, 56.0],
    ["M9", 146.56, 44.0], ["M9", 146.56, 50.0], ["M9", 146.56, 56.0],
    ["M9", 200.56, 44.0], ["M9", 200.56, 50.0], ["M9", 200.56, 56.0],
    ["M9", 254.56, 44.0], ["M9", 254.56, 50.0], ["M9", 254.56, 56.0],
    ["M9", 297.76, 44.0], ["M9", 297.76, 50.0], ["M9", 297.76, 56.0],
    ["M9", 351.76, 44.0], ["M9", 351.76, 50.0], ["M9", 351.76, 56.0],
    ["M9", 394.96, 44.0], ["M9", 394.96, 50.0], ["M9", 394.96, 56.0],
    ["M9", 448.96, 44.0], ["M9", 448.96, 50.0], ["M9", 448.96, 56.0],
    ["M9", 502.96, 44.0], ["M9", 502.96, 50.0], ["M9", 502.96, 56.0],
    ["M9", 49.36, 94.0], ["M9", 49.36, 100.0], ["M9", 49.36, 106.0],
    ["M9", 103.36, 94.0], ["M9", 103.36, 100.0], ["M9", 103.36, 106.0],
    ["M9", 146.56, 94.0], ["M9", 146.56, 100.0], ["M9", 146.56, 106.0],
    ["M9", 200.56, 94.0], ["M9", 200.56, 100.0], ["M9", 200.56, 106.0],
    ["M9", 254.56, 94.0], ["M9", 254.56, 100.0], ["M9", 254.56, 106.0],
    ["M9", 297.76, 94.0], ["M9", 297.76, 100.0], ["M9", 297.76, 106.0],
    ["M9", 351.76, 94.0], ["M9", 351.76, 100.0], ["M9", 351.76, 106.0],
    ["M9", 394.96, 94.0], ["M9", 394.96, 100.0], ["M9", 394.96, 106.0],
    ["M9", 448.96, 94.0], ["M9", 448.96, 100.0], ["M9", 448.96, 106.0],
    ["M9", 502.96, 94.0], ["M9", 502.96, 100.0], ["M9", 502.96, 106.0],
    ["M9", 49.36, 144.0], ["M9", 49.36, 150.0], ["M9", 49.36, 156.0],
    ["M9", 103.36, 144.0], ["M9", 103.36, 150.0], ["M9", 103.36, 156.0],
    ["M9", 146.56, 144.0], ["M9", 146.56, 150.0], ["M9", 146.56, 156.0],
    ["M9", 200.56, 144.0], ["M9", 200.56, 150.0], ["M9", 200.56, 156.0],
    ["M9", 254.56, 144.0], ["M9", 254.56, 150.0], ["M9", 254.56, 156.0],
    ["M9", 297.76, 144.0], ["M9", 297.76, 150.0], ["M9", 297.76, 156.0],
    ["M9", 351.76, 144.0], ["M9", 351.76, 150.0], ["M9", 351.76, 156.0],
    ["M9", 394.96, 144.0], ["M9", 394.96, 150.0], ["M9", 394.96, 156.0],
    ["M9", 448.96, 144.0], ["M9", 448.96, 150.0], ["M9", 448.96, 156.0],
    ["M9", 502.96, 144.0], ["M9", 502.96, 150.0], ["M9", 502.96, 156.0],
    ["M9", 49.36, 194.0], ["M9", 49.36, 200.0], ["M9", 49.36, 206.0],
    ["M9", 103.36, 194.0], ["M9", 103.36, 200.0], ["M9", 103.36, 206.0],
    ["M9", 146.56, 194.0], ["M9", 146.56, 200.0], ["M9", 146.56, 206.0],
    ["M9", 200.56, 194.0], ["M9", 200.56, 200.0], ["M9", 200.56, 206.0],
    ["M9", 254.56, 194.0], ["M9", 254.56, 200.0], ["M9", 254.56, 206.0],
    ["M9", 297.76, 194.0], ["M9", 297.76, 200.0], ["M9", 297.76, 206.0],
    ["M9", 351.76, 194.0], ["M9", 351.76, 200.0], ["M9", 351.76, 206.0],
    ["M9", 394.96, 194.0], ["M9", 394.96, 200.0], ["M9", 394.96, 206.0],
    ["M9", 448.96, 194.0], ["M9", 448.96, 200.0], ["M9", 448.96, 206.0],
    ["M9", 502.96, 194.0], ["M9", 502.96, 200.0], ["M9", 502.96, 206.0],
    ["M9", 49.36, 244.0], ["M9", 49.36, 250.0], ["M9", 49.36, 256.0],
    ["M9", 103.36, 244.0], ["M9", 103.36, 250.0], ["M9", 103.36, 256.0],
    ["M9", 146.56, 244.0], ["M9", 146.56, 250.0], ["M9", 146.56, 256.0],
    ["M9", 200.56, 244.0], ["M9", 200.56, 250.0], ["M9", 200.56, 256.0],
    ["M9", 254.56, 244.0], ["M9", 254.56, 250.0], ["M9", 254.56, 256.0],
    ["M9", 297.76, 244.0], ["M9", 297.76, 250.0], ["M9", 297.76, 256.0],
    ["M9", 351.76, 244.0], ["M9", 351.76, 250.0], ["M9", 351.76, 256.0],
    ["M9", 394.96, 244.0], ["M9", 394.96, 250.0], ["M9", 394.96, 256.0],
    ["M9", 448.96, 244.0], ["M9", 448.96, 250.0], ["M9", 448.96, 256.0],
    ["M9", 502.96, 244.0], ["M9", 502.96, 250.0], ["M9", 502.96, 256.0],
]
