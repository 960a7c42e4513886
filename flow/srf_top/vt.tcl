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
# swapped like the rest.
set vt_kept_ports       {}
