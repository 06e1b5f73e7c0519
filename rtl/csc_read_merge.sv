// The merge joins each port's two beats in a first-beat register and a
// completed-line register, so a completed line can wait one cycle while the
// port's next first beat arrives. Fill lines (tag bit 7 set) go to the fill unit
// over one shared line, one port a cycle, so a fill line that meets the other
// port's waits a cycle. Data lines are matched against the head of their port's
// check queue, and a round-robin arbiter moves one line per cycle into the
// decoder register, which the status reply takes only when no line waits. The
// granted port's pending lookup reads its word from the pool in the grant cycle.
module csc_read_merge #(
  parameter int FILL_BUFFERS,
  localparam int BUFFER_BITS = $clog2(FILL_BUFFERS)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // beats from the read ports
  input  logic [1:0]        port_rst_n,
  input  logic [1:0]        beat_valid,
  input  logic [1:0][7:0]   beat_tag,
  input  logic [1:0][255:0] beat_data,

  // check-queue heads
  input  logic [1:0]        cq_valid,
  input  logic [1:0][7:0]   cq_tag,
  input  logic [1:0]        cq_pending,
  input  logic [1:0][BUFFER_BITS-1:0] cq_buffer,
  input  logic [1:0][3:0]   cq_slot,
  input  logic [1:0][31:0]  cq_word,
  output logic [1:0]        cq_pop,

  // fill-buffer word for the granted pending lookup
  output logic [BUFFER_BITS-1:0] fb_read_buffer,
  output logic [3:0]        fb_read_slot,
  input  logic [31:0]       fb_read_word,
  output logic [1:0]        fb_release,
  output logic [1:0][BUFFER_BITS-1:0] fb_release_buffer,

  // fill lines to the fill unit, one port a cycle
  output logic [1:0]        fill_line_valid,
  output logic [1:0][7:0]   fill_line_tag,
  output logic [511:0]      fill_line_data,

  // status reply
  input  logic              stat_valid,
  input  logic              stat_port,
  input  logic [7:0]        stat_tag,
  input  logic [543:0]      stat_data,
  output logic              stat_taken,

  // error counter pulses
  output logic [1:0]        mismatch,

  // decoder
  output logic              dec_valid,
  output logic              dec_port,
  output logic              dec_chk_ok,
  output logic [7:0]        dec_tag,
  output logic [543:0]      dec_data
);

  logic [1:0]        line_valid;
  logic [1:0][7:0]   line_tag;
  logic [1:0][511:0] line_data;
  logic [1:0]        request;
  logic [1:0]        grant;
  logic [1:0]        fill_request;
  logic [1:0]        fill_grant;
  logic [1:0]        line_match;
  logic [1:0][31:0]  check_word;

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic         first_valid;
    logic [7:0]   first_tag;
    logic [7:0]   joined_tag;
    logic [511:0] joined_data_n;
    logic         joined_valid;
    logic [255:0] first_data;
    logic         first_clk;
    logic         line_clk;
    logic         first_load;
    logic         line_load;
    logic         line_leaves;
    logic         fault;
    logic         mismatch_pulse;

    // beat join
    assign first_load = beat_valid[port] & ~first_valid;
    assign line_load  = beat_valid[port] & first_valid;

    always_ff @(posedge clk) begin
      if (!port_rst_n[port])
        first_valid <= 1'b0;
      else if (beat_valid[port])
        first_valid <= ~first_valid;
    end

    csc_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_load),
      .test_enable (test_mode),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_tag  <= beat_tag[port];
      first_data <= beat_data[port];
    end

    csc_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_load),
      .test_enable (test_mode),
      .gated_clk   (line_clk)
    );

    // The completed line is stored inverted. The kit's scan flop has only an
    // inverted output, so the first beat's output and the line's readers then
    // need no inverter.
    always_ff @(posedge line_clk) begin
      joined_tag    <= first_tag;
      joined_data_n <= ~{beat_data[port], first_data};
    end

    assign line_tag[port]  = joined_tag;
    assign line_data[port] = ~joined_data_n;

    // A port's lines complete at least two cycles apart and a waiting line is
    // granted in the next cycle, so a line never completes over a waiting one.
    assign line_leaves = grant[port] | fill_grant[port];

    always_ff @(posedge clk) begin
      if (!port_rst_n[port])
        joined_valid <= 1'b0;
      else if (line_load)
        joined_valid <= 1'b1;
      else if (line_leaves)
        joined_valid <= 1'b0;
    end

    assign line_valid[port] = joined_valid;

    // fill lines
    assign fill_request[port]    = line_valid[port] & line_tag[port][7] & port_rst_n[port];
    assign fill_line_valid[port] = fill_grant[port];
    assign fill_line_tag[port]   = line_tag[port];

    // check word from the queue head or, while the lookup was pending, from the fill
    assign request[port]    = line_valid[port] & ~line_tag[port][7] & port_rst_n[port];
    assign line_match[port] = cq_valid[port] & (cq_tag[port] == line_tag[port]) & ~fault;

    always_comb begin
      if (cq_pending[port])
        check_word[port] = fb_read_word ^ cq_word[port];
      else
        check_word[port] = cq_word[port];
    end

    assign cq_pop[port]            = grant[port] & line_match[port];
    assign fb_release[port]        = grant[port] & line_match[port] & cq_pending[port];
    assign fb_release_buffer[port] = cq_buffer[port];

    // A mismatch faults the port until its reset.
    always_ff @(posedge clk) begin
      if (!port_rst_n[port])
        fault <= 1'b0;
      else if (grant[port] & ~line_match[port])
        fault <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        mismatch_pulse <= 1'b0;
      else
        mismatch_pulse <= grant[port] & ~line_match[port];
    end

    assign mismatch[port] = mismatch_pulse;
  end

  // round-robin arbiter
  logic priority_port;

  assign grant[0]   = request[0] & (~request[1] | ~priority_port);
  assign grant[1]   = request[1] & (~request[0] | priority_port);
  assign stat_taken = rst_n & stat_valid & ~request[0] & ~request[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_port <= 1'b0;
    else if (grant[0])
      priority_port <= 1'b1;
    else if (grant[1])
      priority_port <= 1'b0;
  end

  // The pool has one read for both merges, since only the granted line takes
  // its word. The other port's check word is then wrong, but never loaded.
  assign fb_read_buffer = grant[1] ? cq_buffer[1] : cq_buffer[0];
  assign fb_read_slot   = grant[1] ? cq_slot[1] : cq_slot[0];

  // Fill lines of both ports in one cycle go in turn. The other port's next line
  // completes two cycles later at the earliest, so a fill line waits one cycle
  // at most.
  logic fill_priority;

  assign fill_grant[0] = fill_request[0] & (~fill_request[1] | ~fill_priority);
  assign fill_grant[1] = fill_request[1] & (~fill_request[0] | fill_priority);

  always_ff @(posedge clk) begin
    if (!rst_n)
      fill_priority <= 1'b0;
    else if (fill_grant[0])
      fill_priority <= 1'b1;
    else if (fill_grant[1])
      fill_priority <= 1'b0;
  end

  assign fill_line_data = fill_grant[1] ? line_data[1] : line_data[0];

  // decoder register
  logic         dec_load;
  logic         dec_clk;
  logic         next_port;
  logic         next_chk_ok;
  logic [7:0]   next_tag;
  logic [543:0] next_data;

  assign dec_load = grant[0] | grant[1] | stat_taken;

  always_comb begin
    if (grant[0]) begin
      next_port   = 1'b0;
      next_chk_ok = line_match[0];
      next_tag    = line_tag[0];
      next_data   = {line_match[0] ? check_word[0] : 32'd0, line_data[0]};
    end else if (grant[1]) begin
      next_port   = 1'b1;
      next_chk_ok = line_match[1];
      next_tag    = line_tag[1];
      next_data   = {line_match[1] ? check_word[1] : 32'd0, line_data[1]};
    end else begin
      next_port   = stat_port;
      next_chk_ok = 1'b1;
      next_tag    = stat_tag;
      next_data   = stat_data;
    end
  end

  logic dec_valid_flop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      dec_valid_flop <= 1'b0;
    else
      dec_valid_flop <= dec_load;
  end

  // The flop clears one edge after the synchronized reset falls, so the pin is
  // gated with that reset to be 0 at the first edge at which the reset acts.
  assign dec_valid = dec_valid_flop & rst_n;

  csc_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_load),
    .test_enable (test_mode),
    .gated_clk   (dec_clk)
  );

  // The decoder's data is stored inverted, so that the flops drive the pins
  // without an inverter.
  logic [543:0] dec_data_n;

  always_ff @(posedge dec_clk) begin
    dec_port   <= next_port;
    dec_chk_ok <= next_chk_ok;
    dec_tag    <= next_tag;
    dec_data_n <= ~next_data;
  end

  assign dec_data = ~dec_data_n;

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

  // no waiting line overwritten
  for (genvar port = 0; port < 2; port++) begin : g_line_checks
    completed_line_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (port_rst_n[port] && g_port[port].line_load && g_port[port].joined_valid) |-> g_port[port].line_leaves);
  end

endmodule
