// Reset synchronizer, two flops, bypassed in test mode
module csc_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // The reset is taken through plain flops and used synchronously, because the
  // kit's scan flops have no asynchronous clear. Assertion is delayed too.
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    held <= meta;
  end

  // scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
