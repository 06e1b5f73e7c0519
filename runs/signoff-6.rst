signoff-6: whole sign-off of release 1.1 from a clean checkout
==============================================================

``make signoff`` on a clean checkout of commit ea91c91, the candidate for release 1.1, with an empty build
folder, rebuilt the layout of route-9 from the sources (the same slacks to the tenth of a picosecond) and passed
``clock-check``, ``check-final``, ``scan-shift``, ``reset-x``, ``views`` and ``check-views``. The views it built
equal the kept ones (``rebuilt``, 5 of 5). Then ``signoff run signoff/chiffchaff.toml -j 6 --record`` (version
1.6d, patience 4) ran for 88 minutes, and ``make signoff`` took 97 minutes in all (8 steps passed, 0 failed). A
clean-checkout trial of CI shared the machine for the first 32 minutes. The exception audit again ended last::

    SIGNOFF PASS chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record

The five checks without a verdict say why: the configuration freezes nothing, ASAP7 has no antenna rules, no
macro is a hardened block, no project fault is listed, and ``record`` wrote its 21 figures to
``runs/signoff.csv`` without comparing them, as ``--record`` does. That file is committed as 95df6cb, on which
the release run compares. Short excerpt: ``signoff-6-excerpt.txt``.

The goals check, every item with its value (from the run's ``report.json``):

============================================  =========  ==================
Goal                                          Value      Bound
============================================  =========  ==================
``bench_requests_per_kcycle``                 1000       at least 1000
``bench_one_port_requests_per_kcycle``        1000       at least 1000
``bench_stream_miss_requests_per_kcycle``     915        at least 900
``bench_decoder_lines_per_kcycle``            1000       at least 1000
``bench_max_read_latency_cycles``             7          at most 8
``die_area_um2``                              32,916     at most 34,400
``bench_stream_burst_requests_per_kcycle``    730        recorded, no bound
============================================  =========  ==================

=====================================  =================  =================
Figure                                 signoff-5 (1.0)    signoff-6 (1.1)
=====================================  =================  =================
Commit                                 a957bd8            ea91c91
Verdict                                PASS               PASS
func setup SS / hold FF                +65.7 / +12.5 ps   +65.6 / +11.2 ps
shift setup SS / hold FF               +125.9 / +12.5 ps  +114.7 / +11.2 ps
core_clk port skew SS / clock slew TT  10.3 ps / 34.9 ps  27.9 ps / 34.2 ps
Static drop VDD / VSS                  1.34% / 1.49%      1.38% / 1.40%
Power (TT, workload run)               167.5 mW           167.0 mW
Power of the cells alone               24.0 mW            23.5 mW
Synthesized cells (sign-off's count)   61,934             52,513
Cells placed, cell area                75,787, 13,095     65,341, 12,139 um2
Die                                    34,362 um2         32,916 um2
DRC windows judged                     72 of 357          72 of 357
Equivalence to the RTL, random points  260 of 63,078      260 of 63,081
Mutants, all / control                 30 of 30, 20/20    30 of 30, 20/20
Coverage, lines / branches             100% / 100%        100% / 100%
=====================================  =================  =================

The worst setup path at SS now runs from ``req_valid`` into ``req_ready``'s register, which stores the
complement, and the worst hold at FF is the copy from a port's first-beat register into its completed-line
register, which also stores the complement. The core_clk port skew, 27.9 ps against the specification's 50,
is set by the fill-address register of the miss queue, which reaches its pins late in the tree. The cells'
share of the power fell by 0.5 mW, and the macros' share is unchanged, since their power is the Liberty's and
the specification's per macro. Figures that pass through the macros rest on their typical-only Liberty and are
estimates, as are power and drop. The DRC deck ran on a sample of the die's windows, and LVS traced metal and
vias only (ASAP7 has no LVS deck). The equivalence check left 260 compare points to random simulation, which
found no difference in 64 runs of 20,000 cycles.
