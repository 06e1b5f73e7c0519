// Write-through queue of eight entries and its credits
//
// Q5 pushes the write-through of an update that hits. An install that becomes
// valid reserves one entry per updated slot behind that push in the same cycle and
// fills them over the next cycles, so that every later write-through of its line
// leaves after them. The head leaves only when it is filled and a credit is held.
module csc_wt_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Q5 push
  input  logic        push,
  input  logic [43:2] push_addr,
  input  logic [31:0] push_data,
  input  logic [5:0]  push_set,
  input  logic [1:0]  push_way,

  // install block
  input  logic [3:0]  reserve_count,
  input  logic        fill,
  input  logic [43:2] fill_addr,
  input  logic [31:0] fill_data,
  input  logic [5:0]  fill_set,
  input  logic [1:0]  fill_way,

  // ways of the install set that still have a write-through here
  input  logic [5:0]  query_set,
  output logic [3:0]  query_ways,

  // scheduler
  output logic        wt_valid,
  output logic [43:0] wt_addr,
  output logic [31:0] wt_data,
  input  logic        wt_credit,

  output logic        sent,
  output logic        empty
);

  localparam logic [3:0] WT_CREDITS = 4'd8;

  logic [2:0] write_pointer;
  logic [2:0] fill_pointer;
  logic [2:0] read_pointer;
  logic [7:0] occupied;
  logic [7:0] filled;
  logic [3:0] credits;

  logic [7:0][43:2] entry_addr;
  logic [7:0][31:0] entry_data;
  logic [7:0][5:0]  entry_set;
  logic [7:0][1:0]  entry_way;

  // The block is reserved one cycle after the install asks, which is still
  // ahead of any write-through of its line from Q5, and starts behind this
  // cycle's push.
  logic [3:0] block_size;
  logic [2:0] block_start;

  always_ff @(posedge clk) begin
    if (!rst_n)
      block_size <= 4'd0;
    else
      block_size <= reserve_count;
  end

  assign block_start = write_pointer + 3'(push);

  // head
  logic send;

  assign send = occupied[read_pointer] & filled[read_pointer] & (credits != 4'd0);
  assign sent = send;

  // entry state
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic       push_here;
    logic       fill_here;
    logic       reserve_here;
    logic [2:0] offset;
    logic [2:0] offset_behind;
    logic       entry_clk;

    // both places of the block are compared early, and the push picks one
    assign push_here     = push & (write_pointer == 3'(index));
    assign fill_here     = fill & (fill_pointer == 3'(index));
    assign offset        = 3'(index) - write_pointer;
    assign offset_behind = offset - 3'd1;
    assign reserve_here  = push ? ({1'b0, offset_behind} < block_size) : ({1'b0, offset} < block_size);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupied[index] <= 1'b0;
        filled[index]   <= 1'b0;
      end else begin
        if (send && read_pointer == 3'(index))
          occupied[index] <= 1'b0;
        if (push_here | reserve_here)
          occupied[index] <= 1'b1;
        if (push_here | fill_here)
          filled[index] <= 1'b1;
        else if (reserve_here)
          filled[index] <= 1'b0;
      end
    end

    logic [43:2] addr;
    logic [31:0] data;
    logic [5:0]  set;
    logic [1:0]  way;

    csc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here | fill_here),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        addr <= push_addr;
        data <= push_data;
        set  <= push_set;
        way  <= push_way;
      end else begin
        addr <= fill_addr;
        data <= fill_data;
        set  <= fill_set;
        way  <= fill_way;
      end
    end

    assign entry_addr[index] = addr;
    assign entry_data[index] = data;
    assign entry_set[index]  = set;
    assign entry_way[index]  = way;
  end

  // pointers and credits
  logic [3:0] credits_up;
  logic [3:0] credits_down;

  assign credits_up   = credits + 4'd1;
  assign credits_down = credits - 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      fill_pointer  <= 3'd0;
      read_pointer  <= 3'd0;
      credits       <= WT_CREDITS;
    end else begin
      write_pointer <= block_start + block_size[2:0];
      if (block_size != 4'd0)
        fill_pointer <= block_start;
      else if (fill)
        fill_pointer <= fill_pointer + 3'd1;
      if (send)
        read_pointer <= read_pointer + 3'd1;
      // The returned credit picks between counts made ahead, because it comes
      // from the pin late in the cycle.
      if (wt_credit && !send)
        credits <= credits_up;
      else if (send && !wt_credit)
        credits <= credits_down;
    end
  end

  assign empty = ~|occupied;

  // output register
  logic out_clk;

  logic wt_valid_flop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wt_valid_flop <= 1'b0;
    else
      wt_valid_flop <= send;
  end

  // The flop clears one edge after the synchronized reset falls, so the pin is
  // gated with that reset to be 0 at the first edge at which the reset acts.
  assign wt_valid = wt_valid_flop & rst_n;

  csc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  // The output words are held as complements, because the kit's scan flop has
  // only an inverted output, so the pins are driven with no inverter.
  logic [43:2] wt_word_addr_n;
  logic [31:0] wt_data_n;

  always_ff @(posedge out_clk) begin
    wt_word_addr_n <= ~entry_addr[read_pointer];
    wt_data_n      <= ~entry_data[read_pointer];
  end

  assign wt_addr = {~wt_word_addr_n, 2'b00};
  assign wt_data = ~wt_data_n;

  // victim exclusion
  always_comb begin
    query_ways = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (occupied[index] && filled[index] && entry_set[index] == query_set)
        query_ways[entry_way[index]] = 1'b1;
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

  // A block is reserved only when every earlier one is filled, and the
  // reservations made at acceptance keep the queue from overflowing.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (block_size != 4'd0) |-> (&(filled | ~occupied)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) block_size <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> !occupied[write_pointer]);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    fill |-> (occupied[fill_pointer] && !filled[fill_pointer]));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= WT_CREDITS);

endmodule
