// Sixteen symbol banks, each with its update slice, and the lookup read mux
//
// Q3 broadcasts the bank, word, half and parity of a request that hits, and each
// slice registers them beside its bank. In Q4 the slice takes the bank's read
// data (or the word it wrote at the same edge, which the macro cannot return),
// XORs the parity into the chosen half and writes that half back, so the one-
// cycle loop from read data to write pins stays inside the slice. The new half
// of the selected bank is the request's check word, and install words use the
// write port in cycles in which Q4 does not write that bank.
module csc_bank_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Q3 broadcast
  input  logic [15:0] q3_read,
  input  logic        q3_write,
  input  logic [6:0]  q3_word,
  input  logic        q3_half,
  input  logic [31:0] q3_parity,

  // install word, written at the end of this cycle
  input  logic [15:0] install_write,
  input  logic [6:0]  install_word,
  input  logic [63:0] install_data,

  // Q4 check word
  output logic [31:0] q4_result
);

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

  logic [15:0][31:0] slice_result;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic        selected;
    logic        read_q4;
    logic        write_q4;
    logic        forward_q4;
    logic [6:0]  word_q4;
    logic        half_q4;
    logic [31:0] parity_q4;
    logic [63:0] forward_word_n;
    logic [63:0] read_data;
    logic [63:0] stored;
    logic [31:0] old_half;
    logic [31:0] new_half;
    logic [63:0] merged;
    logic        slice_clk;
    logic        forward_clk;
    logic        write_enable;
    logic [6:0]  write_addr;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign selected = q3_read[bank];

    // The macro returns undefined data for a word that it writes at the same
    // edge, so the slice forwards the word it has just written instead.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_q4    <= 1'b0;
        write_q4   <= 1'b0;
        forward_q4 <= 1'b0;
      end else begin
        read_q4    <= selected;
        write_q4   <= selected & q3_write;
        forward_q4 <= selected & write_q4 & (word_q4 == q3_word);
      end
    end

    csc_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (selected),
      .test_enable (test_mode),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      word_q4   <= q3_word;
      half_q4   <= q3_half;
      parity_q4 <= q3_parity;
    end

    csc_clock_gate u_forward_gate (
      .clk         (clk),
      .enable      (write_q4),
      .test_enable (test_mode),
      .gated_clk   (forward_clk)
    );

    // The forwarded word is held as its complement, because the kit's scan flop
    // has only an inverted output and the forwarding mux wants the true word.
    always_ff @(posedge forward_clk) begin
      forward_word_n <= ~merged;
    end

    // update loop
    assign stored   = forward_q4 ? ~forward_word_n : read_data;
    assign old_half = half_q4 ? stored[63:32] : stored[31:0];
    assign new_half = old_half ^ parity_q4;
    assign merged   = half_q4 ? {new_half, stored[31:0]} : {stored[63:32], new_half};

    // write port
    always_comb begin
      if (install_write[bank]) begin
        write_enable = 1'b1;
        write_addr   = install_word;
        write_data   = install_data;
        write_mask   = '1;
      end else begin
        write_enable = write_q4;
        write_addr   = word_q4;
        write_data   = {new_half, new_half};
        write_mask   = half_q4 ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end
    end

    csc_symbol_bank u_bank (
      .clk          (clk),
      .read_enable  (selected),
      .read_addr    (q3_word),
      .read_data    (read_data),
      .write_enable (write_enable),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );

    assign slice_result[bank] = read_q4 ? new_half : 32'd0;

    // the install never meets an update write or a read of its word
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(install_write[bank] && write_q4));
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(install_write[bank] && selected && install_word == q3_word));
  end

  // lookup read mux
  always_comb begin
    q4_result = 32'd0;
    for (int bank = 0; bank < 16; bank++)
      q4_result = q4_result | slice_result[bank];
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(q3_read));

endmodule
