place-2: placement of the current RTL in a clean checkout
=========================================================

The CI trial on a clean checkout of commit 81b723e rebuilt synthesis and placement from the committed files
(the RTL now holds the miss-entry fix of commit a50a294 and the status-read drain of 958821e).

====================  ==============  ==============
Figure                place-1         place-2
====================  ==============  ==============
Synthesized cells     48,932          48,919
Placed cells          56,141          56,273
Utilization           52.3%           52.1%
func worst slack      +60.2 ps        +78.5 ps
shift worst slack     +122.5 ps       +122.6 ps
TNS (both modes)      0               0
Overflowing gcells    9               7
SLVT share            1.5%            1.8%
====================  ==============  ==============

::

    timing func: worst slack 78.5 ps, WNS 0.0 ps, TNS 0.0 ps
    timing shift: worst slack 122.6 ps, WNS 0.0 ps, TNS 0.0 ps
    congestion: 7 overflowing gcells, 7 tracks over
    Verdict: EQUIVALENT (exit 0)

Every placement check passed (outline, keep-outs, pin sides, facing pairs, 20 chains of 798 to 928 flops,
layers, SLVT share), and the early sign-off check of constraints and taps passed. The clock tree, hold at FF
and routing were not part of this run.
