bench-2: protocol-model cases and the mutant check
==================================================

The two Murphi models (``make model``, commit 83d1429) found three counterexamples on the first rules: a resend
after a port reset overtaken by a later lookup of its line, stale fills kept by the scheduler across port
resets, and a port reset freeing a miss entry that an update close behind was about to fold into. The first two
are prevented by rules that the interface specification states (acceptance stops while a resend waits, and the
scheduler discards unissued reads at a port reset). The third was found in the RTL by a directed test at full
size: with a lookup of line X at edge k, an update of X at k + 2 and the port's reset seen one cycle later, the
lookup left with check word ``00000000`` instead of ``fa7ccb17`` and no write-through was sent. The miss queue
now keeps that entry through the reset (commit a50a294), and the line sends its fill again with the next
generation.

The bench's twelfth run, ``+test=model_cases``, replays all three cases at the block's sizes, together with
traffic aimed at the first mutant check's survivors (close misses to one set, bursts of misses, requests around
every cycle of an install, six resends owed at once, and 70,000 dropped lookups past the saturation of the
status counter).

Mutant check (``signoff run ... --only mutants``), bars 26 of 30 and 14 of 20:

=================================  ========  ========
Bench                              All       Control
=================================  ========  ========
Eleven runs (commit 958821e)       26 of 30  14 of 20
Twelve runs (commit 81b723e)       28 of 30  15 of 20
=================================  ========  ========

Survivors left: acceptance with one miss entry left while the request ahead hits in Q1 (the bench cannot count
miss entries exactly from the pins), ownership of entry 13, the fill buffer taken at a Q3 allocation, the Q3
allocation condition, the resend term of the waiting flag, the install-bound condition, and retiring entry 11
after a port reset. These want further directed tests.

Not simulated: a narrower form of the first case, found by reading the RTL, in which an update whose Q2 still
sees its port in reset creates its resend one cycle after the port comes up and an install delays that resend.
It is listed as open.
