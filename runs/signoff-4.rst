signoff-4: whole sign-off of route-7 from a clean checkout
==========================================================

``make signoff`` on a clean checkout of commit beb20dd, with an empty build folder, rebuilt the layout of
route-7 from the sources and passed ``clock-check``, ``check-final``, ``scan-shift``, ``reset-x``, ``views`` and
``check-views``. The views it built equal the kept ones (``rebuilt``, 5 of 5), so the layout is the one of
route-7. Then ``signoff run signoff/chiffchaff.toml -j 6 --record`` (version 1.6d, patience 4) ran for 80
minutes, and ``make signoff`` took 94 minutes in all::

    SIGNOFF OPEN chiffchaff (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
    levels, faults, record

Every check passed but ``goals``, whose two misses are the rows of ``signoff/pending``: streaming misses at 730
requests per kcycle against at least 900, and the die at 34,362 um2 against at most 30,611. The other four goals
pass. ``record`` wrote its 20 figures to ``runs/signoff.csv`` and compared none. The four constraint checks,
which ended in ERROR in signoff-3, passed after 80 minutes, the exception audit being the last to end. Short
excerpt: ``signoff-4-excerpt.txt``.

=====================================  =================  =================
Figure                                 signoff-3          signoff-4
=====================================  =================  =================
Commit (RTL)                           11f8ca8 (e4fd5a8)  beb20dd (514bb5a)
Verdict                                FAIL               OPEN
func setup SS / hold FF                +49.0 / +13.6 ps   +58.5 / +12.7 ps
shift setup SS / hold FF               +145.0 / +13.6 ps  +122.7 / +12.7 ps
core_clk port skew SS / clock slew TT  -                  18.0 ps / 36.8 ps
Static drop VDD / VSS                  1.34% / 1.49%      1.33% / 1.49%
Power (TT, workload run)               167 mW             167.5 mW
DRC windows judged                     72 of 357          72 of 357
Equivalence to the RTL, random points  259 of 63,075      260 of 63,075
Mutants, all / control                 29 of 30, 20/20    29 of 30, 20/20
Coverage, lines / branches             100% / 99.8%       100% / 100%
Synthesized cells (sign-off's count)   60,302             60,555
=====================================  =================  =================

The worst setup path at SS is inside the miss queue (``primary[7]`` to ``state[25]``), and the worst hold at FF
is a scan link from the read merge into a fill buffer. The shift mode's worst setup is ``core_rst_n`` into the
fill unit under its one-period bound. Figures that pass through the macros rest on their typical-only Liberty and
are estimates, as are power and drop.

No release run was made, because two goals are open (README, section Release).
