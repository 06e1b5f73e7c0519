rate-1: a pool of fill buffers for the rate, after RTL freeze
=============================================================

The RTL frozen at a50a294 met the rate target only for hits that alternate between the read ports. Two runs of
the testbench, both on that RTL, showed why the architecture had to change after the freeze:

* ``+test=one_port`` (every request on port A's lines, lookups alternating with updates, all hits) was accepted
  at 667 requests per kcycle. Each request reserved one of its port's two fill buffers until Q1 knew that it
  hit, and ``req_ready`` keeps one unit for the next request, so a port needed three buffers to take a request
  every cycle. The trace shows two acceptances and then one cycle with ``req_ready`` low, over and over.
* ``+test=stream_miss`` (sequential lookups, one miss per check line, 50 cycles of read latency) was accepted
  at 210 per kcycle (174 at 100 cycles). A missing line holds its buffer for about 95 cycles, from its fill
  request to the merge of its sixteenth lookup, and the port's second buffer was busy for most of that.

The change: the four buffers became one pool of eight shared by both ports, and a request that joins a line
that is already missing gives back its fill buffer and fill credit in Q1, as a hit does (a lookup its miss
entry too). A port reset keeps an entry that such a request has matched. The specification derives the sizes
in section Rate and sizes, and the interface gives the new reservation rules.

The measurement builds counted, for each cycle of the 1000-cycle window at 50 cycles of latency, the resource
that held ``req_ready`` low:

===========================================  ========  ==========  ==========  ==========
Configuration                                Rate      Buffers     Credits     Queue
===========================================  ========  ==========  ==========  ==========
Two buffers per port, 32 entries (a50a294)   210       most        -           -
Pool of 8, release at the end of Q2          721       223         225         25
Pool of 6, joins released in Q1, 32          667       292         0           0
Pool of 8, joins released in Q1, 32          730       0           0           225
Pool of 10, joins released in Q1, 40         941       0           0           0
===========================================  ========  ==========  ==========  ==========

The 59 cycles left in the last row are the tag bubbles of the installs, one in 17, which is the bound. That row
needs check queues of 40 entries, and the specification fixes 32, so the block has the pool of eight at 730
per kcycle and the streaming-miss goal of 900 stays open. Ten buffers would add about 9,700 cells and change
nothing with 32 entries.

With the committed RTL and testbench (commit 7db502f) the twelve runs pass, and they print:

=============================================  ==========  ==========
Figure                                         a50a294     7db502f
=============================================  ==========  ==========
one_port_requests_per_kcycle                   667         1000
stream_miss_requests_per_kcycle, 50 cycles     210         730
stream_miss at 60 / 100 cycles                 210 / 174   635 / 390
requests_per_kcycle (workload)                 1000        1000
read latency, worst over the runs              7           7
=============================================  ==========  ==========

Mutants: 29 of 30 and 20 of 20 caught. The survivor (``csc_req_in.sv``, the late entry release inverted in the
entry check) changes only what happens when no miss entry is left, and at most 15 of 16 can be reserved,
because each request reserves a fill buffer (8) and an entry held without one holds a write-through entry (8),
and ``req_ready`` keeps one of each in hand. The full-miss-queue case reaches those 15.
