# Global placement
set place_density 0.62

# Repair after placement keeps this margin on slew and capacitance limits
set slew_margin 10
set cap_margin 10

# Inputs on core_clk
# Their budgets count from the mean clock arrival with a 0 ps minimum, and a port buffer
# and a short wire left the request register 8 ps short of hold at FF, so every bit took
# a hold cell. Their port buffers are delay cells instead: HB4xp67 gives 38 ps at FF, 21
# more than a BUFx2, for 0.03 um2 more, and about 110 ps at SS, which the 429 ps inside the
# block for the requests leave room for. The write-data bus gets the same, so that its
# timing model keeps hold at FF also without a driver at the port.
set delayed_inputs {req_* fill_credit wt_credit wdb_in*}
set input_delay_buffer HB4xp67_ASAP7_75t_R

# Write-data entry
# The bus's first stage stands in rows right under its pins. Left to the placer, its flops
# spread up to 140 um down the west side towards the second stage, and the longest bits
# kept 27 ps of setup at SS at 909 ps. With short wires the bits take a second delay cell,
# because at FF, timed without port drivers as the timing views are, the delay cell alone
# left 1 ps of hold against flops clocked 30 ps after the mean arrival.
set write_data_entry_cells {u_wdb_pipe.stage_one*}
set write_data_entry_pins {wdb_in*}
set write_data_entry_overhang 4.0
set write_data_entry_first_row 1
set write_data_entry_density 0.5
set write_data_second_delay HB1xp67_ASAP7_75t_R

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
