// PHY write-data bus, two register stages
module csc_wdb_pipe (
  input  logic         clk,
  input  logic [575:0] wdb_in,
  output logic [575:0] wdb_out
);

  logic [575:0] stage_one;

  always_ff @(posedge clk) begin
    stage_one <= wdb_in;
    wdb_out   <= stage_one;
  end

endmodule
