# ============================================================================
# srf_tile.func.sdc    Pair-force tile, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# Broadcast from the trunk register of the top's strip
set broadcast [get_ports bc_*]
set_input_delay {*}$outside -max 400 $broadcast
set_input_delay {*}$outside -min 0   $broadcast

# Reset from the top's distribution register
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Result into the top's reduction adder stage
set result [get_ports res_*]
set_output_delay {*}$outside -max 450 $result
set_output_delay {*}$outside -min 0   $result

# Scan ports, free in this mode so that shift paths also get hold repair
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
