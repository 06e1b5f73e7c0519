route-8: the layout of the Q0 release
=====================================

Layout of the release candidate, whose RTL is that of commit 94e93e6: the Q0 release of lookups that join a line
waiting for its fill (run record bench-4). Flow, settings and outline are those of route-7, except that the
clock-tree stage now keeps every port buffer. Synthesis gave 61,954 cells and 15,119 um2 (60,575 and 15,003
before). The compare of a Q0 lookup with the sixteen miss entries feeds the reservation counters and
``req_ready``'s next value, and it is not among the worst paths.

A first layout of the new RTL with the flow of route-7 closed timing (+73.3 ps of setup, +12.7 ps of hold) and
passed every own check, but sign-off's ``electrical`` check failed on it::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: rclk_a_rst_n

Timing-driven placement and the later repairs can fold a port's buffer into a rebuilt cone of logic, or put a
pair of inverters ahead of it, where that shortens a path. On route-7 the reset inputs happened to keep theirs.
The clock-tree stage already gives a buffer back to every port that has lost it. It now also marks each port
buffer and the net from its pin as not to be touched, so that no later repair takes it out again. Net marks alone
at placement did not help, because the cone rebuild took the buffer from the other side. With the marks, all
2,512 port buffers outside the capture paths, which were already kept, stand in the final netlist.

``make place check-place layout clock-check check-final views check-views keep-views scan-shift reset-x`` took
about 20 minutes at eight threads.

=================================  ================  ================  ============
Figure                             route-7           route-8           Limit
=================================  ================  ================  ============
func setup SS / hold FF            +47.9 / +13.4 ps  +56.0 / +12.7 ps  0
shift setup SS / hold FF           +118.3 / +13.4    +117.3 / +12.7    0
core_clk skew / insertion, SS      44.4 / 248.7 ps   41.9 / 240.2 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      118.3 / 116.6 ps  112.9 / 112.1 ps  150 ps
Capture spread A / B, SS           26.4 / 23.6 ps    21.3 / 21.4 ps    40 ps
Capture spread A / B, FF           15.0 / 10.9 ps    10.0 / 9.2 ps     40 ps
Cells routed                       74,220            75,785            -
Hold buffers inserted              1,591             1,926             -
Placed / routed utilization        53.3% / 54.9%     53.7% / 55.2%     53% +-2
SLVT share                         4.3%              5.4%              25%
Die area                           34,362 um2        34,362 um2        34,400 um2
=================================  ================  ================  ============

The outline was kept. The placed area grew from 17,480 to 17,627 um2, which is 53.7% of the core, within the
specification's tolerance of two points. The last global-route pass left 1,563 tracks over on 1,542 gcell
edges with none short of tracks, detailed routing ended with no violation, and the ECO stages found nothing to
repair. ``make clock-check``, ``make check-final``, ``make scan-shift`` (20 of 20 chains, 665 to 1,070 flops),
``make reset-x`` and ``make check-views`` pass. The hand-off constraints read back with every object matched:
func +56.0 / +35.5 ps at SS and +247.6 / +12.7 ps at FF (setup / hold), shift +117.3 / +35.5 and
+522.9 / +12.7 ps. The func timing model at FF, written without port drivers, gives +11.8 ps of hold. The
committed views in ``views/`` are those of this layout.
