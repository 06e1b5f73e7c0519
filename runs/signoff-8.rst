signoff-8: whole sign-off of release 1.3, the traffic ECO, from a clean checkout
================================================================================

``make signoff`` on a clean checkout of commit 0e2ded4, the candidate for release 1.3, with an empty build
folder, rebuilt release 1.2's layout and found it equal to run route-10 (``make base-check``), ran the ECO of run
record eco-1 (the same DEF, byte for byte, as the trial build), passed the seven own checks of
``make traffic-checks`` and ran ``signoff run signoff/chiffchaff_traffic.toml -j 6 --record`` (version 1.6d,
patience 4). ``make signoff`` took 88 minutes in all (4 steps passed, 0 failed), of which the sign-off run took
75. A clean-checkout trial of CI, two extra draws of the DRC windows and a mutation run shared the machine. The
exception audit ended last::

    SIGNOFF PASS chiffchaff_traffic: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` compared the ECO's DEF with release 1.2's final DEF for pins, pin order, outline, placement and clock
tree, and passed with the 64 removed gates and the 32 new clock sinks as its only exceptions (every name in
``except`` matched a change). ``record`` wrote 21 figures to ``runs/signoff.csv`` under ``chiffchaff_traffic``,
without comparing them, as ``--record`` does. Short excerpt: ``signoff-8-excerpt.txt``.

=====================================  =================  =====================
Figure                                 signoff-7 (1.2)    signoff-8 (1.3, ECO)
=====================================  =================  =====================
Commit                                 cb562a0            0e2ded4
Verdict                                PASS, 29           PASS, 30
func setup SS / hold FF                +25.4 / +12.8 ps   +25.4 / +12.3 ps
shift setup SS / hold FF               +154.2 / +12.8 ps  +153.8 / +12.3 ps
core_clk port skew SS / limit          23.5 / 45.5 ps     23.1 / 45.5 ps
Clock slew TT / limit                  34.3 / 60 ps       50.0 / 60 ps
Static drop VDD                        1.53%              1.53%
Power (TT, workload run)               179.8 mW           180.0 mW
Power of the macros / of the cells     153.1 / 26.7 mW    153.1 / 26.9 mW
Synthesized cells (sign-off's count)   52,892             52,702
Cells placed, cell area                67,024, 12,251     67,296, 12,282 um2
Die                                    33,033 um2         33,033 um2
cells_added / removed / resized        -                  336 / 64 / 0
cells_moved / nets_rerouted            -                  0 / 779
Equivalence to the RTL, random points  262 of 63,081      261 of 63,177
Mutants, all / control                 30 of 30, 20/20    30 of 30, 20/20
Coverage, lines / branches             100% / 100%        100% / 100%
=====================================  =================  =====================

The worst setup path at SS is release 1.2's, from the fill unit's line register to its line address (+25.4 ps),
so the ECO's logic is not on it. The worst hold at FF is a new scan link, from the fill counter's bit 4 to a miss
entry's scan input (+12.3 ps, 0.5 ps under release 1.2's worst). The port-register skew is still set by the miss
queue's fill-address register at the north-east pins (23.1 ps). The clock slew rose from 34.3 to 50.0 ps at the
fill counter's bit 7. The nearest leaf (``clkbuf_leaf_64``) took 20 of the 32 flops before it reached the sink
count of the fullest leaf, and the rest went to leaves further off, so the counter flops stand 4 to 52 um
(Manhattan) from their leaf buffers, bit 7 at 31 um. The slew is inside the 60-ps limit, and the flow's clock
check passes with 43.6 ps of skew.

Sign-off counts 779 nets routed again, against the 476 whose pins the ECO changed: the router also moved wires of
neighbouring nets to make room (the changes table in ``eco-1-changes.tsv`` lists the 476). The cell area grew by
31 um2. ``rtl`` leaves 261 of 63,177 compare points to 20,000 random cycles (the miss queue's ``entries_freed``
and others, as in release 1.2); the equivalence checker proves the same netlist equal to the patched RTL at every output and macro
input (``make traffic-equiv``, run record eco-1).

The DRC windows of this run were drawn by the default seed. ``signoff run signoff/chiffchaff_traffic.toml --only
drc --seed N`` ran on the same GDS for seeds 2, 3, 4 and 5, each with its own ``--out``, and each judged 72
windows and passed. The reports give the number of windows, not which ones, so we cannot tell how many of the 357
windows these five draws covered.

The mutation check with the default draw caught 30 of 30 and 20 of 20. A second draw, ``--only mutants --seed 2``,
caught 24 of 30 (80%, under the 85% bar; one more set aside by sign-off's rule) and 19 of 20 in the control draw, on
this bench. Run record bench-5
takes that up.
