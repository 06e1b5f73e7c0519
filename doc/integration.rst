Chiffchaff-CSC integration notes
================================

Chiffchaff-CSC is handed to the chip as one flat hard block, ``chiffchaff``, in ASAP7. It is a rectangle of 202.6
x 163.1 um with 16 symbol banks and 4 tag macros, signals on M1 to M7 and its supply on M8 and M9. Its function,
ports and the duties of the scheduler and the PHY are in the interface specification (Chiffchaff-CSC interface),
and its sizes, clocking and floorplan in the specification (Chiffchaff-CSC specification). These notes collect
what the chip team needs to place, connect and time it.

The block runs at 1.1 GHz, the core clock of DDR5-8800, and every figure below is at 909 ps unless it says
otherwise. These notes describe release 1.3.1: release 1.3's function, with ``req_ready``, ``fill_valid``,
``wt_valid`` and ``dec_valid`` gated with the synchronized core reset, laid out anew from the sources on release
1.3's outline and pins. The figures were printed by ``make figures`` from the routed layout of run route-11
(built again unchanged by signoff-9 from commit f728723), with power and drop from the sign-off run signoff-9 of
the same layout, whose workload activity the power figure reuses. The script checks that the run judged the same
DEF. The hand-off SDC figures come from ``make check-views``.

Hand-off views
--------------

``make views`` writes every view from the routed block into the build folder. The GDS (merged with the kit's
cells and macros), the abstract LEF and the gate-level netlist with its stitched scan chains serve every mode
and corner. The rest is written for each corner, and the timing models and constraints also for each mode,
every one in a timer session of its own:

======  ======  ==============================  ==============================  ========================
Mode    Corner  Timing model                    Constraints                     Parasitics
======  ======  ==============================  ==============================  ========================
func    SS      ``chiffchaff_func_slow.lib``    ``chiffchaff_func_slow.sdc``    ``chiffchaff_slow.spef``
func    FF      ``chiffchaff_func_fast.lib``    ``chiffchaff_func_fast.sdc``    ``chiffchaff_fast.spef``
shift   SS      ``chiffchaff_shift_slow.lib``   ``chiffchaff_shift_slow.sdc``   ``chiffchaff_slow.spef``
shift   FF      ``chiffchaff_shift_fast.lib``   ``chiffchaff_shift_fast.sdc``   ``chiffchaff_fast.spef``
======  ======  ==============================  ==============================  ========================

The top times functional mode from the ``func`` models and scan shift from the ``shift`` models, which carry
the 10 ns clocks and the scan ports' arcs. The LEF and the four models (gzipped) are kept in ``views/``, and
sign-off compares them with the ones just built. The LEF equals that of releases 1.2 and 1.3, so a top placed
around either needs no change, and only the timing models differ. ASAP7 has one set of extraction rules, so both SPEF files hold
the same extraction.

Each model is written without the drivers that the block's constraints put on its inputs, because the timing
model would count the clock port's driver into every arc. The top applies its own drivers. The macros have
typical-only Liberty, so every figure in a model that passes through a macro is an estimate.

Each SDC holds the block's own constraints of its mode, as the block was signed off with them, and stands
alone. Our constraints count the port budgets from the register nearest the mean clock arrival, which a procedure
of the sign-off tool finds. In the hand-off SDC that reference is replaced by numbers: the mean early and late
arrival of each clock at the block's registers at that corner, measured on the routed block and listed in the
file's first lines. ``make check-views`` reads each SDC afresh with the hand-off netlist, its SPEF and the kit's
Liberty, and fails on any object that does not match or any file that the SDC sources. The four reads give:

======  ======  ===========  ==========
Mode    Corner  Setup (ps)   Hold (ps)
======  ======  ===========  ==========
func    SS      +34.9        +35.1
func    FF      +211.6       +14.2
shift   SS      +152.8       +35.1
shift   FF      +501.2       +12.0
======  ======  ===========  ==========

On the layout of route-3, our own constraints read in the same way with the reference register gave the same
setup at SS as the hand-off SDC, so the numbers stand in for the reference without loss. On route-11 the flow's
own report reads +34.9 ps at SS and sign-off +39.1 ps, each from its own extraction. Timed with the ``func``
constraints at 1000 ps, the DDR5-8000 grade, the same layout reads +125.9 ps of setup at SS and +14.2 ps of hold
at FF (``make timing-8000``), so the block serves both grades.

Clocks
------

The block has three clocks, asynchronous to each other in both modes. The top provides each from its own pin
and keeps all three running while any reset is asserted. Every pin is on M5.

============  =========================  ======================================================================
Clock         Pin                        What the top provides
============  =========================  ======================================================================
``core_clk``  North edge, x = 93.7 um,   DDR5-8800 CK divided by four, 1.1 GHz (100 MHz in shift), balanced
              among the request pins     with the controller's other blocks against the insertion below
``rclk_a``    South edge, x = 117.7 um,  The forwarded clock of PHY read port A, frequency-locked to
              among port A's data pins   ``core_clk`` with any phase and never faster, routed from the PHY
                                         with its port's data and matched to it
``rclk_b``    South edge, x = 167.2 um,  The same for read port B
              among port B's data pins
============  =========================  ======================================================================

Insertion is the arrival of the rising edge at each register's clock pin, less its arrival at the block's
clock pin, taken midway between early and late so that the derates cancel. For ``core_clk`` the 36 macro clock
pins count too.

============  ======  ========  =========  ========  =========
Clock         Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
============  ======  ========  =========  ========  =========
``core_clk``  SS      188.9     210.7      230.8     41.8
``core_clk``  FF      123.0     135.2      150.2     27.2
``rclk_a``    SS      109.7     114.1      118.3     8.7
``rclk_a``    FF      66.7      71.5       76.9      10.3
``rclk_b``    SS      105.8     111.5      116.9     11.1
``rclk_b``    FF      64.4      70.4       77.5      13.0
============  ======  ========  =========  ========  =========

The read ports are timed at the pins against their own clock. Data must be valid at the block's pins from 350 ps
after a rising rclk edge to 80 ps after the next, so the top must match each port's data and clock routes to the
pins. For every capture flop of a port, the capture figure is the data arrival at D from its pin less the clock
arrival at the clock pin from the rclk pin, over rising and falling data:

======  ======  ========  ========  ===========
Port    Corner  Min (ps)  Max (ps)  Spread (ps)
======  ======  ========  ========  ===========
A       SS      +27.8     +48.8     21.0
A       FF      -3.7      +5.5      9.2
B       SS      +32.2     +52.3     20.1
B       FF      +0.5      +7.6      7.1
======  ======  ========  ========  ===========

Every other port is timed from the mean ``core_clk`` arrival at the block's registers with the budgets of the
specification, section Port budgets. The constraints assume a BUFx2_ASAP7_75t_R driver on every input
(BUFx4_ASAP7_75t_R on the clocks) and 4 fF on every output.

The request, credit and write-data pins are buffered inside the block by HB4xp67 delay cells, which give their
hold about 20 ps more at FF than a plain buffer, and each write-data bit passes a second delay cell (HB1xp67)
on its way to the first register stage, which stands right under its pins. With them the hand-off SDC at FF
reads at least +12.0 ps of hold on every path with the BUFx2 driver (in ``shift`` at FF, +14.2 ps in ``func``).
On release 1.2's layout the ``func`` model at FF, written without drivers, read +13.0 ps (route-10; +2.1 ps on
release 1.1's layout, where the write-data entry had only the one delay cell). Route-11 builds the write-data
entry in the same way, and this figure was not measured again. Every port meets its own buffer first, which later repairs are not allowed to
remove.

Resets
------

``core_rst_n``, ``rclk_a_rst_n`` and ``rclk_b_rst_n`` are active low and asynchronous at the pins, and each is
synchronized inside the block into every domain that it touches. Each must be held low for at least 16 cycles of
every clock that it touches, with all clocks running: 16 cycles of all three clocks for ``core_rst_n``, and 16
cycles of its own rclk and of ``core_clk`` for a port reset.

At power-up the top starts all three clocks, asserts all three resets and releases ``core_rst_n`` once the
lengths above have passed. The port resets may rise with it or later, because the core reset holds both ports
in reset and a port whose pin is still low stays in reset on its own. ``req_ready`` rises by the 16th
``core_clk`` edge after ``core_rst_n`` rises, unless a resource holds it. The scheduler sends no lookup for a port within 8 ``core_clk``
cycles after its pin rises, and the PHY sends no beat in the first four rclk cycles after both its port pin and
``core_rst_n`` are high.

A port reset alone clears only its port. At a port reset the scheduler discards the port's reads that it has
not issued, and it releases the pin only after every read that it issued earlier on the port has completed at the
PHY. The outcome of each reset and the remaining duties are in the interface specification, sections Resets and
Scheduler and PHY obligations. The write-data bus has no reset, and its first two words after power-up are
unknown.

Scan
----

There are 20 mux-D scan chains, and none mixes clocks. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``.
Shift runs at up to 100 MHz on all three clocks, and the scan ports are timed with 3 ns on each side against
the clock of their chain. The chains are stitched by location after placement, so their order is known only from
the hand-off netlist. ASAP7's scan flop has only an inverted output, so a chain whose flops and inverters add up
to an odd count returns the complement of what it was given. Chains 16 and 18 do so.

==========  ==============  ===========  ===============================
Chains      Clock           Flip-flops   ``scan_out`` against ``scan_in``
==========  ==============  ===========  ===============================
0           ``core_clk``    1,068        same
1 to 15     ``core_clk``    1,072 each   same
16          ``rclk_a``      665          inverted
17          ``rclk_a``      666          same
18          ``rclk_b``      665          inverted
19          ``rclk_b``      666          same
==========  ==============  ===========  ===============================

==============  ===========  =============
Mode            ``scan_en``  ``test_mode``
==============  ===========  =============
``func``        0            0
``shift``       1            1
==============  ===========  =============

These are the case values of the two modes' constraints. With ``test_mode`` at 1 every clock gate is held open
and every reset synchronizer is bypassed, so the resets act straight from their pins, and with ``scan_en`` at 0
the flip-flops capture their functional inputs.

Exceptions at the top
---------------------

These ports need an exception, or a reference other than ``core_clk``, when the top times them with the
block's models:

=====================================  ======  ==============================================================
Ports                                  Mode    Exception and reason
=====================================  ======  ==============================================================
``scan_out[*]``                        func    False path. The outputs follow functional flops and are only
                                               observed in shift. The timing-model writer drops exceptions
                                               that end at a port, so the ``func`` models still carry
                                               clock-to-output arcs to ``scan_out``.
``scan_in[*]``                         func    False path. With ``scan_en`` at 0 nothing that they carry is
                                               captured. The ``func`` models already have no arcs there.
``core_rst_n``, ``rclk_a_rst_n``,      both    Maximum delay of one core period (909 ps) in ``func`` and of
``rclk_b_rst_n``                               1,000 ps in ``shift``, without clock latency, and no hold
                                               check. The resets are asynchronous and enter every domain
                                               through a two-flop synchronizer, while the models give them
                                               setup arcs against each clock.
``rd_a_*``, ``rd_b_*``                 func    Timed against ``rclk_a`` and ``rclk_b`` at the pins, never from
                                               ``core_clk``, because the PHY launches them with the forwarded
                                               clock.
Functional inputs and outputs          shift   Maximum delay of 1,000 ps without clock latency. During
                                               shift every flop takes its scan input and nothing outside
                                               observes the functional outputs.
``core_clk``, ``rclk_a``, ``rclk_b``   both    No path between the clocks is timed at the top. The block
                                               bounds its own crossings by one core period in ``func`` and
                                               by 1,000 ps in ``shift``.
=====================================  ======  ==============================================================

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps, 1.6 um wide at a 10 um pitch over the whole
block, with M8 straps of the same size under them. The top is expected to continue its own M9 straps over
them, so that every strap is fed along its whole length.

On the workload run at TT (0.70 V) and 1.1 GHz the block draws 180.2 mW, 257 mA on each rail. The cells draw
27.0 mW and the macros 153.2 mW, of which 44.0 mW is the specification's 2.5 mW for each symbol bank and 1 mW
for each tag macro, added to the power in their Liberty, which is not that of a real memory. Sign-off reads
179.7 mW from its own extraction (180.0 mW for release 1.3). At 1.0 GHz release 1.1 drew 167.0 mW by sign-off: the cells' and the macros'
Liberty power scale with the clock, and the specification's figure per macro does not.

The static drop figures assume that power with every M9 pin as a source along its whole length, and the kit's
layer resistances as sign-off sets them (sign-off ``ir`` in signoff-9):

=====  =========  =================  ==================  ===================================================
Rail   Drop (mV)  Share of 0.70 V    Share of 0.63 V     Place (um, M1)
=====  =========  =================  ==================  ===================================================
VDD    10.67      1.52%              1.69%               (145.3, 135.1), ``u_tag_array.g_way[3].u_ram.u_macro``
VSS    10.56      1.51%              1.68%               (145.3, 141.7), ``u_tag_array.g_way[2].u_ram.u_macro``
=====  =========  =================  ==================  ===================================================

Sign-off judges the drop against the supply of the corner at which the power is computed, so the block meets
its share of 2% there, and it stays within 2% of the slow corner's 0.63 V as well.
A top that feeds the straps only at bumps adds the drop along them, and must keep its own drop to the block's
pins within the rest of the chip's budget.

Pins
----

Pins sit on M5 on the north and south edges and on M4 on the east and west edges. Each interface keeps to its
own span, with its bits in order. Spans are in um from the die's lower-left corner along the edge.

=====  ================  ================================================================================
Edge   Span (um)         Ports
=====  ================  ================================================================================
North  2 to 62           ``wdb_in``
North  66 to 134         Requests and ``req_ready``, each ``req_delta`` byte beside its ``req_mask`` bit,
                         with ``core_clk`` in the middle
North  154.0 to 188.0    Fill requests and write-throughs with their credits
South  2 to 62           ``wdb_out``
South  96.0 to 130.0     Read port A, with ``rclk_a`` in the middle of its data pins
South  154.0 to 188.0    Read port B, with ``rclk_b`` in the middle of its data pins
East   8 to 76           Decoder
West   8 to 36           ``rclk_a_rst_n``, ``rclk_b_rst_n`` and the scan ports of chains 16 to 19
West   38 to 44          ``core_rst_n``, ``scan_en``, ``test_mode``
West   46 to 146.8       Scan ports of chains 0 to 15, chain 0 at the top
=====  ================  ================================================================================

The write-data bus enters at the north-west and leaves at the south-west, two ``core_clk`` edges later.
