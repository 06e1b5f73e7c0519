route-11: the block laid out from the sources with the counters and the core reset gates
========================================================================================

Release 1.3 put the traffic counters into release 1.2's routed layout as a functional ECO (run record eco-1).
The sources now hold the counters, and ``req_ready``, ``fill_valid``, ``wt_valid`` and ``dec_valid`` are ANDed
with the synchronized core reset (run record bench-6), so the block is laid out anew with route-10's flow and
settings on release 1.2's outline. Synthesis gives 52,739 cells, 17 more than release 1.3's patched copy.

The first layout (commit d3f1598) met every target of the flow (func +30.2 ps at SS, +13.8 ps hold at FF), but
its LEF differed from release 1.3's in 22 pins: the pin placer had moved scan ports of the core_clk chains by up
to 0.5 um within their slots, because it places each slot's two ports by the netlist, which changed. A top
placed around release 1.3 would have needed new scan wiring. The floorplan now places the 32 ports of chains 0
to 15 where release 1.3's LEF has them (``flow/settings/scan_pins.tcl``, written by ``scripts/frozen_pins.py``
from ``eco/traffic/views/chiffchaff.lef``), and the second layout, route-11 (commit 1a06c50), has a LEF equal to
release 1.3's.

=================================  ================  ================  ================  ============
Figure                             route-10 (1.2)    eco-1 (1.3)       route-11          Limit
=================================  ================  ================  ================  ============
Cells at synthesis                 52,912            52,722            52,739            54,000
func setup SS / hold FF            +19.2 / +13.0 ps  +19.2 / +12.3 ps  +34.9 / +14.2 ps  0
shift setup SS / hold FF           +143.0 / +13.0    +141.8 / +12.3    +152.8 / +13.5    0
core_clk skew / insertion, SS      41.5 / 234.1 ps   43.6 / 236.5 ps   41.8 / 230.8 ps   80 / 350 ps
rclk_a / rclk_b insertion, SS      115.6 / 114.8 ps  115.6 / 114.9 ps  118.3 / 116.9 ps  150 ps
Capture spread A / B, SS           18.7 / 22.4 ps    18.7 / 22.4 ps    21.0 / 20.1 ps    40 ps
Capture spread A / B, FF           10.3 / 8.7 ps     10.2 / 8.7 ps     9.2 / 7.1 ps      40 ps
Cells routed                       67,022            67,294            67,275            -
Placed / routed utilization        53.4% / 54.8%     53.4% / 54.9%     53.5% / 54.8%     53% +-2
Placed area with macros            16,829 um2        16,829 um2        16,845 um2        about 17,480
SLVT share                         4.5%              4.6%              5.4%              25%
Die area                           33,033 um2        33,033 um2        33,033 um2        34,400 um2
=================================  ================  ================  ================  ============

The figures are the flow's own, from its extraction (``make layout``, ``make clock-check``, ``make
check-final``). Detailed routing ended with no marker and no antenna fault. The final DEF has 1,613 hold
buffers. ``make clock-check``, ``make check-final``, ``make scan-shift`` (20 of 20 chains, 665 to 1,072 flops),
``make reset-x`` and ``make check-views`` pass, and the views in ``views/`` are this layout's. The equivalence
checker proves the routed netlist equal to the RTL at every output and macro input, with the registers free
(``make equivalence-of EQUIV_NETLIST=build/flow/final/chiffchaff.v EQUIV_DIR=build/equiv_final``, 19 s). The counters' clock
sinks are now placed and clocked with every other flop by the tree builder, so no leaf 52 um away serves them.

Timed with the ``func`` constraints at 1000 ps (``make timing-8000``), the layout reads +125.9 ps of setup at
SS and +14.2 ps of hold at FF. The picture ``runs/placed.png`` is this layout's placement (``make picture``). The whole sign-off run of this
layout is signoff-9.
