outline-1: the die of RTL freeze with the fill-buffer pool
==========================================================

Trial layout of commit 5830763 in a folder of its own, to see whether the design with the pool of fill buffers
fits the die area of RTL freeze (at most 30,611 um2). Two settings differ from route-5: the target utilization
is 60% instead of 53%, which gives a 1.25:1 core of 190.0 x 152.0 um, and the read ports' pin spans move west
(port A from 100-134 to 90-124 um, port B from 158-192 to 146-180 um), because port B's capture columns no
longer fitted inside the narrower core (``no row for capture cell``), and with only B moved its columns
overlapped port A's (202 capture cells failed the overlap check after the tree's hold repair).

=================================  ================  ================  ============
Figure                             route-5           outline-1         Limit
=================================  ================  ================  ============
Die                                206.6 x 166.3 um  194.1 x 156.3 um  -
Die area                           34,362 um2        30,340 um2        30,611 um2
Placed / routed utilization        53.4% / 54.9%     60.7% / 62.6%     53% +-2
func setup SS / hold FF            +52.0 / +13.7 ps  +63.7 / +11.6 ps  0
shift setup SS / hold FF           +135.9 / +13.7    +125.2 / +11.6    0
core_clk skew / insertion, SS      42.9 / 250.0 ps   52.2 / 244.1 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      113.1 / 112.5 ps  113.7 / 112.7 ps  150 ps
Capture spread A / B, SS           23.9 / 23.0 ps    20.0 / 20.7 ps    40 ps
Capture spread A / B, FF           10.1 / 10.0 ps    8.2 / 7.8 ps      40 ps
Cells routed                       74,343            75,345            -
Hold cells inserted                about 1,690       about 2,150       -
SLVT share                         3.4%              4.6%              25%
=================================  ================  ================  ============

The last global-route pass left 434 tracks over on 430 gcell edges (362 on route-5), none short of tracks, and
detailed routing ended with no violation. Our clock and placement checks pass with the trial's own target
(``placed 60.7% of the core (17528 of 28878 um2), target 60% +-2``).

The design closes in the die of RTL freeze, but only at 60.7% placed utilization, and the specification fixes
the outline at 53% (section Outline). At 53% the pool's placed area of about 17,500 um2 needs the die of route-5, so the die
area goal stays open with both figures, and the committed settings keep 53%. No sign-off check ran on this
layout.
