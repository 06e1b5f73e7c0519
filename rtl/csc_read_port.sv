// The read port captures each beat in a row of plain flops beside the pins and
// writes it one rclk cycle later into an elastic FIFO of ELASTIC_DEPTH words.
// The write pointer steps through the 2 * ELASTIC_DEPTH codes in the middle of
// the 4-bit reflected Gray sequence, so every step changes one bit, the wrap
// included, and it reaches core_clk through a two-flop synchronizer. The read
// side takes one word in every core cycle in which that pointer differs from its
// own and never stalls, so the beat comes straight from the FIFO's read mux.
module csc_read_port #(
  parameter int ELASTIC_DEPTH = 5
) (
  input  logic         rclk,
  input  logic         rclk_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // PHY side, on rclk
  input  logic         rd_valid,
  input  logic [7:0]   rd_tag,
  input  logic [255:0] rd_data,

  // core side
  output logic         beat_valid,
  output logic [7:0]   beat_tag,
  output logic [255:0] beat_data,
  output logic         port_rst_n
);

  // ELASTIC_DEPTH of 4 to 7 uses the codes from index 8 - ELASTIC_DEPTH to
  // 7 + ELASTIC_DEPTH, whose ends differ only in the top bit.
  localparam int         WORDS       = ELASTIC_DEPTH;
  localparam logic [3:0] FIRST_INDEX = 4'(8 - ELASTIC_DEPTH);
  localparam logic [3:0] LAST_INDEX  = 4'(7 + ELASTIC_DEPTH);
  localparam logic [3:0] FIRST_CODE  = FIRST_INDEX ^ (FIRST_INDEX >> 1);

  function automatic logic [3:0] code_after(input logic [3:0] code);
    logic [3:0] index;
    logic [3:0] next_index;
    index[3] = code[3];
    index[2] = index[3] ^ code[2];
    index[1] = index[2] ^ code[1];
    index[0] = index[1] ^ code[0];
    next_index = (index == LAST_INDEX) ? FIRST_INDEX : index + 4'd1;
    return next_index ^ (next_index >> 1);
  endfunction

  // resets
  logic write_reset_in_n;
  logic write_rst_n;
  logic core_reset_n;
  logic write_reset_seen_n;

  assign write_reset_in_n = rclk_rst_n & core_rst_n;

  csc_reset_sync u_write_reset (
    .clk       (rclk),
    .test_mode (test_mode),
    .rst_n_in  (write_reset_in_n),
    .rst_n_out (write_rst_n)
  );

  csc_reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  csc_reset_sync u_port_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (write_rst_n),
    .rst_n_out (write_reset_seen_n)
  );

  assign port_rst_n = write_reset_seen_n & core_reset_n;

  // capture row
  logic         capture_valid;
  logic [7:0]   capture_tag;
  logic [255:0] capture_data;

  // Every capture flop loads its pin in every cycle, with no reset or enable
  // in front, so that data and clock delays match across the row.
  always_ff @(posedge rclk) begin
    capture_valid <= rd_valid;
    capture_tag   <= rd_tag;
    capture_data  <= rd_data;
  end

  // write pointer
  logic             write_enable;
  logic [3:0]       write_code;
  logic [WORDS-1:0] write_select;

  assign write_enable = capture_valid & write_rst_n;

  always_ff @(posedge rclk) begin
    if (!write_rst_n) begin
      write_code   <= FIRST_CODE;
      write_select <= WORDS'(1);
    end else if (write_enable) begin
      write_code   <= code_after(write_code);
      write_select <= {write_select[WORDS-2:0], write_select[WORDS-1]};
    end
  end

  // FIFO words
  logic [WORDS-1:0][263:0] fifo_word;

  for (genvar word_index = 0; word_index < WORDS; word_index++) begin : g_word
    logic         word_clk;
    logic [263:0] word;

    csc_clock_gate u_gate (
      .clk         (rclk),
      .enable      (write_enable & write_select[word_index]),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {capture_tag, capture_data};
    end

    assign fifo_word[word_index] = word;
  end

  // write pointer into core_clk
  logic [3:0] synced_code;

  csc_sync #(
    .WIDTH       (4),
    .RESET_VALUE (FIRST_CODE)
  ) u_pointer_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (write_code),
    .q     (synced_code)
  );

  // read pointer
  logic [3:0]       read_code;
  logic [WORDS-1:0] read_select;

  assign beat_valid = port_rst_n & (synced_code != read_code);

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      read_code   <= FIRST_CODE;
      read_select <= WORDS'(1);
    end else if (beat_valid) begin
      read_code   <= code_after(read_code);
      read_select <= {read_select[WORDS-2:0], read_select[WORDS-1]};
    end
  end

  // read mux
  logic [263:0] read_word;

  always_comb begin
    read_word = '0;
    for (int word_index = 0; word_index < WORDS; word_index++) begin
      if (read_select[word_index])
        read_word = read_word | fifo_word[word_index];
    end
  end

  assign beat_tag  = read_word[263:256];
  assign beat_data = read_word[255:0];

endmodule
