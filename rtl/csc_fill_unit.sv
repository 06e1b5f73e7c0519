// Fill-buffer pool, the install sequencer and the pending lookups' fill words
//
// Both read ports share one pool of FILL_BUFFERS buffers. A buffer is taken with
// each fill request, records the port of its line and is loaded with the check
// line when its fill is taken. The install takes one filled line at a time, in
// turn from the buffer after the one last installed, and the line's buffer
// together with the parities still folding into its miss entries serves as the
// install buffer, whose current word is the fill XOR those parities. The
// sequencer chooses the victim, writes the tag in a bubble and copies the eight
// words into the bank in cycles in which Q4 does not write it, copying again any
// word that an update has changed since. The line becomes valid once no word
// waits and no request in Q2 or Q3 is bound for it, then its updated slots fill
// the write-through entries reserved behind it, and the buffer is freed when the
// last lookup that reads it has left the merge.
module csc_fill_unit #(
  parameter int FILL_BUFFERS,
  localparam int BUFFER_BITS = $clog2(FILL_BUFFERS),
  localparam int COUNT_BITS  = $clog2(FILL_BUFFERS + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [1:0]          port_up,
  input  logic [43:11]        check_base,

  // fill lines
  input  logic [511:0]        fill_line_data,
  input  logic [1:0]                    fill_take,
  input  logic [1:0][BUFFER_BITS-1:0]   fill_take_buffer,

  // buffer allocation
  input  logic                          buffer_alloc,
  input  logic                          buffer_alloc_port,
  input  logic [BUFFER_BITS-1:0]        buffer_alloc_index,
  input  logic [3:0]                    buffer_alloc_owner,
  output logic [FILL_BUFFERS-1:0]       buffer_free,
  output logic [COUNT_BITS-1:0]         buffers_freed,

  // pending lookups
  input  logic                          q3_lookup,
  input  logic                          q3_port,
  input  logic [BUFFER_BITS-1:0]        q3_buffer,
  input  logic [1:0]                    fb_release,
  input  logic [1:0][BUFFER_BITS-1:0]   fb_release_buffer,
  input  logic [BUFFER_BITS-1:0]        fb_read_buffer,
  input  logic [3:0]          fb_read_slot,
  output logic [31:0]         fb_read_word,

  // miss queue side of the install
  output logic                install_active,
  output logic [3:0]          install_owner,
  output logic                install_start,
  output logic [3:0]          install_start_owner,
  input  logic [33:0]         install_line,
  input  logic                install_bound,
  input  logic                install_dirty,
  input  logic [2:0]          install_dirty_word,
  output logic [2:0]          install_word_index,
  input  logic [63:0]         install_parity,
  input  logic [3:0]          install_updated,
  output logic                install_retire,
  input  logic                install_next_valid,
  input  logic [3:0]          install_next_slot,
  output logic                install_next_take,
  output logic                install_free,

  // tag array
  output logic [5:0]          install_set,
  output logic [27:0]         install_tag,
  output logic                victim_request,
  input  logic                victim_valid,
  input  logic [1:0]          victim_way,
  output logic                tag_write_request,
  output logic [1:0]          tag_write_way,
  input  logic                tag_written,
  output logic                install_valid,
  output logic [1:0]          install_way,

  // request port
  output logic                tag_bubble_request,
  output logic                install_hold,

  // banks
  input  logic [15:0]         q3_read,
  input  logic                q3_write,
  output logic [15:0]         install_write,
  output logic [6:0]          install_word,
  output logic [63:0]         install_data,

  // write-through queue
  output logic [3:0]          reserve_count,
  output logic                wt_fill,
  output logic [43:2]         wt_fill_addr,
  output logic [31:0]         wt_fill_data,
  output logic [5:0]          wt_fill_set,
  output logic [1:0]          wt_fill_way,

  output logic                install_idle
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] WAIT    = 3'd1;
  localparam logic [2:0] FULL    = 3'd2;
  localparam logic [2:0] INSTALL = 3'd3;
  localparam logic [2:0] HELD    = 3'd4;

  // pool
  logic [FILL_BUFFERS-1:0][2:0]   buffer_state;
  logic [FILL_BUFFERS-1:0]        buffer_port;
  logic [FILL_BUFFERS-1:0][3:0]   buffer_owner;
  logic [FILL_BUFFERS-1:0][5:0]   readers;
  logic [FILL_BUFFERS-1:0][511:0] buffer_data;
  logic [FILL_BUFFERS-1:0]        port_down;
  logic [FILL_BUFFERS-1:0]        allocated;

  // installer
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] PUSH  = 2'd3;

  logic [1:0]  phase;
  logic [BUFFER_BITS-1:0] install_buffer;
  logic [3:0]  owner_held;
  logic [33:0] line;
  logic [43:6] line_addr;
  logic        settled;
  logic        victim_done;
  logic [1:0]  way;
  logic        tag_done;
  logic [7:0]  dirty;
  logic [2:0]  work_word;
  logic [4:0]  blocked;
  logic        push_armed;
  logic [3:0]  push_slot;

  // A buffer handed out in this cycle belongs to its new port already, since a
  // lookup of that port counts itself as a reader in the same cycle.
  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++)
      port_down[buffer] = ~port_up[allocated[buffer] ? buffer_alloc_port : buffer_port[buffer]];
  end

  // The install starts from the first filled buffer of a port that is up after
  // the one installed last, so that no filled line waits behind more than
  // FILL_BUFFERS - 1 installs.
  logic [FILL_BUFFERS-1:0] startable;
  logic [FILL_BUFFERS-1:0] startable_after;
  logic [BUFFER_BITS-1:0]  start_buffer;

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      startable[buffer]       = (buffer_state[buffer] == FULL) & ~port_down[buffer];
      startable_after[buffer] = startable[buffer] & (BUFFER_BITS'(buffer) > install_buffer);
    end
    start_buffer = '0;
    for (int buffer = FILL_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (startable[buffer])
        start_buffer = BUFFER_BITS'(buffer);
    end
    for (int buffer = FILL_BUFFERS - 1; buffer >= 0; buffer--) begin
      if (startable_after[buffer])
        start_buffer = BUFFER_BITS'(buffer);
    end
  end

  assign install_start  = (phase == IDLE) & (|startable);
  assign install_owner       = owner_held;
  assign install_start_owner = buffer_owner[start_buffer];
  assign install_active = (phase != IDLE);
  assign install_idle   = (phase == IDLE);

  // buffer state
  logic [FILL_BUFFERS-1:0][1:0] taken;
  logic [FILL_BUFFERS-1:0] becomes_free;
  logic                    install_done;

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      allocated[buffer] = buffer_alloc & (buffer_alloc_index == BUFFER_BITS'(buffer));
      for (int port = 0; port < 2; port++)
        taken[buffer][port] = fill_take[port] & (fill_take_buffer[port] == BUFFER_BITS'(buffer));
      becomes_free[buffer] = 1'b0;
      if (buffer_state[buffer] == HELD && readers[buffer] == 6'd0)
        becomes_free[buffer] = 1'b1;
      if (port_down[buffer] && buffer_state[buffer] != FREE && buffer_state[buffer] != INSTALL)
        becomes_free[buffer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_state <= '0;
      buffer_port  <= '0;
    end else begin
      for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
        if (allocated[buffer]) begin
          buffer_state[buffer] <= WAIT;
          buffer_port[buffer]  <= buffer_alloc_port;
        end
        if (|taken[buffer])
          buffer_state[buffer] <= FULL;
        if (install_start && start_buffer == BUFFER_BITS'(buffer))
          buffer_state[buffer] <= INSTALL;
        if (install_done && install_buffer == BUFFER_BITS'(buffer))
          buffer_state[buffer] <= HELD;
        if (becomes_free[buffer])
          buffer_state[buffer] <= FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      if (allocated[buffer])
        buffer_owner[buffer] <= buffer_alloc_owner;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++)
      buffer_free[buffer] = (buffer_state[buffer] == FREE);
  end

  logic [COUNT_BITS-1:0] freed_count;

  always_comb begin
    freed_count = '0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++)
      freed_count = freed_count + COUNT_BITS'(becomes_free[buffer]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffers_freed <= '0;
    else
      buffers_freed <= freed_count;
  end

  // lookups waiting on each buffer
  logic [FILL_BUFFERS-1:0]      reader_added;
  logic [FILL_BUFFERS-1:0][1:0] reader_left;

  always_comb begin
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      reader_added[buffer] = q3_lookup & port_up[q3_port] & (q3_buffer == BUFFER_BITS'(buffer));
      for (int port = 0; port < 2; port++)
        reader_left[buffer][port] = fb_release[port] & (fb_release_buffer[port] == BUFFER_BITS'(buffer));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readers <= '0;
    end else begin
      for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
        if (port_down[buffer])
          readers[buffer] <= 6'd0;
        else
          readers[buffer] <= readers[buffer] + 6'(reader_added[buffer]) - 6'(reader_left[buffer][0])
                             - 6'(reader_left[buffer][1]);
      end
    end
  end

  // buffer data, loaded from the one fill line of the cycle
  for (genvar buffer = 0; buffer < FILL_BUFFERS; buffer++) begin : g_buffer
    logic         data_clk;
    logic [511:0] data;

    csc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|taken[buffer]),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= fill_line_data;
    end

    assign buffer_data[buffer] = data;
  end

  // fill word for the pending lookup granted at the merge
  always_comb begin
    fb_read_word = 32'd0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (fb_read_buffer == BUFFER_BITS'(buffer) && fb_read_slot == 4'(slot))
          fb_read_word = fb_read_word | buffer_data[buffer][32 * slot +: 32];
      end
    end
  end

  // current word of the installing line (fill XOR folded parities)
  logic [63:0] fill_word;
  logic [63:0] current_word;

  always_comb begin
    fill_word = 64'd0;
    for (int buffer = 0; buffer < FILL_BUFFERS; buffer++) begin
      for (int word = 0; word < 8; word++) begin
        if (install_buffer == BUFFER_BITS'(buffer) && install_word_index == 3'(word))
          fill_word = fill_word | buffer_data[buffer][64 * word +: 64];
      end
    end
  end

  assign current_word       = fill_word ^ install_parity;
  assign install_word_index = (phase == PUSH) ? push_slot[3:1] : work_word;

  assign install_set = line[5:0];
  assign install_tag = line[33:6];
  assign install_way = way;

  // victim, tag and word copies
  logic [3:0] bank;
  logic       launch;
  logic       ready_to_validate;
  logic       push_write;

  assign bank               = {way, line[1:0]};
  assign victim_request     = (phase == RUN) & settled & ~victim_done;
  assign tag_write_request  = (phase == RUN) & victim_done & ~tag_done;
  assign tag_write_way      = way;
  assign tag_bubble_request = tag_write_request;

  // a copy never meets the update that Q4 writes into the same bank
  assign launch = (phase == RUN) & victim_done & dirty[work_word] & ~(q3_write & q3_read[bank]);

  assign ready_to_validate = (phase == RUN) & victim_done & tag_done & (dirty == 8'd0);
  assign install_valid     = ready_to_validate & ~install_bound;
  assign install_retire    = install_valid;
  assign reserve_count     = install_valid ? install_updated : 4'd0;
  assign install_hold      = (blocked == 5'd31);

  assign push_write        = (phase == PUSH) & push_armed;
  assign install_next_take = push_write;
  assign install_done      = (phase == PUSH) & ~push_armed & ~install_next_valid;
  assign install_free      = install_done;

  // words still to copy after this edge, and the lowest of them
  logic [7:0] dirty_next;
  logic [2:0] first_dirty;

  always_comb begin
    dirty_next = dirty;
    if (phase == START)
      dirty_next = 8'hff;
    if (launch)
      dirty_next[work_word] = 1'b0;
    if (phase == RUN && install_dirty)
      dirty_next[install_dirty_word] = 1'b1;
  end

  always_comb begin
    first_dirty = 3'd0;
    for (int word = 7; word >= 0; word--) begin
      if (dirty_next[word])
        first_dirty = 3'(word);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    if (install_start) phase <= START;
        START:   phase <= RUN;
        RUN:     if (install_valid) phase <= PUSH;
        PUSH:    if (install_done) phase <= IDLE;
        default: phase <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled     <= 1'b0;
      victim_done <= 1'b0;
      tag_done    <= 1'b0;
      dirty       <= 8'd0;
      blocked     <= 5'd0;
      push_armed  <= 1'b0;
    end else begin
      settled <= (phase == RUN);
      if (phase == START) begin
        victim_done <= 1'b0;
        tag_done    <= 1'b0;
      end
      if (victim_request & victim_valid)
        victim_done <= 1'b1;
      if (tag_write_request & tag_written)
        tag_done <= 1'b1;
      dirty <= dirty_next;
      if ((phase == RUN) & install_bound & ~install_hold)
        blocked <= blocked + 5'd1;
      else if (phase != RUN)
        blocked <= 5'd0;
      if (phase == PUSH)
        push_armed <= ~push_armed & install_next_valid;
      else
        push_armed <= 1'b0;
    end
  end

  // The buffer, word and way selects are reset, so that no mux of the gates
  // passes an unknown where the text has a value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_buffer <= '0;
      owner_held     <= 4'd0;
      way            <= 2'd0;
      work_word      <= 3'd0;
      push_slot      <= 4'd0;
    end else begin
      if (install_start) begin
        install_buffer <= start_buffer;
        owner_held     <= buffer_owner[start_buffer];
      end
      if (victim_request & victim_valid)
        way <= victim_way;
      work_word <= first_dirty;
      if (phase == PUSH && !push_armed)
        push_slot <= install_next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == START)
      line <= install_line;
    if (phase == RUN)
      line_addr[43:11] <= check_base + 33'(line[33:5]);
  end

  assign line_addr[10]  = line[0];
  assign line_addr[9:6] = line[4:1];

  // install word into the bank, written at the end of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      install_write <= 16'd0;
    else
      install_write <= launch ? (16'd1 << bank) : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      install_word <= {line[5:2], work_word};
      install_data <= current_word;
    end
  end

  // write-through of an updated slot
  assign wt_fill      = push_write;
  assign wt_fill_addr = {line_addr, push_slot};
  assign wt_fill_data = push_slot[0] ? current_word[63:32] : current_word[31:0];
  assign wt_fill_set  = line[5:0];
  assign wt_fill_way  = way;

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

  // one fill line a cycle
  one_fill_a_cycle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(fill_take[0] && fill_take[1]));

  // a fill lands in a waiting buffer of its own port, and a held buffer gains no reader
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (buffer_alloc) |-> (int'(buffer_alloc_index) < FILL_BUFFERS) && (buffer_state[buffer_alloc_index] == FREE));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (fill_take[0]) |-> (buffer_state[fill_take_buffer[0]] == WAIT) && (buffer_port[fill_take_buffer[0]] == 1'b0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (fill_take[1]) |-> (buffer_state[fill_take_buffer[1]] == WAIT) && (buffer_port[fill_take_buffer[1]] == 1'b1));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (q3_lookup && port_up[q3_port]) |-> (buffer_state[q3_buffer] != HELD)
                                        && ((buffer_state[q3_buffer] == FREE) || (buffer_port[q3_buffer] == q3_port)));

  // a reader count never wraps, so no buffer is kept or freed early by a lost reader
  for (genvar buffer = 0; buffer < FILL_BUFFERS; buffer++) begin : g_reader_checks
    readers_never_wrap: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !port_down[buffer] |-> ({1'b0, readers[buffer]} + 7'(reader_added[buffer])
                              >= 7'(reader_left[buffer][0]) + 7'(reader_left[buffer][1])));
  end

endmodule
