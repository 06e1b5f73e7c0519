bench-5: a second draw of mutants on release 1.3's patched sources
==================================================================

Sign-off's mutation check draws its mutants from the RTL by a seed. With the default draw the patched sources
and testbench caught 30 of 30 and 20 of 20 (signoff-8). A second draw, ``signoff run
signoff/chiffchaff_traffic.toml --only mutants --seed 2``, caught 24 of 30, under the bar of 85%, and 19 of 20
in the control draw. Each survivor was first made by hand in a copy of the patched RTL, switched on by a plusarg,
and the testbench passed on all seven.

=======  ===================================================================  =====================================
Mutant   Change                                                               Outcome
=======  ===================================================================  =====================================
2        bit 1 of a fill buffer's reader count inverted in its update         caught by ``pool_readers``
4        ``late == 2'd1`` inverted in the fill-credit check of ``req_in``     cannot act (see below)
7        bit 9 of port B's tag-mismatch counter stuck at 0                    caught by ``mismatch_counts``
11       valid bit 254 of the tag array stuck at 1                            caught by ``set_invalidation``
14       clock of miss entry 13's clock gate inverted                         no difference at the pins
29       an entry's port bit inverted in the resend-ready check               caught by ``resends_beside_reset``
97       ``entry_base >= 5'd1`` becomes ``>= 5'd0`` (control draw)            cannot act (see below)
=======  ===================================================================  =====================================

The new tests go into the patch of the testbench (``eco/traffic/tb.patch``) and run beside existing tests with
a new plusarg, ``+also=NAME``, such as ``+test=queues +also=pool_readers,upper_entries``, so that the design file
keeps its twelve runs. The testbench seeds its random traffic from the whole ``+test`` string, and a test added
there changed the existing tests' traffic; with ``+also`` each new test has its own random state, and the
existing tests' pin traces are the same as before.

* ``pool_readers``: for each pool buffer, port B holds the buffers below it while port A lookups wait on one fill
  buffer with their data late, then a port B miss and probes of the pool. Mutant 2 leaves buffer 6 taken for ever.
* ``upper_entries``: a port A miss takes miss entry 13 and folds updates into it before and during its install.
* ``mismatch_counts``: stray lines on faulted ports and stale fill lines take both mismatch counters and the stale
  counter to 1023, 2047 and 4095, with a status read at each.
* ``set_invalidation``: seven lines in every set, then a configuration write, after which every such line must
  miss.
* ``resends_beside_reset``: both ports enter reset with updated lines whose miss entries alternate between them,
  one is released while the other stays in reset for 600 cycles, and the owed fills must leave within 150 edges
  (about 23 normally).

Mutants 4 and 97 act only when a request is accepted in a cycle in which the remaining credit or entry count is
0. ``req_ready`` is 1 only if the check of the cycle before left at least one unit after the request then at the
pins, and a resend grant holds it low, so the count is at least 1 at every acceptance. Instrumented runs of all
twelve entries never saw an acceptance at 0, and the entry count never reached 0. Mutant 14 makes entry 13's
registers load at the falling edge of the load cycle instead of the next rising edge. Nothing reads them in that
half cycle: a new entry is not yet busy, a converted one not yet marked updated, and a fold during the install
also marks its word for writing again. The pin traces of all twelve runs equal those without the mutant,
``upper_entries`` included (one allocation, one conversion and 16 folds of entry 13).

==================================================  =================  =================
Run                                                 Before             After
==================================================  =================  =================
``--only mutants --seed 2``, all / control          24 of 30, 19/20    28 of 30, 19/20
``--only coverage,mutants`` (default draw)          30 of 30, 20/20    30 of 30, 20/20
Coverage, lines / branches                          100% / 100%        100% / 100%
``--only lock,design,bench``                        17 of 17           17 of 17
The twelve runs in Verilator, together              12.8 s             11.5 s
==================================================  =================  =================

Two faults of the checker in the locked testbench were seen on the way, both on the unmutated RTL and outside
the design file's runs: ``+test=queues +seed=3`` reports 14 miss entries held where 15 are allowed, because its
full-miss-queue step starts while a line of the step before still holds an entry (waiting for the block to go
quiet does not wait for installs); and ``+test=queues,config`` reports a write-through that left ahead of an
earlier hit's, because the checker matches a value to the earliest state with that value, and updates with a
zero mask leave a word unchanged. The trace shows the write-throughs in the right order. Neither is fixed.
