// Check bytes of a masked delta, from an XOR matrix that a constant function builds
//
// Each check bit is the XOR of the delta bits in its row of the parity matrix,
// because the code is linear. The first level reduces each 64-bit group of the
// masked delta to 32 partial bits, and the second XORs the eight groups.
module csc_gf_parity (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         load,
  input  logic [511:0] delta,
  input  logic [63:0]  mask,
  output logic [255:0] partial,
  output logic [31:0]  parity
);

  // GF(2^8) product, field polynomial 0x11D
  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index])
        product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return product;
  endfunction

  // Row j selects the delta bits that feed check bit j. Data byte i is the
  // coefficient of x^(67-i), so bit b of it adds a^b * (x^(67-i) mod g(x)), and
  // check byte j is the remainder's coefficient of x^(3-j).
  function automatic logic [511:0] parity_row(input int check_bit);
    logic [4:0][7:0] generator;
    logic [7:0]      root;
    logic [3:0][7:0] remainder;
    logic [7:0]      carry;
    logic [7:0]      weighted;
    logic [511:0]    row;
    int              byte_index;

    // g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), coefficient of x^k at [k]
    generator = '0;
    generator[0] = 8'd1;
    root = 8'd1;
    for (int degree = 1; degree <= 4; degree++) begin
      for (int term = degree; term >= 1; term--)
        generator[term] = generator[term - 1] ^ gf_multiply(generator[term], root);
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 8'd2);
    end

    // x^n mod g(x) for n = 0 to 67
    row = '0;
    remainder = '0;
    remainder[0] = 8'd1;
    for (int power = 0; power <= 67; power++) begin
      if (power >= 4) begin
        byte_index = 67 - power;
        weighted = remainder[3 - check_bit / 8];
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          row[8 * byte_index + bit_index] = weighted[check_bit % 8];
          weighted = gf_multiply(weighted, 8'd2);
        end
      end
      carry = remainder[3];
      for (int term = 3; term >= 1; term--)
        remainder[term] = remainder[term - 1] ^ gf_multiply(carry, generator[term]);
      remainder[0] = gf_multiply(carry, generator[0]);
    end
    return row;
  endfunction

  // byte mask
  logic [511:0] masked_delta;

  for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_mask
    assign masked_delta[8 * byte_index +: 8] = delta[8 * byte_index +: 8] & {8{mask[byte_index]}};
  end

  // first level, eight groups of 64 delta bits
  logic [255:0] partial_next;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [511:0] SELECT = parity_row(row);

    for (genvar group = 0; group < 8; group++) begin : g_group
      assign partial_next[32 * group + row] = ^(masked_delta[64 * group +: 64] & SELECT[64 * group +: 64]);
    end
  end

  logic partial_clk;

  csc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= partial_next;
  end

  // second level
  logic        partial_loaded;
  logic [31:0] parity_next;
  logic        parity_clk;

  always_ff @(posedge clk) begin
    partial_loaded <= load;
  end

  always_comb begin
    parity_next = '0;
    for (int group = 0; group < 8; group++)
      parity_next = parity_next ^ partial[32 * group +: 32];
  end

  csc_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (partial_loaded),
    .test_enable (test_mode),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk) begin
    parity <= parity_next;
  end

endmodule
