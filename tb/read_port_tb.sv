`timescale 1ns/1ps
// Self-checking testbench of the read port alone, at elastic depths 4 and 7
//
// Each lane runs one read port on its own forwarded clock, at a random phase to
// core_clk that changes in every reset. Beats go in at full rate, with one
// stretch of random gaps, and must come out once and in order. We check that
// both pointers change one bit per step, wrap included, and measure how many
// rclk cycles a beat stays in the FIFO, from its write edge to the core edge
// that reads it.
module read_port_tb;

  localparam int    EPOCHS     = 8;
  localparam int    BEATS      = 3000;
  localparam real   PERIOD     = 1.0;
  localparam int    WATCHDOG   = 200000;

  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       test_mode = 1'b0;
  logic [1:0] port_pin_rst_n = 2'b00;
  logic [1:0] go = 2'b00;
  logic [1:0] done;
  logic       armed = 1'b0;
  int         failures = 0;
  int         seed = 1;
  logic [31:0] random_state;

  always #(PERIOD / 2) core_clk = ~core_clk;

  // xorshift, shared by every process
  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int ones(input logic [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // The next code in the pointer sequence of a given depth, written from the
  // reflected Gray sequence directly rather than from the design's function.
  function automatic logic [3:0] expected_after(input logic [3:0] code, input int depth);
    logic [3:0] sequence_codes [16];
    for (int index = 0; index < 16; index++)
      sequence_codes[index] = 4'(index ^ (index >> 1));
    for (int index = 8 - depth; index < 8 + depth; index++) begin
      if (sequence_codes[index] == code)
        return (index == 7 + depth) ? sequence_codes[8 - depth] : sequence_codes[index + 1];
    end
    return 4'bxxxx;
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int         DEPTH      = (lane == 0) ? 4 : 7;
    localparam logic [3:0] FIRST_CODE = 4'((8 - DEPTH) ^ ((8 - DEPTH) >> 1));

    logic         rclk = 1'b0;
    logic         rd_valid = 1'b0;
    logic [7:0]   rd_tag = '0;
    logic [255:0] rd_data = '0;
    logic         beat_valid;
    logic [7:0]   beat_tag;
    logic [255:0] beat_data;
    logic         port_rst_n;
    int           phase_shift_ps = 0;

    csc_read_port #(
      .ELASTIC_DEPTH (DEPTH)
    ) u_port (
      .rclk       (rclk),
      .rclk_rst_n (port_pin_rst_n[lane]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .test_mode  (test_mode),
      .rd_valid   (rd_valid),
      .rd_tag     (rd_tag),
      .rd_data    (rd_data),
      .beat_valid (beat_valid),
      .beat_tag   (beat_tag),
      .beat_data  (beat_data),
      .port_rst_n (port_rst_n)
    );

    // forwarded clock; a phase shift stretches one low phase
    initial begin
      #(0.001 * (1 + (lane * 389) % 999));
      forever begin
        rclk = 1'b1;
        #(PERIOD / 2);
        rclk = 1'b0;
        #(PERIOD / 2);
        repeat (phase_shift_ps) #0.001;
        phase_shift_ps = 0;
      end
    end

    // beats sent and not yet read, with the time of their FIFO write
    logic [263:0] sent_word [$];
    real          sent_write_time [$];
    int           beats_sent = 0;
    int           beats_read = 0;
    int           beats_in_epoch;
    logic [31:0]  random_word;
    int           longest_residency = 0;

    initial begin
      done[lane] = 1'b0;
      forever begin
        @(posedge go[lane]);
        done[lane] = 1'b0;
        beats_in_epoch = 0;

        // the second rclk edge after release is the first that keeps a beat
        repeat (1 + next_random() % 3) @(posedge rclk);
        while (beats_in_epoch < BEATS) begin
          @(negedge rclk);
          random_word = next_random();
          if (beats_in_epoch >= BEATS / 3 && beats_in_epoch < BEATS / 2 && random_word[1:0] == 2'd0) begin
            rd_valid = 1'b0;
          end else begin
            rd_valid = 1'b1;
            rd_tag   = random_word[15:8];
            for (int part = 0; part < 8; part++)
              rd_data[32 * part +: 32] = next_random();
            sent_word.push_back({rd_tag, rd_data});
            sent_write_time.push_back($realtime + 1.5 * PERIOD);
            beats_sent++;
            beats_in_epoch++;
          end
        end
        @(negedge rclk);
        rd_valid = 1'b0;

        // drain
        repeat (12) @(posedge core_clk);
        if (sent_word.size() != 0) begin
          $display("lane depth %0d: %0d beats never arrived", DEPTH, sent_word.size());
          failures++;
        end
        sent_word.delete();
        sent_write_time.delete();
        done[lane] = 1'b1;
      end
    end

    // core side: every beat once, in order, within its residency
    always @(posedge core_clk) begin
      if (armed && beat_valid) begin
        if (sent_word.size() == 0) begin
          $display("lane depth %0d: beat %h with none outstanding at %0t", DEPTH, beat_tag, $realtime);
          failures++;
        end else begin
          automatic logic [263:0] expected = sent_word.pop_front();
          automatic real          written  = sent_write_time.pop_front();
          automatic int           residency;
          residency = int'($ceil(($realtime - written) / PERIOD - 0.0001));
          if (residency > longest_residency)
            longest_residency = residency;
          if ({beat_tag, beat_data} !== expected) begin
            $display("lane depth %0d: beat %0d is %h, expected %h", DEPTH, beats_read, beat_tag, expected[263:256]);
            failures++;
          end
          beats_read++;
        end
      end
    end

    // pointer steps, checked between consecutive edges outside reset
    logic [3:0] last_write_code;
    logic       last_write_live = 1'b0;
    logic [3:0] last_read_code;
    logic       last_read_live = 1'b0;
    int         write_steps = 0;
    int         write_wraps = 0;
    int         read_steps = 0;
    int         read_wraps = 0;

    always @(posedge rclk) begin
      if (last_write_live && u_port.write_code != last_write_code) begin
        if (ones(u_port.write_code ^ last_write_code) != 1 || u_port.write_code != expected_after(last_write_code, DEPTH)) begin
          $display("lane depth %0d: write pointer %b to %b", DEPTH, last_write_code, u_port.write_code);
          failures++;
        end
        write_steps++;
        if (u_port.write_code == FIRST_CODE)
          write_wraps++;
      end
      last_write_code = u_port.write_code;
      last_write_live = armed && u_port.write_rst_n;
    end

    always @(posedge core_clk) begin
      if (last_read_live && u_port.read_code != last_read_code) begin
        if (ones(u_port.read_code ^ last_read_code) != 1 || u_port.read_code != expected_after(last_read_code, DEPTH)) begin
          $display("lane depth %0d: read pointer %b to %b", DEPTH, last_read_code, u_port.read_code);
          failures++;
        end
        read_steps++;
        if (u_port.read_code == FIRST_CODE)
          read_wraps++;
      end
      last_read_code = u_port.read_code;
      last_read_live = armed && port_rst_n;
    end
  end

  // epochs: a reset of the core or of both ports, a new phase, traffic
  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    random_state = 32'h9e3779b9 ^ 32'(seed);
    void'(next_random());

    for (int epoch = 0; epoch < EPOCHS; epoch++) begin
      if (epoch % 2 == 0)
        core_rst_n = 1'b0;
      else
        port_pin_rst_n = 2'b00;
      g_lane[0].phase_shift_ps = 1 + int'(next_random() % 999);
      g_lane[1].phase_shift_ps = 1 + int'(next_random() % 999);
      // outputs count once the reset has gone through its synchronizers
      repeat (8) @(posedge core_clk);
      armed = 1'b1;
      repeat (12) @(posedge core_clk);
      repeat (next_random() % 1000) #0.001;
      core_rst_n = 1'b1;
      port_pin_rst_n = 2'b11;
      go = 2'b11;
      @(posedge done[0] or posedge done[1]);
      wait (&done);
      go = 2'b00;
    end

    if (g_lane[0].longest_residency > 3 || g_lane[1].longest_residency > 6) begin
      $display("a beat stayed longer than ELASTIC_DEPTH - 1 rclk cycles");
      failures++;
    end
    if (g_lane[0].write_wraps == 0 || g_lane[0].read_wraps == 0 || g_lane[1].write_wraps == 0 || g_lane[1].read_wraps == 0) begin
      $display("a pointer never wrapped");
      failures++;
    end
    if (g_lane[0].beats_read != g_lane[0].beats_sent || g_lane[1].beats_read != g_lane[1].beats_sent) begin
      $display("beats read and sent differ");
      failures++;
    end
    $display("depth 4: %0d beats, %0d write and %0d read pointer steps, %0d and %0d wraps",
             g_lane[0].beats_read, g_lane[0].write_steps, g_lane[0].read_steps, g_lane[0].write_wraps, g_lane[0].read_wraps);
    $display("depth 7: %0d beats, %0d write and %0d read pointer steps, %0d and %0d wraps",
             g_lane[1].beats_read, g_lane[1].write_steps, g_lane[1].read_steps, g_lane[1].write_wraps, g_lane[1].read_wraps);
    $display("FIGURE residency_depth4 %0d", g_lane[0].longest_residency);
    $display("FIGURE residency_depth7 %0d", g_lane[1].longest_residency);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  end

  initial begin
    #(WATCHDOG * PERIOD);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
