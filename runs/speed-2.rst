speed-2: closing the block at 909 ps
====================================

Run record speed-1 timed release 1.1's layout with the 909-ps constraints and found three classes of failing
paths, all in the functional mode at SS. We fixed each at its cause in the RTL (commit 3b819f2) and laid the
block out again at 909 ps from synthesis on, with scan flops, clock gates, OCV and uncertainty in, as every
layout is. Four layouts were built at 8 threads, each in its own build folder:

=========  ========  =========================================================  ==========  ============  ==========
Build      Commit    What changed                                               Cells       Placed        func SS / FF
=========  ========  =========================================================  ==========  ============  ==========
``t909a``  bdeab24   Nothing but the constraints (release 1.1's RTL and flow)   52,454      16,735 um2    +31.8 / +13.8
``t909b``  c8bab6c   The RTL fixes below                                        52,912      16,811 um2    +22.3 / +9.6
``r12a``   c8bab6c   Outline derived from ``t909b``'s placed area               52,912      16,781 um2    +24.9 / +12.9
``r12b``   087910f   Write-data entry region and second delay cell              52,912      16,829 um2    +19.2 / +13.0
=========  ========  =========================================================  ==========  ============  ==========

Cells are at synthesis, the placed area is the detailed placement's with the macros, and the slack is the flow's
at the final stage (setup at SS, hold at FF). ``r12b`` is the layout of run route-10.

The flow closes release 1.1's RTL at 909 ps by itself (``t909a``): its repairs aim at the period from the first
placement, and the three classes of speed-1 were only 40 ps short. We still fixed them in the RTL, because each
sat on logic that the period would keep tight:

* Resend grant. Stage 3 of a resend picked its head's ready bit out of the entry table through a 16-to-1
  multiplexer, and the grant went back into the picked entry's state in the same cycle. The head picked in stage
  0 waits to resend until its grant, so stage 3 now asks from its port's state alone. Assertions
  ``resend_head_waits`` and ``resend_port_kept`` hold the miss queue to that. The first failed in a scratch copy
  whose stage 0 picked the next entry, the second in one whose resend port was inverted, each in 4 of the 17 bench
  runs::

      %Error: csc_miss_queue.sv:790: Assertion failed in chiffchaff_tb.dut.u_miss_queue.resend_head_waits
      %Error: csc_miss_queue.sv:792: Assertion failed in chiffchaff_tb.dut.u_miss_queue.resend_port_kept

* ``req_ready``. The request pins decoded what the request would take ahead of every resource check. The ready
  bit is now worked out for each request that the pins can carry, and the pins pick one at the end.
* ``wt_credit``. The write-through credit count added the returned credit through a ripple of three full adders.
  It now picks between the count plus and minus one, made ahead.

With the fixes, ``t909b``'s slowest classes moved elsewhere (``make failing-paths`` with ``SLACK_MAX=60``): the
fill unit's buffer states through the buffer count into the resend grant (+22.3 ps), the resend address
(+23.7 ps), and the write-data entry (+27.0 ps, 111 bits). The last had no logic at all: its flops stood up to
140 um from their pins, and each bit's delay cell and wire took 250 ps at SS.

The write-data entry also set the hold of the ``func`` timing model at FF, which is written without port drivers.
On route-9 that model read +2.1 ps, and on ``t909b`` +1.1 ps, at ``wdb_in[477]`` into
``u_wdb_pipe.stage_one[477]``::

    wdb_in[477] (in)                                   0.00  123.09
    input1581/Y (HB4xp67_ASAP7_75t_R)                 44.61  167.70
    u_wdb_pipe.stage_one[477]$_DFF_P_/CLK (clock)            152.71
    library hold time                                  4.98  165.68
    slack (MET)                                               2.06

The port budgets count from the register nearest the mean clock arrival (123 ps at FF), and the entry flops were
clocked 30 ps later, so the delay cell's 45 ps left 2 ps after the 8 ps of uncertainty and the flop's hold. With
the driver of the block's constraints, the slower edge adds about 10 ps, which is why the flow and sign-off read
+12 ps there. ``r12b`` places the entry's flops in a region right under their pins and gives each bit a second
delay cell (HB1xp67), which the short wire leaves room for at SS. The model's hold at FF is now +13.0 ps, and the
write-data entry no longer appears among the paths within 60 ps of failing.

``r12a`` took the outline from ``t909b``'s placed area, 16,811 um2 at 53% and 1.25:1: the die grew from
202.2 x 162.8 um to 202.6 x 163.1 um, and it closed at +24.9 ps.

All four layouts passed hold at FF and the shift mode at both corners. The locked bench passes on the fixed RTL
at 0.909 ns (17 of 17), and ``make bench`` gives coverage 100% of 993 lines and 423 branches and mutants 30 of 30
and 20 of 20. ``make test`` passes (the reference model's tests and the read-port bench), and ``make model`` passes
the message model (8,401,160 states) and the pipeline model in its four forms (1,964,888 to 2,024,526 states). The read latency stays 7 cycles and no rate changed.
