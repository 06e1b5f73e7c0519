// Request register, drop checks, req_ready and the reservation counters
//
// A request is registered at the pins (Q0), and configuration and status packets
// wait there until the configuration unit has done them. Every lookup or update
// reserves at acceptance all that it could need, one fill buffer from the pool
// shared by both ports among it, and req_ready is computed one cycle ahead from
// counters of what is still unreserved. The release of a request that hits is
// known in Q1 and only picks among compares made early in the cycle, so a hit
// holds its reservations over two acceptance edges. A lookup that joins a line
// waiting for its fill reserves only its check-queue entry.
module csc_req_in #(
  parameter int FILL_BUFFERS,
  localparam int COUNT_BITS = $clog2(FILL_BUFFERS + 1)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // request pins
  input  logic              req_valid,
  output logic              req_ready,
  input  logic [1:0]        req_op,
  input  logic              req_port,
  input  logic [7:0]        req_tag,
  input  logic [43:6]       req_addr,
  input  logic [511:0]      req_delta,
  input  logic [63:0]       req_mask,

  // port state
  input  logic [1:0]        port_rst_n,
  input  logic [1:0]        mismatch,
  output logic [1:0]        port_up,

  // Q0 towards the pipeline and the parity unit
  output logic              q0_valid,
  output logic              q0_update,
  output logic [7:0]        q0_tag,
  output logic [43:6]       q0_addr,
  output logic [511:0]      q0_delta,
  output logic [63:0]       q0_mask,
  output logic              q0_parity_load,
  output logic              drop_pulse,

  // configuration and status packets
  output logic              control_valid,
  output logic              control_status,
  output logic [43:11]      control_base,
  output logic              control_port,
  output logic [6:0]        control_tag,
  input  logic              control_done,

  // Q0 lookup that joins a line waiting for its fill
  input  logic              q0_joins,

  // acceptance holds
  input  logic              tag_bubble_request,
  input  logic              install_hold,
  input  logic [1:0]        resend_due,

  // resent fills take a credit and a buffer
  input  logic              resend_request,
  output logic              resend_grant,

  // Q1 request, and the releases of its hit or join late in the cycle
  input  logic              q1_valid,
  input  logic              q1_port,
  input  logic              q1_hit,
  input  logic              q1_joins,
  input  logic              q1_update,
  input  logic              q1_took_nothing,

  // registered releases
  input  logic              release_entry,
  input  logic              release_credit,
  input  logic              release_buffer,
  input  logic              release_wt,
  input  logic [4:0]        entries_freed,
  input  logic [COUNT_BITS-1:0] buffers_freed,
  input  logic [1:0][5:0]   queue_freed,
  input  logic              wt_sent,
  input  logic              fill_credit
);

  localparam logic [5:0] QUEUE_DEPTH  = 6'd32;
  localparam logic [4:0] MISS_ENTRIES = 5'd16;
  localparam logic [2:0] FILL_CREDITS = 3'd4;
  localparam logic [3:0] WT_DEPTH     = 4'd8;
  localparam logic [COUNT_BITS-1:0] POOL_SIZE = COUNT_BITS'(FILL_BUFFERS);

  // port state, two cycles behind the read ports so that a resend hold is
  // raised before the core serves a port that has just left reset
  logic [1:0] port_seen;
  logic [1:0] fault;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_seen <= 2'b00;
      port_up   <= 2'b00;
    end else begin
      port_seen <= port_rst_n;
      port_up   <= port_seen;
    end
  end

  // a tag mismatch faults the port until its reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      fault <= 2'b00;
    else
      fault <= port_rst_n & (fault | mismatch);
  end

  // acceptance and the Q0 register
  logic         accept;
  logic         q0_full;
  logic [1:0]   q0_op;
  logic         q0_req_port;
  logic [43:6]  q0_req_addr;
  logic         q0_clk;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      q0_full <= 1'b0;
    else
      q0_full <= accept;
  end

  csc_clock_gate u_q0_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (q0_clk)
  );

  always_ff @(posedge q0_clk) begin
    q0_op       <= req_op;
    q0_req_port <= req_port;
    q0_tag      <= req_tag;
    q0_req_addr <= req_addr;
    q0_delta    <= req_delta;
    q0_mask     <= req_mask;
  end

  // Q0 decode and drop checks
  logic q0_lookup;
  logic q0_port;
  logic drop;

  assign q0_lookup = q0_full & (q0_op == 2'd0);
  assign q0_update = q0_full & (q0_op == 2'd1);
  assign q0_port   = q0_req_addr[10];
  assign q0_addr   = q0_req_addr[43:6];

  always_comb begin
    drop = 1'b0;
    if (q0_req_port != q0_port)
      drop = 1'b1;
    if (q0_tag[7])
      drop = 1'b1;
    if (!port_up[q0_req_port])
      drop = 1'b1;
    if (fault[q0_req_port])
      drop = 1'b1;
  end

  assign q0_valid       = q0_update | (q0_lookup & ~drop);
  assign q0_parity_load = q0_update;
  assign drop_pulse     = q0_lookup & drop;

  // configuration and status packets wait in Q0
  logic control_pending;

  always_ff @(posedge clk) begin
    if (!rst_n)
      control_pending <= 1'b0;
    else if (accept & req_op[1])
      control_pending <= 1'b1;
    else if (control_done)
      control_pending <= 1'b0;
  end

  assign control_valid  = control_pending;
  assign control_status = q0_op[0];
  assign control_base   = q0_req_addr[43:11];
  assign control_port   = q0_req_port;
  assign control_tag    = q0_tag[6:0];

  // start-up delay after the core reset, so that both ports are seen out of
  // reset before the first lookup
  logic [2:0] start_count;
  logic       started;

  assign started = (start_count == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n)
      start_count <= 3'd0;
    else if (!started)
      start_count <= start_count + 3'd1;
  end

  // one bubble per tag write
  logic bubble_given;
  logic bubble_now;

  assign bubble_now = tag_bubble_request & ~bubble_given;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bubble_given <= 1'b0;
    else
      bubble_given <= tag_bubble_request & (bubble_given | bubble_now);
  end

  // what the Q0 request takes from the counters
  logic       q0_takes;
  logic [1:0] take_queue;
  logic       take_entry;
  logic       take_wt;

  assign q0_takes      = q0_valid;
  assign take_entry    = q0_takes;
  assign take_queue[0] = q0_lookup & ~drop & ~q0_port;
  assign take_queue[1] = q0_lookup & ~drop & q0_port;
  assign take_wt       = q0_update;

  // A Q1 hit gives back its entry, credit and buffer, and a request that joins a
  // missing line its credit and buffer, and if it is a lookup its entry as well.
  // A lookup that took nothing in Q0 gives nothing back.
  logic late_fill;
  logic late_entry;

  assign late_fill  = (q1_hit | q1_joins) & ~q1_took_nothing;
  assign late_entry = (q1_hit | (q1_joins & ~q1_update)) & ~q1_took_nothing;

  // The Q0 lookup is taken off the base like any other, and a join hands its
  // units back here, so that its compare only picks among the early counts.
  logic [1:0] late_fill_units;
  logic [1:0] late_entry_units;

  assign late_fill_units  = 2'(late_fill) + 2'(q0_joins);
  assign late_entry_units = 2'(late_entry) + 2'(q0_joins);

  // counters
  logic [1:0][5:0]       queue_count;
  logic [4:0]            entry_count;
  logic [2:0]            credit_count;
  logic [COUNT_BITS-1:0] buffer_count;
  logic [3:0]            wt_count;
  logic                  credit_returned;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_returned <= 1'b0;
    else
      credit_returned <= fill_credit;
  end

  // counts before the late releases
  logic [1:0][5:0]       queue_base;
  logic [4:0]            entry_base;
  logic [2:0]            credit_base;
  logic [COUNT_BITS-1:0] buffer_base;
  logic [3:0]            wt_base;

  always_comb begin
    for (int port = 0; port < 2; port++)
      queue_base[port] = queue_count[port] + queue_freed[port] - 6'(take_queue[port]);
    entry_base  = entry_count + entries_freed + 5'(release_entry) - 5'(take_entry);
    credit_base = credit_count + 3'(credit_returned) + 3'(release_credit) - 3'(take_entry);
    buffer_base = buffer_count + buffers_freed + COUNT_BITS'(release_buffer) - COUNT_BITS'(take_entry);
    wt_base     = wt_count + 4'(wt_sent) + 4'(release_wt) - 4'(take_wt);
  end

  // A resend takes its credit and buffer only while req_ready is 0, so that
  // no acceptance competes with it in the same cycle.
  assign resend_grant = resend_request & ~req_ready & (credit_base != 3'd0) & (buffer_base != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count  <= {QUEUE_DEPTH, QUEUE_DEPTH};
      entry_count  <= MISS_ENTRIES;
      credit_count <= FILL_CREDITS;
      buffer_count <= POOL_SIZE;
      wt_count     <= WT_DEPTH;
    end else begin
      for (int port = 0; port < 2; port++)
        queue_count[port] <= queue_base[port];
      entry_count  <= entry_base + 5'(late_entry_units);
      credit_count <= credit_base + 3'(late_fill_units) - 3'(resend_grant);
      buffer_count <= buffer_base + COUNT_BITS'(late_fill_units) - COUNT_BITS'(resend_grant);
      wt_count     <= wt_base;
    end
  end

  // Each resource must keep one unit after the request now at the pins, so
  // that the next request finds what it could need. The compares use the
  // early counts, and the late release and the pin request only pick one.
  function automatic logic keeps_one(input logic at_least_one, input logic at_least_two, input logic [1:0] late,
                                     input logic need);
    if (late == 2'd0)
      return need ? at_least_two : at_least_one;
    if (late == 2'd1)
      return need ? at_least_one : 1'b1;
    return 1'b1;
  endfunction

  // each check without a request at the pins (index 0) and with one that needs
  // the resource (index 1)
  logic [1:0] queue_a_ok;
  logic [1:0] queue_b_ok;
  logic [1:0] buffer_ok;
  logic [1:0] entry_ok;
  logic [1:0] credit_ok;
  logic [1:0] wt_ok;

  always_comb begin
    for (int need = 0; need < 2; need++) begin
      queue_a_ok[need] = keeps_one(queue_base[0] >= 6'd1, queue_base[0] >= 6'd2, 2'd0, 1'(need));
      queue_b_ok[need] = keeps_one(queue_base[1] >= 6'd1, queue_base[1] >= 6'd2, 2'd0, 1'(need));
      entry_ok[need]   = keeps_one(entry_base >= 5'd1, entry_base >= 5'd2, late_entry_units, 1'(need));
      credit_ok[need]  = keeps_one(credit_base >= 3'd1, credit_base >= 3'd2, late_fill_units, 1'(need));
      buffer_ok[need]  = keeps_one(buffer_base >= COUNT_BITS'(1), buffer_base >= COUNT_BITS'(2), late_fill_units,
                                   1'(need));
      wt_ok[need]      = keeps_one(wt_base >= 4'd1, wt_base >= 4'd2, 2'd0, 1'(need));
    end
  end

  // Acceptance stops while a port that has left reset owes resends. A lookup
  // accepted at an edge is served if the port's core-side reset was released
  // two cycles earlier, so the hold is taken from that reset, and it also
  // covers a Q1 update whose Q2 will still see its port in reset and make a
  // head to resend.
  logic q1_reset_update;
  logic resend_hold;

  assign q1_reset_update = q1_valid & q1_update & ~q1_hit & ~port_seen[q1_port] & port_rst_n[q1_port];
  assign resend_hold     = (|(resend_due & port_rst_n)) | q1_reset_update;

  // req_ready
  // It is worked out for each request that the pins can carry, and the pins pick
  // one at the end, because they arrive late in the cycle.
  logic ready_next;
  logic held;
  logic ready_base;
  logic fills_idle_ok;
  logic fills_need_ok;
  logic ready_idle;
  logic ready_lookup_a;
  logic ready_lookup_b;
  logic ready_update;

  assign held          = bubble_now | install_hold | resend_hold | resend_grant;
  assign ready_base    = started & ~held & ~(control_pending & ~control_done);
  assign fills_idle_ok = entry_ok[0] & credit_ok[0] & buffer_ok[0];
  assign fills_need_ok = entry_ok[1] & credit_ok[1] & buffer_ok[1];

  assign ready_idle     = ready_base & queue_a_ok[0] & queue_b_ok[0] & fills_idle_ok & wt_ok[0];
  assign ready_lookup_a = ready_base & queue_a_ok[1] & queue_b_ok[0] & fills_need_ok & wt_ok[0];
  assign ready_lookup_b = ready_base & queue_a_ok[0] & queue_b_ok[1] & fills_need_ok & wt_ok[0];
  assign ready_update   = ready_base & queue_a_ok[0] & queue_b_ok[0] & fills_need_ok & wt_ok[1];

  always_comb begin
    if (!accept)
      ready_next = ready_idle;
    else if (req_op[1])
      ready_next = 1'b0;
    else if (req_op[0])
      ready_next = ready_update;
    else
      ready_next = req_port ? ready_lookup_b : ready_lookup_a;
  end

  // The flop holds the complement, because the kit's scan flop has only an
  // inverted output. It clears one edge after the synchronized reset falls, so
  // the pin is gated with that reset to be 0 at the first edge at which the
  // reset acts, and acceptance follows the pin.
  logic req_ready_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_ready_n <= 1'b1;
    else
      req_ready_n <= ~ready_next;
  end

  assign req_ready = ~req_ready_n & rst_n;

  // Assertions wait until a reset from the pin has acted. The synchronizer's
  // start state alone can give two reset cycles, so the flag waits for three,
  // and as a two-state variable it starts at 0.
  bit [1:0] reset_low;
  bit       reset_seen;

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[0], !rst_n};
    if (!rst_n && (&reset_low))
      reset_seen <= 1'b1;
  end

  // counters never pass their sizes
  property counts_bounded;
    @(posedge clk) disable iff (!rst_n || !reset_seen)
      (queue_count[0] <= QUEUE_DEPTH) && (queue_count[1] <= QUEUE_DEPTH) && (entry_count <= MISS_ENTRIES)
      && (credit_count <= FILL_CREDITS) && (buffer_count <= POOL_SIZE) && (wt_count <= WT_DEPTH);
  endproperty

  assert property (counts_bounded);

  // no acceptance while a port that the core will see up owes a resend
  resend_stops_acceptance: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (|(resend_due & port_seen)) |-> !req_ready);

endmodule
