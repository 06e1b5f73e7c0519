# Clocks, environment, scan ports and crossings of chiffchaff, for both modes (ps, fF)

# Clocks
create_clock -name core_clk -period $clock_period [get_ports core_clk]
create_clock -name rclk_a -period $clock_period [get_ports rclk_a]
create_clock -name rclk_b -period $clock_period [get_ports rclk_b]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable, as the mode sets it: 0 in functional mode and 1 in shift
set_case_analysis $test_level [get_ports scan_en]

# Test mode, as the mode sets it: it holds clock gates open and bypasses the reset synchronizers in shift
set_case_analysis $test_level [get_ports test_mode]

# Drivers and loads
# Every port whose name holds clk takes the clock driver, the read-port resets included.
# The block's timing views are written with ::port_drivers at 0, because the timing model
# would count the clock port's driver into every arc and the top brings its own drivers.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports *clk*]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with a typical view only get twice the cells' derate
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set read_a_edge [at_mean_arrival rclk_a]
set read_b_edge [at_mean_arrival rclk_b]

# Scan ports, each against the clock of its chain: 0 to 15 on core_clk, 16 and 17 on
# rclk_a, 18 and 19 on rclk_b
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$read_a_edge -max 3000 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$read_a_edge -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$read_a_edge -max 3000 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$read_a_edge -min 0 [get_ports {scan_out[16] scan_out[17]}]
set_input_delay {*}$read_b_edge -max 3000 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay {*}$read_b_edge -min 0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$read_b_edge -max 3000 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$read_b_edge -min 0 [get_ports {scan_out[18] scan_out[19]}]

# Reset pins
set async_resets [get_ports {core_rst_n rclk_a_rst_n rclk_b_rst_n}]

# The resets are asynchronous and enter every domain through a two-flop synchronizer,
# so their paths are bounded by the mode's crossing bound
# (one core period in func).
set_max_delay $crossing_bound -ignore_clock_latency -from $async_resets

# An asynchronous reset has no hold relation to any clock.
set_false_path -hold -from $async_resets

# Read port A hands its Gray write pointer, FIFO words and reset to core_clk, and the two
# clocks have no phase relation, so these crossings are bounded by the mode's crossing bound
# (one core period in func).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk_a] -to [get_clocks core_clk]

# The same crossings have no hold relation.
set_false_path -hold -from [get_clocks rclk_a] -to [get_clocks core_clk]

# Read port B crosses to core_clk in the same way as port A.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rclk_b] -to [get_clocks core_clk]

# The same crossings have no hold relation.
set_false_path -hold -from [get_clocks rclk_b] -to [get_clocks core_clk]
