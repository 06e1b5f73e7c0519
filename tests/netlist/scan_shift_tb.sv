`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;

  // Lengths, polarities and clocks traced from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_REPORTED = 4;
  localparam string CLOCK_NAME [3] = '{"core_clk", "rclk_a  ", "rclk_b  "};

  // The three clocks at the shift period, each at its own phase
  logic [2:0] clocks = '0;
  initial begin
    #(0.31 * PERIOD);
    forever #(PERIOD / 2) clocks[1] = ~clocks[1];
  end
  initial begin
    #(0.67 * PERIOD);
    forever #(PERIOD / 2) clocks[2] = ~clocks[2];
  end
  always #(PERIOD / 2) clocks[0] = ~clocks[0];

  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  chiffchaff dut (
    .core_clk     (clocks[0]),
    .rclk_a       (clocks[1]),
    .rclk_b       (clocks[2]),
    .core_rst_n   (1'b1),
    .rclk_a_rst_n (1'b1),
    .rclk_b_rst_n (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (1'b0),
    .req_ready    (),
    .req_op       ('0),
    .req_port     (1'b0),
    .req_tag      ('0),
    .req_addr     ('0),
    .req_delta    ('0),
    .req_mask     ('0),
    .fill_valid   (),
    .fill_port    (),
    .fill_tag     (),
    .fill_addr    (),
    .fill_credit  (1'b0),
    .wt_valid     (),
    .wt_addr      (),
    .wt_data      (),
    .wt_credit    (1'b0),
    .wdb_in       ('0),
    .wdb_out      (),
    .rd_a_valid   (1'b0),
    .rd_a_tag     ('0),
    .rd_a_data    ('0),
    .rd_b_valid   (1'b0),
    .rd_b_tag     ('0),
    .rd_b_data    ('0),
    .dec_valid    (),
    .dec_port     (),
    .dec_chk_ok   (),
    .dec_tag      (),
    .dec_data     ()
  );

  int failed_chains = 0;
  bit [CHAIN_COUNT-1:0] done = '0;

  // Each chain shifts a pseudo-random sequence, longer than itself, in at scan_in and
  // must give it back at scan_out exactly its length later. Inputs change and outputs
  // are read at the falling edge of the chain's clock, half a period from the capture.
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : g_chain
    localparam int LENGTH = CHAIN_LENGTH[chain];
    localparam int BITS = LENGTH + EXTRA_BITS;
    wire clock = clocks[CHAIN_CLOCK[chain]];

    initial begin
      bit pattern [];
      bit [15:0] lfsr;
      logic expected;
      logic observed;
      int mismatches;
      int rises;
      int falls;

      mismatches = 0;
      rises = 0;
      falls = 0;

      // 16-bit maximal-length LFSR, seeded by chain
      pattern = new[BITS];
      lfsr = 16'hace1 ^ 16'(chain * 16'h1f3d);
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        pattern[bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
      for (int bit_index = 1; bit_index < BITS; bit_index++) begin
        rises += int'(!pattern[bit_index - 1] && pattern[bit_index]);
        falls += int'(pattern[bit_index - 1] && !pattern[bit_index]);
      end
      if (rises == 0 || falls == 0)
        $fatal(1, "chain %0d: pattern lacks a transition", chain);

      // After capture edge n the last flop holds the bit shifted in before edge n - LENGTH + 1
      scan_in[chain] = pattern[0];
      for (int edge_index = 0; edge_index < LENGTH - 1 + BITS; edge_index++) begin
        @(negedge clock);
        if (edge_index >= LENGTH - 1) begin
          expected = pattern[edge_index - LENGTH + 1] ^ CHAIN_INVERTS[chain];
          observed = scan_out[chain];
          if (observed !== expected) begin
            mismatches++;
            if (mismatches <= MAX_REPORTED)
              $display("chain %0d: edge %0d scan_out %b, expected %b", chain, edge_index, observed, expected);
          end
        end
        if (edge_index + 1 < BITS)
          scan_in[chain] = pattern[edge_index + 1];
      end

      $display("chain %2d  %s  length %4d  %s  %4d bits  %4d wrong  %s", chain, CLOCK_NAME[CHAIN_CLOCK[chain]], LENGTH,
               CHAIN_INVERTS[chain] ? "inverted" : "true    ", BITS, mismatches, mismatches == 0 ? "pass" : "FAIL");
      if (mismatches != 0)
        failed_chains++;
      done[chain] = 1'b1;
    end
  end

  initial begin
    wait (&done);
    if (failed_chains != 0) begin
      $error("%0d of %0d chains failed", failed_chains, CHAIN_COUNT);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

  // Watchdog, well past the longest chain
  initial begin
    int longest;
    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    #((2 * longest + EXTRA_BITS + 4) * PERIOD);
    $fatal(1, "scan shift did not finish");
  end

endmodule
