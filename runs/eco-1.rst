eco-1: the traffic counters as a functional ECO on route-10
===========================================================

Release 1.3 adds the fill-request and write-through counters to the status reply (Chiffchaff-CSC interface,
section Status read) as a functional ECO on release 1.2's routed layout, run route-10. ``make base-check``
rebuilt that layout from ``rtl/`` and the flow and found it equal to route-10 (DEF checksum, 485,340
components, 71,080 nets and every slack of the final timing table, recorded in ``eco/traffic/base.txt``). The
patched copy synthesizes to 52,722 cells, 190 fewer than release 1.2's 52,912, because the synthesizer lays out
the whole netlist anew. ``scripts/eco_cones.py`` compared the two netlists register by register on 2,048 shared
random patterns and found what the change needs: 32 added registers (the two counters) and 32 changed ones (the
decoder register's reply bits 144 to 175), no other register and no output. The ECO took four trials, each
judged on the routed result, before the one that stands.

================================  ==============  ==============  ==============  ==============
Figure                            trial 1         trial 2         trial 3         final
================================  ==============  ==============  ==============  ==============
Clock leaves of the new flops     gated           gated           free-running    free-running
Reused nets                       by patterns     by patterns     none            proved
Cells copied                      182             182             223             183
Repair parasitics                 extracted       placement       placement       placement
func setup SS / hold FF (flow)    -565.1 / +12.9  +16.3 / +12.1   +12.8 / +13.0   +19.2 / +12.3
Start cells moved                 188             0               0               0
Netlist proved                    -               no              -               yes
================================  ==============  ==============  ==============  ==============

Trial 1 repaired on the start layout's extracted parasitics. The synthesized counters are a ripple of sixteen
AND and OR gates (1.2 ns), and on extracted wires the repair only sized cells, which left -565 ps. The repair also
moved 188 start cells beside the new ones. From trial 2 on, the repair works on placement parasitics, where it
may rebuild the new cones' logic (21 cells of the final ECO are such rebuilt gates), and every start cell is
locked and marked dont_touch during the repair, so no start cell moves or changes size.

Trial 2 closed timing but the equivalence checker found it not equivalent to the patched RTL. The script had taken as leaves
the buffers that drive any chain flop's clock, and five of them lie below the decoder register's clock gate, so
the counters would only count when a line is loaded. The comparison in ``scripts/eco_cones.py`` had compared
data inputs only. It now compares each register's clock too, and on trial 2's netlist it flagged all 32
counter flops. The ECO now takes only leaves whose input reaches the ``core_clk`` pin through clock buffers.

In trials 1 and 2 the cones stopped at any existing net that gave the same values on 512 random patterns.
Sign-off's ``equiv`` then failed on trial 2's fixed successor: the next state of the 32 changed decoder register
bits differed from the patched netlist, since one reused select net agreed on every pattern but was another
function. Trial 3 copied the cones whole, down to registers, macros and pins. It was proved, but the copied reset
logic hung a new load on the core reset synchronizer's output, whose slew rose to 219 ps at SS, and setup fell to
+12.8 ps. The final ECO reuses an existing net only where both nets depend on the same leaves, at most 20, and
agree on every assignment of them. Seven nets qualify (the core reset and its bypass, the decoder register's
load select, and the registered ``fill_valid`` and ``wt_valid``), and the wrong select net of trials 1 and 2 is
refused.

The final ECO (``make traffic-layout``, about 3 minutes):

================================  ================  ================  ============
Figure                            route-10          ECO               Limit
================================  ================  ================  ============
func setup SS / hold FF (flow)    +19.2 / +13.0 ps  +19.2 / +12.3 ps  0
shift setup SS / hold FF (flow)   +143.0 / +13.0    +141.8 / +12.3    0
func at 1000 ps, setup / hold     +110.2 / +13.0    +110.2 / +12.3    0
core_clk skew / insertion, SS     41.5 / 234.1 ps   43.6 / 236.5 ps   80 / 350 ps
Capture spread A / B, SS          18.7 / 22.4 ps    18.7 / 22.4 ps    40 ps
Cells routed                      67,022            67,294            -
Routed cell area with macros      17,254 um2        17,284 um2        -
SLVT share                        4.5%              4.6%              25%
Scan chains                       665 to 1,070      665 to 1,084      20 chains
Die                               202.6 x 163.1 um  202.6 x 163.1 um  34,400 um2
================================  ================  ================  ============

The ECO added 336 cells: 32 scan flops, 171 of the 183 copied gates (the repair took out 12), 21 gates that the
repair rebuilt, 98 buffers for setup and slew and 14 for hold. It removed the 64 gates that had driven the
decoder register's bits 144 to 175 with zeros and the line data, and 1,338 fill cells under the new cells. It
resized and moved no start cell. The counters stand between bank columns two and three, where their sources
(``wt_valid`` at the north-west, ``fill_valid`` at the north-east) and their load (the decoder register along
the south edge) average out. Their flops hang on five leaves of the free-running tree (``clkbuf_leaf_63``, 64,
73, 96 and 137), none beyond the 33 sinks of the fullest leaf, and none below ``clkbuf_leaf_16``, whose branch
sets the port-register skew. They joined chains 4 to 7 ahead of their nearest scan flop, and the longest chain
grew from 1,070 to 1,084 flops. 476 nets whose pins changed were routed again, and detailed routing ended
without DRT-1231 and without a violation. ``eco-1-changes.tsv`` lists every cell added, removed or changed, every
fill cell removed, the clock leaves that took new sinks and every net routed again. ``make traffic-checks`` (scan shift, reset from X on both netlists,
the floorplan and scan targets, clock figures, timing at 1000 ps, views and their check) passes, and the LEF
equals release 1.2's.

``make traffic-equiv`` proves the routed netlist equal to the patched RTL with the equivalence checker, and sign-off's ``equiv``
proves it equal to the patched synthesis. The comparison of the ECO's netlist with the patched synthesis finds
no register or output that differs.
