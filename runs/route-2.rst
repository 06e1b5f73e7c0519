route-2: capture rows and macro clock taps
==========================================

Route-1 left port A's capture spread at 43.3 ps against 40. The capture flops of a port sat up to 145 um
apart, so their data wires differed. The clock-tree stage now places each port's capture flops in fixed rows
above its pins and gives every bit the same input chain (port buffer, HB2, INV, HB2, INV, kept from repair, so
the inverting pairs cancel the delay cells' rise and fall difference). Each macro clock pin is tapped from its
own buffer two levels above the nearest ungated register leaf. Same RTL (a50a294), flow of this commit.

==================================  ========  ========  =======
Figure at SS                        route-1   route-2   Limit
==================================  ========  ========  =======
func setup worst                    +74.2 ps  +94.2 ps  0
func hold worst (FF)                +7.9 ps   +7.6 ps   0
core_clk skew, macros counted       42.4 ps   42.4 ps   80 ps
core_clk insertion                  227.5 ps  227.0 ps  350 ps
rclk_a insertion                    120.7 ps  119.8 ps  150 ps
rclk_b insertion                    141.2 ps  138.2 ps  150 ps
Port A capture spread               43.3 ps   26.1 ps   40 ps
Port B capture spread               27.5 ps   22.5 ps   40 ps
==================================  ========  ========  =======

Router markers stay at 0 and no net lies above M7. ``signoff run --only slack,clocks,electrical,routing,placement``
passed those five groups on the final DEF (setup +94.1 ps, hold +7.5 ps). Open: rclk_b's latest
late-derated arrival is 151.3 ps, 1.3 ps over 150, because port B's write pointer and reset synchronizer
were placed about 130 um from the rclk_b pin; about 8,200 hold cells (66,152 cells in all), mostly on input
ports timed against the mean clock arrival. Not run: the full sign-off (DRC, LVS, power, IR drop).
