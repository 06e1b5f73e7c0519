bench-1: first sign-off bench run of the complete RTL
=====================================================

``signoff run signoff/chiffchaff.toml --only lock,design,bench`` on commit 7f81538 with the first testbench:
7 of 11 runs passed.

::

    FAIL  bench        12 of 16 items passed, 68 s
      fail run/test=port_reset: ... port A data line with tag 3d where line 2a was next
      fail run/test=core_reset: %Error: csc_req_in.sv:363: Assertion failed ...
      fail run/test=mismatch: ... the block stopped
      fail run/test=config: ... request accepted behind a status read before an earlier miss sent its fill
    figures: bench_requests_per_kcycle=1000 bench_decoder_lines_per_kcycle=1000
             bench_read_latency_cycles=6 bench_stream_miss_requests_per_kcycle=210

Three causes were found. The interface document promised that beats at the first two rclk edges after a
port reset are ignored, but the read port ignores only the first, and in silicon a reset synchronizer can
take one edge more anyway. The specification now says that only the first edge is ignored and that the PHY
sends nothing before the fifth, and the bench follows it. A status read was answered at once instead of
waiting for the pipeline and queues to drain, so the RTL now holds it like a configuration write. RTL
assertions judged state before the first reset, so each is now held off until the block's reset has acted.

The workload met its limits on the first run (1000 requests and 1000 decoder lines per kcycle, worst read
latency 6 cycles). Streaming misses reached 210 requests per kcycle, which is the open case of too few fill
buffers.
