# Global placement
set place_density 0.62

# Repair after placement keeps this margin on slew and capacitance limits
set slew_margin 10
set cap_margin 10

# Setup repair at placement aims a little past zero for the wires still to come
set setup_margin 10

# Trial global route after placement, for the congestion map: the kit's usual share of
# each layer is held back, and overflow is charged to units on tiles of this size
set routing_adjustment 0.25
set congestion_tile 5.0

# Read-port regions
# Each read port's rclk registers, but for the capture flops, and the clock gates of its
# FIFO words are held in an inclusive region right above the port's capture rows, so that
# the port's clock tree stays small. Left free, port B's words spread over 130 x 90 um
# towards their core_clk loads, and its tree's latest arrival reached 151 ps at SS. The
# crossings out of the words are bounded by the constraints and have room for the longer
# wires.
set read_ports {
    a {rclk_a rd_a_* u_read_port_a.capture_*}
    b {rclk_b rd_b_* u_read_port_b.capture_*}
}

# A region is as wide as the capture rows and centred on the port's data pins. It starts at
# row 18, one row clear of the capture rows (rows 1 to 16). Global placement keeps all other
# cells out of it, so its height is set by its own cells at this density.
set read_port_width 42.0
set read_port_first_row 18
set read_port_density 0.6
