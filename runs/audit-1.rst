audit-1: the constraint checks of route-5, alone
================================================

The four checks that ended in ERROR in signoff-3 (``sdc``, ``exceptions``, ``constrained``, ``clocks``) ran
again on the layout of route-5 (commit 11f8ca8), with patience 3 and nothing else of sign-off beside them:
``signoff run signoff/chiffchaff.toml --only sdc,exceptions,constrained,clocks -j 8``. All four passed, in
136 minutes, almost all of it the exception audit, which traces each of the 3,028 ports alone before and after
the exceptions in each mode. Layout and bench runs shared the machine for the second half.

::

    PASS  exceptions   3 of 3 items passed, 8124 s
    PASS  clocks       22 of 22 items passed, 8126 s
    PASS  sdc          24 of 24 items passed, 8135 s
    PASS  constrained  19 of 19 items passed, 8150 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, rclk_a_rst_n, rclk_b_rst_n
    figures: timed_endpoints=86815 exceptions=12 excepted_endpoints=19582 max_delays_ns=1

A default time-out of an hour is too short for this audit at 74,000 cells, so the configuration now sets
patience 4 (four hours).
