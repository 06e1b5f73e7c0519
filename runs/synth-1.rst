synth-1: first full-size synthesis and the FIFO depth
=====================================================

The first synthesis of the complete RTL (commit 7f81538) was run flat at the slow corner with RVT cells
and the macros' Liberty, once for each candidate ``ELASTIC_DEPTH``. The plan sizes the block at 49,000 cells
and lets the depth of the read-port FIFOs move the size.

==========  ======  =========  ==========
Depth       Cells   Registers  Area (um2)
==========  ======  =========  ==========
4           48,620  17,432     13,153
5           49,079  17,964     13,309
7           50,804  19,028     13,728
==========  ======  =========  ==========

A depth step moves about 700 cells, not the 1,100 of the plan, because a FIFO word is a plain register
behind a clock gate. Depth 5 comes nearest 49,000 (79 cells over), so it stays at 5.

By unit (a run with the hierarchy kept, 50,929 cells in all) the bank array (7,694), miss queue (6,791) and
tag array (3,474) are above the plan's estimates, and the parity tree (3,478) well below its 6,500. About
9,000 cells are inverters, one for each register, because ASAP7's scan-compatible flop has only an inverted
output.

The flow's own synthesis (``make synth``, registers kept, three Vt flavours) gave 48,932 cells, 18,035
registers and 13,290 um2 on the same RTL.
