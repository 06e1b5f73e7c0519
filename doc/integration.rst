Chiffchaff-CSC integration notes
================================

Chiffchaff-CSC is handed to the chip as one flat hard block, ``chiffchaff``, in ASAP7. It is a rectangle of 197.0
x 157.4 um with 16 symbol banks and 4 tag macros, signals on M1 to M7 and its supply on M8 and M9. Its function,
ports and the duties of the scheduler and the PHY are in the interface specification (Chiffchaff-CSC interface),
and its sizes, clocking and floorplan in the specification (Chiffchaff-CSC specification). These notes collect
what the chip team needs to place, connect and time it.

Hand-off views
--------------

=========  =====================================================================================
View       Content
=========  =====================================================================================
GDS        The routed block, merged with the kit's cells and macros
LEF        Abstract with pins, routing obstructions and the supply pins on M8 and M9
Liberty    Timing abstract of the ports at SS (0.63 V, 100 C) and FF
Netlist    Gate-level netlist with the stitched scan chains
SPEF       Parasitics of the routed block at each corner
SDC        Constraints of the ``func`` and ``shift`` modes, with the port budgets of the specification
=========  =====================================================================================

``make views`` writes every view from the routed block into the build folder. The LEF and the two
Liberty models (gzipped) are kept in ``views/``, and sign-off compares them with the ones just built. Each
Liberty model is written in a session with only its own corner loaded, and without the drivers that the
block's constraints put on its inputs, because the timing model would count the clock port's driver into
every arc. The top applies its own drivers.

The timing-model writer drops exceptions that end at a port, so the ``func`` models carry clock-to-output arcs
to ``scan_out`` (about 400 ps at SS). The top should give ``scan_out`` a false path in ``func``, as the block's
own constraints do. Hold at ``wdb_in`` is thin at FF: without a driver the model reads -0.9 ps at
``wdb_in[437]``, and +7.6 ps with the specification's BUFx2 driver. The top should not drive ``wdb_in`` straight
from a register abutting the block's edge.

The macros have typical-only Liberty, so every figure in the abstract that passes through a macro is an
estimate. ASAP7 has one set of extraction rules, so the SPEF of both corners comes from the same extraction.

Clocks
------

The block has three clocks, asynchronous to each other in both modes. The top provides each from its own pin
and keeps all three running while any reset is asserted.

============  ==========================  =================================================================
Clock         Frequency (func, shift)     What the top provides
============  ==========================  =================================================================
``core_clk``  1.0 GHz, 100 MHz            DDR5-8000 CK divided by four, balanced with the controller's other
                                          blocks. The specification limits the insertion inside the block to
                                          350 ps at SS and the skew to 80 ps, macro clock pins included.
``rclk_a``    1.0 GHz, 100 MHz            The forwarded clock of PHY read port A, frequency-locked to
                                          ``core_clk`` with any phase and never faster, routed with its data.
``rclk_b``    1.0 GHz, 100 MHz            The same for read port B.
============  ==========================  =================================================================

The read ports are timed at the pins against their own clock. Data must be valid at the block's pins from 350 ps
after a rising rclk edge to 80 ps after the next, so the top must match each port's data and clock routes to the
pins. The specification limits the rclk insertion inside the block to 150 ps, and for every capture flop of a port
the data arrival at D from its pin less the clock arrival at CK from the rclk pin (the capture figure) spans at
most 40 ps. Each port's minimum and maximum capture figure at both corners, and the measured insertion of all
three clocks, will be handed over once measured on the routed block. Every other port is timed from the mean
``core_clk`` arrival at the block's registers with the budgets of the specification, section Port budgets. The
constraints assume a BUFx2_ASAP7_75t_R driver on every input (BUFx4_ASAP7_75t_R on the clocks) and 4 fF on every
output.

Resets
------

``core_rst_n``, ``rclk_a_rst_n`` and ``rclk_b_rst_n`` are active low and asynchronous at the pins, and each is
synchronized inside the block into every domain that it touches. Each must be held low for at least 16 cycles of
every clock that it touches, with all clocks running: 16 cycles of all three clocks for ``core_rst_n``, and 16
cycles of its own rclk and of ``core_clk`` for a port reset. A port reset alone clears only its port, and the
core reset holds both ports in reset. The outcome of each reset and the scheduler's and PHY's duties around it
(no reads issued or beats sent during a reset, reads and fill requests not yet issued discarded, the pin released
only after the port's reads have returned, and no beat in the first four rclk cycles after the release) are in
the interface specification, sections Resets and Scheduler and PHY obligations. The write-data bus has no reset,
and its first two words after power-up are unknown.

Scan
----

There are 20 mux-D scan chains, and none mixes clocks. Shift runs at up to 100 MHz on all three clocks, and the
scan ports are timed with 3 ns on each side against the clock of their chain.

==============  ==============  ======================================================================
Chains          Clock           Ports
==============  ==============  ======================================================================
0 to 15         ``core_clk``    ``scan_in[15:0]``, ``scan_out[15:0]``
16 and 17       ``rclk_a``      ``scan_in[17:16]``, ``scan_out[17:16]``
18 and 19       ``rclk_b``      ``scan_in[19:18]``, ``scan_out[19:18]``
==============  ==============  ======================================================================

==============  ===========  =============
Mode            ``scan_en``  ``test_mode``
==============  ===========  =============
``func``        0            0
``shift``       1            1
==============  ===========  =============

These are the case values of the two modes' constraints. With ``test_mode`` at 1 every clock gate is held open
and every reset synchronizer is bypassed, so the resets act straight from their pins, and with ``scan_en`` at 0
the flip-flops capture their functional inputs. The chains are stitched by location after placement, so their
order is known only from the hand-off netlist. After the first placement they hold 798 to 928 flip-flops each.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, 1.6 um wide at a 10 um pitch over the whole
block, with M8 straps of the same size under them. The top is expected to continue its own M9 straps over
them, so that every strap is fed along its whole length. Sign-off computes the static drop in just that way,
with the pins as the sources, and ``power.sources`` is left at that default. A top that feeds the straps only
at bumps adds the drop along them.

On the workload run at TT the block draws 165.5 mW (run signoff-2). Of this, 143.5 mW is in the macros,
because sign-off adds the specification's 2.5 mW a symbol bank and 1 mW a tag macro to the power in their
Liberty, which is not that of a real memory. The static drop at that power is 1.48% on VDD and 1.83% on VSS,
against the block's share of 2%, and is largest at the tag macros. The top must keep its own drop to the
block's pins within the rest of the chip's budget.

Pins
----

Pins sit on M5 on the north and south edges and on M4 on the east and west edges. Each interface keeps to its
own span, with its bits in order. Spans are in um from the die's lower-left corner along the edge.

=====  ==========  ==================================================================================
Edge   Span (um)   Ports
=====  ==========  ==================================================================================
North  2 to 62     ``wdb_in``
North  66 to 134   Requests, each ``req_delta`` byte beside its ``req_mask`` bit, with ``core_clk`` in
                   the middle
North  158 to 192  Fill requests and write-throughs with their credits
South  2 to 62     ``wdb_out``
South  100 to 134  Read port A, with ``rclk_a`` in the middle of its data pins
South  150 to 184  Read port B, with ``rclk_b`` in the middle of its data pins
East   8 to 76     Decoder
West   8 to 36     ``rclk_a_rst_n``, ``rclk_b_rst_n`` and the scan ports of chains 16 to 19
West   38 to 44    ``core_rst_n``, ``scan_en``, ``test_mode``
West   46 to 150   Scan ports of chains 0 to 15, chain 0 at the top
=====  ==========  ==================================================================================

The write-data bus enters at the north-west and leaves at the south-west, two ``core_clk`` edges later.
