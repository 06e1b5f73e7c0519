signoff-2: whole sign-off of route-3
====================================

``signoff run signoff/chiffchaff.toml -j 8 --record`` (version 1.6d, 57 minutes) on the routed layout of
route-3 (RTL a50a294, flow d7c1f6f), with the views kept in ``views/``::

    SIGNOFF PASS chiffchaff: 29 passed; not applicable: frozen, antenna, levels, faults, record

The four failures of signoff-1 are gone. ``structure`` passes with the nine constant outputs and six unread
inputs of the interface listed under ``[[allow]]``; ``ir`` and ``drc`` pass on the new supply grid; ``record``
wrote its first 17 figures to ``runs/signoff.csv``.

=====================================  =================  ====================
Figure                                 signoff-1          signoff-2
=====================================  =================  ====================
func setup SS / hold FF                +94.1 / +7.5 ps    +95.7 / +7.7 ps
shift setup SS / hold FF               +191.4 / +7.5 ps   +223.7 / +10.9 ps
core_clk latency, skew, port skew      199.8, 35.8, 24.3  203.8, 36.1, 20.8 ps
Static drop VDD / VSS                  16.2% / 13.4%      1.48% / 1.83%
DRC markers judged                     1,359              0
Power (TT, workload run)               165.9 mW           165.5 mW
Placed cells, utilization              66,166, 54.7%      65,477, 54.5%
Mutants, all / control                 28 of 30, 17/20    28 of 30, 18 of 20
Coverage, lines / branches             99.8% / 99.5%      99.8% / 99.5%
=====================================  =================  ====================

Surviving mutants: 5 (``csc_req_in.sv:312``, hit release in the miss-entry ready term), 21
(``csc_miss_queue.sv:115``, owner of entry 13), 104 (``csc_miss_queue.sv:562``, state of an entry at a Q3
allocation) and 109 (``csc_fill_unit.sv:366``, the install-hold count). Each needs more miss entries in use
or a longer install than any test reached, so they are listed, not caught.

Notes printed by the run, and what was not judged: 259 of 57,852 compare points of ``rtl`` rest on 20,000
random cycles (the parity trees); the DRC deck ran on 64 of 320 windows and its 53,736 markers in 11 rules
that stock blocks also break are not judged; LVS traced metal and vias only, ASAP7 having no deck; the macros
are black boxes in DRC and LVS and have typical-only timing and made-up power, so paths through them, power
and IR drop are estimates; the workload activity leaves out glitches; shift mode was not searched for
crossings.
