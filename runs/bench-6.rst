bench-6: core resets at random phases of core_clk
==================================================

A core reset whose pin falls between two ``core_clk`` edges reaches the core through the two-flop reset
synchronizer. Its first flop takes the 0 at edge 1, the second at edge 2, and every core register is cleared
at edge 3. ``req_ready``, ``fill_valid``, ``wt_valid`` and ``dec_valid`` were flops that the synchronized reset
clears, so they showed the reset only after edge 3, and a request taken at edge 3 was accepted at the pins
while the request register that should hold it was cleared. The RTL now ANDs each of the four with the
synchronized reset (commit d3f1598), and the interface, section Core reset alone, states the rule.

The testbench part ``reset_phases`` (commit f4f09d3) checks it. It runs after ``port_reset`` in the design
file's line ``+test=port_reset +also=resends_beside_reset,reset_phases``, so the file keeps its twelve runs:

* Sixteen pool lines a port are warmed, and traffic with hits, misses, fills and write-throughs runs for 30 to
  90 cycles before each of twelve core resets.
* The pin falls 1 to 30 ps after an edge in a quarter of the resets, 1 to 30 ps before the next edge in another
  quarter, and anywhere in the cycle in the rest. It stays low for 17 to 24 edges, and in three resets both
  ports' own pins follow and rise after the core's. Half of the falls are timed three edges before a fill
  request is due.
* A lookup or update is offered at every edge of the reset. The model forgets what is taken at edges 1 and 2,
  and its ordinary checks hold after the release.
* All four outputs must be 0 at every edge from edge 4 to the release, and at edge 3 when the fall lies more
  than 100 ps before edge 1. A fall closer to the edge may miss the first flop in silicon, which moves the
  reset's action to edge 4.

The part fails on the RTL before the gates (commit 604c12b), on every seed from 1 to 12:

.. code-block:: text

   ERROR 1 at cycle 11019 (10026835): req_ready high at edge 3 after core_rst_n fell 2 ps after an edge, 908 ps before edge 1
   ERROR 2 at cycle 11019 (10026835): fill_valid high at edge 3 after core_rst_n fell 2 ps after an edge, 908 ps before edge 1
   ERROR 3 at cycle 11019 (10026835): wt_valid high at edge 3 after core_rst_n fell 2 ps after an edge, 908 ps before edge 1
   ERROR 4 at cycle 12092 (11003265): dec_valid high at edge 3 after core_rst_n fell 672 ps after an edge, 238 ps before edge 1
   BENCH FAIL port_reset: stopped after 12 errors

On the current RTL it passes:

.. code-block:: text

   INFO reset_phases: 12 core resets falling 2 to 902 ps after an edge of 910 ps, edge 3 checked in 8, 22 requests lost at edges 1 and 2, high at edges 1 and 2: req_ready 22, dec_valid 14, fill_valid 1, wt_valid 11
   SUMMARY port_reset: cycles 16918, offered 8690, accepted 5381, lines 3115, fills 576, write-throughs 1946, replies 9, mismatches 0
   BENCH PASS

``signoff run signoff/chiffchaff.toml --only lock,design,bench,coverage,mutants`` on the sources with the part
(commit f4f09d3):

=========================  =====================  =====================
Check                      Before (signoff-8)     After
=========================  =====================  =====================
bench                      12 runs pass           12 runs pass (17 of 17 items)
Line coverage              100%                   100% (1,006 of 1,006)
Branch coverage            100%                   100% (427 of 427)
Mutants, all / control     30 of 30, 20 of 20     30 of 30, 20 of 20
=========================  =====================  =====================

The other eleven runs print the same SUMMARY lines as before the part was added. The part takes about 0.2 s of
wall time for 6,600 cycles, and the twelve runs together 6.9 s.

What the part does not cover:

* Edge 3 is checked in 8 of the 12 resets, since falls within 100 ps of edge 1 are checked from edge 4 (the RTL
  simulation has no setup window, so they could have been checked at edge 3 as well).
* A fall exactly on an edge is never drawn, and the release is aligned to an edge.
* Only ``fill_valid`` is aimed at edge 3. ``dec_valid`` and ``wt_valid`` are high there by chance, which every
  seed tried on the old RTL showed, but nothing guarantees it.
* Ports released before the core are not among the twelve resets.
* Nothing checks directly that a request taken at edge 1 or 2 never comes back, beyond the model's checks
  after the release.

Writing the part showed a weakness of the existing testbench. Under the Verilator version that sign-off runs
(5.046), a pin value that a task writes right after a clock tick is overwritten by the clock block's own drive
for that tick, while the simulator that we run by hand applies it. A first version of this part offered
requests only at edge 1 for that reason, so its offers now go through the model's per-edge drive. In the
existing ``port_reset`` part the ignored beat (``rd_valid`` set after the port's tick) never reaches the pin
under Verilator, as a debug copy showed, so sign-off's runs do not exercise the rule that a beat at the first
edge after a port reset is ignored. The same probably holds for ``core_reset``'s ``req_valid`` cleared at the
fall. Neither is changed here.
