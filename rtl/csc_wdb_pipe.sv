// PHY write-data bus, two register stages
module csc_wdb_pipe (
  input  logic         clk,
  input  logic [575:0] wdb_in,
  output logic [575:0] wdb_out
);

  // The second stage holds the complement, because the kit's scan flop has only an
  // inverted output. Each stage then takes the other's output with no inverter between.
  logic [575:0] stage_one;
  logic [575:0] stage_two_n;

  always_ff @(posedge clk) begin
    stage_one   <= wdb_in;
    stage_two_n <= ~stage_one;
  end

  assign wdb_out = ~stage_two_n;

endmodule
