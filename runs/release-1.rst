release-1: the release run of Release 1.0
=========================================

After signoff-5 passed on the release candidate a957bd8, the figures that its ``--record`` wrote were committed
as d26ffa5, which changes nothing but ``runs/signoff.csv``. ``signoff run signoff/chiffchaff.toml --release -j 6
--out build/signoff/release`` (version 1.6d, patience 4) then judged d26ffa5 in the same checkout and build
folder, without building anything again, and took 104 minutes::

    SIGNOFF PASS chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of signoff-5 passed again with the same figures, and ``record`` now compared the run's 21 main
figures with ``runs/signoff.csv`` and found each equal (23 of 23 items). The four checks without a verdict are
those of signoff-5: the configuration freezes nothing, ASAP7 has no antenna rules, no macro is a hardened block,
and no project fault is listed. Short excerpt: ``release-1-excerpt.txt``.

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

Release 1.0 is therefore commit d26ffa5. What the sign-off leaves as estimates or samples is unchanged from
signoff-5: power and drop rest on the macros' typical-only Liberty, the DRC deck ran on 72 of the die's 357
windows, LVS traced metal and vias only, and 260 of 63,078 equivalence points rest on random simulation.
