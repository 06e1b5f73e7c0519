place-1: outline and first placement at full size
=================================================

The first placement of the full netlist (commit 7f81538, flow of commit e78db44) used the plan's first outline
of 180 x 144 um. With scan flops, port buffers and taps the cells filled 64% of it, against the 53% that the
specification asks for. Scaling the area to 53% at 1.25:1 gives 197.0 x 157.4 um, which the floorplan now
uses (52.3% placed).

A density limit of 60% in the channels between the bank pairs was tried first, to keep room for the update
slices' wires. The placer obeyed it only through legalization, which moved 6,600 cells by more than 10 um and
added 30% wire length, against 1% without it. The limit was dropped, and only hard blockages over the macro
halos remain.

Placed results at SS with 5% OCV and the specification's uncertainty, before the clock tree:

========  ================  ========  ========
Mode      Worst slack (ps)  WNS (ps)  TNS (ps)
========  ================  ========  ========
func      +60.2             0         0
shift     +122.5            0         0
========  ================  ========  ========

The trial global route overflows on 9 gcell edges (one track each); the fullest spot, 105%, lies near the
east edge at (171, 34) um. The worst func paths are the check-line address sums (``check_base`` plus the
shifted request address) that end in the miss queue's resend address and in the Q3 line address (+60 to
+86 ps), the fill unit's install word (+72 ps), and ``wt_credit`` into the write-through queue (+76 ps). These
are the first candidates if the clock tree eats the margin. In shift mode the worst paths are reset inputs
under their 1 ns bound (+122 ps).

Not run here: the clock tree, hold at the fast corner, routing and sign-off timing. Clock gates whose test
enable is held at 1 in shift mode pass no edge in the placement timer, so their registers are unreported in
shift; sign-off times them.
