Runs
====

One row for each run that decided something. Timing is at SS with 5% OCV and the specification's
uncertainty; hold is at FF. Area is the standard-cell area without macros. A dash means the stage did
not produce the figure.

==========  ========  ================  =========  ========  ========  ========  ========  =====  ============
Run         Commit    Stage reached     Mode       WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area (um2)
==========  ========  ================  =========  ========  ========  ========  ========  =====  ============
synth-1     7f81538   synthesis         func       -         -         -         -         -      8,445
place-1     7f81538   detailed place    func       0 (+60)   0         -         9         -      -
place-1     7f81538   detailed place    shift      0 (+122)  0         -         9         -      -
bench-1     7f81538   bench             -          -         -         -         -         -      -
place-2     81b723e   detailed place    func       0 (+79)   0         -         7         -      -
place-2     81b723e   detailed place    shift      0 (+123)  0         -         7         -      -
route-1     a50a294   final (GDS)       func       0 (+74)   0         +7.9 FF   -         0      -
route-1     a50a294   final (GDS)       shift      0 (+168)  0         +8.4 FF   -         0      -
route-2     a50a294   final (GDS)       func       0 (+94)   0         +7.6 FF   18        0      -
bench-2     81b723e   bench, mutants    -          -         -         -         -         -      -
signoff-1   2c2038b   sign-off          func       0 (+94)   0         +7.5 FF   -         1,359  11,216
route-3     d7c1f6f   final (GDS)       func       0 (+98)   0         +5.6 FF   -         0      -
route-3     d7c1f6f   final (GDS)       shift      0 (+214)  0         +11.5 FF  -         0      -
signoff-2   d7c1f6f   sign-off (PASS)   func       0 (+96)   0         +7.7 FF   -         0      11,171
signoff-2   d7c1f6f   sign-off (PASS)   shift      0 (+224)  0         +10.9 FF  -         0      11,171
rate-1      7db502f   bench             -          -         -         -         -         -      -
route-4     33bae84   final (GDS)       func       0 (+46)   0         +11.3 FF  168       0      -
route-4     33bae84   final (GDS)       shift      0 (+125)  0         +11.3 FF  168       0      -
route-5     11f8ca8   final (GDS)       func       0 (+52)   0         +13.7 FF  156       0      -
route-5     11f8ca8   final (GDS)       shift      0 (+136)  0         +13.7 FF  156       0      -
signoff-3   11f8ca8   sign-off (FAIL)   func       0 (+49)   0         +13.6 FF  -         0      -
signoff-3   11f8ca8   sign-off (FAIL)   shift      0 (+145)  0         +13.6 FF  -         0      -
outline-1   5830763   final (GDS)       func       0 (+64)   0         +11.6 FF  -         0      -
outline-1   5830763   final (GDS)       shift      0 (+125)  0         +11.6 FF  -         0      -
audit-1     11f8ca8   constraints       -          -         -         -         -         -      -
bench-3     514bb5a   bench, mutants    -          -         -         -         -         -      -
route-7     beb20dd   final (GDS)       func       0 (+48)   0         +13.4 FF  -         0      -
route-7     beb20dd   final (GDS)       shift      0 (+118)  0         +13.4 FF  -         0      -
signoff-4   beb20dd   sign-off (OPEN)   func       0 (+59)   0         +12.7 FF  -         0      13,004
signoff-4   beb20dd   sign-off (OPEN)   shift      0 (+123)  0         +12.7 FF  -         0      13,004
bench-4     94e93e6   bench, mutants    -          -         -         -         -         -      -
route-8     a957bd8   final (GDS)       func       0 (+56)   0         +12.7 FF  -         0      -
route-8     a957bd8   final (GDS)       shift      0 (+117)  0         +12.7 FF  -         0      -
signoff-5   a957bd8   sign-off (PASS)   func       0 (+66)   0         +12.5 FF  -         0      13,095
signoff-5   a957bd8   sign-off (PASS)   shift      0 (+126)  0         +12.5 FF  -         0      13,095
release-1   d26ffa5   release (PASS)    func       0 (+66)   0         +12.5 FF  -         0      13,095
release-1   d26ffa5   release (PASS)    shift      0 (+126)  0         +12.5 FF  -         0      13,095
area-1      acba785   synthesis         func       -         -         -         -         -      10,415
area-2      33bd5fe   synthesis         func       -         -         -         -         -      9,573
area-2      32ee247   final (GDS)       func       0 (+43)   0         +13.3 FF  -         0      -
route-9     f7e0721   final (GDS)       func       0 (+50)   0         +12.1 FF  -         0      -
route-9     f7e0721   final (GDS)       shift      0 (+106)  0         +12.1 FF  -         0      -
signoff-6   ea91c91   sign-off (PASS)   func       0 (+66)   0         +11.2 FF  -         0      12,139
signoff-6   ea91c91   sign-off (PASS)   shift      0 (+115)  0         +11.2 FF  -         0      12,139
release-2   95df6cb   release (PASS)    func       0 (+66)   0         +11.2 FF  -         0      12,139
release-2   95df6cb   release (PASS)    shift      0 (+115)  0         +11.2 FF  -         0      12,139
speed-1     bdeab24   final, 909 ps     func       -40.8     -412.5    +12.1 FF  -         -      -
speed-1     bdeab24   final, 909 ps     shift      0 (+106)  0         +12.1 FF  -         -      -
rate-2      3b819f2   bench, 1.1 GHz    -          -         -         -         -         -      -
speed-2     c8bab6c   final (GDS)       func       0 (+22)   0         +9.6 FF   -         0      -
route-10    087910f   final (GDS)       func       0 (+19)   0         +13.0 FF  -         0      -
route-10    087910f   final (GDS)       shift      0 (+143)  0         +13.0 FF  -         0      -
signoff-7   cb562a0   sign-off (PASS)   func       0 (+25)   0         +12.8 FF  -         0      12,251
signoff-7   cb562a0   sign-off (PASS)   shift      0 (+154)  0         +12.8 FF  -         0      12,251
release-3   8371d28   release (PASS)    func       0 (+25)   0         +12.8 FF  -         0      12,251
release-3   8371d28   release (PASS)    shift      0 (+154)  0         +12.8 FF  -         0      12,251
eco-1       d95a7d1   ECO, final (GDS)  func       0 (+19)   0         +12.3 FF  -         0      -
eco-1       d95a7d1   ECO, final (GDS)  shift      0 (+142)  0         +12.3 FF  -         0      -
signoff-8   0e2ded4   sign-off (PASS)   func       0 (+25)   0         +12.3 FF  -         0      12,282
signoff-8   0e2ded4   sign-off (PASS)   shift      0 (+154)  0         +12.3 FF  -         0      12,282
bench-5     4ae695f   bench, mutants    -          -         -         -         -         -      -
release-4   4ae695f   release (PASS)    func       0 (+25)   0         +12.3 FF  -         0      12,282
release-4   4ae695f   release (PASS)    shift      0 (+154)  0         +12.3 FF  -         0      12,282
route-11    1a06c50   final (GDS)       func       0 (+35)   0         +14.2 FF  -         0      -
route-11    1a06c50   final (GDS)       shift      0 (+153)  0         +13.5 FF  -         0      -
signoff-9   f728723   sign-off (PASS)   func       0 (+39)   0         +13.4 FF  -         0      12,269
signoff-9   f728723   sign-off (PASS)   shift      0 (+163)  0         +13.2 FF  -         0      12,269
bench-6     f4f09d3   bench, mutants    -          -         -         -         -         -      -
release-5   dc8b28c   release (PASS)    func       0 (+39)   0         +13.4 FF  -         0      12,269
release-5   dc8b28c   release (PASS)    shift      0 (+163)  0         +13.2 FF  -         0      12,269
==========  ========  ================  =========  ========  ========  ========  ========  =====  ============

The worst slack is in brackets where WNS is zero. Overflow counts gcell edges of the trial global route.

Records: synth-1, place-1, bench-1, place-2, route-1, route-2, bench-2, signoff-1, route-3, signoff-2, rate-1,
route-4, route-5, signoff-3, outline-1, audit-1, bench-3, route-7, signoff-4, bench-4, route-8, signoff-5,
release-1, area-1, area-2, route-9, signoff-6, release-2, speed-1, rate-2, speed-2, route-10, signoff-7, release-3,
eco-1, signoff-8, bench-5, release-4, route-11, bench-6, signoff-9, release-5 (one file each in this folder). ``signoff.csv``
holds the figures that signoff-9 recorded for ``chiffchaff``.
