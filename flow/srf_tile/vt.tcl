# ============================================================================
# vt.tcl    Pair-force tile: Vt recovery settings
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

# The top was timed against views of this tile, and its worst paths leave
# through res_. The logic between these ports and their first or last
# registers keeps its flavour, so the views stay valid.
set vt_kept_ports       {bc_* rst_n scan_in res_* scan_out}
