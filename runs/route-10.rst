route-10: the layout of release 1.2 at 909 ps
=============================================

Layout of the 52,912-cell netlist of commit 3b819f2 at 909 ps, built as ``r12b`` of run record speed-2 (commit
087910f). Two flow settings changed from route-9, each from a report of speed-2: the outline comes from the
placed area at 909 ps (16,811 um2), and the write-data bus's first stage stands in a region right under its entry
pins with a second delay cell (HB1xp67) on each entry bit. Everything else is route-9's flow.

=================================  ================  ================  ============
Figure                             route-9 (1000)    route-10 (909)    Limit
=================================  ================  ================  ============
Cells at synthesis                 52,533            52,912            54,000
func setup SS / hold FF            +50.2 / +12.1 ps  +19.2 / +13.0 ps  0
shift setup SS / hold FF           +105.8 / +12.1    +143.0 / +13.0    0
func model hold at FF, no drivers  +2.1 ps           +13.0 ps          -
core_clk skew / insertion, SS      45.6 / 246.1 ps   41.5 / 234.1 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      114.2 / 120.4 ps  115.6 / 114.8 ps  150 ps
Capture spread A / B, SS           21.7 / 22.6 ps    18.7 / 22.4 ps    40 ps
Capture spread A / B, FF           9.4 / 8.5 ps      10.3 / 8.7 ps     40 ps
Cells routed                       65,339            67,022            -
Hold buffers inserted              2,044             1,028             -
Placed / routed utilization        53.2% / 54.6%     53.4% / 54.8%     53% +-2
Placed area with macros            16,709 um2        16,829 um2        about 17,480
SLVT share                         5.2%              4.5%              25%
Core                               198.1 x 158.5 um  198.5 x 158.8 um  1.25:1
Die                                202.2 x 162.8 um  202.6 x 163.1 um  -
Die area                           32,916 um2        33,033 um2        34,400 um2
=================================  ================  ================  ============

The 576 second delay cells on the write-data entry are counted with the routed cells, not with the hold buffers.
Global routing's final congestion report counts 352 congested gcell edges (most on M4, M6 and M2), with the
tightest spot at 105% of what detailed routing can fill and 0.2% of the die above 100%, and detailed routing ended
with no violation and no antenna fault. The ECO passes found nothing to repair.

The worst functional path at SS runs from the fill unit's line register to its line address (+19.2 ps, 22
gates), and the next from the fill unit's buffer states into the miss entries' state through the resend grant
(+26.2 ps). ``make clock-check``, ``make check-place``, ``make check-final``, ``make scan-shift`` (20 of 20
chains, 665 to 1,070 flops), ``make reset-x`` and ``make check-views`` pass. The hand-off constraints read back
with every object matched: func +19.2 / +30.9 ps at SS and +206.7 / +13.0 ps at FF (setup / hold), shift
+143.0 / +30.9 and +518.3 / +13.0 ps. The committed views in ``views/`` and the placed picture are those of this
layout.

``make timing-8000`` times the same layout with the func constraints at 1000 ps, the DDR5-8000 grade:

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +110.2      +30.9
func    FF      +295.8      +13.0
shift   SS      +143.0      +30.9
shift   FF      +518.3      +13.0
======  ======  ==========  ==========
