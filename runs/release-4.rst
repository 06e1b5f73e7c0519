release-4: the release run of Release 1.3
=========================================

After signoff-8 passed on the candidate 0e2ded4, its recorded figures were committed, and run record bench-5
added five tests to the testbench's patch for the survivors of a second draw of mutants. Between the candidate and
4ae695f the layout's inputs are unchanged: the ECO comparison script gained the macro-input check, which gives the
same patch of 183 cells, and the rest are documents, run records, the picture's script, make targets that build
nothing of the layout, and the testbench's patch with its design file. ``make traffic-sources`` applied the new
patches in the checkout of signoff-8, and ``signoff run signoff/chiffchaff_traffic.toml --release -j 6 --out
build/signoff/release`` (version 1.6d, patience 4) judged 4ae695f in that checkout and build folder, without
building the layout again. It took 71 minutes, while a clean-checkout CI trial shared the machine for 29 of them::

    SIGNOFF PASS chiffchaff_traffic: 31 passed; not applicable: antenna, levels, faults

Every check of signoff-8 passed again, now with the bench, coverage, mutants and gatesim on the testbench of
bench-5 (17 of 17 runs, 100% of lines and branches, 30 of 30 and 20 of 20 mutants, 24 of 24 netlist runs), and
``record`` found the run's 21 main figures equal to ``runs/signoff.csv`` (23 of 23 items). ``frozen`` passed
with the same 64 removed gates and 32 new clock sinks, and ``rebuilt`` with the views in ``eco/traffic/views``.
The three checks without a verdict are those of signoff-8: ASAP7 has no antenna rules, no macro is a hardened
block, and no project fault is listed. Nothing was open. Short excerpt: ``release-4-excerpt.txt``.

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

Release 1.3 is therefore commit 4ae695f, signed off at 909 ps on all three clocks: func +25.4 ps of setup at SS
and +12.3 ps of hold at FF (shift +153.8 / +12.3 ps), 52,722 cells at synthesis of the patched copy (sign-off's
count 52,702), release 1.2's die of 33,033 um2 with its pins and placement, and 180.0 mW on the workload run at
1.1 GHz. The ECO added 336 cells and removed 64, resized and moved none, and sign-off counts 779 nets routed
again. What the sign-off leaves as estimates or samples is release 1.2's: power and drop rest on the macros'
typical-only Liberty, the DRC deck ran on 72 of the 357 windows in this run (five draws in all on this layout,
windows not named), LVS traced metal and vias only, and 261 of 63,177 points of ``rtl`` rest on random simulation,
while the equivalence checker proves the routed netlist equal to the patched RTL.

The commits of release 1.3 were given new messages before they landed, so that none names a tool outside the
tools folder, and that gave them new hashes. The runs were made on checkouts of the earlier commits, whose trees
are the same (``git diff`` between each pair is empty), and these records name the commits as main holds them.
