route-9: the layout of release 1.1
==================================

Layout of the 52,533-cell netlist of run record area-2, with the flow and settings of route-8. Only the outline
changed. The floorplan now derives every position from the outline: pin spans are distances from a die corner
or from the macro field's centre, and the tag stack is set in from the field's east end (specification, section
Pins and edges). At the old placed area that floorplan wrote the same DEF as before, line for line, so nothing of
release 1.0's was copied by hand.

A first trial (build ``r11a``) laid out the pool change alone, 54,414 cells, on an outline estimated from the
synthesized area. It closed timing at once (func +43.3 ps of setup at SS, +13.3 ps of hold at FF), and sign-off's
``equiv``, ``rtl``, ``slack``, ``electrical`` and ``crossings`` checks passed on it (run record area-2). The
second trial (``r11b``) added the registers that store the complement and placed 16,720 um2 at 53.8%, which
became the placed area of the floorplan. The layout in ``build/flow`` is of that floorplan.

=================================  ================  ================  ============
Figure                             route-8           route-9           Limit
=================================  ================  ================  ============
Cells at synthesis                 61,954            52,533            -
func setup SS / hold FF            +56.0 / +12.7 ps  +50.2 / +12.1 ps  0
shift setup SS / hold FF           +117.3 / +12.7    +105.8 / +12.1    0
core_clk skew / insertion, SS      41.9 / 240.2 ps   45.6 / 246.1 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      112.9 / 112.1 ps  114.2 / 120.4 ps  150 ps
Capture spread A / B, SS           21.3 / 21.4 ps    21.7 / 22.6 ps    40 ps
Capture spread A / B, FF           10.0 / 9.2 ps     9.4 / 8.5 ps      40 ps
Cells routed                       75,785            65,339            -
Hold buffers inserted              1,926             2,044             -
Placed / routed utilization        53.7% / 55.2%     53.2% / 54.6%     53% +-2
SLVT share                         5.4%              5.2%              25%
Core                               202.5 x 162.0 um  198.1 x 158.5 um  1.25:1
Die                                206.6 x 166.3 um  202.2 x 162.8 um  -
Die area                           34,362 um2        32,916 um2        34,400 um2
=================================  ================  ================  ============

The worst functional path at SS runs from a port's ``port_up`` register in the request port to the miss
entries' state (+50.2 ps), as in the trials; the shared merge read and the fill line are not among the worst
paths. Global routing's final congestion report counts 182 congested gcells (most on M6, M2 and M4), with the
tightest spot at 111% of what detailed routing can fill and 0.2% of the die above 100%, and detailed routing ended with no violation and no
antenna fault. ``make clock-check``, ``make check-place``, ``make check-final``, ``make scan-shift`` (20 of 20
chains, 665 to 1,070 flops), ``make reset-x`` and ``make check-views`` pass. The hand-off constraints read back
with every object matched: func +50.2 / +33.5 ps at SS and +276.4 / +12.1 ps at FF (setup / hold), shift
+105.8 / +33.5 and +491.5 / +12.1 ps. The func timing model at FF, written without port drivers, gives +2.1 ps
of hold (+11.8 ps on route-8), which the top must keep in mind. The committed views in ``views/`` are those of
this layout.
