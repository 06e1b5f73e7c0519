// Behavioural model of the 128x64 two-port register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // masked write, 1 = bit written
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The macro gives undefined data when a word is read in the cycle in which it
  // is written. We return the inverted old word so that a missing forward shows.
  // The check takes both clocks as one, as the design connects them.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~memory[raddr_in];
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
