# ============================================================================
# srf_top.shift.sdc    Force engine top, scan shift mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays carry twice the
# margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable is left free with the mode's budget, so that its tree is timed
# to the shift period at SS and to hold at FF as it switches between shift
# and capture. The functional paths and clock-gate enables are then timed
# at the shift period too.

# ----------------------------------------------------------------------------
# Crossings between clk and aclk
# ----------------------------------------------------------------------------

# No chain mixes the clocks, and the functional crossings keep the bound of
# the functional mode because the two shift clocks are not related either.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets enter only two-flop synchronizers, as in the functional mode.
set resets [get_ports {rst_n aresetn}]
set_max_delay 943 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival aclk]

# Fabric side: register interface and chain 0
set fabric_in  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready scan_in[0]}]
set fabric_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq scan_out[0]}]
set_input_delay  {*}$fabric -max 2000 $fabric_in
set_input_delay  {*}$fabric -min 0    $fabric_in
set_output_delay {*}$fabric -max 2000 $fabric_out
set_output_delay {*}$fabric -min 0    $fabric_out

# Core side: streams and chains 1 to 3
set core_in  [get_ports {creq_ready part_valid part_data* part_last force_ready scan_in[1] scan_in[2] scan_in[3]}]
set core_out [get_ports {creq_valid creq_data* part_ready force_valid force_data* force_last scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max 2000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0    $core_out

# Scan enable reaches registers of both clocks
set_input_delay  {*}$core -max 2000 [get_ports scan_en]
set_input_delay  {*}$core -min 0    [get_ports scan_en]
set_input_delay  {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric -min 0    -add_delay [get_ports scan_en]
