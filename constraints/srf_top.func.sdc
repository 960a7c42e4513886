# ============================================================================
# srf_top.func.sdc    Force engine top, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 943  [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]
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

# Functional mode holds scan enable low, which selects every data input and
# leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Crossings between clk and aclk
# ----------------------------------------------------------------------------

# START, DONE and the captured words cross by four-phase handshakes into
# two-flop synchronizers. The bound keeps each crossing within one core
# cycle of wire and logic, and hold has no meaning between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter only two-flop
# synchronizers in each clock domain, so they are bounded and not timed for
# hold.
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

# Particle memory, west edge
set memory_in  [get_ports {creq_ready part_valid part_data* part_last}]
set memory_out [get_ports {creq_valid creq_data* part_ready}]
set_input_delay  {*}$core -max 470 $memory_in
set_input_delay  {*}$core -min 0   $memory_in
set_output_delay {*}$core -max 470 $memory_out
set_output_delay {*}$core -min 0   $memory_out

# Integrator, east edge
set_input_delay  {*}$core -max 380 [get_ports force_ready]
set_input_delay  {*}$core -min 0   [get_ports force_ready]
set integrator_out [get_ports {force_valid force_data* force_last}]
set_output_delay {*}$core -max 380 $integrator_out
set_output_delay {*}$core -min 0   $integrator_out

# Register interface, north edge
set register_in  [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set register_out [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}]
set_input_delay  {*}$fabric -max 850 $register_in
set_input_delay  {*}$fabric -min 0   $register_in
set_output_delay {*}$fabric -max 850 $register_out
set_output_delay {*}$fabric -min 0   $register_out

# Scan, south edge: chain 0 runs on aclk, chains 1 to 3 on clk
set_input_delay  {*}$core -max 470 [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$fabric -max 470 -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric -min 0   -add_delay [get_ports scan_en]
set_input_delay  {*}$fabric -max 470 [get_ports {scan_in[0]}]
set_input_delay  {*}$fabric -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 380 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$fabric -max 380 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0   [get_ports {scan_out[0]}]
