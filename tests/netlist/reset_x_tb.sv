`timescale 1ns/1ps

// Control outputs of the netlist through a reset from an unknown state
module reset_x_tb;

  // Figures of the interface specification, section Resets
  localparam int RESET_CYCLES = 16;
  localparam int READY_EARLIEST_EDGE = 9;
  localparam int READY_LATEST_EDGE = 16;

  // The reset first passes a two-flop synchronizer and then clears the output
  // registers, so from an unknown start the outputs are defined after the 3rd edge.
  localparam int RESET_EFFECT_EDGES = 3;
  localparam int WATCH_EDGES = 200;
  localparam int MAX_REPORTED = 8;
  localparam realtime PERIOD = 1.0;

  // Three clocks at one frequency and unrelated phases
  logic core_clk = 1'b0;
  logic rclk_a = 1'b0;
  logic rclk_b = 1'b0;
  always #(PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(0.23 * PERIOD);
    forever #(PERIOD / 2) rclk_a = ~rclk_a;
  end
  initial begin
    #(0.71 * PERIOD);
    forever #(PERIOD / 2) rclk_b = ~rclk_b;
  end

  logic core_rst_n = 1'b0;
  logic rclk_a_rst_n = 1'b0;
  logic rclk_b_rst_n = 1'b0;

  wire req_ready;
  wire fill_valid;
  wire wt_valid;
  wire dec_valid;

  chiffchaff dut (
    .core_clk     (core_clk),
    .rclk_a       (rclk_a),
    .rclk_b       (rclk_b),
    .core_rst_n   (core_rst_n),
    .rclk_a_rst_n (rclk_a_rst_n),
    .rclk_b_rst_n (rclk_b_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_op       ('0),
    .req_port     (1'b0),
    .req_tag      ('0),
    .req_addr     ('0),
    .req_delta    ('0),
    .req_mask     ('0),
    .fill_valid   (fill_valid),
    .fill_port    (),
    .fill_tag     (),
    .fill_addr    (),
    .fill_credit  (1'b0),
    .wt_valid     (wt_valid),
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
    .dec_valid    (dec_valid),
    .dec_port     (),
    .dec_chk_ok   (),
    .dec_tag      (),
    .dec_data     ()
  );

  // Rising edges of each clock, all resets being low from the start
  int core_edges = 0;
  int rclk_a_edges = 0;
  int rclk_b_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge rclk_a) rclk_a_edges++;
  always @(posedge rclk_b) rclk_b_edges++;

  int errors = 0;
  int core_reset_cycles = RESET_CYCLES;
  int port_reset_cycles = RESET_CYCLES;
  int known_after = 0;
  int ready_edge = 0;

  function automatic void check(string name, logic value, logic expected, int edge_index, string phase);
    if (value !== expected) begin
      errors++;
      if (errors <= MAX_REPORTED)
        $display("%s edge %0d: %s is %b, expected %b", phase, edge_index, name, value, expected);
    end
  endfunction

  function automatic void check_known(string name, logic value, int edge_index);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= MAX_REPORTED)
        $display("after release, edge %0d: %s is %b", edge_index, name, value);
    end
  endfunction

  // Outputs are read at the falling edge of core_clk, where they hold what the next
  // rising edge samples, and the reset pins change there too.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("port_reset_cycles=%d", port_reset_cycles));
    $display("reset from an unknown state, core_reset_cycles=%0d port_reset_cycles=%0d",
             core_reset_cycles, port_reset_cycles);

    // During reset
    while (core_rst_n == 1'b0) begin
      @(negedge core_clk);
      if (known_after == 0 && !$isunknown({req_ready, fill_valid, wt_valid, dec_valid}))
        known_after = core_edges;
      if (core_edges >= RESET_EFFECT_EDGES) begin
        check("req_ready", req_ready, 1'b0, core_edges, "during reset,");
        check("fill_valid", fill_valid, 1'b0, core_edges, "during reset,");
        check("wt_valid", wt_valid, 1'b0, core_edges, "during reset,");
        check("dec_valid", dec_valid, 1'b0, core_edges, "during reset,");
      end
      if (rclk_a_edges >= port_reset_cycles && core_edges >= port_reset_cycles && !rclk_a_rst_n) begin
        rclk_a_rst_n = 1'b1;
        $display("rclk_a_rst_n released after %0d rclk_a edges", rclk_a_edges);
      end
      if (rclk_b_edges >= port_reset_cycles && core_edges >= port_reset_cycles && !rclk_b_rst_n) begin
        rclk_b_rst_n = 1'b1;
        $display("rclk_b_rst_n released after %0d rclk_b edges", rclk_b_edges);
      end
      if (core_edges >= core_reset_cycles && rclk_a_edges >= core_reset_cycles && rclk_b_edges >= core_reset_cycles) begin
        core_rst_n = 1'b1;
        rclk_a_rst_n = 1'b1;
        rclk_b_rst_n = 1'b1;
      end
    end
    $display("core_rst_n released after %0d core_clk, %0d rclk_a and %0d rclk_b edges",
             core_edges, rclk_a_edges, rclk_b_edges);
    if (known_after != 0)
      $display("control outputs known after core_clk edge %0d of the reset", known_after);

    // After release, with no request, fill or write-through to send
    for (int edge_index = 1; edge_index <= WATCH_EDGES; edge_index++) begin
      if (edge_index > 1)
        @(negedge core_clk);
      if (ready_edge == 0 && req_ready === 1'b1)
        ready_edge = edge_index;
      check_known("req_ready", req_ready, edge_index);
      check_known("fill_valid", fill_valid, edge_index);
      check_known("wt_valid", wt_valid, edge_index);
      check_known("dec_valid", dec_valid, edge_index);
      check("fill_valid", fill_valid, 1'b0, edge_index, "after release,");
      check("wt_valid", wt_valid, 1'b0, edge_index, "after release,");
      check("dec_valid", dec_valid, 1'b0, edge_index, "after release,");
      if (edge_index < READY_EARLIEST_EDGE)
        check("req_ready", req_ready, 1'b0, edge_index, "after release,");
      if (edge_index >= READY_LATEST_EDGE)
        check("req_ready", req_ready, 1'b1, edge_index, "after release,");
    end

    if (errors != 0) begin
      $error("%0d checks failed", errors);
      $display("RESET X FAIL");
    end else begin
      $display("req_ready first 1 at core_clk edge %0d after release, %0d edges checked", ready_edge, WATCH_EDGES);
      $display("RESET X PASS");
    end
    $finish;
  end

  // Watchdog, past any reset length that a plusarg is likely to give
  initial begin
    #(4096 * PERIOD);
    $fatal(1, "reset test did not finish");
  end

endmodule
