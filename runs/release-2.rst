release-2: the release run of Release 1.1
=========================================

After signoff-6 passed on the candidate ea91c91, the figures that its ``--record`` wrote were committed as
95df6cb. Between the two, only run records and documents changed (the specification, the model's README, the
review table and the run table), none of which the build reads, and 95df6cb adds ``runs/signoff.csv``.
``signoff run signoff/chiffchaff.toml --release -j 6 --out build/signoff/release`` (version 1.6d, patience 4)
then judged 95df6cb in the same checkout and build folder, without building anything again, and took 107
minutes::

    SIGNOFF PASS chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of signoff-6 passed again with the same figures, and ``record`` compared the run's 21 main figures
with ``runs/signoff.csv`` and found each equal (23 of 23 items). The four checks without a verdict are those of
signoff-6: the configuration freezes nothing, ASAP7 has no antenna rules, no macro is a hardened block, and no
project fault is listed. The bench has no pending row, so nothing was open. Short excerpt:
``release-2-excerpt.txt``.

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

Release 1.1 is therefore commit 95df6cb: 52,533 cells at synthesis (sign-off's count 52,513), a die of 32,916
um2 and 167.0 mW on the workload run, against 61,954 cells, 34,362 um2 and 167.5 mW in release 1.0. What the
sign-off leaves as estimates or samples is unchanged: power and drop rest on the macros' typical-only Liberty,
the DRC deck ran on 72 of the die's 357 windows, LVS traced metal and vias only, and 260 of 63,081 equivalence
points rest on random simulation.
