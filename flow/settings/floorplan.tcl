# Outline
# A 1.25:1 core at 53% utilization of the placed area (cells with their scan flops, port
# buffers and taps, and the macros), inside 2 um margins. The placed area is that of the
# last placement, because the swap to scan flops and the port buffers come after the
# floorplan: 16,811 um2 for the synthesized area of 14,312 um2. The floorplan puts the core
# on whole rows and sites and the margins on the grid outside it. When the RTL moves the
# placed area, only placed_area changes.
set placed_area 16811
set target_utilization 0.53
set utilization_tolerance 0.02
set aspect_ratio 1.25
set core_margin 2.0
set core_height [expr {sqrt($placed_area / $target_utilization / $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Macro field
# Sixteen banks in two rows of four facing pairs, set in from the core's west and north
# edges by the two bands. Each pair's inner channel holds the two update slices, which
# reach their bank's pins there.
set north_band 38.0
set west_band 26.0
set bank_channel 18.0
set bank_pair_gap 1.0
set bank_row_gap 8.0

# Tag macros stacked in the north band over the east pair of banks, pins to the west,
# facing the Q1 and Q2 logic. The inset is from the field's east end to the stack's east edge.
set tag_orientation R0
set tag_stack_inset 17.3
set tag_stack_top 2.0
set tag_gap 1.0

# Keep-outs
# Rows and cells keep this far from every macro. The bank channels have no density limit:
# with one at 60%, which only legalization obeys, 6,600 cells were moved over 10 um out of
# the channels and the wire grew by 30%, against 1% without it.
set macro_halo 2.0

# Taps
set tap_distance 25

# Pin spans
# Each end of a span is a distance along its edge from an anchor, positive towards the
# east or north: a corner of the die (west, east, south, north) or the centre of the macro
# field (field). The scheduler and read ports follow the east corners, near their queues
# and the decoder.
set pins_write_data_in  {top    west  2      west  62}
set pins_request        {top    field -33    field 35}
set pins_scheduler      {top    east  -48.6  east  -14.6}
set pins_write_data_out {bottom west  2      west  62}
set pins_read_a         {bottom east  -106.6 east  -72.6}
set pins_read_b         {bottom east  -48.6  east  -14.6}
set pins_decoder        {right  south 8      south 76}
set pins_scan_read      {left   south 8      south 36}
set pins_test_control   {left   south 38     south 44}
set pins_scan_core      {left   south 46     north -16.32}
set pin_layers {M4 M5}

# The specification's edges, which the placed pins must keep
set pin_sides {
    top    {req_* fill_* wt_* wdb_in* core_clk}
    bottom {rd_a_* rd_b_* rclk_a rclk_b wdb_out*}
    right  {dec_*}
    left   {scan_* *_rst_n test_mode}
}
