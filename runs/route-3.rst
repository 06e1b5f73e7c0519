route-3: supply grid, one-corner ECO passes and read-port regions
=================================================================

Same RTL (a50a294), flow of commit d7c1f6f. Three changes follow from signoff-1 and route-2.

The supply grid gets M7 straps (0.288 um at a 5.4 um pitch) between the east-west M6 and M8 straps, M8 and
M9 at a 10 um pitch, M5 straps of 0.216 um, and M6 straps at a 1.08 um pitch over each tag macro. Judged by
``signoff run --only ir`` on trial layouts at each step:

=====================================  ==========  ==========
Grid                                   VDD drop    VSS drop
=====================================  ==========  ==========
M6 tied to M8 (route-2, signoff-1)     16.2%       13.4%
M7 straps at 10.8 um                   4.9%        5.1%
Denser M5, M7, M8 and M9               2.4%        2.7%
Extra M6 over the tag macros           1.5%        1.8%
=====================================  ==========  ==========

The last drops are at the tag macros, which are 6 um tall: before the extra straps two M5-to-M6 vias carried
3.6 mA into one of them. DRC and routing passed on the M7 grid.

The ECO now runs in two sessions with one corner each. With both corners loaded, the port budgets take their
reference register from both corners' arrivals, so the ECO read +5.1 ps of hold at FF and repaired nothing
while the fast corner alone read -2.1 ps at ``wdb_in[311]``. The hold pass now sees what sign-off sees.

Each read port's rclk registers (FIFO words, their clock gates, write pointer and reset synchronizer) stand
in an inclusive region 42 um wide above the port's capture rows. Port B's words had spread over 130 x 90 um.

=================================  =================  ================  ===========
Figure                             grid 4, no region  route-3           Limit
=================================  =================  ================  ===========
rclk_a insertion, mid / late, SS   119.5 / 129.7 ps   121.7 / 133.9 ps  150 ps
rclk_b insertion, mid / late, SS   137.7 / 150.2 ps   125.9 / 137.8 ps  150 ps
Capture spread A / B, SS           26.4 / 22.8 ps     30.3 / 32.5 ps    40 ps
Capture spread A / B, FF           11.7 / 9.6 ps      12.6 / 18.4 ps    40 ps
core_clk skew / insertion, SS      44.1 / 228.1 ps    42.3 / 227.3 ps   80 / 350 ps
func setup SS / hold FF            +72.9 / +14.5 ps   +98.1 / +5.6 ps   0
shift setup SS / hold FF           +185.9 / +14.5     +214.3 / +11.5    0
Cells, hold cells                  67,284 / 7,733     65,475 / 6,170
Utilization                        54.9%              54.5%             53% +-2
=================================  =================  ================  ===========

Router markers are 0 in both. Worse with the regions: rclk_a by 2 to 4 ps, hold at FF (still positive),
and port B's capture spread, whose clock spread at the capture flops grew from 4 to 14.6 ps. The worst
setup paths are the address adders from ``u_config.check_base`` into ``u_fill_unit.line_addr`` and
``u_miss_queue.resend_addr``, whose slack moved by about 30 ps between runs of equal RTL. Utilization is
near its upper bound: denser regions reached 55.0%, which ``check-final`` fails.
