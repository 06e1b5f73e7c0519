# Scan flops: each plain flop takes the scan flop of the same drive
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en

# Chains by clock, as scan port indices (no chain mixes clocks)
set scan_chains {
    core_clk {0 15}
    rclk_a   {16 17}
    rclk_b   {18 19}
}

# A chain never ends on a synchronizer's first stage, which the synchronizer wrappers name
# meta, nor on any register whose data crosses from another clock or an asynchronous input
set synchronizer_first_stage {*.meta*}
set async_inputs {core_rst_n rclk_a_rst_n rclk_b_rst_n}
