release-5: the release run of Release 1.3.1
===========================================

After signoff-9 passed on the candidate f728723, its recorded figures were committed as dc8b28c. Between the
two the layout's inputs are unchanged: the testbench gained the part ``reset_phases`` and the design file its
name (run record bench-6), the release 1.3 ECO's configuration moved to ``eco/traffic``, and the rest are
documents and the tools' README. ``signoff run signoff/chiffchaff.toml --release -j 6 --out
build/signoff/release`` (version 1.6d, patience 4) judged dc8b28c in the checkout and build folder of signoff-9,
without building the layout again. It took 51 minutes, while two extra DRC draws shared the machine::

    SIGNOFF PASS chiffchaff: 30 passed; not applicable: frozen, antenna, levels, faults

Every check of signoff-9 passed again, now with the bench, coverage, mutants and gatesim on the testbench with
``reset_phases`` (17 of 17 items, 100% of 1,006 lines and 427 branches, 30 of 30 and 20 of 20 mutants, 24 of 24
netlist runs), and ``record`` found the run's main figures equal to ``runs/signoff.csv`` (23 of 23 items).
``rebuilt`` found every committed view equal to the one just built. The four checks without a verdict have
nothing to judge: the block is laid out anew, so nothing is frozen, ASAP7 has no antenna rules, no macro is a
hardened block, and no project fault is listed. Nothing was open. Short excerpt: ``release-5-excerpt.txt``.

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

``signoff run signoff/chiffchaff.toml --only drc --seed N`` ran on the same GDS for seeds 2 and 3, each with its
own ``--out``, each judging 72 windows, and both passed. With the default draw of signoff-9 and of this run that
makes three draws of this layout. The reports do not name the windows, so how many of the 357 they covered is
not known.

Release 1.3.1 is therefore commit dc8b28c, signed off at 909 ps on all three clocks: func +39.1 ps of setup at SS
and +13.4 ps of hold at FF (shift +162.6 / +13.2 ps), 52,739 cells at synthesis (sign-off's count 52,719),
release 1.3's die of 33,033 um2 and LEF, and 179.7 mW on the workload run at 1.1 GHz. What the sign-off leaves as
estimates or samples is as before: power and drop rest on the macros' typical-only Liberty, the DRC deck ran on
72 of the 357 windows a draw, LVS traced metal and vias only, and 261 of 63,177 points of ``rtl`` rest on random
simulation, which the equivalence checker's proof of the routed netlist covers at the block's outputs and macro
inputs (run record route-11).
