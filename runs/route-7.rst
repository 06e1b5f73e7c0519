route-7: the layout of the reset and pool fixes
===============================================

Layout of commit beb20dd (RTL 514bb5a) with the flow and settings of route-5. The RTL changes are those of run
record bench-3: the resend hold and the retirement of port resets, a pool buffer's port in the cycle it is handed
out, and the install stop. Synthesis gave 60,575 cells and 15,003 um2 (60,322 and 14,999 before). An
intermediate layout of the first two fixes alone (commit 1392153, not recorded separately) gave +49.4 ps of setup
and +11.6 ps of hold with every own check passing. ``make layout clock-check check-final scan-shift reset-x
views check-views keep-views`` took 14 minutes at eight threads.

=================================  ================  ================  ============
Figure                             route-5           route-7           Limit
=================================  ================  ================  ============
func setup SS / hold FF            +52.0 / +13.7 ps  +47.9 / +13.4 ps  0
shift setup SS / hold FF           +135.9 / +13.7    +118.3 / +13.4    0
core_clk skew / insertion, SS      42.9 / 250.0 ps   44.4 / 248.7 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      113.1 / 112.5 ps  118.3 / 116.6 ps  150 ps
Capture spread A / B, SS           23.9 / 23.0 ps    26.4 / 23.6 ps    40 ps
Capture spread A / B, FF           10.1 / 10.0 ps    15.0 / 10.9 ps    40 ps
Cells routed                       74,343            74,220            -
Hold cells inserted                about 1,690       about 1,590       -
Placed / routed utilization        53.4% / 54.9%     53.3% / 54.9%     53% +-2
SLVT share                         3.4%              4.3%              25%
Die area                           34,362 um2        34,362 um2        30,611 um2
=================================  ================  ================  ============

The last global-route pass left 1,728 tracks over on 1,711 gcell edges with none short of tracks (362 on
route-5, where the router ran more passes), and detailed routing ended with no violation. ``make clock-check``,
``make check-final``, ``make scan-shift`` (20 of 20 chains, 665 to 1,070 flops), ``make reset-x`` and
``make check-views`` pass. The hand-off constraints read back with every object matched: func +47.9 / +32.9 ps
at SS and +267.5 / +13.4 ps at FF (setup / hold), shift +118.3 / +32.9 and +524.0 / +13.4 ps. The die area
stays above the goal, as run record outline-1 explains.
