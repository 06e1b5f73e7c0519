Chiffchaff-CSC specification
============================

Chiffchaff-CSC is the check-symbol cache of one DDR5 channel of our server processor. Inline ECC keeps four
RS(68,64) check bytes for every 64-byte data line in a write-through region of DRAM, 16 data lines to a 64-byte
check line, so one check line covers 1 KB of data. The block caches 256 check lines (16 KB) in four ways and
serves one lookup or update per ``core_clk`` cycle. At 1.1 GHz, the core clock of DDR5-8800 (CK divided by
four), that is 70.4 GB/s and matches two x32 subchannels at 8800 MT/s. Releases 1.0 and 1.1 ran at 1.0 GHz for
DDR5-8000, and every budget in picoseconds is the same for both grades, so a layout that meets 909 ps meets
1000 ps too. A lookup's check word waits in a queue of its read port and joins the data line on its way to the
decoder. An update brings a byte-masked delta, and because the code is linear the block folds the delta's
parity into its copy and writes the new word through to DRAM without reading the data again. The controller's
576-bit PHY write-data bus crosses the block in exactly two register stages, which we own.

The block is built flat in ASAP7 as the level ``chiffchaff``, from about 49,000 cells and 20 SRAM macros, and
signed off at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF. The ports, encodings, ordering outcomes and
reset behaviour as the pins see them are in the interface specification (Chiffchaff-CSC interface). This
document explains how the block does it, and derives the sizes, budgets and floorplan.

Check code
----------

The code's conventions and a worked example are in the interface specification, section Check code. In
hardware the parity of a delta is a fixed linear map from 512 delta bits to 32 check bits. We build it as an
XOR tree in ``csc_gf_parity``, in which each check bit draws on between 238 and 268 delta bits (about half).

The tree is cut into two levels. In Q0 each byte of the request register is masked and each group of eight bytes
(64 bits) is reduced to a 32-bit partial parity, so every partial bit is an XOR of about 32 inputs. The 256
partial bits are registered, and in Q1 each check bit is the XOR of its eight partials, registered for Q2. The
eight group slices sit under their 64 delta pins on the north edge, so the wide input never travels far, and only
256 registered bits leave the slices. The matrix is generated from the code by the reference model
(``rs.parity_matrix``), and the RTL is checked against the model's vectors in ``tests/cases/rs_vectors.txt``.

Address map
-----------

The fields, the check-line address with its subchannel rule and the bank map are in the interface
specification, section Addresses. Two things follow from them for the design. First, a line's read port is
addr[10], which is also set bit 0, so every line of a port sits in a set of one parity and both a lookup's data
and its line's fill come back on the same port. Second, a line in way *w* of set *s* lies whole in bank
{w, s[1:0]}, so a lookup reads one 64-bit word of one bank and an install writes eight words of one bank.
The 64 sets times four ways are spread over sixteen banks of 128 words, and consecutive sets fall in different
banks, so a sequential stream touches the banks in turn.

Pipeline
--------

The lookup and update pipeline runs on ``core_clk``. A request is accepted at edge *k* into the request
register, and stage Q*n* is the cycle that starts at edge *k* + *n*. Every resource that the request could need
is reserved at acceptance, so nothing after Q0 stalls.

=====  =========================================================================================================
Stage  Work
=====  =========================================================================================================
Q0     Request register at the north pins, op decode, drop checks (port, tag bit 7, port state), tag macro
       read of all four ways at the request's set, byte mask and first XOR level of the parity, compare of a
       lookup's line with the miss entries that wait for their fill, with the return of such a lookup's miss
       entry, fill credit and fill buffer
Q1     Tag compare at the end of the cycle, with the return of a hit's miss entry, fill credit and fill buffer,
       and of the fill credit and fill buffer of a request that joins a missing line,
       second XOR level to the 32-bit parity, address compare against the miss queue and the requests in Q2
       and Q3
Q2     Hit way, pseudo-LRU update, the line's miss state taken from the youngest older request to it,
       release of the reservations that a request which does not hit will not use
Q3     Bank read address and parity broadcast to the sixteen update slices, miss-entry allocation or fold
       (also for a line being installed), fill request into its output register
Q4     Bank read data, forwarding, XOR and half-word mask merge in the update slice, bank write at the end of Q4
Q5     Check word into the port's check queue, write-through into its queue
=====  =========================================================================================================

A hit is known in Q1 because the tag macros are addressed from the request register and return the four tags
early in Q1. The valid bits that go with the compare are those that the set will have after the edge, so an
install that sets or clears a valid bit in the same cycle is seen. A hit found in Q1 always stands in Q2,
because the victim choice never takes a way that Q1 has hit (see Install and victim choice). The hit can
therefore give back what it reserved at the end of Q1 rather than Q2, which matters for the rate (see Rate and
sizes).

The fill request of a missing request is formed in Q3, loaded into its output register at edge *k* + 4 and
sampled by the scheduler at edge *k* + 5, which sets ``FILL_LATENCY`` to 5.

The update loop is the block's tightest path. Two updates of one word can be accepted at consecutive edges,
and the second reads the bank in the cycle in which the first writes it. The update slice beside each bank
keeps the word and address it last wrote and forwards them, because the macro returns undefined data for a word
read while it is written (our behavioural model returns the inverted stored word so that a missing forward is
seen). The loop is bank read data, forward mux, XOR with the parity, mask merge and the bank's write pins, all
inside the channel shared by a facing pair of banks. We estimate it at about 400 ps of the 1,000 ps cycle at
SS, which rests on the macros' typical-only Liberty and is therefore an estimate. Only the registered parity,
address and control are broadcast to the slices, one cycle ahead in Q3. The broadcast to the farthest bank is
estimated at about 350 ps.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Unit
     - Function
     - Size (about)
   * - ``csc_req_in``
     - Request register, decode, ready and reservation counters
     - 650 flops
   * - ``csc_gf_parity``
     - 512-to-32 XOR tree in two levels, 256 partial bits registered
     - 6,500 cells
   * - ``csc_tag_array``
     - Four tag macros, 256 valid bits, pseudo-LRU, compare, victim choice
     - 2,000 cells
   * - ``csc_miss_queue``
     - 16 entries (line, slot, folded parity, fill state, generation), fill requests and credits
     - 1,400 flops
   * - ``csc_fill_unit``
     - A pool of eight 512-bit fill buffers shared by both read ports and loaded over one fill line, one
       merge read and the install read, install sequencer (the installing line's fill buffer serves as the
       install buffer)
     - 4,300 flops
   * - ``csc_bank_array``
     - Sixteen symbol banks, each with its update slice (forward register, XOR, mask), lookup read mux
     - 3,500 cells
   * - ``csc_wt_queue``
     - Write-through queue of 8 entries and its credits
     - 700 flops
   * - ``csc_check_queue``
     - 32 entries of check word (or stored folded parity and fill buffer while pending) and tag, one per read port
     - 2 x 1,500 flops
   * - ``csc_read_port``
     - Capture flops, elastic FIFO of ``ELASTIC_DEPTH`` beats, Gray pointers, one per read port
     - 2 x 1,600 flops
   * - ``csc_read_merge``
     - First-beat and completed-line registers per port, check word from the queue or the fill buffer, tag match, round-robin arbiters for the decoder and for the fill line, decoder register
     - 1,650 flops
   * - ``csc_wdb_pipe``
     - Two 576-bit register stages
     - 1,152 flops
   * - ``csc_config``
     - ``check_base``, invalidation, error counters
     - 150 flops

Cells that are not plain logic stand behind wrappers: ``csc_symbol_bank`` (fakeregfile_128x64, both clock pins
on ``core_clk``), ``csc_tag_ram`` (fakeram7_64x28), ``csc_clock_gate`` (the kit's ICG with its test enable),
``csc_sync`` and ``csc_reset_sync``. The kit has no usable behavioural model of either macro, so we wrote both
for the testbench.

The plan was 49,000 cells. ``ELASTIC_DEPTH`` is accepted from 4 to 7 with the rate unchanged, and it is set to
the value whose synthesis comes nearest the planned size. At RTL freeze that synthesis gave 48,620 cells at
depth 4, 49,079 at 5 and 50,804 at 7, and the depth was 5. The fill-buffer pool (run record rate-1) brought
the block to 60,272 cells at depth 4, 60,928 at 5 and 62,434 at 7, so the depth is now 4, the nearest, which
still covers the crossing (see Read path). The pool costs more in multiplexers than in flops: each of the
eight buffers can be loaded from either port, each port's merge selects one word of 128, and the install
reads a 64-bit word from any buffer. The registers grew from 18,035 to 19,776. The planned size is therefore
about 60,000 cells, and nothing was added to reach it or cut to stay under it. The Q0 compare that lets
joining lookups take no fill buffer (run record bench-4) added 1,379 cells, for 61,954 at synthesis.

Release 1.1 recovered area with the function, these sizes and the rates unchanged (run records area-1 and
area-2). The pool now takes fill lines over one 512-bit line shared by the ports, and the two merges share one
32-bit read (see Read path), which took the fill unit from 16,157 to 9,734 cells. The scan flop's only output
is inverted, so registers that are copies, drive pins or feed logic that wants the complement store it, and
their names end in ``_n``. That removed 4,224 of 10,152 inverters. The block synthesizes to 52,533 cells and
9,573 um2 of standard cells. ``ELASTIC_DEPTH`` stays at 4, since every deeper FIFO adds cells and 4 is still
the depth nearest the planned size.

Misses, fills and ordering
--------------------------

What the pins see of misses and fills is in the interface specification, sections Fills and Ordering where
requests meet. Inside, a line is in one of four states: absent, missing (it has miss entries and possibly a fill
in flight), installing (the install sequencer has taken it and copies it into a way) and valid (it holds a way).

Reservations. ``req_ready`` is one register bit, computed a cycle ahead from counters of what is still
unreserved. It is 1 only if, after the request that may be accepted now, every resource still has one unit for
the next request, so nothing after Q0 ever waits for a resource. The fill buffers form one pool for both
ports. A hit returns its miss entry, fill credit and fill buffer late in Q1. So does a request that joins a
missing line, which Q1 sees as a compare hit on the line's live entries or as a request of the same line in Q2
or Q3 that did not hit (a dropped lookup never leaves Q0), except that an update keeps its entry because it may need one for a new slot. Any other
request returns what it will not use at the end of Q2. What
this costs in rate is worked out in Rate and sizes.

A lookup whose line already waits for its fill returns its miss entry, fill credit and fill buffer one cycle
earlier, in Q0, so it takes nothing but its check-queue entry. Q0 compares the lookup's line with the head
entries that wait for their fill line. Such a line stays missing until the lookup's Q2 compare, because it
becomes valid only after its fill is taken, the tag is written in a bubble and the eight words are copied. A
port reset does not free the entry in between either. The lookup was not dropped, so its port is up in its Q0
cycle, and from Q1 on its own compare protects the entry as for any request that found the line missing. The
entry is written in Q3 of the line's first miss, so the lookups of a line accepted four or more edges after its
first miss, and before its fill is taken, use this path. Updates keep the Q1 rule because an update may need an
entry for a new slot. Two assertions in the miss queue check that such a lookup joins in Q1 and never allocates
or sends a fill.

Miss entries. The first request that misses a line takes the line's head entry, whose index and generation
form the fill tag. If that request is an update, the head entry also holds its slot and folded parity. An
update to a missing line folds its parity into the line's entry for its slot. If no entry holds that slot, the
update takes a bare head entry (one whose first miss was a lookup) for it, and otherwise a new entry, so a
missing line with *k* updated slots holds one entry if *k* is 0 and *k* entries otherwise, and same-slot updates
cost nothing more. A lookup to a missing line takes no entry. It stores the slot's current folded parity and
the index of the line's fill buffer in its check-queue entry and waits there. An update that holds a slot keeps
its write-through queue reservation until its write-through has left, which bounds such entries at eight.

One fill per line. Q1 compares the request with every entry and with the requests in Q2 and Q3, and Q2 takes
the line's state from the youngest older request to the same line. A request that follows a miss by one or
two cycles therefore finds the line missing, and the same entry, even though the miss has not yet written it.
A line never has two head entries, two fills or two ways.

Pending lookups. When a pending lookup's data line reaches the merge, its check word is the fill line's slot
XOR the stored parity, read from the line's fill buffer. The scheduler returns a pending lookup's data behind
every fill that it sampled on that port up to ``FILL_LATENCY`` edges after the lookup (the interface
specification, section Scheduler and PHY obligations, rule 2), and each port returns in order, so the fill is
always in the buffer first. A fill line that waits a cycle for the
pool's fill line (see Read path) still arrives first, since the port's next line completes two cycles after it
at the earliest. Because a line's port is addr[10], the
fill and every lookup waiting for it share one port. A lookup of a line that is being installed takes the same
path, with the fill already in its buffer.

Generations. Each entry has a 3-bit generation, carried in its fill tag. A port reset increments the generation of
every entry of that port's lines whose fill request has been sent and whose install has not started, so a fill
that was in flight no longer matches and is dropped when it arrives. An entry that waits to send its fill again
keeps its generation. An entry is held until its own fill has been retired in this way or installed. The
generation alone would not be enough if the scheduler kept fill requests across port resets, because after eight
resets an old fill would match a reused entry again and be installed as another line. The scheduler therefore
discards the port's fill requests that it has not issued when it resets the port (the interface specification,
section Scheduler and PHY obligations). The message model found this case with a 1-bit generation, and under the
discard rule it passes with one bit.

Port resets and entries. A port reset frees the entries of its lines that hold no update and marks those that
hold one to send their fill again. Only freeing waits, for a cycle in which no request that has already found
the line missing is in Q1 to Q3, because such a request may be an update about to fold into the entry. Without
this rule the pipeline model found an update one cycle behind the line's first lookup folding into an entry that
the reset had just freed, so its parity was lost. Marking waits for nothing: an entry that holds an update, or
that an update in flight has found, is marked in the first cycle in which the core sees the port in reset, and
the update then folds into a live entry that will resend. So only a bare entry that lookups alone have found
waits, and since lookups of a port in reset are dropped in Q0, it is freed at most three cycles later. We first
let marking wait as well, and then updates to one missing line every two or three cycles could keep its entry
found in every cycle of the reset. The entry kept its old generation and its fill, which the scheduler discards
at the reset, never came. A port reset leaves a line that is already installing alone. A lookup for a port in reset is dropped in Q0 and
takes no entry, and an update that misses on such a line takes an entry that waits to be resent.

Configuration. A configuration write or status read stops acceptance behind it and waits until Q1 to Q5, the
miss queue, the write-through queue and both check queues are empty and no install is in progress. The write
then changes ``check_base`` and clears every valid bit and the pseudo-LRU state in one cycle. Waiting for the
pipeline as well as the queues keeps an older update's write-through from using the new base and an older miss
from filling after the invalidation.

Install and victim choice
~~~~~~~~~~~~~~~~~~~~~~~~~

A fill arrives in the buffer that its line took. The install sequencer takes one filled line at a time, and from then on
the line is installing. There is no separate install register. The line's fill buffer, together with the parities
folded into its miss entries, serves as the install buffer, and the current value of a word is the fill word XOR
the folded parities of its two slots. Requests to the installing line keep using the miss-queue path while it
lasts. An update folds into its slot's entry (taking a new entry for a new slot), and a lookup takes the pending
path of the previous section, so its check word is the fill word XOR its stored parity.

The victim is chosen after the install starts, never earlier, so a missing line holds no way. An invalid way is
taken first. A way is not eligible while its line has a write-through in Q4, Q5 or the write-through queue,
which keeps a line from missing while its own write-through waits and so keeps every fill from overtaking a
write-through of its line. A way is also not eligible while a lookup or update in Q1, Q2 or Q3 has hit it,
including the Q1 compare of the choosing cycle, because that request will read or write the way's bank words
in Q4 and, for a Q1 hit, has already given back its reservations. Among eligible valid ways the pseudo-LRU way
is taken, else the lowest-numbered eligible way. The victim's valid bit is cleared in the cycle in which it is
chosen. With no eligible way the install waits, and the fill buffer and the entries keep serving the line
meanwhile.

The tag is written in a cycle in which no request is in Q0, because the tag macro has a single port and Q0 reads
it whenever it holds a request. The request port makes that cycle by holding ``req_ready`` low for one cycle. Once
the victim is chosen, the eight words are copied into the bank one per cycle, each as the fill word XOR the folded
parities, in cycles in which Q4 does not write that bank, so a copy never takes a bank cycle from a request.
Until the line is valid its updated slots keep their write-through reservations, so an update stream that
writes the bank at every edge can lose up to one cycle per word. An update that
folds into a word that has already been copied marks the word, and the word is copied again. The line becomes
valid once every word is copied, no word is marked and no request of the line is in Q2 or Q3. If requests to the
line keep arriving so that one is always in Q2 or Q3, acceptance stops after 31 such cycles until the line is
valid, because otherwise a stream of requests to one line could hold its entries and fill buffer for good.

In the cycle in which the line becomes valid, the write-through queue reserves one entry for each updated slot
of the line, behind the write-through that Q5 pushes in that cycle and ahead of any later write-through of the
line. The slots' values fill those entries over the next cycles. The line's miss entries stay allocated until
its write-throughs are queued, so that no other line can take them meanwhile, and the fill buffer is released
once the last lookup that reads it has left the merge.

Read path
---------

Each read port captures its beats in a row of flip-flops beside its pins on its own forwarded clock, and writes
them into an elastic FIFO of ``ELASTIC_DEPTH`` beats. The Gray write pointer crosses to ``core_clk`` through a
two-flop synchronizer. Each pointer runs over 2 x ``ELASTIC_DEPTH`` states in a code that changes one bit per
step at every depth from 4 to 7 (a symmetric slice of the reflected Gray code), because a plain binary-to-Gray
pointer over an odd depth changes two bits at the wrap.

On the core side the read never stalls. A first beat goes into the port's first-beat register, and the second
beat joins it into the completed-line register. A data line is matched with the head of its check queue, and
its check word comes from the head entry or, for a pending lookup, from the fill buffer. A round-robin arbiter
gives the decoder register to one completed line per cycle, and the status reply only when neither port has one
waiting. The completed-line register lets a line wait one cycle while the port's next first beat arrives, so the
two ports completing a line in the same cycle lose nothing. A fill line (tag bit 7 set) goes to its fill buffer
instead of the decoder, over one 512-bit fill line that both ports share. When both ports complete a fill line
in the same cycle, a second round-robin arbiter takes one and the other waits a cycle in its completed-line
register. The port's next line completes two cycles later at the earliest, so the wait costs nothing. Only the
granted data line needs its check word, so the pool has one 32-bit read for both merges, selected by the
decoder arbiter's grant in the grant cycle. A pending lookup's word is therefore read in the cycle its line
leaves for the decoder, as before.

Read latency budget, from the rclk edge that samples a line's second beat to the edge at which ``dec_valid`` is
sampled:

=========================================  =============  ========================================
Step                                       Core cycles    Note
=========================================  =============  ========================================
Capture flop to FIFO word and pointer      1              One rclk cycle, taken as one core cycle
Write pointer through the synchronizer     up to 3        Two flops and up to one cycle of phase
FIFO read and join into the line register  1
Arbitration into the decoder register      1
Loss of an arbitration to the other port   1              A completed line waits at most one cycle
Total                                      7              Limit 8, one cycle in hand
=========================================  =============  ========================================

A pending lookup's check word is read from the fill buffer in the join cycle, so a lookup that waited for a fill
takes the same 7 cycles. The synchronizer step is where the FIFO depth matters. At one beat per rclk cycle the
FIFO holds the beats written during the pointer's crossing and read, about four, so a depth of 4 just suffices
and 5 leaves one beat in hand. A beat stays in the FIFO at most ``ELASTIC_DEPTH`` - 1 rclk cycles, which the
read-port testbench shows at depths 4 and 7.

Clocks
------

==============  ====================  ====================================  ======================================
Clock           Period (func, shift)  Sinks                                 Tree targets at SS
==============  ====================  ====================================  ======================================
``core_clk``    909 ps, 10 ns         about 13,000 flops, 36 macro clock    skew 80 ps, insertion 350 ps
                                      pins
``rclk_a``      909 ps, 10 ns         about 1,600 flops, south edge         insertion 150 ps, capture spread 40 ps
``rclk_b``      909 ps, 10 ns         about 1,600 flops, south edge         insertion 150 ps, capture spread 40 ps
==============  ====================  ====================================  ======================================

The three clocks are asynchronous to each other in both modes, and the uncertainty is 30 ps for setup and 8 ps
for hold. The 36 macro clock pins are the two clock pins of each symbol bank and one of each tag macro, and they
count in the ``core_clk`` skew. The ``core_clk`` insertion limit lets the top balance the block with the
controller's other blocks. The only paths between clocks are the FIFOs' Gray pointers and data words and the
reset crossings, and each has a max-delay bound of one core period (909 ps) in ``func`` and of 1000 ps in
``shift``, with no other exception. The data words are
safe under that bound because a word is written at least two core cycles before its pointer step reaches the
read side through the synchronizer.

Per-port capture figure
~~~~~~~~~~~~~~~~~~~~~~~

The PHY guarantees data valid at our pins from 350 ps after a rising rclk edge to 80 ps after the next, and the
beat is captured at that next edge. For each capture flop, the capture figure is the data arrival at D from its
data pin less the clock arrival at CK from the rclk pin. With 30 ps of setup uncertainty, 8 ps of hold
uncertainty and the flop's own setup and hold, setup holds while the figure is below about +490 ps and hold
while it is above about -70 ps. With the rclk tree at its 150 ps limit, the data path from pin to D must
therefore take at least about 80 ps. We aim for a figure of 0 to +40 ps at every capture flop of a port, by
placing the capture row next to the pins, driving it from a short balanced rclk spine, and padding each data
input to match, so the 40 ps spread rather than the window decides. Each port's minimum and maximum figure,
measured on the routed block at both corners, are handed to the top.

Resets
------

The reset outcomes at the pins, the minimum lengths and the scheduler's and PHY's duties are in the interface
specification, sections Resets and Scheduler and PHY obligations. Each reset pin passes through a
``csc_reset_sync`` of two flops in every domain that it reaches and is then used synchronously, because ASAP7's
scan flops have no asynchronous reset.

================  ===========================================================================================
Reset             Structure
================  ===========================================================================================
``core_rst_n``    Synchronized in ``core_clk`` for the core. ANDed with each port pin before that port's
                  rclk-side synchronizer, so it holds both read ports in reset.
``rclk_x_rst_n``  Synchronized in ``rclk_x`` (with ``core_rst_n``) for the capture flops and FIFO write side.
                  That rclk-side reset is synchronized again into ``core_clk`` and ANDed with the core reset
                  to give the port's core-side reset, which flushes the FIFO read side and the port's state.
================  ===========================================================================================

The minimum length of 16 cycles of every clock that a reset touches covers the longest chain with more than
twice its length in hand. For a port reset that chain is two rclk cycles into the rclk side, up to three core
cycles to see it in the core, and one cycle to flush the port's queue and buffers. For the core reset it is the
same chain through both ports and the six pipeline stages, which the synchronous reset clears at once.

Each domain alone. The core reset clears every core register and holds both ports. A port reset clears its
rclk side at once and its core side a few cycles later, and touches the core's shared state only by retiring
the port's fills. During that window the port's lookups may still be accepted, and their entries are flushed
and counted. The other port and cached lines are untouched.

Together. The core reset contains the port resets, so asserting or releasing a port reset within a core reset
changes nothing. A port whose pin stays low past the core reset leaves reset later on its own.

After a port reset, lines with waiting updates send their fills again on the same port, and acceptance stays
stopped until every one of them has been sent. ``port_up`` follows the port's core-side reset through two flops,
so a lookup accepted at an edge is served if that reset was released two cycles earlier. The stop is therefore
taken from the core-side reset, and it starts one edge before the first edge at which a lookup of the port can
be served. It counts the entries already marked, those that the reset marks in that cycle, and every update
whose Q2 saw the port in reset and whose entry is not yet written, which may be in Q1 (unless it hits), Q2 or
Q3 when the reset is released. When the stop counted only marked entries, it began up to three edges late, and
the testbench showed ``req_ready`` at 1 at the 8th edge after the pin rose. A lookup accepted there would have
joined the waiting entry and read its word before the resend. A resend
takes its fill credit and fill buffer only in a cycle in which ``req_ready`` is 0, so no acceptance competes with
it, and it waits while an install is running, because it reads its line through the same port of the miss queue as
the install. Stopping acceptance is needed, not only simpler, because the message model showed that a lookup
accepted after the reset joins the waiting entry, sends no fill of its own, and has its data read before any fill
of the line has been requested, so its check word is lost. A port reset is rare, so the lost cycles do not matter.
The scheduler holds the reset until every read that it issued earlier on the port has completed at the PHY, and
discards every read of the port that it had not issued, fills included, so no data line or fill from before the
reset can return after it.

Modes
-----

There are two modes, ``func`` and ``shift``, each with its own constraints. In ``shift`` the three clocks run at
100 MHz, ``scan_en`` and ``test_mode`` are 1, each clock gate is held open through its test enable, and each
reset synchronizer is bypassed so that the resets act from their pins. There are 20 mux-D scan chains, 16 on
``core_clk`` and 2 on each read clock, so no chain mixes clocks. They average about 810 flops, so one load takes
about 8.1 us at 100 MHz. Flops are swapped to scan flops after the floorplan and stitched by location after the
first global placement. In ``shift`` the scan ports get 3 ns on each side.

Port budgets
------------

Budgets count from the mean ``core_clk`` arrival at the block's registers, with 30 ps of setup uncertainty.
Every port is driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R) and every output sees 4 fF.

==================================  ==========  ========  ========================================================
Interface                           Direction   Budget    Left inside the block for a 909-ps cycle
==================================  ==========  ========  ========================================================
Requests, ``fill_credit``,          in          450 ps    429 ps from the pin to the flop's D, less setup
``wt_credit``
``req_ready``, fill, write-through  out         500 ps    379 ps from the clock at the flop to the pin
Decoder                             out         400 ps    479 ps
``wdb_in``                          in          550 ps    329 ps
``wdb_out``                         out         400 ps    479 ps
Read ports                          in          Window    Timed at the pin against their own rclk, see the capture
                                                          figure
==================================  ==========  ========  ========================================================

The budgets are those of the DDR5-8000 grade in picoseconds, so at 909 ps each port path has 91 ps less inside
the block than at 1000 ps. Every input and output of the core is a register at the pins, so each budget holds a
single wire and buffer stage. ``req_ready``, ``fill_valid``, ``wt_valid`` and ``dec_valid`` add one AND gate with
the synchronized core reset, which makes them 0 at the first edge at which that reset acts. The request register
sits under the request pins.

Rate and sizes
--------------

Rate. Every lookup or update that hits takes one cycle, whichever ports its line uses, so the workload run
(every request hits after warm-up, both read ports return lines back to back) is planned at 1,000 requests and
1,000 decoder lines per kcycle, and so is a stream of hits on one port's lines alone (``+test=one_port``,
lookups alternating with updates, port A returning a line every two cycles). A hit holds its reservations over
two acceptance edges (*k* and *k* + 1) and ``req_ready`` keeps one unit of every resource for the next request,
so a hit stream holds at most three fill buffers, three fill credits and three miss entries, wherever it goes.
A stream of lookups alone on one port is bounded by the port, which returns a line every two cycles.

Streaming misses. The scheduler looks up a data line's check bytes when it issues the line's DRAM read. Each
x32 subchannel takes one 64-byte read (BL16 at 8800 MT/s) every 1.8 ns, which is two core cycles, so a scheduler
that reads data lines in address order gives each port at most one lookup every two cycles. To keep both
subchannels busy it reads two check lines side by side. While check line *n*'s sixteen data lines go to its
port, those of line *n* + 1 go to the other port, and the request port carries one lookup a cycle, alternating
between the ports (*n*.0, (*n* + 1).0, *n*.1, (*n* + 1).1 and so on). The testbench's ``+test=stream_miss``
issues lookups in this order and checks that no port is given two in consecutive cycles.

Such a stream misses once per check line, and the other fifteen lookups of the line join its miss. Each install
takes one tag bubble, so the stream is bounded at 16 requests in 17 cycles, 941 per kcycle, if nothing else
binds. Each port then gets sixteen lookups every 34 cycles, and it returns their data lines at the rate at which
they were issued.

Check queues. The specification fixes 32 entries a port. A lookup's entry is reserved at acceptance and held
until its data line leaves the merge. The scheduler reads the data at the earliest ``FILL_LATENCY`` + 1 cycles
after acceptance, the line comes back *L* cycles later, and it leaves the merge about 7 cycles after its second
beat, so an entry lives about *L* + 15 cycles. At 50 cycles of latency that is 65 cycles, and sixteen lookups
every 34 cycles keep about 16 x 65 / 34 = 31 entries a port busy, just under the 32 that the port has. The
32 entries cover 64 cycles at one lookup every two cycles, which is why the queues bind from a latency of about
50 cycles up.

Fill buffers. A line's buffer is taken in Q3 of its first lookup and released when the last of its sixteen
lookups has left the merge. The last lookup is accepted about 30 cycles after the first, so the buffer is held
for about *L* + 45 cycles, 95 at 50 cycles of latency. With a new line every 17 cycles that keeps five or six
buffers busy, and the lines come in pairs, so six are held at the peak. The pool has eight. Every request also
reserves a buffer at acceptance. A lookup that joins a line whose fill is in flight gives its buffer back in
Q0, before its compare could make the next request wait, and only the second lookup of each line, which
follows the first by two edges and finds its miss not yet in an entry, holds one until Q1 (see Misses, fills
and ordering). With the joins released only in Q1, every lookup held a buffer over two edges, two buffers were
always reserved in the stream, and the pool bound it at 789 per kcycle. The four fill credits are enough: a
stream holds at most three for the pipeline and one from each fill request until the scheduler returns it,
which our testbench does after 1 to 3 cycles.

The testbench measured the paced stream at 50 cycles (run record bench-4):

=============================================  ============  ============  =======================
Paced streaming misses at 50 cycles            Mean          Most          Run
=============================================  ============  ============  =======================
Check-queue entries in use, each port          29.5          31            ``+test=stream_miss``
Lines holding a fill buffer                    5.6           6             ``+test=stream_miss``
Fills requested and not yet returned           3.1           4             ``+test=stream_miss``
=============================================  ============  ============  =======================

``req_ready`` was low in 85 of the 1,000 offered cycles. 57 of them are the installs' tag bubbles, one for each
check line. The other 28 come once for each new pair of lines, right after its first two lookups on each port:
the pair's two misses and its two second lookups, which still hold theirs until Q1, take the last fill buffer
and fill credit for one edge.

Burst form. The testbench also offers each check line's sixteen lookups to its port in sixteen consecutive
cycles and then none for eighteen (``+test=stream_burst``). That is twice the rate at which a subchannel takes
reads, so no scheduler issues it, and it is recorded without a bound. The port still returns one line every two
cycles, so the *i*-th lookup of a check line waits *i* cycles longer than its data needs, and its entry lives
about *L* + 15 + *i* cycles, 65 to 80 at 50 cycles of latency. A port then holds about 34 entries on average,
more than it has, and the check queues bind. In that run the queues were full in 225 of the 270 cycles in which
``req_ready`` was low, with at most five lines holding a buffer. The burst form would need about 40 entries a
port to reach 941 (measurement build of run record rate-1).

The streaming-miss figures (run records rate-1 and bench-4):

=====================================================  ===========  ===========  ===========  ==========
Streaming misses, requests per kcycle                  50 cycles    60 cycles    100 cycles   Run
=====================================================  ===========  ===========  ===========  ==========
Paced, joins released in Q1 (RTL of 514bb5a)           789          752          538          bench-4
Paced, waiting-line lookups released in Q0             915          822          529          bench-4
Burst, pool of 8, joins released in Q1 or Q0           730                                    bench-4
Paced, release 1.1 (one fill line, one merge read)     915          822          529          area-2
Burst, release 1.1                                     730                                    area-2
Burst, two buffers per port, 32 entries (a50a294)      210          210          174          rate-1
Burst, pool of 6, joins released in Q1, 32 entries     667          622          404          rate-1
Burst, pool of 10, joins released in Q1, 40 entries    941          869          614          rate-1
=====================================================  ===========  ===========  ===========  ==========

Release 1.1 loads the pool over one fill line and reads it by one merge read, and its rates are those of
release 1.0 in every run, because a fill line waits only when both ports fill in one cycle and only the granted
line needs its word. The goal of 900 applies to the paced stream at 50 cycles. The figures at 60 and 100 cycles, where the check
queues bind, are given for information.

DDR5-8800. The DRAM's read latency is fixed in nanoseconds, so the 50 cycles of latency at 1.0 GHz are 55 at
1.1 GHz. An entry then lives about 70 cycles, and sixteen lookups every 34 cycles keep about 33 entries a port
busy, one more than the port has. A measurement copy of the testbench with windows at 55 cycles
(``make stream-rate``, run record rate-2) gives:

=====================================  ==========  ==========  ==========  ==========
At 1.1 GHz                             50 cycles   55 cycles   60 cycles   100 cycles
=====================================  ==========  ==========  ==========  ==========
Paced, requests per kcycle             915         875         822         529
Paced, GB/s                            64.4        61.6        57.9        37.2
Burst, requests per kcycle             730         678
=====================================  ==========  ==========  ==========  ==========

At 55 cycles the check queues were full in 42 of the 125 cycles in which ``req_ready`` was low. The figure at
the latency of this grade is under 900 and stays an open point, because the check queues keep their 32 entries.
At the same 50 ns of latency the block still moves more data at 1.1 GHz than at 1.0 GHz (61.6 against
58.6 GB/s).

================================  ======  ======================================================================
Size                              Value   Derivation
================================  ======  ======================================================================
Check queue per port              32      A port delivers a line every two cycles, so 32 entries cover 64 cycles
                                          from a lookup's acceptance to its data line at the full rate
Miss entries                      16      Four fills in flight (the credits) plus up to eight updated slots of
                                          missing lines, with four in hand
Write-through queue and credits   8       Bounds the updated slots held in miss entries as well
Fill credits                      4       Three for the pipeline's reservations plus one outstanding fill
Fill buffers                      8       One pool for both ports, six lines held at the peak of a paced
                                          streaming-miss run at 50 cycles, plus the reservations
``ELASTIC_DEPTH``                 4       Four beats in the crossing, accepted from 4 to 7, set by the planned size
Counters                          16 bit  Saturating, so an error burst cannot wrap to zero
================================  ======  ======================================================================

Floorplan
---------

Outline
~~~~~~~

The macros are fixed by the kit: a fakeregfile_128x64 is 8.36 x 33.6 um (281 um2) and a fakeram7_64x28 is
14.63 x 6.0 um (88 um2), so sixteen banks and four tag macros take 4,845 um2. The cells take about 9,000 um2
with scan flops. At 53% utilization of the core area, counting cells and macros, the block needs
(9,000 + 4,845) / 0.53 = 26,100 um2, and at 1.25:1 that is about 180 x 145 um. At RTL freeze the outline is
derived again from the area of the placed design with its scan flops, never from the synthesized area, because
the swap to scan flops after the floorplan adds 0.073 um2 per flop (about 1,200 um2 for about 16,000 flops),
which would raise the utilization from 53% to about 58%. The first placement of the full netlist, with scan
flops, port buffers and taps, filled 64% of the first outline, so the floorplan now uses 197.0 x 157.4 um,
which places at 52.3% (the first placement run).

At RTL freeze the placed design of run route-3, with its scan flops, port buffers and taps, covered 15,479 um2
of the core, 52.2%. At 53% and 1.25:1 that asked for a core of 191.1 x 152.9 um (29,200 um2) and, with the
2 um margin on each side, a die of 195.1 x 156.9 um (30,610 um2).

The fill-buffer pool raised the synthesized area from 13,287 to 14,990 um2. Scaled by the ratio of placed to
synthesized area at RTL freeze (1.165), that gave 17,463 um2 of placed area, and the placement measured
17,480 um2. At 53% and 1.25:1 the core is 202.5 x 162.0 um. The floorplan rounds the margins up to whole
sites and rows (2.05 and 2.16 um) and takes as many whole rows as the die height leaves, with the width at 1.25
times their height, so the die is 206.6 x 166.3 um (34,362 um2), and the placed design covers 53.3% of the
core. The die is 12% larger than the outline of RTL freeze, and the pool accounts for all of it. A trial at
60% (run outline-1) fitted the die of RTL freeze, 194.1 x 156.3 um, and closed timing with the read ports'
pins moved 10 um west, but the rule is 53%, so the outline stays at the larger die.

Release 1.1 synthesizes to 14,277 um2 with the macros, against 15,119 um2 before. Its placement with scan
flops, port buffers and taps measured 16,720 um2, which is the placed area that the floorplan now takes. At 53%
and 1.25:1 the core is 198.1 x 158.5 um on whole rows and sites, and the die is 202.2 x 162.8 um (32,916 um2,
4% less than release 1.0's 34,362). The placed design covers 53.2% of the core (run route-9). The macro field
keeps its distance from the core's west and north edges, and the pins follow the outline as described below.

Release 1.2 closes at 909 ps and synthesizes to 14,312 um2 with the macros. Placed at 909 ps on release 1.1's
outline, it measured 16,811 um2 (53.5%), which the floorplan now takes. At 53% and 1.25:1 the core is
198.5 x 158.8 um on whole rows and sites, and the die is 202.6 x 163.1 um (33,033 um2). With the write-data
entry's second delay cells the placed design covers 16,829 um2, 53.4% of the core (run route-10). Laid out on the same
outline from the sources with the traffic counters and the core reset gates, it covers 16,845 um2, 53.5% of the
core (run route-11).

Pins and edges
~~~~~~~~~~~~~~

===========  ====================================================================  ======  ==================
Edge         Ports                                                                 Pins    Length at 2 tracks
===========  ====================================================================  ======  ==================
North        Requests and ``core_clk`` (centre), fill and write-through            1,343   129 um of 202
             (east part), ``wdb_in`` (west part)
South        Read ports with ``rclk_a`` and ``rclk_b`` (east part),                1,108   106 um of 202
             ``wdb_out`` (west part)
East         Decoder                                                               555     53 um of 163
West         Resets and test                                                       45
===========  ====================================================================  ======  ==================

North and south pins are placed on M5, sized at two M5 tracks (96 nm) per pin, and east and west pins on M4.
Each interface keeps to its own span of its edge with its bits in order, and each request byte sits beside its
mask bit, because the parity slice under them reads both.

Each span is set by its distance from a point that it follows when the outline changes. The write-data spans
keep to the west corners and the request span to the centre of the macro field, and neither of these moves with
the outline. The scheduler and read-port spans keep their distance from the east corners, near their queues and
the decoder. The decoder, reset and test spans are measured from the south corners, and the span of the
``core_clk`` chains from both ends of the west edge. The tag stack keeps its place over the east pair of banks.
Release 1.1's die is 4.4 um narrower and 3.5 um lower than release 1.0's, so the scheduler and read-port spans
moved 4.4 um west and the top of the chains' span 3.5 um down, and the other spans stayed where they were.

Macro field
~~~~~~~~~~~

The sixteen banks fill the middle of the block in two rows of four facing pairs. The pins of a fakeregfile are on
its west edge, so the west bank of each pair is mirrored and both banks' pins face a shared channel of 18 um,
which holds the two banks' update slices. The banks are placed in order of their number {w, s[1:0]}, banks 0 to 7
(ways 0 and 1) in the north row and banks 8 to 15 (ways 2 and 3) in the south row, two consecutive banks to a
pair, so a pair holds two sets of one way. With 1 um between pairs the field is 4 x (2 x 8.36 + 18) + 3 x 1 = 142
um wide and 2 x 33.6 plus an 8 um aisle, about 75 um tall. It starts 26 um from the core's west edge, which leaves
the band for the write-data bus, and 38 um below the core's north edge, which leaves the north band. The parity
and address broadcast enters the field from the north through the aisle and the channels.

Bands
~~~~~

========  ==================================================================================================
Band      Contents
========  ==================================================================================================
North     Request register, the eight parity slices under their delta pins, the four tag macros stacked with
          their pins toward the Q1 and Q2 logic, the miss and write-through queues under the scheduler pins
South     The read ports' capture rows and FIFOs beside their pins, the check queues, the line assembly and
          the fill buffers
East      The decoder register along its pins
West      The write-data bus: stage 1 under its entry pins in the north-west and stage 2 above its exit pins
          in the south-west, with rows for its repeaters between them
========  ==================================================================================================

Left to the placer, stage 1 spread up to 140 um down the west side, so a placement region holds it in the rows
right under its entry pins, and each entry bit passes a second delay cell for its hold at FF (run record
route-10). The write-data bus may also cross the macros on M5 to M7, since the macros block only M1 to M4. Signals route
on M1 to M7, and SLVT cells are at most 25% of the cells.

Power grid
~~~~~~~~~~

The grid has M1 rails along the rows, M5 and M6 straps that also cross the macros' M4 supply stripes, and M8
and M9 straps that carry the block's supply pins. The static drop is at most 2% per rail, which is 12.6 mV at
0.63 V. That limit is this level's share, since in the chip's hierarchy the drops of the levels add. The macros
draw 2.5 mW for each symbol bank and 1 mW for each tag macro, 44 mW together and concentrated in the macro
field, where the M5 and M6 straps over the banks carry the densest current. We estimate the cells at about
55 mW at 1 GHz from their count and the workload's activity, so the block draws about 100 mW, or 160 mA per
rail. Both figures are estimates until the power run on the routed block with the workload's activity.

Verification
------------

The reference model (``model/csc_model.py``, with the code in ``model/rs.py``) computes every check word,
write-through, fill request and status reply at the transaction level, and its tests cover linearity, known
answers, the address map and random traffic with port resets against a model of the scheduler. It writes the
vectors in ``tests/cases``. The top-level testbench is written from the interface specification and runs the
workload, random traffic, collisions, full queues, each reset, tag mismatch, configuration, latency and
streaming misses. A separate read-port testbench runs the FIFO at ``ELASTIC_DEPTH`` 4 and 7. The design review
records which run covers each finding.

Protocol models
~~~~~~~~~~~~~~~

The ordering rules (one fill per line, folded updates, pending lookups, the install, victim choice, write-through
order and the port resets) are model-checked in two Murphi models, which ``make model`` runs with Rumur outside
CI. The message model has the scheduler, the block and DRAM exchange lookups, updates, fill requests, fill and
data returns on two read ports, write-throughs, configuration writes and a read-port reset, and the block handles
each request in one step, so it checks what the rules promise at the pins. The pipeline model steps Q0 to Q5 cycle
by cycle with the tag macro and valid bits, the miss queue, the fill and install buffers, one bank with its update
slice and forward register, the check queues and the write-through queue, and it has only the stalls and bypasses
that this document states. Both check ownership (in the models a line holds at most one way and at most one miss
entry, never both), data (every check word that leaves equals the parity of the data as of its lookup's
acceptance, and every copy is current once traffic stops), order (a pending lookup's fill is in its buffer before
its data, no fill is issued while a write-through of its line waits, and DRAM ends equal to the cache) and
deadlock (once the scheduler stops sending, the block can always drain).

Both models use the smallest configuration in which requests meet. Lines 0 and 1 share set 0 and port A, and
line 2 has set 1 and port B to itself. Each set has one way, so every install evicts the other line of the
set. The two fill buffers form one pool for both ports, the smallest in which the ports compete. A check word
is the number of updates applied to its slot modulo the number of values, which behaves like the parity for
every fold, forward and merge because the code is linear. The pipeline model follows the block's timing (tag
compare and hit release in Q1, no install register, one entry per updated slot). It runs with the release of
joins in Q1 switched off, with it on, and with the release in Q0 of lookups whose line waits for its fill on
top, which is how the block is built. The model's own description lists where it still
differs from the RTL.

==============================  ===============  ===============  ===============
Item                            Message model    Pipeline model   Block
==============================  ===============  ===============  ===============
Lines, sets, ways per set       3, 2, 1          3, 2, 1          any, 64, 4
Slots per line                  2, 1, 1          2, 2, 1          16
Miss entries                    2                2                16
Fill credits                    2                2                4
Fill buffers, shared            2                2                8
Check-queue entries per port    2                2                32
Write-through queue entries     2                2                8
Generation bits                 1                1                3
Check word values               2                4                2\ :sup:`32`
Requests per run                unbounded        3                unbounded
States                          8,401,160        1,889,632 and
                                                 1,933,200
Run time on four threads        183 s            94 and 99 s
Result                          pass             pass
==============================  ===============  ===============  ===============

The run times were taken with other jobs on the machine. The message model has two check-word values, so two
errors on one word could cancel, which keeps it under five minutes.

Three rules that were first written down failed in the models, and the rules above now prevent each of them.
A fill resent after a port reset could be overtaken by the data of a lookup accepted after the reset (message
model, 7 steps), which the stop of acceptance during resends prevents (section Resets). A fill request kept by
the scheduler across port resets could match a reused entry (message model, 11 steps), which the scheduler's
discard at a port reset prevents (section Misses, fills and ordering). A port reset could free an entry that an
update in Q3 was about to fold into (pipeline model, 6 cycles), which the rule that a reset frees an entry only
when no request has found it prevents (the same section). Once lookups could be accepted at the first edge at
which the core serves them, the pipeline model also found the first failure in a narrower form (8 cycles). An
update whose Q2 saw port A in reset wrote its entry after the port was up, and a lookup accepted before the stop
began found that entry waiting to resend. Counting such updates in the stop prevents it (section Resets). Each
is written out as a directed case in Counterexamples from the protocol
models, and the design review, section Protocol model findings, lists them with their tests.

The models leave out data values (check words are update counts, byte masks are not modelled and a slot is a
whole bank word), the read side (beats, line joining, the elastic FIFOs, tag mismatches and faulted ports),
clock crossings and reset lengths (only port A is reset, for at least 3 core cycles, and the core reset and
status reads are absent), pseudo-LRU, and the block's sizes. The pipeline model accepts at most three requests
in a run, a port reset counting as one, because each further request costs about 15 times the run time.

RTL freeze
----------

The RTL was frozen as of commit a50a294. The first full sign-off run on the routed block (run signoff-1) called
for no change to it: its failures lay in the supply grid, which the layout flow mends, and in entries that the
sign-off configuration lacked. From then on an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and each change is recorded in a run record under ``runs/``.

One change followed, for the rate (run record rate-1). Two testbench runs on the frozen RTL showed the rate
target missed for traffic other than hits alternating between the ports: a stream of hits on one port's
lines was accepted at 667 per kcycle (``+test=one_port``) and streaming misses at 210 (``+test=stream_miss``,
second review case S6, review case T1). The fill buffers became one pool of eight, and a request that joins a
missing line releases its fill credit and buffer in Q1 (section Rate and sizes). The interface changed in
``FILL_BUFFERS`` and in the reservation rules. The change went through the same design review as the plan (Chiffchaff-CSC design review, section
Rate change).

Traffic counters
----------------

Besides drops, tag mismatches, flushes and stale fills, the status reply counts the traffic that inline ECC adds
to DRAM. Every fill request is one more DRAM read and every write-through one more DRAM write, and the
controller's software needs both counts to see what inline ECC costs a channel. They are ``dec_data[159:144]``
and ``dec_data[175:160]`` of the reply (Chiffchaff-CSC interface, section Status read).

The counters live in ``csc_config`` beside the error counters, not in the miss queue and the write-through
queue that own ``fill_valid`` and ``wt_valid``. The reply is assembled in ``csc_config``, every counter there
uses the same saturating function and the same reset, and the snapshot rule holds for all of them because the
reply reads them all in one cycle. Counting in the request units would have brought 32 bits across the die
into the reply instead of two single-bit request registers, and would have spread one rule over three units.
The drop counter's test drives the shared saturating function to its clamp, and the write-through test
(``wt_saturation``) drives it there again through the pins.

Release 1.3 added the counters as a functional ECO on release 1.2's routed layout (run record eco-1). That
ECO's script, ``flow/functional_eco.tcl`` with ``scripts/eco_cones.py``, and its patches, make rules and
sign-off configuration in ``eco/`` run at release 1.3's commit 4ae695f. The sources now hold the counters, and
the block is laid out from them on release 1.3's outline and pins.

Open points
-----------

* At the DDR5-8800 grade the paced streaming-miss run reaches 875 requests per kcycle at the 55 cycles of DRAM
  latency that its 50 ns take at 1.1 GHz (section Rate and sizes). The check queues bind there, and they keep
  the 32 entries that the block's requirements give them.
* The fill-request counter of the status reply is never taken to its clamp in the testbench, which would take
  about 900,000 cycles of installs. It shares the saturating function whose clamp the drop and write-through
  counters reach.
* Every figure that rests on the macros' typical-only Liberty (the update loop, the broadcast, macro setup and
  clock-to-output) is an estimate until sign-off at SS with an abstract of the macros.
