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
