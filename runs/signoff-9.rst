signoff-9: whole sign-off of the block laid out from the sources
=================================================================

``make signoff`` on a clean checkout of commit f728723, with an empty build folder, synthesized the sources with
the traffic counters and the core reset gates, laid the block out (the layout of run record route-11, byte for
byte), passed ``make clock-check``, ``check-final``, ``scan-shift``, ``reset-x``, ``views`` and ``check-views``,
and ran ``signoff run signoff/chiffchaff.toml -j 6 --record`` (version 1.6d, patience 4).

That first ``make signoff`` stopped at its last step: sign-off refused its output folder, because a sign-off
process of an earlier start, on commit a7d5f95, stopped when the committed views had to be renewed, had gone on
writing there. The folder was removed and ``make signoff`` ran again in the same checkout. Every stage's inputs
were unchanged, so it built nothing again, ran the six own checks once more (all pass) and then the sign-off
run, which took 48 minutes while a clean-checkout CI trial and a mutation run shared the machine::

    SIGNOFF PASS chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` wrote 21 figures to ``runs/signoff.csv`` without comparing them, as ``--record`` does, and ``rebuilt``
found every view in ``views/`` equal to the one just built, so the LEF equals release 1.3's. Short excerpt:
``signoff-9-excerpt.txt``.

=====================================  =====================  =====================
Figure                                 signoff-8 (1.3, ECO)   signoff-9
=====================================  =====================  =====================
Commit                                 0e2ded4                f728723
Verdict                                PASS, 30               PASS, 29
func setup SS / hold FF                +25.4 / +12.3 ps       +39.1 / +13.4 ps
shift setup SS / hold FF               +153.8 / +12.3 ps      +162.6 / +13.2 ps
core_clk port skew SS / limit          23.1 / 45.5 ps         10.1 / 45.5 ps
Clock slew TT / limit                  50.0 / 60 ps           35.0 / 60 ps
Static drop VDD / VSS                  1.53% / 1.51%          1.52% / 1.51%
Power (TT, workload run)               180.0 mW               179.7 mW
Power of the macros / of the cells     153.1 / 26.9 mW        153.1 / 26.6 mW
Synthesized cells (sign-off's count)   52,702                 52,719
Cells placed, cell area                67,296, 12,282 um2     67,277, 12,269 um2
Die                                    33,033 um2             33,033 um2
Equivalence to the RTL, random points  261 of 63,177          261 of 63,177
Mutants, all / control                 30 of 30, 20/20        30 of 30, 20/20
Coverage, lines / branches             100% / 100%            100% / 100% (1,006 and 427)
=====================================  =====================  =====================

The worst setup path at SS is still the fill unit's line register to its line address (+39.1 ps, 13.7 ps more
than on release 1.3's layout). The worst hold at FF is a scan link between two check-queue entries (+13.4 ps in
``func``), and in ``shift`` one from ``scan_in[5]`` to the tag array's pseudo-LRU bits (+13.2 ps). The new gates
put the reset synchronizer's output flop in front of ``fill_valid``, which is now the worst scheduler output at
SS with 111 ps to spare. The port-register skew fell to 10.1 ps, and the clock slew to 35.0 ps at a fill buffer
flop, because the tree builder now places the counters' sinks with all the others. ``frozen`` has nothing to
judge, since the block is laid out anew, and the ECO configuration's checks are not run.

The DRC windows of this run were drawn by the default seed (72 of 357). The bench ran the design file of commit
f728723, which does not yet hold the ``reset_phases`` part of run record bench-6; the release run on the
following commits runs it.
