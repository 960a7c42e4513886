# ============================================================================
# eco_change_hold.sdc    Bad input of the check of the ECO's change paths
# ============================================================================

# Read after the functional constraints: a hold uncertainty 72 ps over the
# specified 8 ps, which takes the change's paths (about 60 ps of hold at FF)
# under the 5 ps floor, so that the check must fail.
set_clock_uncertainty -hold 80 [get_clocks {clk aclk}]
