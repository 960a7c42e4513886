# ============================================================================
# vt.tcl    Force engine top: Vt recovery settings
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Slack that every path through a swapped cell keeps, in ps
set vt_setup_margin     5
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

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------

# Shift with scan enable free, as its own check reads it: hold at FF in that
# mode keeps the hold margin too. The functional constraints hold scan
# enable at 0, so only the clock tree stage repaired its hold, on the
# placement's estimate, and the routed top of release 1.6.1 read +1.66 ps.
set shift_hold_sdc      {constraints/srf_top.shift.sdc constraints/srf_top.scan_enable.sdc}
