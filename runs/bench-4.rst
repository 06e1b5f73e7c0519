bench-4: streaming misses as the scheduler issues reads
=======================================================

The streaming-miss run used to offer a check line's sixteen lookups to its port in sixteen consecutive cycles
and then none for eighteen. A subchannel takes one 64-byte read every two core cycles, and the scheduler looks a
line up when it issues its read, so no scheduler sends that stream. ``+test=stream_miss`` now issues lookups as
two subchannels take reads: each port gets at most one lookup every two cycles, check lines *n* and *n* + 1 run
side by side on their two ports, and the run fails if a port is given lookups at two consecutive edges. We saw
that check fail once on a scratch copy that sent *n*.0, *n*.1, (*n* + 1).0, (*n* + 1).1::

    ERROR 1 at cycle 35 (34500): paced stream: lookups of port A accepted at edges 34 and 35
    BENCH FAIL stream_miss,stream_burst: stopped after 12 errors

The former form stays as ``+test=stream_burst``. Both run in one of the bench's twelve runs, which also prints
occupancy counters built from what the bench sees at the pins.

On the RTL of commit 514bb5a the paced stream reached 789 per kcycle at 50 cycles of read latency. The check
queues held at most 27 of their 32 entries, so they did not bind. Lines held their fill buffers for about 100
cycles, from the first lookup until the sixteenth lookup's data line left the merge, so six lines held buffers
at the peak. Every lookup that joined such a line also reserved a buffer and a credit at acceptance and gave
them back only in Q1, so two more were always reserved, and ``req_ready`` keeps one unit for the next request.
The pool of eight was at its limit in 162 of the 211 cycles in which ``req_ready`` was low.

A lookup whose line already waits for its fill cannot need a fill, so it now gives back its miss entry, fill
credit and fill buffer in Q0 (specification, sections Misses, fills and ordering and Rate and sizes; design
review row C12). Q0 compares the lookup's line with the head entries that wait for a fill line. The sizes are
unchanged. Two assertions in the miss queue check that such a lookup joins in Q1 (``took_nothing_joins``) and
never allocates an entry or sends a fill (``took_nothing_never_allocates``). The second failed at once on a
scratch copy in which such a lookup was taken as missing in Q2::

    %Error: csc_miss_queue.sv:792: Assertion failed in chiffchaff_tb.dut.u_miss_queue.took_nothing_never_allocates

=============================================  ===============  ===============
Figure                                         RTL of 514bb5a   Q0 release
=============================================  ===============  ===============
Paced streaming misses per kcycle, 50 cycles   789              915
Paced, 60 and 100 cycles                       752, 538         822, 529
Burst form per kcycle, 50 cycles               730              730
Check-queue entries in use, mean and most      25.4, 27         29.5, 31
Lines holding a fill buffer, mean and most     5.1, 6           5.6, 6
``req_ready`` low, of 1,000 offered cycles     211              85
Requests per kcycle (workload, one_port)       1000, 1000       1000, 1000
Worst read latency                             7                7
Cells at synthesis                             60,575           61,954
=============================================  ===============  ===============

With the Q0 release, 57 of the 85 low cycles are the installs' tag bubbles. The other 28 come once for each new
pair of lines, right after its first two lookups on each port, because a line's second lookup follows its first
by two edges and finds no entry yet, so it still holds its buffer and credit until Q1. A trial that also let
such a lookup take nothing when the request in Q2 was of the same line and did not hit reached 933. We left it
out, because 915 meets the goal and the extra compare sits on the Q2 hit in the ``req_ready`` path.

At 100 cycles of latency the check queues bind in both forms. In the burst form they were full in 225 of the
270 low cycles, with at most five lines holding a buffer.

All twelve runs pass on the new RTL, and the reference model's tests pass. ``make bench`` passes: coverage
100% of 977 lines and 414 branches, mutants 30 of 30 and 20 of 20. The survivor of bench-3 (the late entry
release inverted in the entry check) is no longer drawn, because the expression it sat in now takes a count of
late units. The pipeline model passes with the Q0 release as the block ships it (1,948,688 states) and with the
wider rule of the trial (1,949,260). Its new assertion, that a request which took nothing never allocates a miss
entry, stopped a scratch copy in which every lookup took nothing, after 18,430 states. The bench's occupancy counters are
estimates from the pins: a line's fill is taken as taken five edges after its second beat is sampled.
