# ============================================================================
# srf_tile.shift.sdc    Pair-force tile, scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Shift clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is left free with the mode's budget, so that its tree is timed
# to the shift period at SS and to hold at FF as it switches between shift
# and capture. The functional paths and clock-gate enables are then timed
# at the shift period too.

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {bc_* rst_n scan_en scan_in}]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0    $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max 2000 $outputs
set_output_delay {*}$outside -min 0    $outputs
