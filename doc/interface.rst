Chiffchaff-CSC interface
========================

Chiffchaff-CSC keeps the Reed-Solomon check bytes of one DDR5 channel close to the scheduler. The scheduler
sends it a lookup for every data read and an update for every write. A lookup's check word is held in a queue
of its read port until the PHY returns the data line, and the two leave together on the decoder port. An update
brings a byte-masked delta, and the block folds the delta's check bytes into its cached copy and sends the new
check word back to DRAM as a write-through. Lines that are not cached are fetched through fill requests, which
the scheduler reads from DRAM and returns on the read ports like any other line. The controller's PHY
write-data bus passes through the block in two register stages.

This document gives what is seen at the pins and what a testbench can check. The internal structure, the
budgets and the floorplan are in the specification. A Python reference model (the ``model`` folder) computes
every check word, write-through and status reply described here.

Conventions
-----------

Every interface except the read ports is synchronous to ``core_clk``. A transfer on a valid/ready interface
happens at a rising ``core_clk`` edge at which both signals are 1, and we say that the request was accepted at
edge *k*. Edges are counted from there, so edge *k* + 5 is the fifth rising edge after it. A pulse is a signal
that is 1 at exactly one sampling edge per event. Multi-bit values are little-endian: byte *i* of a field is
bits [8i+7:8i]. Addresses are byte addresses. Resets are active low.

Parameters and fixed figures
----------------------------

=====================  =======  ====================================================================
Name                   Value    Meaning
=====================  =======  ====================================================================
``FILL_LATENCY``       5        Edges from a missing request's acceptance to its fill request
``FILL_CREDITS``       4        Fill credits held by the block after core reset
``WT_CREDITS``         8        Write-through credits held by the block after core reset
``ELASTIC_DEPTH``      4        Beats per read-port FIFO, a top-level parameter accepted from 4 to 7
``FILL_BUFFERS``       8        Fill buffers, one pool shared by both read ports
Check-queue depth      32       Lookups waiting for their data, per read port
Miss entries           16       Missing lines and the updated slots of missing lines
Write-through queue    8        Write-throughs waiting for a credit
Read latency bound     8        Core cycles from a line's last beat to ``dec_valid``
Reset length           16       Minimum cycles of every clock that a reset touches
=====================  =======  ====================================================================

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

==================  =========  =====  ==============  ==================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  ==================================================
``core_clk``        in         1                      Core clock, 1.1 GHz (DDR5-8800 CK divided by four)
``core_rst_n``      in         1      async           Core reset, asynchronous at the pin
``rclk_a``          in         1                      Forwarded clock of read port A, 1.1 GHz, any phase
``rclk_a_rst_n``    in         1      async           Reset of read port A, asynchronous at the pin
``rclk_b``          in         1                      Forwarded clock of read port B
``rclk_b_rst_n``    in         1      async           Reset of read port B
==================  =========  =====  ==============  ==================================================

The three clocks are asynchronous to each other. ``rclk_a`` and ``rclk_b`` are frequency-locked to
``core_clk`` and never run faster than it. All three clocks run while any reset is asserted.

Request port
~~~~~~~~~~~~

==================  =========  =====  ==============  =================================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  =================================================================
``req_valid``       in         1      core_clk        A request is offered
``req_ready``       out        1      core_clk        The block accepts a request at this edge (register output)
``req_op``          in         2      core_clk        Operation, see Operations
``req_port``        in         1      core_clk        Read port of a lookup (0 is A, 1 is B) and port of a status reply
``req_tag``         in         8      core_clk        Tag of the lookup's data read, or of a status reply
``req_addr``        in         44     core_clk        Data-line address, or the new ``check_base``
``req_delta``       in         512    core_clk        Update delta, old data XOR new data
``req_mask``        in         64     core_clk        Byte mask of the delta, bit *i* for byte *i*
==================  =========  =====  ==============  =================================================================

The block looks at the request fields only at an acceptance edge. ``req_valid`` may fall without a transfer
and the fields may change while ``req_ready`` is 0. ``req_ready`` does not depend on ``req_valid`` or on the
offered request.

Fill request port
~~~~~~~~~~~~~~~~~

==================  =========  =====  ==============  ===================================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  ===================================================================
``fill_valid``      out        1      core_clk        Pulse, one fill request
``fill_port``       out        1      core_clk        Read port on which the fill line must return
``fill_tag``        out        8      core_clk        Tag that the fill line must carry: {1, generation[2:0], entry[3:0]}
``fill_addr``       out        44     core_clk        Address of the check line, 64-byte aligned
``fill_credit``     in         1      core_clk        Pulse, the scheduler returns one fill credit
==================  =========  =====  ==============  ===================================================================

Write-through port
~~~~~~~~~~~~~~~~~~

==================  =========  =====  ==============  =====================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  =====================================================
``wt_valid``        out        1      core_clk        Pulse, one write-through
``wt_addr``         out        44     core_clk        Address of the check word, 4-byte aligned
``wt_data``         out        32     core_clk        New check word
``wt_credit``       in         1      core_clk        Pulse, the scheduler returns one write-through credit
==================  =========  =====  ==============  =====================================================

Read-port pins
~~~~~~~~~~~~~~

Port A is listed. Port B has the same ports with ``b`` in place of ``a``, on ``rclk_b``.

==================  =========  =====  ==============  ===============================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  ===============================================
``rd_a_valid``      in         1      rclk_a          A beat is present, sampled at rising ``rclk_a``
``rd_a_tag``        in         8      rclk_a          Tag of the line, bit 7 set for a fill line
``rd_a_data``       in         256    rclk_a          One half of the line
==================  =========  =====  ==============  ===============================================

Decoder pins
~~~~~~~~~~~~

==================  =========  =====  ==============  ===========================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  ===========================================================
``dec_valid``       out        1      core_clk        A line or a status reply is present (register output)
``dec_port``        out        1      core_clk        Read port of the line, or ``req_port`` of a status reply
``dec_chk_ok``      out        1      core_clk        The check word belongs to this line
``dec_tag``         out        8      core_clk        Tag of the line, or {1, ``req_tag[6:0]``} of a status reply
``dec_data``        out        544    core_clk        Data line in bits [511:0], check word in bits [543:512]
==================  =========  =====  ==============  ===========================================================

The decoder port has no ready signal. The decoder takes a line at every edge at which ``dec_valid`` is 1.

Write-data bus
~~~~~~~~~~~~~~

==================  =========  =====  ==============  ======================================================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  ======================================================
``wdb_in``          in         576    core_clk        Write data from the controller
``wdb_out``         out        576    core_clk        The same word two ``core_clk`` edges later, to the PHY
==================  =========  =====  ==============  ======================================================

A word sampled on ``wdb_in`` at edge *n* is driven on ``wdb_out`` from edge *n* + 1 and is sampled downstream
at edge *n* + 2, so ``wdb_out`` sampled at any edge equals ``wdb_in`` sampled two edges earlier. The bus has no
reset and no handshake and is never stalled. It runs unchanged through every reset, and after power-up the
first two words out are unknown.

Test
~~~~

==================  =========  =====  ==============  =========================
Port                Direction  Width  Clock           Use
==================  =========  =====  ==============  =========================
``scan_en``         in         1      static          Scan shift enable
``test_mode``       in         1      static          Test mode, see Shift mode
``scan_in``         in         20     see Shift mode  Scan chain inputs
``scan_out``        out        20     see Shift mode  Scan chain outputs
==================  =========  =====  ==============  =========================

Check code
----------

Each 64-byte data line has four check bytes of a Reed-Solomon RS(68,64) code over GF(2^8) with the
primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 2. The generator polynomial has the roots
alpha^0 to alpha^3:

   g(x) = (x + 1)(x + 2)(x + 4)(x + 8) = x^4 + 0x0F x^3 + 0x36 x^2 + 0x78 x + 0x40

Byte 0 of the line (bits [7:0]) is the coefficient of x^67 and byte 63 that of x^4. The check bytes are the
remainder of the line polynomial times x^4 divided by g(x). Check byte 0 is the coefficient of x^3 and check
byte 3 that of x^0. The 32-bit check word holds check byte *j* in bits [8j+7:8j]. The whole codeword, data
bytes followed by check bytes 0 to 3, therefore has the roots alpha^0 to alpha^3.

A masked delta is the delta with every byte whose mask bit is 0 set to zero. Because the code is linear, the
check word of a masked delta (its parity) is exactly the change in the check word of the line, so the new
check word of an update is the old check word XOR the parity. Each parity bit is the XOR of about half of the
512 delta bits.

Worked example. Take the line whose byte *i* equals *i*, so ``dec_data[511:0]`` is
``512'h3f3e3d...0302_0100``. Its check bytes 0 to 3 are 0x72, 0xD0, 0xA1 and 0x03, so its check word is
``32'h03a1_d072``. An update with ``req_delta`` all ones and ``req_mask`` = ``64'h0000_0000_0000_00f0``
flips bytes 4 to 7 of the line. The parity of that masked delta is ``32'h924e_00dc``, and the new check word is
``32'h03a1_d072`` XOR ``32'h924e_00dc`` = ``32'h91ef_d0ae``, which equals the check word computed from the
updated line. A line that is zero except for byte 63 = 0x01 has the check word ``32'h4078_360f``, the low
coefficients of g(x). The file ``tests/cases/rs_vectors.txt`` holds several hundred more cases.

Addresses
---------

A request address is the byte address of a 64-byte data line, and bits 5:0 are ignored.

==============  ===========  =======================================================================
Field           Bits         Use
==============  ===========  =======================================================================
slot            addr[9:6]    Which of the 16 check words of the check line belongs to this data line
port            addr[10]     Subchannel, and so the read port of the line's data and check line
set             addr[15:10]  One of 64 sets
tag             addr[43:16]  28-bit tag
==============  ===========  =======================================================================

The two x32 subchannels interleave at 1 KB on address bit 10. Port A (``req_port`` = 0) reads subchannel 0 and
port B reads subchannel 1, so a lookup's ``req_port`` must equal ``req_addr[10]``. The check line of a data
line is placed in the same subchannel:

   check line address = ``check_base`` + {addr[43:15], addr[10], addr[14:11], 6'b0}

The sum is taken modulo 2^44. Because ``check_base[10:0]`` is always 0, bit 10 of the check line address
equals addr[10], and the sixteen data lines of one 1 KB block (the same addr[43:10]) share one check line.
Check word *s* of a check line is bytes 4s to 4s+3 of that line, so it is bits [32s+31:32s] of a fill line,
and its write-through address is the check line address + 4 x *s*.

The cache is four-way with 64 sets. A line in set *s* and way *w* is held in symbol bank {w, s[1:0]} at bank
words {s[5:2], slot[3:1]}, and slot[0] selects the half of the 64-bit bank word (0 is bits [31:0]). Every
line lies in one bank, in 8 consecutive words.

Example. With ``check_base`` = ``44'hc00_0000_0000`` and ``req_addr`` = ``44'h012_3456_7c80``, the slot is 2,
the port is 1 (B), the set is 31 and the tag is ``28'h012_3456``. The check line lies at ``44'hc01_2345_67c0``,
the write-through of this slot goes to ``44'hc01_2345_67c8``, and in way *w* the line is held in bank 4w + 3
at words 56 to 63, this slot in the low half of word 57. The file ``tests/cases/addr_vectors.txt`` holds 64 more
cases of these fields and addresses.

Operations
----------

========  ========================  =========================================
``op``    Name                      Fields used
========  ========================  =========================================
0         Lookup                    ``req_addr``, ``req_port``, ``req_tag``
1         Update                    ``req_addr``, ``req_delta``, ``req_mask``
2         Configuration write       ``req_addr``
3         Status read               ``req_port``, ``req_tag``
========  ========================  =========================================

Fields that an operation does not use are ignored. The block behaves as if requests took effect one at a
time in the order in which they are accepted. A lookup's check word reflects every update accepted before it
and none accepted after it, whether its line hits, is being installed or is still missing.

Lookup
~~~~~~

A lookup announces a data read that the scheduler will issue on port ``req_port`` with tag ``req_tag``. The
block queues the check word of the line's slot for that port, and the data line later leaves on the decoder
port with it. A lookup is dropped, which means that it gets no check-queue entry, sends no fill and is never
answered, and is counted in the dropped-lookup counter, when any of these holds:

* ``req_port`` differs from ``req_addr[10]``
* ``req_tag[7]`` is 1
* its port is in reset as the core sees it (see Resets)
* its port is faulted by a tag mismatch (see Decoder port)

A lookup whose line is neither cached, nor being installed, nor waiting for a fill sends a fill request (see
Fills).

Update
~~~~~~

An update computes the parity of the masked delta and applies it to the check word of its slot. When the line
is cached, the new word is written into the bank and one write-through carries it to DRAM. When the line is
missing, the parity is folded into the line's miss entry for that slot, and the first missing request to a
line sends its fill on port ``req_addr[10]``. An update is never dropped. While the line's port is in reset,
an update is applied in the same way, and a fill that it needs is sent after the reset.
A mask of zero is a valid update whose parity is zero.

Configuration write
~~~~~~~~~~~~~~~~~~~

A configuration write sets ``check_base`` to {``req_addr[43:11]``, 11'b0} and invalidates every line. It stops
acceptance behind it (``req_ready`` falls) and takes effect once stages Q1 to Q5, the miss queue, the
write-through queue and both check queues are empty and no install is in progress. Acceptance then resumes.
Every request accepted before it uses the old ``check_base`` and the old contents, and every request accepted
after it sees the new ``check_base`` and an empty cache. A write that leaves ``check_base`` unchanged is the way
to invalidate the cache.

Status read
~~~~~~~~~~~

A status read waits for the same empty state as a configuration write, with acceptance stopped, and then sends
one reply on the decoder port. The reply takes the decoder register in a cycle in which neither port has a
completed line waiting, and acceptance resumes when it has left. The snapshot is taken in the cycle in which
the reply is loaded, so it counts every event before it.

======================  ============================================
Reply field             Value
======================  ============================================
``dec_port``            ``req_port``
``dec_tag``             {1, ``req_tag[6:0]``}
``dec_chk_ok``          1
``dec_data[43:0]``      ``check_base``
``dec_data[63:48]``     Dropped lookups
``dec_data[79:64]``     Tag mismatches on port A
``dec_data[95:80]``     Tag mismatches on port B
``dec_data[111:96]``    Check-queue entries flushed by port A resets
``dec_data[127:112]``   Check-queue entries flushed by port B resets
``dec_data[143:128]``   Fill lines dropped as stale
``dec_data[159:144]``   Fill requests sent
``dec_data[175:160]``   Write-throughs sent
Other bits              0
======================  ============================================

Every counter is 16 bits wide, saturates at ``16'hffff`` and is cleared only by the core reset. A read port's
reset clears none of them. A status reply is told from a data line by ``dec_tag[7]`` = 1.

The two traffic counters show what inline ECC adds to the channel, since every fill request is one more DRAM
read and every write-through one more DRAM write. The fill counter adds 1 for every edge at which
``fill_valid`` is 1 (fills for both ports together), and the write-through counter adds 1 for every edge at
which ``wt_valid`` is 1. A reply that the decoder register loads at edge *t*, and that is first seen with
``dec_valid`` = 1 at edge *t* + 1, counts the requests seen at every edge before *t*, and none at *t* or later.
The other counters follow the same rule. A tag mismatch counts from the edge at which its line is seen with
``dec_valid`` = 1. A stale fill line counts in every reply loaded 8 or more core cycles after the rclk edge that
samples its second beat, and in none loaded before that edge. The traffic counters came with release 1.3. In release 1.2 and
earlier, ``dec_data[175:144]`` of a status reply is 0.

Acceptance and reservation
--------------------------

``req_ready`` comes from a register, gated only with the synchronized core reset, and does not depend on
``req_valid`` or the request fields. Every resource that a request could need is reserved at its acceptance and
released once the pipeline knows that it is not needed, so nothing after the request register ever stalls.

===================  ==========================================================================================
Operation            Reserved at acceptance
===================  ==========================================================================================
Lookup               One check-queue entry of ``req_port``, one miss entry, one fill credit, one fill buffer
Update               One miss entry, one fill credit, one fill buffer, one write-through queue entry
===================  ==========================================================================================

A lookup or update that hits gives back its miss entry, fill credit and fill buffer in the cycle after its
acceptance, so it holds them over its acceptance edge and the next. So does a request whose line is already
missing or being installed, or was missed by a request accepted one or two edges earlier: it will send no fill,
so it gives back its fill credit and fill buffer in that cycle, and a lookup its miss entry as well. A lookup
accepted at edge *k* whose line waits for its fill line in the next cycle, which holds from the fourth edge after
the line's first miss until the fill line is taken from the port, gives back its miss entry, fill credit and
fill buffer in its acceptance cycle, so it holds them over edge *k* alone. Every other
request gives back what it turns out not to need one cycle later, at the end of Q2. A missing line holds one miss entry, which also holds
its first updated slot, and one more entry for each further slot that an update changes, so a line with *k*
updated slots holds one entry if *k* is 0 and *k* entries otherwise. Updates to a slot that already has an
entry take nothing more. A line's entries stay allocated until the line is valid and its write-throughs have
entered the write-through queue. The reference model counts entries in the same way.

``req_ready`` is 0 at the edge after an acceptance that left any of these resources at zero, because the next
request could need it. It is also 0:

* while a configuration write or status read waits
* for one cycle in which an install writes a tag (the tag macro has one port)
* during a core reset and its release
* while fills of a port that has left reset wait to be resent (see Resets)
* when a line's install is ready to finish but new requests to the line keep arriving, after 31 such cycles,
  until the line is valid

A request that is offered while ``req_ready`` is 0 is not lost, it simply waits at the pins. Hits take no
fill buffer beyond their acceptance cycle and the next, so a stream of lookups and updates that hit is
accepted at one per cycle on one port's lines as well as on both, as long as the port returns its data lines
as fast as its lookups arrive. Lookups that stream through check lines, missing once per check line, are
accepted at up to 16 in 17 cycles when they come as the scheduler issues reads (see Scheduler and PHY
obligations). At read latencies well over 50 cycles the check queues limit them (the specification, section
Rate and sizes).

Fills
-----

The first request that finds its line neither cached, nor being installed, nor waiting for a fill, takes a miss
entry and sends one fill request. For a request accepted at edge *k*, ``fill_valid`` is 1 at edge
*k* + ``FILL_LATENCY``. The request carries:

* ``fill_port`` = addr[10] of the line
* ``fill_addr`` = the check line address
* ``fill_tag`` = {1, generation, entry}, which the scheduler must return unchanged with the fill line

Later requests to the same line send no fill, however closely they follow, and a line has at most one fill in
flight. Every fill request uses one fill credit. At most one fill request leaves per cycle.

The scheduler returns the check line at ``fill_addr`` on port ``fill_port`` as two beats with tag ``fill_tag``.
A fill line is taken when its tag names an entry that waits for a fill on that port with the same generation.
Any other fill line (a stale generation after a port reset, an idle entry, or the wrong port) is dropped and
counted as stale. It never changes the cache.

When a fill is taken, the block installs the line: the check line XOR the parities folded into its entries is
written into a way of its set, and the tag becomes valid. From the fill's arrival until the line is valid,
requests to the line are served from the fill line and the parities folded so far. Each slot that was updated
while the line was missing or being installed then sends one write-through, which carries the slot's value
after every one of those updates and enters the write-through queue ahead of any later write-through of the
line.

Pending lookups. A lookup whose line is missing or being installed stores the parity folded into its slot so
far (zero if none). When its data line arrives, its check word is the fill line's slot XOR that stored parity,
taken from its line's fill buffer. The data line of such a lookup always arrives after its fill (see Scheduler obligations).

Victim choice. The way is chosen when the line is installed. An invalid way is taken first (the lowest
numbered). Otherwise the way named by the set's pseudo-LRU bits is taken. A way is not eligible while its line
has a write-through in Q4, in Q5 or in the write-through queue, or while a lookup or update in Q1, Q2 or Q3 has
hit it. When the pseudo-LRU way is not eligible, the lowest-numbered eligible way is taken, and with no eligible
way the install waits. Which way is evicted, and so whether a later request hits, depends on timing. A
testbench checks the contents of every answer and write-through, and predicts hits and misses only where a set
holds no more than four lines.

The pseudo-LRU state of a set is three bits: b0 chooses between the way pairs (0 for ways 0 and 1, 1 for ways
2 and 3), b1 between ways 0 and 1, and b2 between ways 2 and 3, each pointing at the side to evict. A hit by a
lookup or update, or an install, sets the bits on its path to point away from the way used. Core reset and
every invalidation clear them.

Write-throughs
--------------

A write-through leaves with a one-cycle ``wt_valid`` and uses one credit. With no credit, write-throughs wait
in their queue of 8, and once the queue's reservations are used up ``req_ready`` falls. Write-throughs leave
in the order in which they enter the queue. An update that hits sends its own write-through with the new
check word. Updates to a missing line or a line being installed share one write-through per slot, sent when
the line becomes valid.

For every check word, the write-throughs leave in the order of the updates that they carry, and the last one
carries the value after every update accepted. The order between different check words is not specified.

Read ports
----------

A beat is sampled at a rising ``rclk_a`` edge at which ``rd_a_valid`` is 1. A line is two beats in order:
beat 0 holds line bytes 0 to 31 (``rd_a_data[8i+7:8i]`` is byte *i*) and beat 1 holds bytes 32 to 63. Both
beats carry the same tag, and the block uses the tag of beat 0. Idle cycles between the two beats are
allowed, and a port may send a beat at every rclk edge. A line with ``rd_a_tag[7]`` = 1 is a fill line for
the fill buffer of its miss entry. A line with bit 7 = 0 is a data line for the decoder.

The beats cross to ``core_clk`` through an elastic FIFO of ``ELASTIC_DEPTH`` beats, which the core side
empties at one beat per cycle and never stalls. Because the clocks are frequency-locked, the FIFO never
overflows. A beat waits in it at most ``ELASTIC_DEPTH`` - 1 rclk cycles.

Decoder port
------------

Each data line leaves on the decoder port once, with ``dec_data[511:0]`` equal to the line and
``dec_data[543:512]`` equal to its check word. Lines of one port leave in the order in which they arrived.
Lines of the two ports are interleaved by a round-robin arbiter, and the order between the ports is not
specified. A completed line waits at most one cycle for the decoder register.

Read latency. From the rclk edge that samples a line's second beat to the ``core_clk`` edge at which its
``dec_valid`` is sampled, a line takes at most 8 core cycles. This holds at every ``ELASTIC_DEPTH`` from 4 to 7,
with both ports busy, and for lookups that waited for a fill.

Tag match. The data line is compared with the head of its port's check queue. When ``rd_a_tag`` equals the
head's tag, the line leaves with ``dec_chk_ok`` = 1 and the head's check word, and the head is popped. When
the tags differ, or the queue is empty, the line leaves with ``dec_chk_ok`` = 0 and check bits 0, pops
nothing, and is counted as a tag mismatch of the port. The port is then faulted. Every later data line of a
faulted port leaves in the same way and is counted, and every lookup for it is dropped and counted, until the
port's reset. Because its check queue and fill buffers are no longer released, a faulted port can also stop
acceptance for both ports until it is reset. A testbench that checks the counters after a fault sees each
lookup for the port accepted after the fault counted exactly once, as dropped or as flushed.

Ordering where requests meet
----------------------------

=========================================================  ===============================================================
Case                                                       Outcome
=========================================================  ===============================================================
Two updates to one check word at consecutive edges         Both apply, in order. Each sends a write-through when the line
                                                           is cached, the second carrying both changes.
Update, then lookup of the same word at the next edge      The lookup sees the update.
Lookup, then update of the same word at the next edge      The lookup sees the old value.
Requests to a line whose fill is in flight                 No new fill. Updates fold into the line's entry for their slot,
                                                           and lookups wait for the fill with the parity folded so far.
Requests to a line being installed                         Served from the fill line and the folded parities. Lookups
                                                           get the word as of their acceptance, and updates fold and
                                                           share the slot's write-through sent when the line becomes
                                                           valid.
Update to a word of the install buffer already written     The word is written again. The line becomes valid only when
to the bank                                                no word waits for a rewrite.
Install into a set with a recent hit                       The ways hit in Q1 to Q3 and those with a write-through in
                                                           Q4, Q5 or the queue are not evicted. The install waits if
                                                           every way is excluded.
Lookup for a port whose line is missing                    The fill goes on that port, since a line's port is addr[10].
                                                           The two ports never share a missing line.
Lookup for a port in reset                                 Dropped and counted.
Update to a line of a port in reset                        Applied. If the line misses, its fill is sent after the reset.
Configuration write with traffic in flight                 Waits for every earlier request to finish. Requests behind it
                                                           wait at the pins.
Status read with lines arriving                            Waits for the block to drain, then takes the decoder register
                                                           in a cycle with no completed line waiting. Lines that arrive
                                                           meanwhile leave first.
Full check queue, miss queue or write-through queue        ``req_ready`` falls until an entry is released.
Fill or write-through credits exhausted                    ``req_ready`` falls once the reservations reach the credits.
                                                           Write-throughs wait in their queue.
Fill credit and fill request in the same cycle             Both count.
Tag mismatch                                               ``dec_chk_ok`` = 0, check bits 0, counted, nothing popped,
                                                           port faulted until its reset.
Fill line with a stale generation                          Dropped and counted. The cache is unchanged.
Fill line on a port other than its ``fill_port``           Dropped and counted as stale.
Data line and fill line on the two ports in one cycle      Independent. Only data lines reach the decoder.
Fill lines on both ports in one cycle                      Taken in turn. The other is taken one cycle later, before
                                                           the port's next line.
=========================================================  ===============================================================

Resets
------

Each of the three resets is active low, asynchronous at its pin, synchronized into each domain that it touches
through two flip-flops, and used synchronously. Each must be held low for at least 16 cycles of every clock
that it touches, with all clocks running: 16 of ``core_clk``, ``rclk_a`` and ``rclk_b`` for ``core_rst_n``, and
16 of ``rclk_x`` and of ``core_clk`` for ``rclk_x_rst_n``.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` clears everything on ``core_clk``: the pipeline, the cache (every line invalid, pseudo-LRU bits
cleared), the miss queue with its generations, the fill buffers and any install, both check queues, the
write-through queue, ``check_base`` (to 0) and the counters. It holds both read ports in reset through their
synchronizers, so both FIFOs and line registers are emptied. ``req_ready``, ``dec_valid``, ``fill_valid`` and
``wt_valid`` are 0 from the 3rd ``core_clk`` edge after ``core_rst_n`` falls, at which the synchronized reset
clears the core (the 4th if the synchronizer's first flop resolves late), until the release. A request accepted
at the 1st or 2nd edge is lost with the rest. The credits return to ``FILL_CREDITS`` and ``WT_CREDITS``. Write-throughs
that were still queued are lost, so a core reset is meant for power-up and for recovery of the whole channel.
The write-data bus is not affected.

``req_ready`` stays 0 until at least the 9th rising ``core_clk`` edge after ``core_rst_n`` rises and is 1 by the
16th, unless a resource holds it. Both ports are out of reset by the first edge at which ``req_ready`` is 1, if
their own reset pins are high, so a lookup accepted there is served.

Port reset alone
~~~~~~~~~~~~~~~~

``rclk_a_rst_n`` clears the capture flops and the FIFO write side of port A. In the core domain, through the
synchronizer of the rclk-side reset, it flushes the FIFO read side, the half-joined and completed line
registers, the check queue (each entry flushed is counted) and the fill buffers that hold port A lines, and clears the port's
fault. It increments the generation of every miss entry of a port A line whose fill request has been sent and
whose install has not started, so that fills in flight are dropped as stale. An entry that waits to send its
fill again keeps its generation. A line whose fill line has been taken but whose install has not started still
counts as waiting for its fill. A line is being installed from the cycle in which the install sequencer takes
it. Entries that hold no update are freed. Entries that hold an update keep it,
and their line sends its fill again on port A once the reset ends. Cached lines, the other port, lines being
installed and the write-through queue are not affected, and neither are updates: an update that misses on a
port A line during the reset folds into an entry whose fill is sent after the reset, however often updates to
that line arrive.

``req_ready`` is 0 at every edge from the first at which a lookup of port A would be served (the 9th
``core_clk`` edge after the pin rises at the latest, see the table below) until the edge at which the last such
fill is sent. These fills include that of an update accepted as late as the third edge before that first edge,
whose entry is written after it. A resent fill leaves when a fill credit and a free fill buffer exist, no fixed-latency fill is
due in that cycle and no install is running, and it carries the entry's new generation.

Lookups for port A and the reset pin:

======================================================  ================================================================
Lookup accepted                                         Outcome
======================================================  ================================================================
Before ``rclk_a_rst_n`` falls                           Answered if its data line's second beat is sampled 8 or more
                                                        core cycles before the fall. A line sampled later, up to the
                                                        fall, may or may not reach the decoder. A lookup whose line
                                                        does not leave, or has not arrived by the fall, has its entry
                                                        flushed and counted
Within 8 core cycles after the pin falls                Dropped or flushed, counted once either way
While the pin is low                                    Dropped and counted
At the first ``core_clk`` edge after the pin rises      Dropped and counted
At the 2nd to the 8th ``core_clk`` edge after it        Dropped and counted, or served
From the 9th ``core_clk`` edge after the pin rises      Served
======================================================  ================================================================

On the rclk side, a beat sampled at the first rising ``rclk_a`` edge at which the pin (and ``core_rst_n``) is
seen high is ignored. In simulation beats from the second such edge are captured, but in silicon the reset
synchronizer can take one edge more, so the PHY keeps the rule below and sends nothing before the fifth edge.

Resets together
~~~~~~~~~~~~~~~

The core reset contains both port resets. A port reset that is asserted during a core reset, or released
before it, changes nothing more. A port whose pin is still low when the core reset ends stays in reset until its
own pin rises, with the outcomes of the table above. Two port resets are independent of each other.

Scheduler and PHY obligations
-----------------------------

The scheduler sends a lookup when it issues the data line's DRAM read, on the port of the line's subchannel
(addr[10]). A subchannel takes one 64-byte read every two core cycles, so each port gets at most one lookup every
two cycles. To reach one request per cycle, the scheduler keeps both subchannels busy and alternates the request
port between them. A stream through consecutive check lines then reads lines *n* and *n* + 1 side by side, one
on each port. The check queue of 32 entries covers 64 cycles from a lookup's acceptance to its data line at that
rate. A scheduler that sends one port more than one lookup every two cycles gains nothing, because the port's
data lines still come one every two cycles, and the lookups then wait in the check queue.

The block's answers are correct only when the scheduler and the PHY keep these rules.

#. The data lines of one port return in the order in which that port's lookups were accepted, one for each
   lookup that was not dropped, and with the lookup's tag.
#. The data line of a lookup accepted at edge *k* returns on its port after every fill line whose request the
   scheduler sampled on that port at or before edge *k* + ``FILL_LATENCY``. Reading the lookup's data no earlier
   than *k* + ``FILL_LATENCY`` + 1, in order behind those fills, meets this. A data line whose lookup waits for
   no fill may return at any edge after the lookup's acceptance.
#. A fill line returns on ``fill_port`` with ``fill_tag`` and holds the check line as DRAM holds it after every
   write-through that the block sent to it before the fill request.
#. A fill credit is returned for every fill request, whether its read was issued or discarded, and a
   write-through credit for every write-through. No more credits are returned than requests were sent since the
   core reset.
#. The decoder takes a line at every edge at which ``dec_valid`` is 1.
#. No lookup is sent for a port whose reset pin is low or was low within the last 8 core cycles, and no data
   line is sent without its lookup.
#. A faulted port is reset.
#. At a port reset, the scheduler discards every read of that port that it has not issued, data and fill alike,
   and issues none while ``core_rst_n`` or the port's reset pin is low. It releases the pin only after every read
   that it issued earlier on the port has completed at the PHY.
#. At a core reset, the scheduler does the same for both ports, discards the fill requests that it holds, resets
   its credit counts to ``FILL_CREDITS`` and ``WT_CREDITS``, and returns no credit for a request sent before the
   reset.
#. The PHY sends no beat on a port while ``core_rst_n`` or the port's reset pin is low, nor during the first four
   rclk cycles after both are high, and never splits a line across a reset.
#. The scheduler keeps issuing reads and returning credits while ``req_ready`` is 0, because otherwise the block
   cannot drain. A configuration write or status read waits for the block to empty, and after a port reset the
   resends may wait for a fill buffer that only the other port's data lines release.

Shift mode
----------

In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both are 1 and every clock runs at
up to 100 MHz. ``test_mode`` opens every clock gate through its test enable and bypasses every reset
synchronizer, so each reset then acts straight from its pin. ``scan_en`` selects the scan input of every flip-flop. With ``scan_en`` = 0 and ``test_mode`` = 1 the
flip-flops capture their functional inputs.

There are 20 mux-D scan chains, and none mixes clocks:

==================  =============  ========================================
Chains              Clock          Flip-flops
==================  =============  ========================================
0 to 15             ``core_clk``   Core logic and the write-data bus
16 and 17           ``rclk_a``     Port A capture flops and FIFO write side
18 and 19           ``rclk_b``     Port B capture flops and FIFO write side
==================  =============  ========================================

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by location after the first
placement, so in the RTL ``scan_out`` is 0 and the chain order is known only from the stitched netlist.
