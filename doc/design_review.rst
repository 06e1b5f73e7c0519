Chiffchaff-CSC design review
============================

The plan was reviewed before any design work against the requirements alone, by working concrete cases
through it. Rows R1 to R13 are that review's findings. The architecture that came out of
it was reviewed again in the same way, which gave rows S1 to S6. Rows T1 to T3 were found by the testbench, rows M1 to
M4 by the protocol models, and row M5 by reading the RTL. The fixes are part of the specification and the interface specification. Runs named
``+test=...`` are runs of the top-level testbench.

The RTL changed the architecture in two ways after the second review: the installing line's fill buffer and
miss entries take the place of a separate install buffer, and the tag compare moved to Q1 so that a hit gives
back its reservations early. Both are described in the specification, sections Pipeline and Install and victim
choice. The pipeline model has since been brought to that timing and passes (section Protocol model
findings).

After the RTL freeze the fill path changed for the rate: one pool of eight fill buffers for both ports, and a
request that joins a missing line gives its fill credit and buffer back in Q1. That change was reviewed in the
same way, against the requirements and the changed specification, which gave rows C1 to C11 (section Rate
change). Row C12 came from the streaming-miss run once its lookups followed the scheduler's reads.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A miss wrote its tag in Q3 while the request two behind read all four ways in Q1. The tag macro has one
       port, so the read or the write was lost, and a sequential stream did this at every check line.
     - serious
     - Tags are written only at install, in a cycle in which the request port has inserted a bubble. Until then
       the line is seen only through the miss queue.
     - ``+test=stream_miss``, ``+test=collide``
   * - R2
     - Requests one and two cycles behind a miss compared against the miss queue before the miss had allocated.
       One line then took two or three entries, ways and fills, and a stale copy stayed valid.
     - serious
     - The Q2 compare also sees the misses in Q2 and Q3, and the way is chosen only at install, so a line never
       holds two ways.
     - ``+test=collide``
   * - R3
     - The eight-word install shared the bank's write port with updates in Q4, so writes were lost. Updates that
       joined a line after its entries were applied waited for a fill that never came, and 16 stuck entries
       stopped the block. Fills could also arrive faster than installs with nowhere to hold a line.
     - serious
     - Two fill buffers per port, reserved with each fill request, and an install buffer that holds the line's
       current value from fill to valid. Requests to the line read or fold there, and install words use cycles
       in which Q4 does not write that bank. As built, the line's fill buffer and its miss entries' parities
       form the install buffer.
     - ``+test=collide``, ``+test=random +seed=1``, ``+test=random +seed=2``
   * - R4
     - Streaming reads took one miss entry per request and stopped acceptance for eight cycles per install,
       which gave 420 to 670 requests per kcycle.
     - serious
     - Miss entries only for a missing line and for each updated slot, with same-slot updates folded. Lookups to
       a missing line wait in their check-queue entry. A miss costs one accepted request, and the rate target is
       stated for hits.
     - ``+test=stream_miss``, ``+test=workload``
   * - R5
     - A missed lookup's check word existed only after its line's entries were applied, 7 or more cycles after
       its data reached the merge. The 8-cycle latency broke and the 5-beat FIFO overran.
     - serious
     - A pending lookup keeps its slot's folded parity, and the merge forms its check word from its own port's
       fill buffer, which the fill always reaches before the data.
     - ``+test=latency``, ``+test=stream_miss``
   * - R6
     - Holding a fill behind a waiting write-through of its line contradicted the fill's fixed latency. Held, the
       data overtook the fill. Sent, it returned stale check bytes that a later write-through spread into DRAM.
     - serious
     - A way whose line has a write-through in Q4, Q5 or the write-through queue is never a victim, so the line
       cannot miss while its write-through waits. The holding rule is gone.
     - ``+test=collide``, ``+test=queues``
   * - R7
     - Five lines of one set missed back to back and the fifth evicted a way that was still pending, so a line
       was installed under another line's tag.
     - serious
     - Covered by R2's fix, since a missing line holds no way. An install with no eligible way waits.
     - ``+test=collide``
   * - R8
     - A port reset in mid-traffic left miss entries waiting for fills that never came, a half-joined line,
       stale fill tags matching reused entries, and no rule for a tag mismatch, so the port stayed misaligned.
     - serious
     - The port's reset flushes its FIFO read side, line registers, check queue and fill buffers. Fills in flight
       are retired by generation, and lines with waiting updates send their fill again. A mismatch leaves with
       ``dec_chk_ok`` low, pops nothing, and the port's reset clears the fault.
     - ``+test=port_reset``, ``+test=mismatch``
   * - R9
     - A late duplicate fill carried only its entry index, so it could be installed as another line that had
       since taken the entry.
     - moderate
     - Fill tags carry a 3-bit generation, and an entry is held until its own fills are retired.
     - ``+test=port_reset``
   * - R10
     - A configuration write waited for empty queues but not for older requests in Q1 to Q5, so an older
       update's write-through used the new ``check_base`` and an older miss filled after the invalidation.
     - moderate
     - A configuration write stops acceptance behind it and waits until Q1 to Q5 and every queue are empty.
     - ``+test=config``
   * - R11
     - At ``ELASTIC_DEPTH`` 4, a port that lost the decoder arbitration kept its second beat in the FIFO one
       cycle longer, and the PHY overwrote it.
     - moderate
     - A line register per port ahead of a round-robin arbiter, so the FIFO read side never stalls. A beat stays
       at most ``ELASTIC_DEPTH`` - 1 rclk cycles.
     - ``tb/read_port_tb.sv`` at ``ELASTIC_DEPTH`` 4 and 7, ``+test=latency``
   * - R12
     - A binary-to-Gray pointer over an odd depth (5 or 7) changes two bits at the wrap, so the synchronizer can
       read a wrong count and pass stale beats.
     - serious
     - Pointers run over 2 x ``ELASTIC_DEPTH`` states in a code that changes one bit per step at every depth.
     - ``tb/read_port_tb.sv`` at ``ELASTIC_DEPTH`` 4 and 7, the top-level runs at 5
   * - R13
     - The outline was to be sized from the synthesized area before the scan swap, which adds 0.073 um2 per flop,
       so the placed design would sit near 58% instead of 53%.
     - moderate
     - The outline is derived from the placed design with its scan flops.
     - the placement run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An install chose as victim a way that an update in Q2 or Q3 had just hit. The update then wrote its new
       word into a bank slot that now belonged to another line.
     - serious
     - The victim choice excludes every way hit by a lookup or update in Q2 or Q3, including the Q2 result of
       the choosing cycle.
     - ``+test=collide``
   * - S2
     - An update folded into an install-buffer word that had already been copied to the bank. The line became
       valid with the old word, and the update was lost.
     - serious
     - Such an update marks the word for rewriting, and the line becomes valid only when no word is marked and
       no request of the line is still in Q2 or Q3 on its way to read or fold the line's entries.
     - ``+test=collide``
   * - S3
     - A fill was sent on a port whose subchannel does not hold the check line, so it could not be read there,
       and after a port reset lines were resent on the other port.
     - serious
     - The subchannel rule: a lookup's port is addr[10], the check-line address carries addr[10], fills go on
       the same port, and a fill is resent on the same port after a reset.
     - ``+test=port_reset``
   * - S4
     - Both ports completed a line in the same cycle. The one that lost the arbitration was overwritten by its
       port's next first beat, so the waiting line went out half replaced.
     - serious
     - Each port has a first-beat register and a completed-line register, so a completed line can wait one
       cycle while the next first beat arrives.
     - ``+test=latency``, ``+test=workload``
   * - S5
     - Reads issued before a port or core reset returned after it and were taken as answers to new lookups or
       as fills of reused entries.
     - serious
     - The scheduler holds a reset until its reads on the affected ports have returned, discards those it has not
       issued, and issues none during the reset.
     - ``+test=port_reset``, ``+test=core_reset``
   * - S6
     - With two fill buffers per port, streaming misses at 50 cycles of read latency reach only about 410
       requests per kcycle on one port.
     - moderate
     - The pool of eight buffers and the release of joins in Q1 raised it to 730 per kcycle on the burst form,
       where the 32-entry check queues bind. With lookups as the subchannels take reads and joining lookups
       released in Q0 (row C12), the stream reaches 915 (specification, section Rate and sizes).
     - ``+test=stream_miss``, ``+test=stream_burst``

Testbench findings
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Every request reserves one fill buffer of its port and one fill credit until the pipeline knows that it
       hits, and ``req_ready`` keeps one unit for the next request. A stream of hits on one port's lines is
       therefore accepted at about 590 to 667 per kcycle, against 1000 when the ports alternate. The specification's
       rate of 1000 requests per kcycle is met in the workload run, which keeps both ports busy.
     - moderate
     - One pool of eight fill buffers for both ports. The one-port stream is accepted at 1000 per kcycle.
     - ``+test=one_port``, ``+test=workload``
   * - T2
     - A buffer that the pool hands out while the port of its previous line is in reset had its reader count
       cleared in that cycle, since the buffer still named the old port. A lookup of the other port that took it
       was lost from the count, whose release then wrapped it, so the buffer stayed held for good, and a buffer
       with a pending lookup could be taken again (wrong check words in a resend case).
     - serious
     - A buffer handed out in a cycle counts as its new port's from that cycle. The assertion
       ``readers_never_wrap`` catches a lost reader.
     - The pool-capacity probe at the end of ``+test=queues``, ``+test=port_reset``, ``+test=core_reset`` and
       ``+test=model_cases``, which failed in three of them before the fix
   * - T3
     - The install stop counted only cycles in which every word was copied and a request of the line was in Q2
       or Q3. Updates of one word in every cycle keep a copy from meeting a free bank cycle, so no such cycle
       came, acceptance never stopped, and the line stayed installing for as long as the updates came. Hidden
       until T2 was fixed, because lost buffers had spaced the updates.
     - serious
     - The stop counts every cycle of the install with a request of the line in Q2 or Q3, as the specification
       gives it (section Install and victim choice).
     - The install-hold case of ``+test=queues`` (updates only)

Protocol model findings
-----------------------

Both models pass with the rules of the specification (section Protocol models gives their sizes, what they leave
out and their run times). Each row is a rule that was first written down and failed in a model, and each is
written out step by step in Counterexamples from the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An update misses and sends its fill, and a port reset leaves the entry waiting to resend it. A lookup of
       the line accepted after the reset joins the waiting entry and sends no fill. The scheduler has no fill
       of the port to read first, so it reads the lookup's data, which reaches the merge before the fill has
       even been requested (message model, 7 steps).
     - serious
     - ``req_ready`` stays 0 from the cycle in which the core sees the port leave reset until every resend has
       left. A resend takes its credit and buffer only while ``req_ready`` is 0, and waits for a running
       install.
     - The protocol model (``make model``) and the directed case in ``+test=model_cases``.
   * - M2
     - The scheduler keeps a fill request across port resets. Each reset bumps the entry's generation, and after
       as many resets as there are generations the old fill matches the entry again, which another line has
       taken meanwhile, so it is installed as that line (message model, 11 steps, with a 1-bit generation).
     - serious
     - The scheduler discards every fill request of the port that it has not issued when it resets the port.
       With that rule the model passes with one generation bit.
     - The protocol model (``make model``) and the directed case in ``+test=model_cases``.
   * - M3
     - A lookup misses and allocates its line's entry in Q3, and an update of the line one cycle behind finds
       the line missing. The core then sees a port reset, which frees the entry because it holds no update yet,
       and the update folds into a free entry in the next cycle, so its parity is lost or lands in another
       line's entry (pipeline model, 6 cycles).
     - serious
     - A port reset frees an entry only while no request that has found its line missing is in Q1 to Q3,
       whether it found the entry itself or only the older miss in Q3 or Q4 that is writing it. The update
       then folds into a live entry, and the line sends its fill again after the reset.
     - The protocol model (``make model``) and the directed case in ``+test=model_cases``.
   * - M4
     - The narrow form of M1. An update accepted just before the core sees its port leave reset still finds the
       port in reset in Q2, so its entry becomes a resend only after the port is up. Acceptance was stopped by
       entries already waiting to resend, so ``req_ready`` was 1 for one edge, and a lookup of the line accepted
       there would join the entry before its fill is requested (pipeline model, 8 cycles, once lookups may be
       accepted at the edge at which the core sees the port up; seen in ``+test=model_cases``).
     - serious
     - Acceptance also stops for a port that the core sees up while an update that found it in reset is between
       Q1 and its entry write.
     - The protocol model, the assertion ``resend_stops_acceptance``, and the bench's check that ``req_ready``
       is 0 from the edge at which the core sees the port up until its last resend (``+test=model_cases``,
       ``+test=port_reset``, ``+test=core_reset``).
   * - M5
     - Under the rule of M3, updates to one missing line every two or three cycles through a whole port reset
       keep a request of the line in Q1 to Q3 in every cycle. The entry is never retired, keeps its old
       generation, and waits for a fill that the scheduler discarded at the reset, so the line hangs and its
       later lookups take wrong check words (found by reading the RTL; the models' request budget is too small
       to reach it).
     - serious
     - Only freeing waits for the requests in flight. An entry that holds an update, or that an update in
       flight has found, is marked to resend at once.
     - The assertion ``reset_retires_head`` and the directed case in ``+test=port_reset`` (updates every two and
       three cycles through resets of 16 and 40 cycles).

Rate change
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A lookup dropped in Q0 (tag bit 7, wrong port, faulted port) is followed by an update of its line. If Q1
       counted the dropped lookup as a miss of the line, the update would join it, give back its credit and
       buffer, and no fill would ever be sent.
     - serious
     - A dropped lookup never leaves Q0 as a request, so only requests that passed the drop checks count. The
       specification now says so.
     - By reading the RTL (a dropped lookup is not a valid Q0 request). No directed run sends a dropped lookup
       one or two edges ahead of an update of its line.
   * - C2
     - The lifetime of a pool buffer across a port reset, an install that waits for a way, and a resend was not
       written down, and a buffer that is never released would shrink the pool for both ports until a core
       reset.
     - serious
     - A buffer is released when its line's install has finished and no lookup reads it. A port reset frees the
       buffers of the entries it frees, keeps those of installing lines, and a resend takes a new one. The
       counter assertion checks that the count never passes the pool's size.
     - ``+test=port_reset``, ``+test=queues``, and the pool-capacity probe at the end of the reset and queue
       runs, which checks that exactly eight misses of one port are accepted with its data lines held (it found
       row T2).
   * - C3
     - The pool adds flops and multiplexers, and the outline, cell count and ``ELASTIC_DEPTH`` rule were derived
       before it.
     - serious
     - Synthesized and placed again. The outline is derived from the new placed area and the planned size is
       corrected (specification, sections Units and Outline).
     - Runs route-4, route-5 and route-8. The die of 206.6 x 166.3 um follows from the placed area with the
       pool.
   * - C4
     - The requirements fix the check queues at 32 entries a port. A first version of this change used 40.
     - serious
     - Kept at 32. With lookups as the scheduler issues reads, a port needs about 31 entries at 50 cycles of
       latency (row C12). The burst form, which no scheduler issues, needs about 40 and is recorded.
     - ``+test=stream_miss`` (915 per kcycle), ``+test=stream_burst`` (730)
   * - C5
     - After a port A reset with resends, ``req_ready`` stays 0 until each resend has a free buffer. If port B
       holds the whole pool with pending lookups, only its data lines free one, and a scheduler that stops
       port B's reads while ``req_ready`` is 0 would deadlock.
     - moderate
     - The scheduler keeps issuing reads and returning credits whenever ``req_ready`` is 0 (interface
       specification, section Scheduler and PHY obligations).
     - ``+test=port_reset``: port B's lookups hold all eight buffers while a port A resend is due, before and
       during the reset, and the resend leaves once port B's first line frees one
   * - C6
     - With one pool a fill line on the wrong port, or with a stale generation, could reach a buffer that holds
       another port's line.
     - serious
     - A fill line is written only into the buffer of an entry that waits for a fill on that port with the same
       generation. The fill unit asserts that a fill lands in a waiting buffer of its own port.
     - The fill unit's assertion, in every run. No run sends a wrong-port fill that names a live entry of the
       other port.
   * - C7
     - The streaming rate rests on the scheduler returning fill credits within a few cycles and on each port
       carrying seventeen lines in 34 cycles.
     - moderate
     - Stated in the specification, section Rate and sizes. A scheduler that holds credits longer lowers the
       streaming rate, not the hit rate.
     - ``+test=stream_miss`` (credits returned after 1 to 3 cycles)
   * - C8
     - A stream of lookups alone on one port cannot be accepted at one per cycle, because the port returns a
       line every two cycles and the check queue fills.
     - minor
     - The interface and the specification now say that a one-port hit stream runs at one per cycle only while
       the port keeps up.
     - ``+test=one_port`` (lookups alternate with updates)
   * - C9
     - The check-queue derivation used a shorter hold time than the fill-buffer derivation.
     - minor
     - Both now use *L* + 15 + *i* cycles.
     - Specification, section Rate and sizes
   * - C10
     - The Q1 release of joins adds the line compare to the path into the ``req_ready`` register, and a pending
       check word is selected from any buffer of the pool in the join cycle.
     - moderate
     - Timed at SS on the routed block: +52.0 ps of setup in the flow's own report, and the sign-off's slack
       check passes. The worst path is the Q1 compare into the valid bits, not the release.
     - Runs route-5 and signoff-3
   * - C11
     - The protocol models had not been run with the pool and the Q1 release.
     - moderate
     - The message model has a pool of two buffers shared by both ports, and the pipeline model follows the
       RTL's timing with the Q1 release switched on and off. All three runs pass. Breaking the reset's
       protection of entries that a Q1 join found needs more requests than the model has, so that rule rests
       on reasoning.
     - ``make model``
   * - C12
     - With each port given one lookup every two cycles, as the subchannels take reads, the streaming-miss run
       reached 789 per kcycle. Six lines held fill buffers at the peak, and every lookup that joined them also
       held a reserved buffer over two edges, so the pool of eight ran out.
     - serious
     - A lookup whose line waits for its fill returns its miss entry, fill credit and buffer in Q0. Q0
       compares its line with the head entries that wait for a fill, and two assertions check that such a
       lookup joins in Q1 and never allocates or sends a fill (specification, section Misses, fills and
       ordering).
     - ``+test=stream_miss`` (915 per kcycle), the miss queue's assertions in every run, and the pipeline model
       with the Q0 release (run record bench-4)

Area recovery
-------------

Release 1.1 recovers area at the same function, sizes, rates and latency. The job was reviewed in the same way
before any change, against the requirements, the specification and release 1.0's run records, which gave rows A1
to A5.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - One shared pool read for the merges and the install. In the paced stream each check line has sixteen
       lookups that read a word at the merge and an install that reads eight words, so the shared read would
       bound the rate near 667 per kcycle and slow the installs. A form that fetched a word ahead of the grant
       could leave a completed line waiting for it, and the read side never stalls.
     - serious
     - The install keeps its own read. Only the two merges share one 32-bit read, selected by the decoder
       arbiter's grant in the grant cycle, with no fetch ahead (specification, section Read path).
     - ``+test=stream_miss`` (915 per kcycle), run record area-2
   * - A2
     - Register polarity is one switch for the whole design. Without it, the read ports' capture rows could
       get an inverter between pin and flop, which the clock-tree stage refuses and which adds to the capture
       spread, and the crossings' registers could change.
     - serious
     - Under the register policy ``keep`` the switch changes nothing, so it stays. Registers store the
       complement only where the RTL names them so, and none of them is named by the constraints, the sign-off
       configuration or the layout scripts.
     - Run records area-1 and area-2, the crossing check and the capture figures of route-9
   * - A3
     - The depth rule picks ``ELASTIC_DEPTH`` by the synthesis nearest the planned 49,000 cells. A smaller
       block could seem to call for another depth.
     - minor
     - Every deeper FIFO adds cells, so depth 4, the smallest that covers the crossing, stays the nearest.
       The depth is unchanged.
     - Specification, section Units
   * - A4
     - The own equivalence check passes on a trial netlist, but sign-off's ``equiv`` and ``rtl`` checks compare
       the routed netlist, so a polarity change could pass one and fail the other.
     - moderate
     - Both sign-off checks were run on the first trial layout of the new RTL before the full run.
     - Run record area-2 (trial layout), signoff-6
   * - A5
     - The bench is locked for this release. A row in its pending list leaves the verdict open, and a release
       run allows nothing open, so a change that needs a bench change stops the release.
     - moderate
     - Only changes that the locked bench covers at the coverage and mutant bars were made, and the bench has
       no pending row.
     - ``make bench``, release run release-2

DDR5-8800 grade
---------------

Release 1.1 was reviewed in the same way before the block moved to 909 ps, against the requirements, the
specification and release 1.1's run records, which gave rows B1 to B10.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Each port's completed-line register in the read merge must never be overwritten while its line waits.
       Since the fill line is shared, a fill line can wait a cycle for it, and nothing checks the rule.
     - moderate
     - Assertion ``completed_line_kept`` in the read merge: a port's completed-line register is loaded only when
       the line that it holds leaves in that cycle. It failed on scratch copies whose fill arbiter never granted
       port 1, or granted it a cycle late.
     - Every run of the top-level testbench
   * - B2
     - The README gave the CI time as 32 minutes in one place and about 40 in another.
     - minor
     - One figure, with the run that measured it.
     - README, section Commands
   * - B3
     - The ``func`` timing model at FF, written without port drivers, fell from +11.8 ps of hold in release 1.0
       to +2.1 ps. A top with fast drivers on the write-data inputs could miss hold.
     - moderate
     - The input is ``wdb_in``: the entry flops were clocked 30 ps after the mean arrival that the budgets count
       from, with only a delay cell ahead of them. The entry now stands in a region under its pins, and each bit
       takes a second delay cell. The model reads +13.0 ps.
     - Run records speed-2 and route-10, ``make check-views``
   * - B4
     - Sign-off's port-register skew rose from 10.3 to 27.9 ps, and at 909 ps its limit falls to 45 ps.
     - moderate
     - The cause was read on the layout at 909 ps: the worst port register is still the miss queue's fill
       address, at the scheduler pins in the north-east corner, which the tree reaches through seven buffers,
       the last four of them a branch hung below a leaf buffer. It arrives 23.5 ps after the mean at SS, inside
       the 45.5 ps that 5% of 909 ps allows, so the tree is left as it is.
     - Sign-off ``clocks`` in signoff-7
   * - B5
     - The crossing and reset bounds were the number 1000 in the file that both modes read, so a faster
       functional clock would have kept a 1000-ps bound, and the shift mode would take the functional period.
     - moderate
     - Each mode sets a variable of its own, one core period (909 ps) in ``func`` and 1000 ps in ``shift``, and
       the common file takes it.
     - Sign-off ``sdc`` and ``exceptions`` in signoff-7
   * - B6
     - With the testbench and the design file left at 1.0 ns, sign-off's ``power`` check would run the workload at
       another clock than the 909-ps constraints, and power and drop would be those of the wrong clock.
     - moderate
     - The design file gives 0.909 ns for all three clocks, and the locked bench runs at that period
       (``+period_ns=0.909``).
     - Sign-off ``sdc`` and ``power`` in signoff-7 and release-3
   * - B7
     - Bounds written from the shift clock's period would be 10 ns in shift mode and break the locked 1.0-ns bound
       on every ``set_max_delay``.
     - moderate
     - Shift mode's variable is 1000 ps, not its clock period (row B5).
     - Sign-off ``exceptions`` and ``constrained`` in signoff-7
   * - B8
     - The DRAM latency is fixed in nanoseconds, so at 1.1 GHz it is 55 cycles, not 50, and the streaming-miss
       figure at 50 cycles overstates this grade. At 55 cycles the 32-entry check queues bind.
     - moderate
     - ``make stream-rate`` measures the paced stream at 50, 55 and 60 cycles (915, 875 and 822 per kcycle). The
       specification gives the 55-cycle figure, and its shortfall stays an open point, since the queues keep the
       32 entries that the requirements give them.
     - Run record rate-2, specification section Rate and sizes
   * - B9
     - Sign-off's worst path was a port path whose budget does not scale with the clock, and the specification's
       port budgets and the interface's clock table would go stale at 909 ps.
     - minor
     - The specification gives what each budget leaves inside the block at 909 ps (429, 379, 479, 329 and 479 ps),
       and the interface's clock table is at 909 ps. Sign-off's worst path at 909 ps is internal, from the fill
       unit's line register to its line address.
     - Sign-off ``timing`` in signoff-7
   * - B10
     - The locked die leaves about 770 um2 of placed area, which upsizing for 91 ps could use up.
     - moderate
     - The outline comes from the placed area at 909 ps (16,811 um2), at 53%, and the die is 33,033 um2, under the
       34,400 um2 goal.
     - Run record route-10, ``make check-final``, goal ``die_area_um2`` in release-3

Release 1.3 ECO
---------------

The job of release 1.3, the traffic counters as a functional ECO, was reviewed against the requirements, the
specification and release 1.2's records before it was done, which gave rows D1 to D8. Rows D4 to D8 were found
by reading the job before it began, and each was checked against the requirements and sign-off's notes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The review table had rows B1 to B5, but release 1.2's review gave B6 to B10 too (power at 909 ps, the shift
       bound, the DRAM latency in cycles, the port path and stale documents, the die).
     - minor
     - Rows B6 to B10 are in section DDR5-8800 grade, each with what closed it.
     - This table
   * - D2
     - Sign-off's ``rtl`` check leaves 262 of 63,081 compare points (the miss queue's ``entries_freed`` and more)
       to random simulation, and ``make equiv`` proves only the placed netlist.
     - moderate
     - ``make traffic-equiv`` proves the ECO's routed netlist equal to the patched RTL with the equivalence checker. The proof
       covers every output and macro input of the block with the registers free, so the behaviour of the
       registers that ``rtl`` leaves to simulation is proved through what they drive, though not register by
       register.
     - ``make traffic-equiv`` (run record eco-1), sign-off ``equiv`` in signoff-8
   * - D3
     - Sign-off's ``drc`` judges 72 of the die's 357 windows a run, and one draw of mutants judges the bench.
     - moderate
     - Sign-off ``drc`` ran again on release 1.3's layout with seeds 2 to 5, each judging 72 windows, all clean.
       The reports do not name the windows, so the seeds are recorded and whether every window was judged is
       not known. ``mutants`` with seed 2 caught 24 of 30, and five new tests took it to 28 of 30; the two left
       cannot act and one changes nothing at the pins.
     - Run records signoff-8 and bench-5
   * - D4
     - A first draft changed ``rtl/`` and ``tb/`` in place, which the requirements' ECO rule forbids, and which
       would fail CI's equivalence of the base and the bench's lock.
     - severe
     - The RTL, model and testbench changes are patches in ``eco/traffic``, applied to a copy in the build folder,
       and ``rtl/`` and ``tb/`` are release 1.2's.
     - ``make base-check``, sign-off ``lock`` in CI
   * - D5
     - Taking the fill counter to saturation through the pins needs about 900,000 cycles, past the bench's
       watchdog and run time.
     - minor
     - The fill counter is checked at every reply, both counters use the saturating function whose clamp the drop
       counter's test and the new write-through test reach, and the fill counter's clamp is listed as untested at
       the pins.
     - Runs ``+test=one_port,wt_saturation`` and ``+test=latency,traffic_resets``, README open items
   * - D6
     - An ``except`` of only the removed cells and the new sinks fails ``placement`` on a resized start cell that
       moves, and ``clock_tree`` on any added clock buffer.
     - moderate
     - The ECO locks every start cell and marks it dont_touch during the repair, and hangs the new flops on
       existing leaves, so no start cell is resized or moved and no clock buffer is added.
     - Sign-off ``frozen`` in signoff-8 (0 resized, 0 moved)
   * - D7
     - The chain check reads the base's stitch log and netlist, so it would pass on the base whatever the ECO did.
     - moderate
     - The ECO writes its chains in the stitching step's form in its own folder, and ``make traffic-checks`` runs
       the chain trace and the shift simulation on the ECO's netlist and that log.
     - ``make traffic-checks`` (20 chains, 19,810 flops)
   * - D8
     - Destroying wires only on the touched nets stops detailed routing at DRT-1231 on this kit.
     - moderate
     - When detailed routing stops at DRT-1231, the ECO destroys the wires of the named pins' nets and routes
       again, up to four times. In run eco-1 routing finished at the first attempt, so this path has not run.
     - Run record eco-1

Counters in the sources and the core reset outputs
--------------------------------------------------

The commands in rows D2 to D8 run at release 1.3's commit 4ae695f. Since then the counters are part of the
sources and the block is laid out from them, which gave rows E1 to E3, and row E1 came with the change that
made the four handshake outputs follow the core reset at once.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``core_rst_n`` falls between two ``core_clk`` edges while the scheduler offers a request at every edge.
       The synchronized reset is low from edge 2 and clears every core register at edge 3, but ``req_ready`` is
       still 1 at edge 3 in most such resets, so the request taken there is lost, and ``fill_valid`` or
       ``wt_valid`` can be 1 there too. The four outputs are flops that show the reset only after the edge at
       which it acts.
     - moderate
     - ``req_ready``, ``fill_valid``, ``wt_valid`` and ``dec_valid`` are ANDed with the synchronized core reset,
       so they are 0 from edge 3 (interface, section Core reset alone). No other output of the block is a flop
       that the core reset clears, since the write-data bus is not reset and the data fields count only with
       their valid.
     - Testbench part ``reset_phases`` (run record bench-6)
   * - E2
     - The ECO's limits ``chiffchaff_traffic`` are no longer among the locked files, so sign-off's ``lock`` fails
       on the ECO's configuration, and with it CI, while the sources still lack the counters. Row D4's fix (the
       RTL, model and testbench changes kept as patches) no longer holds.
     - severe
     - The patches are applied to ``rtl/``, ``tb/`` and the model, the block is laid out anew from them, and
       ``signoff/chiffchaff.toml`` signs it off. The ECO's make rules, patches and configuration stay in
       ``eco/`` and run at commit 4ae695f.
     - Sign-off ``lock`` in CI, run record signoff-9
   * - E3
     - On the new netlist the pin placer moved 22 of the core_clk chains' scan ports by up to 0.5 um within their
       slots, so the block's LEF differed from the one that release 1.3 handed off.
     - moderate
     - Those 32 ports are placed where release 1.3's LEF puts them (``flow/settings/scan_pins.tcl``, written by
       ``scripts/frozen_pins.py``), and the LEF equals release 1.3's.
     - Sign-off ``rebuilt`` in signoff-9
