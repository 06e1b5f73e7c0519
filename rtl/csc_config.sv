// check_base, configuration writes, status replies and the error counters
module csc_config (
  input  logic            clk,
  input  logic            rst_n,

  // packet waiting in Q0
  input  logic            control_valid,
  input  logic            control_status,
  input  logic [43:11]    control_base,
  input  logic            control_port,
  input  logic [6:0]      control_tag,
  output logic            control_done,

  // drain
  input  logic            pipe_empty,
  input  logic            misses_empty,
  input  logic            wt_empty,
  input  logic [1:0]      queues_empty,
  input  logic            install_idle,

  // configuration
  output logic [43:11]    check_base,
  output logic            invalidate,

  // status reply
  output logic            stat_valid,
  output logic            stat_port,
  output logic [7:0]      stat_tag,
  output logic [543:0]    stat_data,
  input  logic            stat_taken,

  // traffic
  input  logic            fill_valid,
  input  logic            wt_valid,

  // events
  input  logic            drop_pulse,
  input  logic [1:0]      mismatch,
  input  logic [1:0][5:0] flushed,
  input  logic [1:0]      stale
);

  // Drained is seen one cycle late, which is safe because acceptance is
  // stopped. It is sampled only while the packet waits, since the request
  // accepted just ahead of the packet sits in Q0 before that, where
  // pipe_empty does not see it.
  logic drained;

  always_ff @(posedge clk) begin
    if (!rst_n)
      drained <= 1'b0;
    else
      drained <= control_valid & pipe_empty & misses_empty & wt_empty & (&queues_empty) & install_idle;
  end

  logic act;

  assign act          = control_valid & drained;
  assign invalidate   = act & ~control_status;
  assign stat_valid   = act & control_status;
  assign control_done = invalidate | (stat_valid & stat_taken);

  // check_base
  always_ff @(posedge clk) begin
    if (!rst_n)
      check_base <= '0;
    else if (invalidate)
      check_base <= control_base;
  end

  // error counters, saturating
  function automatic logic [15:0] saturated(input logic [15:0] count, input logic [5:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(amount);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  logic [15:0]      dropped;
  logic [1:0][15:0] mismatches;
  logic [1:0][15:0] flushes;
  logic [15:0]      stale_fills;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped     <= '0;
      mismatches  <= '0;
      flushes     <= '0;
      stale_fills <= '0;
    end else begin
      dropped     <= saturated(dropped, 6'(drop_pulse));
      stale_fills <= saturated(stale_fills, 6'(stale[0]) + 6'(stale[1]));
      for (int port = 0; port < 2; port++) begin
        mismatches[port] <= saturated(mismatches[port], 6'(mismatch[port]));
        flushes[port]    <= saturated(flushes[port], flushed[port]);
      end
    end
  end

  // traffic counters, saturating
  logic [15:0] fill_requests;
  logic [15:0] write_throughs;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_requests  <= '0;
      write_throughs <= '0;
    end else begin
      fill_requests  <= saturated(fill_requests, 6'(fill_valid));
      write_throughs <= saturated(write_throughs, 6'(wt_valid));
    end
  end

  // status reply
  assign stat_port = control_port;
  assign stat_tag  = {1'b1, control_tag};

  always_comb begin
    stat_data          = '0;
    stat_data[43:0]    = {check_base, 11'd0};
    stat_data[63:48]   = dropped;
    stat_data[79:64]   = mismatches[0];
    stat_data[95:80]   = mismatches[1];
    stat_data[111:96]  = flushes[0];
    stat_data[127:112] = flushes[1];
    stat_data[143:128] = stale_fills;
    stat_data[159:144] = fill_requests;
    stat_data[175:160] = write_throughs;
  end

endmodule
