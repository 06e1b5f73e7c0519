# Clock tree
# SLVT buffers throughout, because the rclk trees must reach their registers within
# 150 ps at SS and RVT buffers left them at about 185. They add about 1,000 cells, far
# inside the SLVT share.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL

# Clock wires are estimated as M5, where most of the tree runs. The kit's default for
# clock wires (51 ohm/um) overstates the tree's delay by about a third.
set clock_wire_layer M5

# Macro clock pins
# Each macro's clock pins leave the core_clk net before the tree is built and are then
# driven by a buffer of their own from the parent of the nearest register leaf, so that
# they arrive with the registers rather than on a macro tree of their own.
set macro_clock_pins {rclk wclk clk}
set macro_clock_buffer BUFx12f_ASAP7_75t_SL

# The macros take their clock two levels above the register leaves, which puts them
# 15 to 25 ps ahead of the registers. Their 2,300 inputs need 50 ps of hold, which this
# eases at the cost of setup slack that the macro paths have.
set macro_clock_tap_level 2

# Capture rows
# Each read port's capture flops stand in rows right above its pins, in pin order, so
# that every data wire is a few microns long and the port's capture figures stay within
# their 40 ps. The rows start one row up, above the port buffers.
set capture_ports {
    a {u_read_port_a.capture_* rd_a_*}
    b {u_read_port_b.capture_* rd_b_*}
}
set capture_rows 16
set capture_first_row 1

# Each capture flop's data passes the same chain of delay cells, about 115 ps at SS and
# 57 at FF, so that hold holds at FF with room to spare and the hold repair, which would
# pad bit by bit and spread the figures, leaves these paths alone. The delay cells fall
# about 9 ps slower than they rise at SS, so the chain inverts between its two halves
# and every edge of the data takes one rise and one fall of each.
set capture_port_buffer BUFx2_ASAP7_75t_R
set capture_pad_cells {HB2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R HB2xp67_ASAP7_75t_R INVx1_ASAP7_75t_R}

# Repair after the tree, at both corners
# Hold repair may use the kit's delay cells, which the flow otherwise bars with the
# other weak cells. A BUFx2 gives 13 ps at FF, a quarter of the macros' 50 ps of hold.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set setup_margin 10
set hold_margin 15
set slew_margin 10
set cap_margin 10
