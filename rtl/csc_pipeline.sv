// Request pipeline registers Q1 to Q5, the check-line address and the Q3 broadcast
module csc_pipeline #(
  parameter int FILL_BUFFERS,
  localparam int BUFFER_BITS = $clog2(FILL_BUFFERS)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Q0
  input  logic         q0_valid,
  input  logic         q0_update,
  input  logic [7:0]   q0_tag,
  input  logic [43:6]  q0_addr,
  input  logic [43:11] check_base,

  // Q1
  output logic         q1_valid,
  output logic         q1_update,
  output logic [43:6]  q1_addr,

  // Q2
  output logic         q2_valid,
  output logic         q2_update,
  output logic [43:6]  q2_addr,
  input  logic         q2_hit,
  input  logic [1:0]   q2_way,
  input  logic [31:0]  q2_parity,

  // Q3
  output logic         q3_valid,
  output logic         q3_update,
  output logic         q3_hit,
  output logic [1:0]   q3_way,
  output logic [43:6]  q3_addr,
  output logic [43:6]  q3_line_addr,
  output logic [31:0]  q3_parity,
  input  logic [31:0]  q3_stored,
  input  logic [BUFFER_BITS-1:0] q3_buffer,

  // Q3 broadcast to the bank slices
  output logic [15:0]  q3_read,
  output logic         q3_write,
  output logic [6:0]   q3_word,
  output logic         q3_half,

  // Q4
  input  logic [31:0]  q4_result,
  output logic         q4_write,
  output logic [5:0]   q4_set,
  output logic [1:0]   q4_way,

  // Q5 into the check queues and the write-through queue
  output logic         q5_write,
  output logic [5:0]   q5_set,
  output logic [1:0]   q5_way,
  output logic [1:0]   queue_write,
  output logic [7:0]   queue_tag,
  output logic         queue_pending,
  output logic [BUFFER_BITS-1:0] queue_buffer,
  output logic [3:0]   queue_slot,
  output logic [31:0]  queue_word,
  output logic         wt_push,
  output logic [43:2]  wt_push_addr,
  output logic [31:0]  wt_push_data,

  output logic         pipe_empty
);

  // stage valid and kind
  logic q4_valid;
  logic q4_update;
  logic q4_hit;
  logic q5_valid;
  logic q5_update;
  logic q5_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      q4_valid <= 1'b0;
      q5_valid <= 1'b0;
    end else begin
      q1_valid <= q0_valid;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      q4_valid <= q3_valid;
      q5_valid <= q4_valid;
    end
  end

  // Q1
  //
  // A register named with _n holds the complement of its value, because the
  // kit's scan flop has only an inverted output. That saves the inverter behind
  // the flop where the value is read or copied.
  logic q1_clk;
  logic [7:0] q1_tag_n;

  csc_clock_gate u_q1_gate (
    .clk         (clk),
    .enable      (q0_valid),
    .test_enable (test_mode),
    .gated_clk   (q1_clk)
  );

  always_ff @(posedge q1_clk) begin
    q1_update <= q0_update;
    q1_tag_n  <= ~q0_tag;
    q1_addr   <= q0_addr;
  end

  // Q2
  logic q2_clk;
  logic [7:0]  q2_tag;

  csc_clock_gate u_q2_gate (
    .clk         (clk),
    .enable      (q1_valid),
    .test_enable (test_mode),
    .gated_clk   (q2_clk)
  );

  always_ff @(posedge q2_clk) begin
    q2_update <= q1_update;
    q2_tag    <= ~q1_tag_n;
    q2_addr   <= q1_addr;
  end

  // check-line address (check_base + {addr[43:15], addr[10], addr[14:11], 6'b0})
  logic [43:6] q2_line_addr;

  assign q2_line_addr[43:11] = check_base + 33'(q2_addr[43:15]);
  assign q2_line_addr[10]    = q2_addr[10];
  assign q2_line_addr[9:6]   = q2_addr[14:11];

  // Q3
  logic       q3_clk;
  logic [7:0] q3_tag;
  logic [3:0] q2_bank;

  assign q2_bank = {q2_way, q2_addr[11:10]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q3_read  <= 16'd0;
      q3_write <= 1'b0;
    end else begin
      q3_read  <= (q2_valid & q2_hit) ? (16'd1 << q2_bank) : 16'd0;
      q3_write <= q2_valid & q2_hit & q2_update;
    end
  end

  csc_clock_gate u_q3_gate (
    .clk         (clk),
    .enable      (q2_valid),
    .test_enable (test_mode),
    .gated_clk   (q3_clk)
  );

  logic [43:6] q3_line_addr_n;
  logic [31:0] q3_parity_n;

  always_ff @(posedge q3_clk) begin
    q3_update      <= q2_update;
    q3_hit         <= q2_hit;
    q3_way         <= q2_way;
    q3_tag         <= q2_tag;
    q3_addr        <= q2_addr;
    q3_line_addr_n <= ~q2_line_addr;
    q3_word        <= {q2_addr[15:12], q2_addr[9:7]};
    q3_half        <= q2_addr[6];
    q3_parity_n    <= ~(q2_update ? q2_parity : 32'd0);
  end

  assign q3_line_addr = ~q3_line_addr_n;
  assign q3_parity    = ~q3_parity_n;

  // Q4
  logic        q4_clk;
  logic [7:0]  q4_tag;
  logic [3:0]  q4_slot;
  logic        q4_port;
  logic [43:6] q4_line_addr;
  logic [31:0] q4_stored;
  logic [BUFFER_BITS-1:0] q4_buffer;

  csc_clock_gate u_q4_gate (
    .clk         (clk),
    .enable      (q3_valid),
    .test_enable (test_mode),
    .gated_clk   (q4_clk)
  );

  always_ff @(posedge q4_clk) begin
    q4_update    <= q3_update;
    q4_hit       <= q3_hit;
    q4_way       <= q3_way;
    q4_tag       <= q3_tag;
    q4_slot      <= q3_addr[9:6];
    q4_port      <= q3_addr[10];
    q4_set       <= q3_addr[15:10];
    q4_line_addr <= q3_line_addr;
    q4_stored    <= q3_stored;
    q4_buffer    <= q3_buffer;
  end

  assign q4_write = q4_valid & q4_update & q4_hit;

  // Q5
  logic        q5_clk;
  logic [7:0]  q5_tag;
  logic [3:0]  q5_slot;
  logic        q5_port;
  logic [43:6] q5_line_addr;
  logic [31:0] q5_word_n;
  logic [BUFFER_BITS-1:0] q5_buffer;

  csc_clock_gate u_q5_gate (
    .clk         (clk),
    .enable      (q4_valid),
    .test_enable (test_mode),
    .gated_clk   (q5_clk)
  );

  always_ff @(posedge q5_clk) begin
    q5_update    <= q4_update;
    q5_hit       <= q4_hit;
    q5_way       <= q4_way;
    q5_tag       <= q4_tag;
    q5_slot      <= q4_slot;
    q5_port      <= q4_port;
    q5_set       <= q4_set;
    q5_line_addr <= q4_line_addr;
    q5_word_n    <= ~(q4_hit ? q4_result : q4_stored);
    q5_buffer    <= q4_buffer;
  end

  assign q5_write = q5_valid & q5_update & q5_hit;

  // lookups into their port's check queue, hit updates into the write-through queue
  assign queue_write[0] = q5_valid & ~q5_update & ~q5_port;
  assign queue_write[1] = q5_valid & ~q5_update & q5_port;
  assign queue_tag      = q5_tag;
  assign queue_pending  = ~q5_hit;
  assign queue_buffer   = q5_buffer;
  assign queue_slot     = q5_slot;
  assign queue_word     = ~q5_word_n;

  assign wt_push      = q5_write;
  assign wt_push_addr = {q5_line_addr, q5_slot};
  assign wt_push_data = ~q5_word_n;

  assign pipe_empty = ~(q1_valid | q2_valid | q3_valid | q4_valid | q5_valid);

endmodule
