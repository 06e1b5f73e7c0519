signoff-5: whole sign-off of route-8 from a clean checkout
==========================================================

``make signoff`` on a clean checkout of commit a957bd8, the release candidate, with an empty build folder,
rebuilt the layout of route-8 from the sources and passed ``clock-check``, ``check-final``, ``scan-shift``,
``reset-x``, ``views`` and ``check-views``. The views it built equal the kept ones (``rebuilt``, 5 of 5), so the
layout is the one of route-8. Then ``signoff run signoff/chiffchaff.toml -j 6 --record`` (version 1.6d,
patience 4) ran for 109 minutes, and ``make signoff`` took 122 minutes in all (8 steps passed, 0 failed). A
clean-checkout trial of CI shared the machine for the first 40 minutes, and the exception audit was again the
last check to end::

    SIGNOFF PASS chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record

The five checks without a verdict say why: the configuration freezes nothing, ASAP7 has no antenna rules, no
macro is a hardened block, no project fault is listed, and ``record`` wrote its 21 figures to
``runs/signoff.csv`` without comparing them, as ``--record`` does. That file is committed as d26ffa5, on which
the release run compares. Short excerpt: ``signoff-5-excerpt.txt``.

The goals check, every item with its value (from the run's ``report.json``):

============================================  =========  ==================
Goal                                          Value      Bound
============================================  =========  ==================
``bench_requests_per_kcycle``                 1000       at least 1000
``bench_one_port_requests_per_kcycle``        1000       at least 1000
``bench_stream_miss_requests_per_kcycle``     915        at least 900
``bench_decoder_lines_per_kcycle``            1000       at least 1000
``bench_max_read_latency_cycles``             7          at most 8
``die_area_um2``                              34,362     at most 34,400
``bench_stream_burst_requests_per_kcycle``    730        recorded, no bound
============================================  =========  ==================

=====================================  =================  =================
Figure                                 signoff-4          signoff-5
=====================================  =================  =================
Commit (RTL)                           beb20dd (514bb5a)  a957bd8 (94e93e6)
Verdict                                OPEN               PASS
func setup SS / hold FF                +58.5 / +12.7 ps   +65.7 / +12.5 ps
shift setup SS / hold FF               +122.7 / +12.7 ps  +125.9 / +12.5 ps
core_clk port skew SS / clock slew TT  18.0 ps / 36.8 ps  10.3 ps / 34.9 ps
Static drop VDD / VSS                  1.33% / 1.49%      1.34% / 1.49%
Power (TT, workload run)               167.5 mW           167.5 mW
DRC windows judged                     72 of 357          72 of 357
Equivalence to the RTL, random points  260 of 63,075      260 of 63,078
Mutants, all / control                 29 of 30, 20/20    30 of 30, 20/20
Coverage, lines / branches             100% / 100%        100% / 100%
Synthesized cells (sign-off's count)   60,555             61,934
=====================================  =================  =================

The worst setup path at SS runs from ``check_base`` in the configuration unit into a resend address of the
miss queue, and the worst hold at FF is a scan link from the read merge into a fill buffer. The shift mode's
worst setup is ``rclk_b_rst_n`` into the fill unit under its one-period bound. Figures that pass through the
macros rest on their typical-only Liberty and are estimates, as are power and drop. The DRC deck ran on a
sample of the die's windows, and LVS traced metal and vias only (ASAP7 has no LVS deck). The equivalence check
left 260 compare points to random simulation, which found no difference in 64 runs of 20,000 cycles.
