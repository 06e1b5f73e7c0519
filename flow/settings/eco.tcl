# Functional ECO
# New cells start at the mean place of what they connect to, repeated this often, so that
# cells that only see other new cells follow them
set eco_place_rounds 8

# Detailed routing is run again this often when it stops at pins without access (DRT-1231)
set eco_route_attempts 4
