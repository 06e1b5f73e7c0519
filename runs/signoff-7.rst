signoff-7: whole sign-off of release 1.2 at 909 ps from a clean checkout
========================================================================

``make signoff`` on a clean checkout of commit cb562a0, the candidate for release 1.2, with an empty build
folder, rebuilt the layout of route-10 from the sources (the same slacks to the tenth of a picosecond) and passed
``clock-check``, ``check-final``, ``scan-shift``, ``reset-x``, ``views`` and ``check-views``. The views it built
equal the kept ones (``rebuilt``, 5 of 5). Then ``signoff run signoff/chiffchaff.toml -j 6 --record`` (version
1.6d, patience 4) ran for about 71 minutes, and ``make signoff`` took 81 minutes in all (8 steps passed, 0
failed). A clean-checkout trial of CI shared the machine for 31 minutes of it. The exception audit ended last::

    SIGNOFF PASS chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every clock is at 909 ps in ``func`` (``sdc`` item ``target``: 0.909 ns against the design's target of 0.909),
and the ``power`` check found the workload running all three clocks at the SDC's period. The five checks without a
verdict say why: the configuration freezes nothing, ASAP7 has no antenna rules, no macro is a hardened block, no
project fault is listed, and ``record`` wrote its 21 figures to ``runs/signoff.csv`` without comparing them, as
``--record`` does. That file is committed as 8371d28, on which the release run compares. Short excerpt:
``signoff-7-excerpt.txt``.

The goals check, every item with its value (from the run's ``report.json``):

============================================  =========  ==================
Goal                                          Value      Bound
============================================  =========  ==================
``bench_requests_per_kcycle``                 1000       at least 1000
``bench_one_port_requests_per_kcycle``        1000       at least 1000
``bench_stream_miss_requests_per_kcycle``     915        at least 900
``bench_decoder_lines_per_kcycle``            1000       at least 1000
``bench_max_read_latency_cycles``             7          at most 8
``die_area_um2``                              33,033     at most 34,400
``bench_stream_burst_requests_per_kcycle``    730        recorded, no bound
============================================  =========  ==================

=====================================  =================  =================
Figure                                 signoff-6 (1.1)    signoff-7 (1.2)
=====================================  =================  =================
Commit                                 ea91c91            cb562a0
Period of all three clocks, func       1000 ps            909 ps
Verdict                                PASS               PASS
func setup SS / hold FF                +65.6 / +11.2 ps   +25.4 / +12.8 ps
shift setup SS / hold FF               +114.7 / +11.2 ps  +154.2 / +12.8 ps
core_clk port skew SS / limit          27.9 / 50 ps       23.5 / 45.5 ps
Clock slew TT                          34.2 ps            34.3 ps
Static drop VDD / VSS                  1.38% / 1.40%      1.53% / 1.51%
Power (TT, workload run)               167.0 mW           179.8 mW
Power of the macros / of the cells     143.5 / 23.5 mW    153.1 / 26.7 mW
Synthesized cells (sign-off's count)   52,513             52,892
Cells placed, cell area                65,341, 12,139     67,024, 12,251 um2
Die                                    32,916 um2         33,033 um2
DRC windows judged                     72 of 357          72 of 357
Equivalence to the RTL, random points  260 of 63,081      262 of 63,081
Mutants, all / control                 30 of 30, 20/20    30 of 30, 20/20
Coverage, lines / branches             100% / 100%        100% / 100%
=====================================  =================  =================

The worst setup path at SS runs from the fill unit's line register to its line address (+25.4 ps, +19.2 ps in
the flow's extraction), and the worst hold at FF is a scan link between two check-queue entries (+12.8 ps). The
core_clk port skew, 23.5 ps against 5% of the period (45.5 ps), is set again by the miss queue's fill-address
register (``fill_line_addr[21]``, 234.0 ps against a mean of 210.5 ps at SS). Its flops stand by the scheduler
pins in the north-east corner, and the tree reaches them through seven buffers, the last four of them a branch
that the tree builder hung below a leaf buffer (``clkbuf_leaf_16``).
The power rose by 12.8 mW at 1.1 GHz: the macros' Liberty power scales with the clock (9.6 mW), and so do the
cells (3.2 mW), while the specification's 2.5 and 1 mW per macro do not. The drop rose with the power. Figures
that pass through the macros rest on their typical-only Liberty and are estimates, as are power and drop. The
DRC deck ran on a sample of the die's windows, and LVS traced metal and vias only (ASAP7 has no LVS deck). The
equivalence check left 262 compare points to random simulation, which found no difference in 64 runs of 20,000
cycles.
