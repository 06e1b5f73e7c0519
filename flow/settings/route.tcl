# Global routing
# The kit's usual share of each signal layer is held back for the detailed router
set routing_adjustment 0.25
set congestion_iterations 100

# Repair on global routes keeps the same margins as after the tree
set route_setup_margin 5
set route_hold_margin 10

# Macro pins
# The macros' signal pins are 24 nm strips on M4 at one edge, 24 nm from the ends of
# their own M4 supply stripes. Where an M5 track crosses a pin, the router drops a via
# onto it whose M4 pad reaches those stripe ends, which left about 1,000 markers along
# the banks' pin edges. An M5 blockage over each pin column makes the router enter the
# pins along M4 from outside instead.
set macro_pin_layer M4
set macro_pin_blocked_layer M5
set macro_pin_block_reach 0.05

# Detailed routing
set detail_route_iterations 64
set detail_route_seed 1

# The ECO repairs the routed design when its worst setup slack at SS or hold slack at FF
# falls below these, or a slew, capacitance or fanout limit is broken. Hold keeps 5 ps for
# the top, where a block's hold reads a few ps worse than alone.
set eco_setup_threshold 0
set eco_hold_threshold 5

# Antennas, where the kit has rules
set antenna_margin 10

# Fill: every gap in the rows, taps kept. Each flavour has its own implant, so a gap
# takes the filler of its neighbours.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# The final GDS: the kit's cell layouts, and the macros, which ship no layout, as empty cells
set gds_allow_empty {fake.*}
