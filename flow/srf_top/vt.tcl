# ============================================================================
# vt.tcl    Force engine top: Vt recovery settings
# ============================================================================

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

# Slack that every path through a swapped cell keeps, in ps
set vt_setup_margin     5
set vt_hold_margin      5

# The flow's extraction read a path of long wires 11 ps better than the
# sign-off's here, so the stage runs on the sign-off's parasitics alone.
set vt_signoff_parasitics 1

# ----------------------------------------------------------------------------
# Cells left as they are
# ----------------------------------------------------------------------------

# The top's port budgets are its own constraints, so its port logic is
# swapped like the rest.
set vt_kept_ports       {}
