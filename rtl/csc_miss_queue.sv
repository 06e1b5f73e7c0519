// Miss queue of sixteen entries for missing lines and their updated slots
//
// A line's head entry is taken by its first miss and sends the fill, each
// further updated slot of the line takes an entry that points at the head, and
// same-slot updates fold into one parity. Q1 compares the request with every
// entry and with the requests in Q2 and Q3, and Q2 takes the line's state from
// the youngest older request to the same line, so a line that missed one or two
// cycles earlier is seen as missing before its entry is written. Q3 writes the
// entry and loads the fill request, which leaves FILL_LATENCY = 5 edges after
// acceptance. A request that Q1 finds joining a missing or installing line gives
// back its fill credit and buffer there, as a hit does, and a lookup that Q0
// finds joining a line whose fill is in flight takes none. The head entry names
// the line's buffer in the shared pool. A port reset retires the waiting fills
// of its lines by generation and marks those with an update to resend, and the
// install reads the parities of its line and frees the entries once its
// write-throughs are out.
module csc_miss_queue #(
  parameter int FILL_BUFFERS,
  localparam int BUFFER_BITS = $clog2(FILL_BUFFERS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic [1:0]        port_up,
  input  logic [43:11]      check_base,

  // Q0
  input  logic              q0_valid,
  input  logic              q0_update,
  input  logic [43:10]      q0_line,
  output logic              q0_joins,

  // Q1
  input  logic              q1_valid,
  input  logic              q1_update,
  input  logic [43:6]       q1_addr,
  input  logic              q1_hit,
  output logic              q1_joins,
  output logic              q1_took_nothing,

  // Q2
  input  logic              q2_valid,
  input  logic              q2_update,
  input  logic [43:6]       q2_addr,
  input  logic              q2_hit,

  // Q3
  input  logic              q3_valid,
  input  logic              q3_hit,
  input  logic [43:6]       q3_addr,
  input  logic [43:6]       q3_line_addr,
  input  logic [31:0]       q3_parity,
  output logic [31:0]       q3_stored,
  output logic [BUFFER_BITS-1:0] q3_buffer,

  // releases of reservations that Q2 finds unneeded, registered
  output logic              release_entry,
  output logic              release_credit,
  output logic              release_buffer,
  output logic              release_wt,
  output logic [4:0]        entries_freed,

  // fill requests
  output logic              fill_valid,
  output logic              fill_port,
  output logic [7:0]        fill_tag,
  output logic [43:0]       fill_addr,

  // resends after a port reset
  output logic [1:0]        resend_due,
  output logic              resend_request,
  output logic              resend_port,
  input  logic              resend_grant,

  // fill buffers
  input  logic [FILL_BUFFERS-1:0] buffer_free,
  output logic              buffer_alloc,
  output logic              buffer_alloc_port,
  output logic [BUFFER_BITS-1:0] buffer_alloc_index,
  output logic [3:0]        buffer_alloc_owner,

  // fill lines
  input  logic [1:0]        fill_line_valid,
  input  logic [1:0][7:0]   fill_line_tag,
  output logic [1:0]        fill_take,
  output logic [1:0][BUFFER_BITS-1:0] fill_take_buffer,
  output logic [1:0]        stale,

  // install
  input  logic              install_active,
  input  logic [3:0]        install_owner,
  input  logic              install_start,
  input  logic [3:0]        install_start_owner,
  output logic [33:0]       install_line,
  output logic              install_bound,
  output logic              install_dirty,
  output logic [2:0]        install_dirty_word,
  input  logic [2:0]        install_word_index,
  output logic [63:0]       install_parity,
  output logic [3:0]        install_updated,
  input  logic              install_retire,
  output logic              install_next_valid,
  output logic [3:0]        install_next_slot,
  input  logic              install_next_take,
  input  logic              install_free,

  output logic              empty
);

  localparam logic [1:0] WAIT    = 2'd0;
  localparam logic [1:0] FULL    = 2'd1;
  localparam logic [1:0] INSTALL = 2'd2;
  localparam logic [1:0] RESEND  = 2'd3;

  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [15:0] result;
    result = 16'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index])
        result = 16'd1 << index;
    end
    return result;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] onehot);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (onehot[index])
        result = result | 4'(index);
    end
    return result;
  endfunction

  function automatic logic [43:6] line_address(input logic [43:11] base, input logic [33:0] line);
    logic [43:6] result;
    result[43:11] = base + 33'(line[33:5]);
    result[10]    = line[0];
    result[9:6]   = line[4:1];
    return result;
  endfunction

  // entries
  logic [15:0]       busy;
  logic [15:0]       live;
  logic [15:0]       primary;
  logic [15:0]       updated;
  logic [15:0][BUFFER_BITS-1:0] buffer;
  logic [15:0][1:0]  state;
  logic [15:0][2:0]  generation;
  logic [15:0][3:0]  owner;
  logic [15:0][33:0] line;
  logic [15:0][3:0]  slot;
  logic [15:0][31:0] parity;

  // Q0 compare
  //
  // A lookup whose line already waits for its fill will join it, so it takes
  // nothing but its check-queue entry. The entry stays live up to this lookup's
  // Q2 compare. The lookup was not dropped, so its port is up in this cycle and
  // no reset retires the entry now, and from Q1 on the lookup's compare guards
  // the entry, so a later reset of the port can at most mark it to resend. The
  // fill has not been taken yet, and an install takes the tag bubble and the
  // eight word copies after that, so the line is neither valid nor freed by
  // Q2. Updates are left out because one may need an entry for a new slot.
  logic [15:0] q0_line_waits;

  always_comb begin
    for (int index = 0; index < 16; index++)
      q0_line_waits[index] = live[index] & primary[index] & (state[index] == WAIT) & (line[index] == q0_line);
  end

  assign q0_joins = q0_valid & ~q0_update & (|q0_line_waits);

  logic q2_took_nothing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_took_nothing <= 1'b0;
      q2_took_nothing <= 1'b0;
    end else begin
      q1_took_nothing <= q0_joins;
      q2_took_nothing <= q1_took_nothing;
    end
  end

  // Q1 compares
  logic [33:0] q1_line;
  logic [3:0]  q1_slot;
  logic [15:0] q1_line_match;
  logic [15:0] q1_slot_match;

  assign q1_line = q1_addr[43:10];
  assign q1_slot = q1_addr[9:6];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      q1_line_match[index] = live[index] & (line[index] == q1_line);
      q1_slot_match[index] = q1_line_match[index] & updated[index] & (slot[index] == q1_slot);
    end
  end

  logic        q1_same_2;
  logic        q1_same_3;

  assign q1_same_2 = q1_valid & q2_valid & (q2_addr[43:10] == q1_line);
  assign q1_same_3 = q1_valid & q3_valid & (q3_addr[43:10] == q1_line);

  // A request that finds its line missing or installing will join it in Q2 and
  // send no fill, so it gives back its fill credit and buffer late in Q1 like a
  // hit, and a lookup its entry too. An older request of the line that did not
  // hit has left it missing, unless it was a lookup of a port in reset, and then
  // this request's port is in reset as well and it sends nothing either.
  assign q1_joins = q1_valid & ((|q1_line_match) | (q1_same_2 & ~q2_hit) | (q1_same_3 & ~q3_hit));

  logic [15:0] line_match;
  logic [15:0] slot_match;
  logic        same_line_1;
  logic        same_slot_1;
  logic        same_line_2;
  logic        same_slot_2;
  logic        early_fill;
  logic        early_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_match  <= 16'd0;
      slot_match  <= 16'd0;
      same_line_1 <= 1'b0;
      same_slot_1 <= 1'b0;
      same_line_2 <= 1'b0;
      same_slot_2 <= 1'b0;
      early_fill  <= 1'b0;
      early_entry <= 1'b0;
    end else begin
      line_match  <= q1_valid ? q1_line_match : 16'd0;
      slot_match  <= q1_valid ? q1_slot_match : 16'd0;
      same_line_1 <= q1_same_2;
      same_slot_1 <= q2_addr[9:6] == q1_slot;
      same_line_2 <= q1_same_3;
      same_slot_2 <= q3_addr[9:6] == q1_slot;
      early_fill  <= q1_hit | q1_joins | q1_took_nothing;
      early_entry <= q1_hit | (q1_joins & ~q1_update) | q1_took_nothing;
    end
  end

  // line state after the Q3 and Q4 requests
  logic        after3_pending;
  logic [15:0] after3_primary;
  logic        after3_bare;
  logic [15:0] after3_slot;
  logic        after4_pending;
  logic [15:0] after4_primary;
  logic        after4_bare;
  logic [15:0] after4_slot;

  // line state as the youngest older request left it
  logic        line_pending;
  logic [15:0] line_primary;
  logic        line_bare;
  logic [15:0] line_slot;
  logic        from_3;
  logic        from_4;

  assign from_3 = same_line_1 & after3_pending;
  assign from_4 = same_line_2 & after4_pending;

  always_comb begin
    if (from_3) begin
      line_pending = 1'b1;
      line_primary = after3_primary;
      line_bare    = after3_bare;
    end else if (from_4) begin
      line_pending = 1'b1;
      line_primary = after4_primary;
      line_bare    = after4_bare;
    end else begin
      line_pending = |(line_match & live);
      line_primary = line_match & live & primary;
      line_bare    = |(line_primary & ~updated);
    end
  end

  always_comb begin
    if (from_3 && same_slot_1)
      line_slot = after3_slot;
    else if (from_4 && same_slot_2)
      line_slot = after4_slot;
    else
      line_slot = slot_match & live;
  end

  // Q2 decision
  logic        q2_port;
  logic        q2_in_reset;
  logic        q2_pending;
  logic        q2_missing;
  logic        q2_fold;
  logic        q2_convert;
  logic        q2_alloc;
  logic        q2_alloc_head;
  logic        q2_send;
  logic [15:0] q2_target;
  logic [15:0] q2_primary;
  logic [15:0] pick;

  assign q2_port       = q2_addr[10];
  assign q2_in_reset   = ~port_up[q2_port];
  assign q2_pending    = q2_valid & ~q2_hit & line_pending;
  assign q2_missing    = q2_valid & ~q2_hit & ~line_pending;
  assign q2_fold       = q2_pending & q2_update & (|line_slot);
  assign q2_convert    = q2_pending & q2_update & ~(|line_slot) & line_bare;
  assign q2_alloc_head = q2_missing & (q2_update | ~q2_in_reset);
  assign q2_alloc      = q2_alloc_head | (q2_pending & q2_update & ~(|line_slot) & ~line_bare);
  assign q2_send       = q2_missing & ~q2_in_reset;
  assign q2_primary    = q2_alloc_head ? pick : line_primary;

  always_comb begin
    if (q2_alloc)
      q2_target = pick;
    else if (q2_convert)
      q2_target = line_primary;
    else
      q2_target = line_slot;
  end

  // next free entry, with the Q3 allocation and the Q2 one taken out
  logic        q3_alloc;
  logic [15:0] q3_target;
  logic [15:0] free_now;
  logic [15:0] pick_first;
  logic [15:0] pick_second;

  assign free_now    = ~busy & ~(q3_alloc ? q3_target : 16'd0);
  assign pick_first  = lowest(free_now);
  assign pick_second = lowest(free_now & ~pick);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick <= 16'd1;
    else
      pick <= q2_alloc ? pick_second : pick_first;
  end

  // line state after this request, for the two behind it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after3_pending <= 1'b0;
      after4_pending <= 1'b0;
    end else begin
      after3_pending <= q2_pending | q2_alloc_head;
      after4_pending <= after3_pending;
    end
  end

  always_ff @(posedge clk) begin
    after3_primary <= q2_primary;
    after3_bare    <= q2_alloc_head ? ~q2_update : (line_bare & ~q2_update);
    after3_slot    <= q2_update ? q2_target : line_slot;
    after4_primary <= after3_primary;
    after4_bare    <= after3_bare;
    after4_slot    <= after3_slot;
  end

  // releases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_entry  <= 1'b0;
      release_credit <= 1'b0;
      release_buffer <= 1'b0;
      release_wt     <= 1'b0;
    end else begin
      release_entry  <= q2_valid & ~early_entry & ~q2_alloc;
      release_credit <= q2_valid & ~early_fill & ~q2_send;
      release_buffer <= q2_valid & ~early_fill & ~q2_send;
      release_wt     <= q2_fold;
    end
  end

  // Q3 registers of the decision
  logic        q3_alloc_head;
  logic        q3_convert;
  logic        q3_fold;
  logic        q3_send;
  logic        q3_update;
  logic [15:0] q3_primary;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q3_alloc      <= 1'b0;
      q3_alloc_head <= 1'b0;
      q3_convert    <= 1'b0;
      q3_fold       <= 1'b0;
      q3_send       <= 1'b0;
    end else begin
      q3_alloc      <= q2_alloc;
      q3_alloc_head <= q2_alloc_head;
      q3_convert    <= q2_convert;
      q3_fold       <= q2_fold;
      q3_send       <= q2_send;
    end
  end

  always_ff @(posedge clk) begin
    q3_update  <= q2_update;
    q3_target  <= q2_target;
    q3_primary <= q2_primary;
  end

  // folded parity of the slot and the line's fill buffer
  logic [31:0] target_parity;
  logic [31:0] new_parity;
  logic [3:0]  target_index;
  logic        q3_port;
  logic [BUFFER_BITS-1:0] buffer_pick;
  logic [BUFFER_BITS-1:0] primary_buffer;

  always_comb begin
    target_parity = 32'd0;
    for (int index = 0; index < 16; index++) begin
      if (q3_target[index])
        target_parity = target_parity | parity[index];
    end
  end

  // lowest free buffer of the pool, for a fill or a resend
  always_comb begin
    buffer_pick = '0;
    for (int index = FILL_BUFFERS - 1; index >= 0; index--) begin
      if (buffer_free[index])
        buffer_pick = BUFFER_BITS'(index);
    end
  end

  always_comb begin
    primary_buffer = '0;
    for (int index = 0; index < 16; index++) begin
      if (q3_primary[index])
        primary_buffer = primary_buffer | buffer[index];
    end
  end

  assign target_index = index_of(q3_target);
  assign q3_port      = q3_addr[10];
  assign q3_stored    = q3_alloc ? 32'd0 : target_parity;
  assign q3_buffer    = q3_alloc_head ? buffer_pick : primary_buffer;
  assign new_parity   = (q3_alloc | q3_convert ? 32'd0 : target_parity) ^ q3_parity;

  // port resets retire waiting lines, and those with an update resend
  logic [15:0] retire;
  logic [15:0] guarded;
  logic [15:0] update_guarded;
  logic [15:0] marked;

  // A Q2 request that found its line through the miss in Q4 had no compare hit,
  // because that entry was written after its Q1, so the head is kept as well.
  // The entries that Q1 matches are kept too, because that request has already
  // given back its fill credit and buffer.
  assign guarded = (q1_valid ? q1_line_match : 16'd0) | line_match | (from_4 ? after4_primary : 16'd0)
                   | (q3_valid ? (q3_target | q3_primary) : 16'd0);

  assign update_guarded = ((q1_valid & q1_update) ? q1_line_match : 16'd0)
                          | (q2_update ? (line_match | (from_4 ? after4_primary : 16'd0)) : 16'd0)
                          | ((q3_valid & q3_update) ? (q3_target | q3_primary) : 16'd0);

  // Only freeing has to wait for the requests in flight, since one of them may
  // still fold into the entry. An entry that holds an update, or that an update
  // in flight has found, is marked to resend at once, so a stream of updates
  // to the line cannot hold off its retirement until the port is up again.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      marked[index] = updated[index] | update_guarded[index];
      retire[index] = busy[index] & primary[index] & ~port_up[line[index][0]]
                      & ((state[index] == WAIT) | (state[index] == FULL)) & (marked[index] | ~guarded[index]);
    end
  end

  // fill lines
  logic [1:0] take_ok;

  for (genvar port = 0; port < 2; port++) begin : g_fill
    logic [3:0] index;

    assign index = fill_line_tag[port][3:0];
    assign take_ok[port] = busy[index] & primary[index] & (state[index] == WAIT)
                           & (generation[index] == fill_line_tag[port][6:4]) & (line[index][0] == 1'(port))
                           & port_up[port];
    assign fill_take[port]        = fill_line_valid[port] & take_ok[port];
    assign fill_take_buffer[port] = buffer[index];
    assign stale[port]            = fill_line_valid[port] & ~take_ok[port];
  end

  // Resends read their line through the install's port while no install runs.
  logic [1:0]  resend_stage;
  logic [3:0]  resend_index;
  logic [33:0] resend_line;
  logic [43:6] resend_addr_n;
  logic [15:0] resend_waiting;
  logic [15:0] resend_ready;
  logic [3:0]  line_index;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      resend_waiting[index] = busy[index] & primary[index] & (state[index] == RESEND);
      resend_ready[index]   = resend_waiting[index] & port_up[line[index][0]];
    end
  end

  // Resends that each port owes, counting the heads marked in this cycle and
  // the updates in Q2 and Q3 that make a head to resend, so that acceptance
  // can stop before the entry is written.
  always_comb begin
    resend_due = 2'b00;
    for (int index = 0; index < 16; index++) begin
      if (resend_waiting[index] || (retire[index] && marked[index]))
        resend_due[line[index][0]] = 1'b1;
    end
    if (q2_missing && q2_update && q2_in_reset)
      resend_due[q2_port] = 1'b1;
    if (q3_valid && q3_alloc_head && !q3_send)
      resend_due[q3_port] = 1'b1;
  end

  assign line_index     = install_active ? install_owner : resend_index;
  assign install_line   = line[line_index];
  assign resend_port    = resend_line[0];
  // The head picked in stage 0 waits to resend until its grant, so stage 3 needs
  // only its port's state, and the grant stays off the entry table's compares.
  assign resend_request = (resend_stage == 2'd3) & port_up[resend_port] & ~q3_send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resend_stage <= 2'd0;
    end else begin
      case (resend_stage)
        2'd0: if (|resend_ready) resend_stage <= 2'd1;
        2'd1: if (!install_active) resend_stage <= 2'd2;
        2'd2: resend_stage <= 2'd3;
        default: if (resend_grant || !resend_waiting[resend_index]) resend_stage <= 2'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (resend_stage == 2'd0)
      resend_index <= index_of(lowest(resend_ready));
    if (resend_stage == 2'd1)
      resend_line <= install_line;
    if (resend_stage == 2'd2)
      resend_addr_n <= ~line_address(check_base, resend_line);
  end

  // fill request register
  logic fill_valid_flop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_valid_flop <= 1'b0;
    else
      fill_valid_flop <= (q3_valid & q3_send) | resend_grant;
  end

  // The flop clears one edge after the synchronized reset falls, so the pin is
  // gated with that reset to be 0 at the first edge at which the reset acts.
  assign fill_valid = fill_valid_flop & rst_n;

  // The fill tag and the resend address are held as complements, because the
  // kit's scan flop has only an inverted output.
  logic [6:0]  fill_entry_n;
  logic [43:6] fill_line_addr;

  always_ff @(posedge clk) begin
    if (q3_valid & q3_send) begin
      fill_port      <= q3_port;
      fill_entry_n   <= ~{generation[target_index], target_index};
      fill_line_addr <= q3_line_addr;
    end else if (resend_grant) begin
      fill_port      <= resend_port;
      fill_entry_n   <= ~{generation[resend_index], resend_index};
      fill_line_addr <= ~resend_addr_n;
    end
  end

  assign fill_tag  = {1'b1, ~fill_entry_n};
  assign fill_addr = {fill_line_addr, 6'd0};

  assign buffer_alloc       = (q3_valid & q3_send) | resend_grant;
  assign buffer_alloc_port  = resend_grant ? resend_port : q3_port;
  assign buffer_alloc_index = buffer_pick;
  assign buffer_alloc_owner = resend_grant ? resend_index : target_index;

  // install
  logic [15:0] of_install;
  logic [15:0] retiring;

  always_comb begin
    for (int index = 0; index < 16; index++)
      of_install[index] = install_active & busy[index] & (owner[index] == install_owner);
  end


  // Requests of the installing line are marked in Q1, where its head entry
  // already exists, so that Q2 and Q3 need no compare.
  logic q2_bound;
  logic q3_bound;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_bound <= 1'b0;
      q3_bound <= 1'b0;
    end else begin
      q2_bound <= q1_valid & q1_line_match[install_owner];
      q3_bound <= q2_valid & q2_bound;
    end
  end

  // requests in Q2 or Q3 that are still bound for the installing line
  assign install_bound = install_active & ((q2_valid & q2_bound) | (q3_valid & q3_bound));

  // updates of the installing line mark their bank word for a rewrite
  assign install_dirty      = install_active & q3_valid & q3_bound & q3_update;
  assign install_dirty_word = q3_addr[9:7];

  always_comb begin
    install_parity = 64'd0;
    for (int index = 0; index < 16; index++) begin
      if (of_install[index] && updated[index] && slot[index] == {install_word_index, 1'b0})
        install_parity[31:0] = install_parity[31:0] | parity[index];
      if (of_install[index] && updated[index] && slot[index] == {install_word_index, 1'b1})
        install_parity[63:32] = install_parity[63:32] | parity[index];
    end
  end

  always_comb begin
    install_updated = 4'd0;
    for (int index = 0; index < 16; index++)
      install_updated = install_updated + 4'(of_install[index] & updated[index]);
  end

  logic [15:0] next_onehot;

  assign retiring           = of_install & ~live & updated;
  assign next_onehot        = lowest(retiring);
  assign install_next_valid = |retiring;
  assign install_next_slot  = slot[index_of(next_onehot)];

  // entry state
  logic [15:0] freed;

  // The line's entries stay allocated until its last write-through is out,
  // so that none of them can be taken by another line meanwhile.
  always_comb begin
    for (int index = 0; index < 16; index++)
      freed[index] = (retire[index] & ~marked[index]) | (install_free & of_install[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 16'd0;
      live       <= 16'd0;
      primary    <= 16'd0;
      updated    <= 16'd0;
      state      <= '0;
      generation <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        // Q3 allocation, conversion of a bare head
        if (q3_valid && q3_target[index] && q3_alloc) begin
          busy[index]    <= 1'b1;
          live[index]    <= 1'b1;
          primary[index] <= q3_alloc_head;
          updated[index] <= q3_update;
          state[index]   <= q3_send ? WAIT : RESEND;
        end
        if (q3_valid && q3_target[index] && q3_convert)
          updated[index] <= 1'b1;

        // port reset
        if (retire[index]) begin
          generation[index] <= generation[index] + 3'd1;
          state[index]      <= RESEND;
        end

        // fill arrival
        for (int port = 0; port < 2; port++) begin
          if (fill_take[port] && fill_line_tag[port][3:0] == 4'(index))
            state[index] <= FULL;
        end

        // resend sent
        if (resend_grant && resend_index == 4'(index))
          state[index] <= WAIT;

        // install
        if (install_start && install_start_owner == 4'(index))
          state[index] <= INSTALL;
        if (install_retire && of_install[index])
          live[index] <= 1'b0;
        if (install_next_take && next_onehot[index])
          updated[index] <= 1'b0;

        if (freed[index]) begin
          busy[index] <= 1'b0;
          live[index] <= 1'b0;
        end
      end
    end
  end

  // A fold or conversion rewrites the line, slot and owner that the entry
  // already holds, so one gate per entry loads them all.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic        load;
    logic        entry_clk;
    logic [3:0]  entry_owner;
    logic [33:0] entry_line;
    logic [3:0]  entry_slot;
    logic [31:0] entry_parity;

    assign load = q3_valid & q3_target[index] & (q3_alloc | q3_convert | q3_fold);

    csc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_owner  <= q3_alloc_head ? 4'(index) : index_of(q3_primary);
      entry_line   <= q3_addr[43:10];
      entry_slot   <= q3_addr[9:6];
      entry_parity <= new_parity;
    end

    assign owner[index]  = entry_owner;
    assign line[index]   = entry_line;
    assign slot[index]   = entry_slot;
    assign parity[index] = entry_parity;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (q3_valid && q3_target[index] && q3_alloc_head)
        buffer[index] <= buffer_pick;
      if (resend_grant && resend_index == 4'(index))
        buffer[index] <= buffer_pick;
    end
  end

  // entries freed, for the reservations, counted one cycle later
  logic [15:0] freed_before;
  logic [4:0]  freed_count;

  always_comb begin
    freed_count = 5'd0;
    for (int index = 0; index < 16; index++)
      freed_count = freed_count + 5'(freed_before[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_before  <= 16'd0;
      entries_freed <= 5'd0;
    end else begin
      freed_before  <= freed;
      entries_freed <= freed_count;
    end
  end

  assign empty = ~|busy;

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

  // checks on the tables
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (q3_valid && q3_alloc) |-> ((q3_target & busy) == 16'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (q3_valid && q3_alloc) |-> $onehot(q3_target));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (q3_valid && q3_send) |-> (buffer_free != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) resend_grant |-> (buffer_free != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(line_slot));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (install_updated <= 4'd8));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(q3_valid && q3_send && resend_grant));

  // the head picked to resend keeps waiting, of its line's port, until its grant
  resend_head_waits: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (resend_stage != 2'd0) |-> resend_waiting[resend_index]);
  resend_port_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (resend_stage == 2'd3) |-> (resend_port == line[resend_index][0]));

  // a request that gave back its reservations in Q1 never uses them in Q2
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (q2_valid && q2_send) |-> !early_fill);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (q2_valid && q2_alloc) |-> !early_entry);

  // a lookup that took nothing in Q0 joins its line
  took_nothing_joins: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    q1_took_nothing |-> q1_joins && !q1_update);
  took_nothing_never_allocates: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    q2_took_nothing |-> !q2_alloc && !q2_send);

  // A waiting head of a port in reset is retired in the first cycle in which no
  // lookup of the port is in Q1 to Q3, and a lookup that the core serves never
  // finds a head of its port waiting to resend.
  for (genvar index = 0; index < 16; index++) begin : g_reset_checks
    reset_retires_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (busy[index] && primary[index] && (state[index] == WAIT || state[index] == FULL) && !port_up[line[index][0]]
       && !(q1_valid && !q1_update && q1_addr[10] == line[index][0])
       && !(q2_valid && !q2_update && q2_addr[10] == line[index][0])
       && !(q3_valid && !q3_update && q3_addr[10] == line[index][0]))
      |=> (generation[index] == $past(generation[index]) + 3'd1) && (!busy[index] || state[index] == RESEND));

    no_lookup_behind_resend: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (q1_valid && !q1_update && resend_waiting[index]) |-> (q1_addr[10] != line[index][0]));
  end

endmodule
