// Tag macros, valid bits, pseudo-LRU and victim choice of the four ways
//
// Q0 reads the four tag macros at the request's set, Q1 compares the four tags
// and registers the matches with the set's valid bits as they will be after the
// edge, and Q2 gives the hit way. A tag is written only in a cycle in which Q0
// does not read, and the install sets its valid bit later. The victim is chosen
// for the install set from the valid and pseudo-LRU bits, leaving out every way
// that a request in Q1 to Q3 has hit or whose line has a write-through in Q4, Q5
// or the queue.
module csc_tag_array (
  input  logic        clk,
  input  logic        rst_n,

  // Q0 read
  input  logic        q0_read,
  input  logic [5:0]  q0_set,

  // Q1 compare
  input  logic        q1_valid,
  input  logic [5:0]  q1_set,
  input  logic [27:0] q1_tag,
  output logic        q1_hit,

  // Q2 result
  input  logic        q2_valid,
  input  logic [5:0]  q2_set,
  output logic        q2_hit,
  output logic [1:0]  q2_way,

  // later stages, for the victim exclusion
  input  logic        q3_write,
  input  logic [5:0]  q3_set,
  input  logic [1:0]  q3_way,
  input  logic        q4_write,
  input  logic [5:0]  q4_set,
  input  logic [1:0]  q4_way,
  input  logic        q5_write,
  input  logic [5:0]  q5_set,
  input  logic [1:0]  q5_way,
  input  logic [3:0]  wt_ways,

  // install
  input  logic [5:0]  install_set,
  input  logic [27:0] install_tag,
  input  logic        victim_request,
  output logic        victim_valid,
  output logic [1:0]  victim_way,
  input  logic        tag_write_request,
  input  logic [1:0]  tag_write_way,
  output logic        tag_written,
  input  logic        install_valid,
  input  logic [1:0]  install_way,
  input  logic        invalidate
);

  logic [63:0][3:0] valid_bits;
  logic [63:0][2:0] lru_bits;

  // The pseudo-LRU bits and the install set's copy are held as complements,
  // because the kit's scan flop has only an inverted output.
  logic [63:0][2:0] lru_bits_n;

  assign lru_bits = ~lru_bits_n;

  // tag macros
  logic              tag_write;
  logic [3:0][27:0]  stored_tag;

  assign tag_write   = tag_write_request & ~q0_read;
  assign tag_written = tag_write;

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic way_write;

    assign way_write = tag_write & (tag_write_way == 2'(way));

    csc_tag_ram u_ram (
      .clk          (clk),
      .enable       (q0_read | way_write),
      .write_enable (way_write),
      .addr         (tag_write ? install_set : q0_set),
      .write_data   (install_tag),
      .read_data    (stored_tag[way])
    );
  end

  // Q1 compare
  logic [3:0] q1_match;
  logic [3:0] q1_valid_now;

  always_comb begin
    for (int way = 0; way < 4; way++)
      q1_match[way] = q1_valid & (stored_tag[way] == q1_tag);
  end

  assign q1_valid_now = valid_bits[q1_set];

  // The victim never takes a way that Q1 hits, so this hit stands in Q2.
  assign q1_hit = |(q1_match & q1_valid_now);

  // victim choice
  logic [3:0] set_valid;
  logic [2:0] set_lru;
  logic [3:0] set_valid_n;
  logic [2:0] set_lru_n;
  logic [3:0] excluded;
  logic [3:0] excluded_before;
  logic [3:0] q2_hits;
  logic [3:0] eligible;
  logic [1:0] lru_way;
  logic       victim_take;

  // The install set's valid and pseudo-LRU bits are read a cycle ahead. Only
  // the install itself changes that set's valid bits meanwhile, and a touch by
  // the request that has just left Q2 is on a way that is excluded anyway.
  always_ff @(posedge clk) begin
    set_valid_n <= ~valid_bits[install_set];
    set_lru_n   <= ~lru_bits[install_set];
  end

  assign set_valid = ~set_valid_n;
  assign set_lru   = ~set_lru_n;

  assign lru_way = set_lru[0] ? {1'b1, set_lru[2]} : {1'b0, set_lru[1]};

  always_comb begin
    excluded = excluded_before;
    if (q2_set == install_set)
      excluded = excluded | q2_hits;
    if (q1_set == install_set)
      excluded = excluded | (q1_match & q1_valid_now);
  end

  assign eligible = ~excluded;

  always_comb begin
    victim_valid = 1'b0;
    victim_way   = 2'd0;
    if (!(&set_valid)) begin
      victim_valid = 1'b1;
      for (int way = 3; way >= 0; way--) begin
        if (!set_valid[way])
          victim_way = 2'(way);
      end
    end else if (eligible[lru_way]) begin
      victim_valid = 1'b1;
      victim_way   = lru_way;
    end else begin
      for (int way = 3; way >= 0; way--) begin
        if (eligible[way]) begin
          victim_valid = 1'b1;
          victim_way   = 2'(way);
        end
      end
    end
  end

  assign victim_take = victim_request & victim_valid;

  // exclusions of the next cycle, as Q2 hits move to Q3, Q3 writes to Q4, Q4
  // writes to Q5 and Q5 writes into the write-through queue
  logic [3:0] excluded_next;

  always_comb begin
    excluded_next = wt_ways;
    if (q2_set == install_set)
      excluded_next = excluded_next | q2_hits;
    if (q3_write && q3_set == install_set)
      excluded_next[q3_way] = 1'b1;
    if (q4_write && q4_set == install_set)
      excluded_next[q4_way] = 1'b1;
    if (q5_write && q5_set == install_set)
      excluded_next[q5_way] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      excluded_before <= 4'd0;
    else
      excluded_before <= excluded_next;
  end

  // matches and the valid bits after this edge
  logic [3:0] q2_match;
  logic [3:0] q2_valid_bits;
  logic [3:0] q1_valid_next;

  always_comb begin
    q1_valid_next = q1_valid_now;
    if (victim_take && install_set == q1_set)
      q1_valid_next[victim_way] = 1'b0;
    if (install_valid && install_set == q1_set)
      q1_valid_next[install_way] = 1'b1;
    if (invalidate)
      q1_valid_next = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q2_match      <= 4'd0;
      q2_valid_bits <= 4'd0;
    end else begin
      q2_match      <= q1_match;
      q2_valid_bits <= q1_valid_next;
    end
  end

  assign q2_hits = q2_match & q2_valid_bits & {4{q2_valid}};
  assign q2_hit  = |q2_hits;
  assign q2_way  = {q2_hits[3] | q2_hits[2], q2_hits[3] | q2_hits[1]};

  // pseudo-LRU touch, the bits on the way's path point away from it
  function automatic logic [2:0] touched(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] result;
    result = bits;
    result[0] = ~way[1];
    if (way[1])
      result[2] = ~way[0];
    else
      result[1] = ~way[0];
    return result;
  endfunction

  // valid and pseudo-LRU state
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      valid_bits <= '0;
      lru_bits_n <= '1;
    end else begin
      if (victim_take)
        valid_bits[install_set][victim_way] <= 1'b0;
      if (install_valid) begin
        valid_bits[install_set][install_way] <= 1'b1;
        lru_bits_n[install_set] <= ~touched(lru_bits[install_set], install_way);
      end
      if (q2_hit)
        lru_bits_n[q2_set] <= ~touched(lru_bits[q2_set], q2_way);
    end
  end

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

  // a line holds one way
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(q2_hits));

  // the Q1 hit is never taken away before Q2
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) q1_hit |=> q2_hit);

  // an install chooses its victim before it sets the valid bit
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(victim_take && install_valid));

endmodule
