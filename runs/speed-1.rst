speed-1: release 1.1's layout timed at 909 ps
=============================================

The next speed grade of the channel, DDR5-8800, runs the core clock and both forwarded read clocks at 1.1 GHz,
a period of 909 ps. Before any change we timed release 1.1's routed layout (route-9, the ``final`` stage of
commit 95df6cb) with the 909-ps constraints of commit bdeab24. The flow's own timing of the saved stage was run
with ``make failing-paths`` (every failing end with ``report_failing_paths -bits``, grouped by
``scripts/path_classes.py``), and ``flow/stage_timing.tcl`` gave the summary lines. Every port budget keeps its
picoseconds, so each port path has 91 ps less inside the block.

==========  =====================  ===================
Mode        Setup at SS            Hold at FF
==========  =====================  ===================
func        -40.8 ps (TNS -412.5)  +12.1 ps
shift       +105.8 ps              +12.1 ps
==========  =====================  ===================

Only the functional mode at SS fails, at 20 ends in three units. Hold, the shift mode and the fast corner pass.

==========================================  ====  =======  ======  =====  =====  ====  ==========================================
Class                                       Ends  Worst    TNS     Logic  Wire   Skew  Worst path
==========================================  ====  =======  ======  =====  =====  ====  ==========================================
register, request port to miss queue        12    -40.8    -362.6  699.6  70.9  49.7  ``u_req_in.port_up[0]`` to ``u_miss_queue.state[3]``, 28 gates
input, requests (``req_valid``, ``wt_credit``)  3  -19.7  -36.7   219.6  173.5  26.5  ``req_valid`` to ``u_req_in.req_ready_n``, 10 gates
register, miss queue to miss queue          5     -5.0     -13.4   674.6  77.5  17.5  ``u_miss_queue.busy[13]`` to ``u_miss_queue.state[11]``, 28 gates
==========================================  ====  =======  ======  =====  =====  ====  ==========================================

No macro path, crossing, write-data, decoder, scheduler-output or read-port path fails. Logic costs most on
every class. Timing the worst path's cone from other registers showed that the miss queue's two classes are one:
``port_up``, ``state``, ``busy``, ``resend_index`` and the request port's buffer and credit counts all reach the
entry state through the same net. It is the resend grant. Stage 3 of a resend picks its head's ``resend_ready``
bit through a 16-to-1 multiplexer of the entry table (busy, head, state and the line's port up), the request port
ANDs that with its counts into ``resend_grant``, and the grant decodes back into the picked entry's state::

    u_req_in.port_up[0]  -> 16 ready bits -> pick by resend_index -> resend_request
      -> resend_grant (with req_ready, credit_base, buffer_base) -> state[resend_index]

The request inputs arrive 450 ps after the clock and pass a delay cell for hold (110 ps of the path at SS).
``req_valid`` then goes through the decode of what the request would take, every resource check and the
AND of them, eight gates before ``req_ready``'s register. ``wt_credit`` enters the LSB of the write-through credit
counter's ripple adder (three full adders).

The fixes, in the RTL (run record speed-2):

* The head that stage 0 picks stays a head waiting to resend until its grant, so stage 3 asks for the grant
  from its port's state alone (``port_up[resend_port]``). Two new assertions in the miss queue,
  ``resend_head_waits`` and ``resend_port_kept``, check that.
* ``req_ready`` is worked out for each request that the pins can carry (none, a lookup of either port, an
  update), and the pins pick one at the end.
* The write-through credit count picks between the count plus one and minus one, made ahead, by
  ``wt_credit`` and the send.
