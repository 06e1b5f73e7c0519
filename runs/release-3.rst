release-3: the release run of Release 1.2
=========================================

After signoff-7 passed on the candidate cb562a0, the figures that its ``--record`` wrote were committed as
8371d28. Between the two, only run records changed (speed-2 and route-10, and the run table), none of which the
build reads, and 8371d28 adds ``runs/signoff.csv``. ``signoff run signoff/chiffchaff.toml --release -j 6 --out
build/signoff/release`` (version 1.6d, patience 4) then judged 8371d28 in the same checkout and build folder,
without building anything again, and took 86 minutes, while a clean-checkout CI trial shared the machine for 29
of them::

    SIGNOFF PASS chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of signoff-7 passed again with the same figures, and ``record`` compared the run's 21 main figures
with ``runs/signoff.csv`` and found each equal (23 of 23 items). The four checks without a verdict are those of
signoff-7: the configuration freezes nothing, ASAP7 has no antenna rules, no macro is a hardened block, and no
project fault is listed. The bench has no pending row, so nothing was open. Short excerpt:
``release-3-excerpt.txt``.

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

Release 1.2 is therefore commit 8371d28, signed off at 909 ps on all three clocks: func +25.4 ps of setup at SS
and +12.8 ps of hold at FF, 52,912 cells at synthesis (sign-off's count 52,892), a die of 33,033 um2 and
179.8 mW on the workload run at 1.1 GHz, against +65.6 / +11.2 ps at 1000 ps, 52,533 cells, 32,916 um2 and
167.0 mW in release 1.1. What the sign-off leaves as estimates or samples is unchanged: power and drop rest on
the macros' typical-only Liberty, the DRC deck ran on 72 of the die's 357 windows, LVS traced metal and vias
only, and 262 of 63,081 equivalence points rest on random simulation. The streaming-miss goal is stated at 50
cycles of read latency; at this grade's 55 cycles the paced stream reaches 875 per kcycle, which stays an open
item (run record rate-2).
