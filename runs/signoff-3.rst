signoff-3: whole sign-off of route-5
====================================

``make signoff`` on commit 11f8ca8: the layout (up to date from route-5), ``clock-check``, ``check-final``,
``scan-shift``, ``reset-x``, ``views`` and ``check-views`` passed, and then ``signoff run
signoff/chiffchaff.toml -j 6`` (version 1.6d) ran for 87 minutes::

    SIGNOFF FAIL chiffchaff (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions,
    record; open: goals; not applicable: frozen, antenna, levels, faults

Passed: lock, rebuilt, size, structure, design, placement, equiv, crossings, grid, lvs, coverage, parasitics,
electrical, slack, corners, bench, rtl, routing, macros, power, ir, gatesim, drc and mutants. ``crossings``
passes with the reset synchronizers' bypass kept apart (route-5).

``sdc``, ``exceptions``, ``constrained`` and ``clocks`` ended in ERROR::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out);
    see .../timing/func/SS/audit.log

The exception audit of each mode ran at 100% of a core for the whole hour. The run shared the machine with a
clean-checkout CI trial, whose early check ran the same audits on the placed design at the same time and took
36 minutes (2,130 s in its exceptions check). The shift
constraints bound every functional port with ``set_max_delay``, which makes the audit trace each of about 3,000
ports alone. ``record`` failed because the run was not started with ``--record``: three new figures are not in
``runs/signoff.csv``, four that it recorded were not measured, and the area and stream figures differ from
signoff-2's. ``goals`` is open with the two rows of ``signoff/pending`` (streaming misses 730 against 900, die
area 34,362 against 30,611 um2). The other four goals pass.

=====================================  =================  ===========================
Figure                                 signoff-2          signoff-3
=====================================  =================  ===========================
RTL                                    a50a294            e4fd5a8 (pool)
func setup SS / hold FF                +95.7 / +7.7 ps    +49.0 / +13.6 ps
shift setup SS / hold FF               +223.7 / +10.9 ps  +145.0 / +34.7 SS, +13.6 FF
Static drop VDD / VSS                  1.48% / 1.83%      1.34% / 1.49%
Power (TT, workload run)               165.5 mW           167 mW
DRC windows judged                     64 of 320          72 of 357
Mutants, all / control                 28 of 30, 18/20    29 of 30, 20 of 20
Streaming misses per kcycle            210                730
One port's hits per kcycle             (not run)          1000
=====================================  =================  ===========================

The slack figures are the worst of sign-off's own timing reports (``timing/MODE/CORNER``). The drop is at a
symbol bank's supply pin for VDD and at a tag macro's for VSS. Notes printed by the run: 259 of 63,075
compare points of ``rtl`` rest on 20,000 random cycles (the parity trees and the miss queue's freed-entry
count); the DRC deck ran on 72 of the die's 357 windows, and its markers in 12 rules that stock blocks also
break are not judged; LVS traces metal and vias only; the macros are black boxes in DRC and LVS with
typical-only timing and made-up power; the surviving mutant is the late entry release in the entry check, which
cannot act while at most 15 of 16 entries can be reserved.
