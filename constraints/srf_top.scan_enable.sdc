# ============================================================================
# srf_top.scan_enable.sdc    Scan enable free in shift, for its own check
# ============================================================================

# Read after srf_top.shift.sdc. Times in ps.

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Free, with the shift mode's 2 ns budget against each clock, so that its
# tree is timed to the shift period at SS and to hold at FF, with the
# functional paths and clock-gate enables.
unset_case_analysis [get_ports scan_en]

source /opt/signoff/sdc.tcl
set scan_core   [at_mean_arrival clk]
set scan_fabric [at_mean_arrival aclk]

set_input_delay {*}$scan_core -max 2000 [get_ports scan_en]
set_input_delay {*}$scan_core -min 0    [get_ports scan_en]
set_input_delay {*}$scan_fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$scan_fabric -min 0    -add_delay [get_ports scan_en]

# Each clock's registers are timed against that clock. The arrival against
# the other clock is no path, since the tester drives scan enable for both.
set_false_path -from [get_clocks aclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks aclk]
