# chiffchaff, scan shift mode at 100 MHz on all three clocks
set clock_period 10000
# The crossing and reset bounds of the common file, and the bounds of the functional
# ports below: 1000 ps in this mode, never the shift clock's period.
set crossing_bound 1000
set test_level 1
source [file join [file dirname [info script]] chiffchaff_common.tcl]

# Functional ports
set functional_in [get_ports {req_valid req_op[*] req_port req_tag[*] req_addr[*] req_delta[*] req_mask[*] fill_credit wt_credit wdb_in[*] rd_a_* rd_b_*}]
set functional_out [get_ports {req_ready fill_valid fill_port fill_tag[*] fill_addr[*] wt_valid wt_addr[*] wt_data[*] wdb_out[*] dec_*}]

# During shift every flop takes its scan input, so nothing that the functional inputs
# carry is captured, and the specification gives them no budget in this mode. Their
# paths are only bounded by the crossing bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $functional_in

# Nothing outside observes the functional outputs during shift, so their paths are only
# bounded by the crossing bound too.
set_max_delay $crossing_bound -ignore_clock_latency -to $functional_out
