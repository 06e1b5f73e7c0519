route-1: first clock tree, routing and GDS
==========================================

The clock-tree, routing, ECO and finishing stages (``make layout``, ``make clock-check``) were run on the RTL of
commit a50a294 (unchanged since), from the placement of place-2. The figures below are the flow's own reports
with extracted parasitics, one corner per session. The full sign-off command has not yet run on this layout,
so none of this is signed off.

=======  ======  ===========  ===========  ==========  ==========
Mode     Corner  Setup worst  Setup TNS    Hold worst  Hold TNS
=======  ======  ===========  ===========  ==========  ==========
func     SS      +74.2 ps     0            +28.8 ps    0
func     FF      +288.8 ps    0            +7.9 ps     0
shift    SS      +168.3 ps    0            +28.2 ps    0
shift    FF      +553.2 ps    0            +8.4 ps     0
=======  ======  ===========  ===========  ==========  ==========

The first detailed route left 1,186 router markers (mostly metal spacing and end-of-line rules); after the
route settings were changed the final route has 0 markers, 0 antenna violations and no net above M7.

Clock figures at SS (``scripts/check_clocks.py``):

=======================================  ========  =======
Figure                                   Measured  Limit
=======================================  ========  =======
core_clk skew, macros counted            42.4 ps   80 ps
core_clk insertion                       227.5 ps  350 ps
rclk_a insertion                         120.7 ps  150 ps
rclk_b insertion                         141.2 ps  150 ps
Port A capture spread (23.2 to 66.5)     43.3 ps   40 ps
Port B capture spread (3.6 to 31.1)      27.5 ps   40 ps
=======================================  ========  =======

At FF the spreads are 17.4 ps (A) and 11.2 ps (B). Port A's capture spread misses the limit by 3.3 ps at
SS, which is the next fix (data delay on the early capture flops of port A). Not yet run: the sign-off
command on this layout (timing with its own extraction, DRC, LVS, power and IR drop), the scan-shift
simulation and the four-state reset simulation.
