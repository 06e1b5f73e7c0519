bench-3: four faults of port resets and the pool
================================================

Two faults of the RTL were listed as open after route-5: a resend hold that started one edge late, and a port
reset whose retirement of an entry a stream of updates could hold off. The testbench got a check for each rule
from the interface specification (section Port reset alone), and both failed on the RTL of route-5 (commit
5830763):

* ``+test=model_cases``: ``req_ready high at edge 9738, 7 edges after the reset pin of port A rose and 0 after
  the core saw the port up, before line 00000000f305d3b4 sent its fill again at edge 9799``. An update accepted
  two or three edges after the pin rose still found the port in reset in Q2, and its entry became a resend only
  after acceptance had restarted.
* ``+test=port_reset``, updates to one missing line every two or three cycles through resets of 16 and 40
  cycles: ``request accepted while port A still owes 1 fills sent again after its reset``, then ``line
  00000002004cd028 sent no fill again after the port reset`` and wrong check words on its lookups
  (``expected 1de7c6ed``).

Commit fd9ae3f stops acceptance for a port that the core sees up while an update that found it in reset is
between Q1 and its entry, and marks an entry with an update to resend at once, so that only freeing waits for
requests in flight (design review rows M4 and M5). The pipeline model takes both rules and passes (1,889,632 and
1,933,200 states, with early release off and on); with the old hold it fails in 8 cycles.

Two new checks for review rows C2 and C5 then found two more faults (rows T2 and T3). The pool-capacity probe,
which holds one port's data lines and expects exactly eight misses of that port to be accepted, found buffers
missing at the end of ``+test=queues``, ``+test=core_reset`` and ``+test=model_cases``: a buffer handed out
while the port of its previous line was in reset had its reader count cleared, so it wrapped when the lookup
left and the buffer stayed held. In the resend case of ``+test=port_reset`` such a buffer was taken again under
a pending lookup of port B (``port B line 41 with check word 13288744, expected d39ab28e``). With that fixed,
the install-hold case of ``+test=queues`` failed (``write-through of 0c3caf6805c skipped the write-through of a
hit``): updates of one word in every cycle kept the install from copying that word, and the install stop
counted only cycles with every word copied, so acceptance never stopped and the line stayed installing for
about 400 cycles. Commit 514bb5a gives a buffer its new port in the cycle it is handed out, and counts every
install cycle with a request of the line in Q2 or Q3 towards the stop, as the specification states.

==========================================  ==============  ==============
Figure                                      Commit 5830763  Commit 514bb5a
==========================================  ==============  ==============
Runs of the final testbench passing, of 12  8               12
Requests per kcycle (workload, one_port)    1000, 1000      1000, 1000
Streaming misses per kcycle at 50 cycles    730             730
Worst read latency                          7               7
==========================================  ==============  ==============

On commit 514bb5a the sign-off checks of the sources and the bench (``make bench``) pass: coverage 100% of 966
lines and 409 branches, mutants 29 of 30 and 20 of 20 (one more proved equivalent). The survivor is the one
listed in the README (the late entry release in the entry check), which acts only with no miss entry free.
