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

# Shift holds scan enable high for the whole mode, which selects every scan
# input and opens every clock gate through its test enable. Scan enable
# reaches registers of both clocks, and sign-off would take its arrival
# against one clock into the other's registers as a crossing under the
# 943 ps bound, which a 2 ns budget cannot meet. Its switch between shift
# and capture is timed by the project's own check instead, into each
# clock's registers against that clock (srf_top.scan_enable.sdc).
set_case_analysis 1 [get_ports scan_en]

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
