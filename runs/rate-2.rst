rate-2: streaming misses at 1.1 GHz
===================================

The core clock moves from 1.0 GHz (DDR5-8000) to 1.1 GHz, a period of 909 ps (DDR5-8800). The DRAM's read
latency is fixed in nanoseconds, so the 50 cycles at which the testbench measures the paced streaming-miss rate
become 55 cycles. The testbench has windows at 50, 60 and 100 cycles only, so we measured on a copy of it.
``make stream-rate`` runs ``scripts/stream_rate.py``, which copies the testbench into ``build/stream_rate/``,
adds a paced window at 55 cycles after the paced one at 50 and a burst window at 55 cycles after the burst one,
each with its own figure name. It then runs ``+test=stream_miss,stream_burst`` with ``+period_ns=0.909`` in the
simulator, on the RTL with the files that the bench compiles. Nothing else in the copy changes. The script stops
when the text of either window at 50 cycles is not found exactly once, when the run exits non-zero, when the
bench prints BENCH FAIL or no BENCH PASS, and when a figure is missing. It stopped on a copy of the testbench
whose burst window had been moved to 40 cycles::

    stream_rate: build/stream_rate_bad/input/chiffchaff_tb.sv: expected exactly one copy of
        stream_window(50, "stream_burst_requests_per_kcycle", 0, "stream_burst");
        wait_quiet(1500, "burst stream");
    found 0

The testbench is the locked one, and the RTL that of release 1.1 (95df6cb) and of commit 3b819f2, which gave the same figures. The bench's own windows kept their release figures
in the copy, at 909 ps and at 1 ns alike, because the latency is counted in core cycles and the period moves
only the rclk phases. The same copy built in Verilator, as sign-off builds the bench, printed the same six
figures. The bandwidth is the rate times 64 bytes at 1.1 GHz (915 per kcycle is 64.4 GB/s).

=================================  ==========  ==========  ==========
Window                             Latency     Per kcycle  GB/s
=================================  ==========  ==========  ==========
Paced                              50 cycles   915         64.4
Paced, added                       55 cycles   875         61.6
Paced                              60 cycles   822         57.9
Paced                              100 cycles  529         37.2
Burst                              50 cycles   730         51.4
Burst, added                       55 cycles   678         47.7
=================================  ==========  ==========  ==========

At the same 50 ns of DRAM latency the block takes fewer requests per cycle at 1.1 GHz but moves more data:

=====================================  ==========  ==========
At 50 ns of read latency               1.0 GHz     1.1 GHz
=====================================  ==========  ==========
Read latency in core cycles            50          55
Paced streaming misses per kcycle      915         875
Paced, GB/s                            58.6        61.6
Burst form per kcycle                  730         678
Burst form, GB/s                       46.7        47.7
=====================================  ==========  ==========

At 55 cycles the paced stream meets the check queues. Each lookup holds its entry five cycles longer, and the
queues now reach their 32 entries, where at 50 cycles they were never full::

    INFO stream_miss at 50 cycles: req_ready low in 85 of 1000 offered cycles, check queue full 0, fill buffers held 28, fill credits held 28, install under way 57, none of these 0
    INFO stream_miss at 55 cycles: check-queue occupancy mean/max port A 30.3/32, port B 30.3/32
    INFO stream_miss at 55 cycles: req_ready low in 125 of 1000 offered cycles, check queue full 42, fill buffers held 28, fill credits held 28, install under way 55, none of these 0

The 40 more low cycles are those with full check queues. The 28 cycles after each new pair of lines and the
installs' tag bubbles (55, against 57) are as before (run record bench-4). The occupancy counters are the bench's
estimates from the pins.

The goal of 900 per kcycle is stated for the paced stream at 50 cycles. At 1.1 GHz the same DRAM latency is 55
cycles, where the block reaches 875, so that figure stays an open item. The requirements fix the check
queues at 32 entries, and this run changes nothing in the RTL. Sign-off's bench at 909 ps prints the same 915,
822 and 529 at 50, 60 and 100 cycles.

``scripts/stream_rate.py`` and the ``stream-rate`` target landed with this record.
