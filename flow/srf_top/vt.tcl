# ============================================================================
# vt.tcl    Force engine top: Vt recovery settings
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Slack that every path through a swapped cell keeps, in ps. Sign-off read
# the integrator's force_ready paths 2.8 ps worse than this stage (+2.2 ps
# against +5.05 ps, run 76): its input budgets count from the register of
# mean clock arrival, which it finds with one corner loaded, and this stage
# loads three. Setup keeps 8 ps here, so that sign-off reads the 5 ps floor.
set vt_setup_margin     8
set vt_hold_margin      5

# ----------------------------------------------------------------------------
# Cells left as they are
# ----------------------------------------------------------------------------

# The top's port budgets are its own constraints, so its port logic is
# swapped like the rest, but for the scan inputs' paths into the tiles:
# release 1.7's first layout read them 9 ps better in this stage than in
# sign-off, where scan_in[2] into tile 0 missed setup by 4.2 ps after the
# swaps (run 75), so they keep the back end's flavours.
set vt_kept_ports       {scan_in*}

# The input budgets count from the clock arrival at a reference register,
# which the constraints find when they are read. These stages read them
# again once the routed parasitics are loaded, as sign-off orders them.
set budgets_after_parasitics 1
