# chiffchaff, functional mode
# The period of core_clk, rclk_a and rclk_b: 909 ps, the DDR5-8800 grade (1.1 GHz).
set clock_period 909
# The crossing and reset bounds of the common file are one core period in this mode.
set crossing_bound $clock_period
set test_level 0
source [file join [file dirname [info script]] chiffchaff_common.tcl]

# Scheduler side
set scheduler_in [get_ports {req_valid req_op[*] req_port req_tag[*] req_addr[*] req_delta[*] req_mask[*] fill_credit wt_credit}]
set scheduler_out [get_ports {req_ready fill_valid fill_port fill_tag[*] fill_addr[*] wt_valid wt_addr[*] wt_data[*]}]
set_input_delay {*}$core_edge -max 450 $scheduler_in
set_input_delay {*}$core_edge -min 0 $scheduler_in
set_output_delay {*}$core_edge -max 500 $scheduler_out
set_output_delay {*}$core_edge -min 0 $scheduler_out

# Write-data bus
set_input_delay {*}$core_edge -max 550 [get_ports {wdb_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {wdb_in[*]}]
set_output_delay {*}$core_edge -max 400 [get_ports {wdb_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {wdb_out[*]}]

# Decoder
set_output_delay {*}$core_edge -max 400 [get_ports {dec_*}]
set_output_delay {*}$core_edge -min 0 [get_ports {dec_*}]

# Read ports, at the pin against their forwarded clocks
set_input_delay -clock rclk_a -max 350 [get_ports {rd_a_*}]
set_input_delay -clock rclk_a -min 80 [get_ports {rd_a_*}]
set_input_delay -clock rclk_b -max 350 [get_ports {rd_b_*}]
set_input_delay -clock rclk_b -min 80 [get_ports {rd_b_*}]

# With scan_en at 0 every flop takes its data input, so nothing from scan_in is captured.
set_false_path -from [get_ports {scan_in[*]}]

# scan_out is only observed during shift, and follows functional flops at other times.
set_false_path -to [get_ports {scan_out[*]}]
