`timescale 1ns/1ps

// Self-checking top-level testbench of Chiffchaff-CSC
module chiffchaff_tb;

  // Figures of the interface specification
  localparam int FILL_LATENCY = 5;
  localparam int FILL_CREDITS = 4;
  localparam int WT_CREDITS = 8;
  localparam int CHECK_QUEUE_DEPTH = 32;
  localparam int WT_QUEUE_DEPTH = 8;
  localparam int FILL_BUFFERS = 8;
  localparam int MISS_ENTRIES = 16;
  localparam int INSTALL_HOLD_CYCLES = 31;
  localparam int MAX_READ_LATENCY = 8;
  localparam int RESET_CYCLES = 16;
  localparam int PORT_SERVE_EDGE = 9;
  localparam int PORT_DROP_WINDOW = 8;
  localparam int READY_EARLIEST_EDGE = 9;
  localparam int READY_LATEST_EDGE = 16;
  localparam int PHY_QUIET_EDGES = 4;

  // Bench margins
  localparam int CORE_RESET_EFFECT = 4;
  localparam int POOL_TAKE_LIMIT = 200;

  // A core_rst_n fall this close ahead of a core_clk edge may miss the first synchronizer flop at that edge
  localparam int SYNC_SETUP_PS = 100;
  localparam int PHASE_RESETS = 12;

  // A data line leaving the merge frees its buffer through a registered count, and the resend that takes it is
  // loaded into the fill register, so the resend is sampled two edges after the line's dec_valid. Two more are
  // left in hand
  localparam int RESEND_AFTER_FREE = 4;

  // Eight held lines at two cycles each, the resent fill and its install, and the write-through of the update,
  // with room for slow credits
  localparam int RESEND_DRAIN_LIMIT = 400;

  // A port's resends while the other port stays in reset. Four of them leave within about 25 edges of the pin's
  // rise, and the limit leaves room for credits and installs, well inside the other port's hold
  localparam int RESEND_BESIDE_LIMIT = 150;
  localparam int RESEND_BESIDE_HOLD = 600;

  // The core sees a port up at the fifth core edge after the second rclk edge at which the port's pin and the
  // core's pin are high: two synchronizer flops on each side and two flops of the core's port state. The flag
  // is internal and the netlist simulations run this bench too, so the edge is counted from the clocks.
  localparam int PORT_UP_EDGE = 5;

  // A delivered fill line counts as cached once every filled line ahead of it could have been installed. The
  // sequencer installs one line at a time in any order, so a line may wait behind the other full buffers of the
  // pool. An install takes about 14 cycles (victim, tag write in a bubble, eight word copies, validation and
  // the write-through push), and 16 leaves room for copies pushed back by updates to the same bank.
  localparam int INSTALL_CYCLES = 16;

  // The block takes a fill line from its port after the capture flop, the pointer synchronizer and the join,
  // which the bench cannot see. It counts the take at five edges after the second beat is sampled, so the
  // lookups that it puts down to a waiting fill are an estimate near the end of the wait.
  localparam int FILL_TAKE_EDGES = 5;

  // A line's entry is written in Q3 of its first miss, so a lookup finds it waiting from the fourth edge on
  localparam int ENTRY_WAIT_EDGE = 4;
  localparam int SETTLE_CYCLES = MAX_READ_LATENCY + FILL_BUFFERS * INSTALL_CYCLES;
  localparam int MAX_ERRORS = 12;
  localparam longint RUN_LIMIT = 16000;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_STATUS = 2'd3;

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_IN_RESET = 2'd1;
  localparam logic [1:0] KIND_PROBE = 2'd2;

  localparam logic [2:0] LINE_ABSENT = 3'd0;
  localparam logic [2:0] LINE_PENDING = 3'd1;
  localparam logic [2:0] LINE_PRESENT = 3'd2;
  localparam logic [2:0] LINE_UNCERTAIN = 3'd3;

  localparam logic [1:0] DUE_EMPTY = 2'd0;
  localparam logic [1:0] DUE_NONE = 2'd1;
  localparam logic [1:0] DUE_MUST = 2'd2;
  localparam logic [1:0] DUE_MAY = 2'd3;

  localparam int PORT_SERVED = 0;
  localparam int PORT_DROP = 1;
  localparam int PORT_EITHER = 2;
  localparam int PORT_UNDEFINED = 3;

  typedef struct packed {
    logic [1:0]   op;
    logic         port;
    logic [7:0]   tag;
    logic [43:0]  addr;
    logic [511:0] delta;
    logic [63:0]  mask;
    logic [1:0]   kind;
    logic         must_hit;
    logic         tag_given;
  } request_t;

  typedef struct packed {
    logic         fill;
    logic         fake;
    logic [7:0]   tag;
    logic [511:0] data;
    longint       key;
    longint       issue;
    longint       ready;
  } read_t;

  typedef struct packed {
    logic [7:0]   tag;
    logic [511:0] data;
    longint       sampled_cycle;
    logic         vanish;
    logic         late;
  } line_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic [31:0] word;
    longint      accepted;
  } entry_t;

  typedef struct packed {
    logic [7:0] tag;
    longint     key;
    logic       port;
  } fill_t;

  typedef struct packed {
    logic       port;
    logic [7:0] tag;
  } status_t;

  // Clocks, resets and pins
  logic         core_clk;
  logic         rclk_a;
  logic         rclk_b;
  logic         core_rst_n;
  logic         port_rst_n [2];
  wire          rclk_a_rst_n = port_rst_n[0];
  wire          rclk_b_rst_n = port_rst_n[1];

  logic         scan_en;
  logic         test_mode;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_op;
  logic         req_port;
  logic [7:0]   req_tag;
  logic [43:0]  req_addr;
  logic [511:0] req_delta;
  logic [63:0]  req_mask;

  logic         fill_valid;
  logic         fill_port;
  logic [7:0]   fill_tag;
  logic [43:0]  fill_addr;
  logic         fill_credit;

  logic         wt_valid;
  logic [43:0]  wt_addr;
  logic [31:0]  wt_data;
  logic         wt_credit;

  logic [575:0] wdb_in;
  logic [575:0] wdb_out;

  logic         rd_valid [2];
  logic [7:0]   rd_tag [2];
  logic [255:0] rd_data [2];

  logic         dec_valid;
  logic         dec_port;
  logic         dec_chk_ok;
  logic [7:0]   dec_tag;
  logic [543:0] dec_data;

  chiffchaff dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rclk_a       (rclk_a),
    .rclk_a_rst_n (rclk_a_rst_n),
    .rclk_b       (rclk_b),
    .rclk_b_rst_n (rclk_b_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_op       (req_op),
    .req_port     (req_port),
    .req_tag      (req_tag),
    .req_addr     (req_addr),
    .req_delta    (req_delta),
    .req_mask     (req_mask),
    .fill_valid   (fill_valid),
    .fill_port    (fill_port),
    .fill_tag     (fill_tag),
    .fill_addr    (fill_addr),
    .fill_credit  (fill_credit),
    .wt_valid     (wt_valid),
    .wt_addr      (wt_addr),
    .wt_data      (wt_data),
    .wt_credit    (wt_credit),
    .wdb_in       (wdb_in),
    .wdb_out      (wdb_out),
    .rd_a_valid   (rd_valid[0]),
    .rd_a_tag     (rd_tag[0]),
    .rd_a_data    (rd_data[0]),
    .rd_b_valid   (rd_valid[1]),
    .rd_b_tag     (rd_tag[1]),
    .rd_b_data    (rd_data[1]),
    .dec_valid    (dec_valid),
    .dec_port     (dec_port),
    .dec_chk_ok   (dec_chk_ok),
    .dec_tag      (dec_tag),
    .dec_data     (dec_data)
  );

  // Scheduler, DRAM, PHY and decoder model, with every check at the pins
  class csc_tb_model;

    // Run settings
    real    period_ns;
    string  test_name;
    int     seed;
    real    phase_ns [2];
    logic [63:0] rng_state;
    logic [63:0] data_seed;

    // Verdict
    int     errors;
    logic   finished;
    logic   trace;

    // Core-side time and reset tracking
    longint cycle;
    longint core_low_edges;
    longint core_high_edges;
    longint core_rise_cycle;
    logic   core_low;
    logic   checks_on;
    longint port_fall_cycle [2];
    longint port_rise_cycle [2];
    logic   port_low [2];

    // Scheduler requests
    request_t req_q [$];
    request_t current;
    logic     presenting;
    request_t probe_request;
    longint   probe_cycle;
    int       probes_offered;
    int       probes_taken;
    logic [6:0] next_tag [2];
    logic     port_blocked [2];
    longint   accepted_count;
    longint   offered_count;
    logic [1:0] previous_op;
    logic     previous_waits;
    longint   previous_accept_cycle;

    // Scheduler reads, credits and read ports
    read_t    issue_q [2][$];
    read_t    read_q [2][$];
    longint   last_issue [2];
    int       read_extra [2];
    int       read_extra_random;
    int       dram_latency [2];
    int       fill_extra_latency;
    longint   fill_credit_due [$];
    longint   wt_credit_due [$];
    logic     fill_credit_hold;
    logic     wt_credit_hold;
    int       credit_delay_min;
    int       credit_delay_max;
    int       fill_out;
    int       wt_out;
    logic     wrong_port_copy;
    logic     data_reads_held [2];

    // PHY
    read_t    phy_line [2];
    logic     phy_busy [2];
    logic     drove_valid [2];
    logic     drove_second [2];
    logic     drove_fake [2];
    logic     old_fill_valid [2];
    logic [7:0] old_fill_tag [2];
    logic     phy_hold [2];
    int       line_gap_pct [2];
    int       beat_gap_pct [2];
    longint   high_edges [2];
    longint   lines_sent [2];
    logic [7:0] last_sent_tag [2];

    // Expected decoder traffic
    line_t    sent [2][$];
    entry_t   check_queue [2][$];
    status_t  status_q [$];
    logic     faulted [2];
    longint   line_out_cycle [2];

    // Fills and cache lines
    fill_t    fills [$];
    logic [2:0] line_state [longint];
    longint   line_delivered [longint];
    logic     line_resend [longint];
    logic     line_discarded [longint];
    logic     resend_owed [longint];
    longint   set_keys [64][$];
    logic [1:0] due_kind [8];
    longint   due_key [8];
    logic [43:0] check_base;
    logic [43:0] check_base_old;
    logic     config_waiting;

    // DRAM and write-through histories
    logic [511:0] data_mem [longint];
    logic [31:0]  check_mem [longint];
    int       history_length [longint];
    int       history_matched [longint];
    logic [31:0] history_word [longint];
    logic     history_exact [longint];
    int       words_behind;
    int       exact_waiting;
    longint   exact_order [$];

    // Status counters as the block must count them
    int       count_dropped;
    int       count_mismatch [2];
    int       count_flushed [2];
    int       count_stale;
    int       count_either [2];

    // Traffic counts, now and at the edge before
    // Only write-throughs are run to the clamp here, since 65,535 fills take about 900,000 cycles of installs
    longint   count_fills;
    longint   count_write_throughs;
    longint   count_fills_loaded;
    longint   count_write_throughs_loaded;
    logic [543:0] reply_data;

    // Background traffic
    logic     chaos;
    logic     offers_in_reset;
    logic     traffic_on;
    int       traffic_status;
    int       traffic_config;
    int       traffic_bad;
    int       traffic_lookup_pct;
    int       traffic_fresh_pct;
    int       traffic_hot_pct;
    logic     traffic_alternate;
    logic     traffic_next_port;
    logic     traffic_lookup_ports [2];
    logic     traffic_update_ports [2];
    longint   hot_key;
    int       hot_slot;
    longint   pool [2][$];

    // Measurements
    int       worst_latency;
    longint   lines_out;
    longint   window_start;
    longint   window_end;
    longint   window_lines;
    logic     capacity_checks;
    longint   fills_seen;
    longint   wts_seen;
    longint   replies_seen;
    longint   mismatches_seen;

    // Streaming-miss counters, all inferred at the pins
    logic     stream_stats;
    logic     stream_paced;
    logic     stream_window_on;
    longint   paced_lookup_edge [2];
    logic     new_miss;
    logic     joins_waiting_fill;
    longint   first_miss_edge [longint];
    longint   fill_taken_edge [longint];
    longint   last_first_lookup;
    int       buffer_lookups [longint];
    longint   buffer_done [longint];
    longint   buffer_of_tag [int];
    logic     reserved_recent [2];
    logic     reserved_again;
    int       queue_used [2];
    int       credits_used;
    int       buffers_used;
    longint   install_until;
    longint   stat_edges;
    longint   stat_queue_sum [2];
    int       stat_queue_max [2];
    longint   stat_fill_sum;
    int       stat_fill_max;
    longint   stat_buffer_sum;
    int       stat_buffer_max;
    longint   stat_offered;
    longint   stat_low;
    longint   stat_low_queue;
    longint   stat_low_buffer;
    longint   stat_low_credit;
    longint   stat_low_install;
    longint   stat_low_other;
    longint   stat_low_line_start;
    longint   stat_low_near_first;
    longint   stat_joins;
    longint   stat_lookups;

    logic     req_ready_before;
    longint   accepted_at_release;
    longint   run_limit;

    // Directed cases
    longint   watch_key;
    longint   watch_wt_key;
    longint   watch_update_cycle;
    longint   watch_wt_cycle;
    int       watch_wt_updates;
    logic [7:0] watch_tags [$];
    logic     watch_low [$];
    longint   resend_rise;
    logic     resend_sent;
    int       watch_before;
    logic     tight_accept;
    int       fill_credit_keep;
    int       fill_credits_kept;

    // Acceptance held while a port sends its fills again
    int       port_release_edges [2];
    longint   port_up_cycle [2];
    longint   ready_since_up [2];
    logic     hold_reported [2];

    // Write-data bus history
    logic [575:0] wdb_history [2];
    longint   wdb_edges;

    // Pins as sampled at the current edge
    logic         core_rst_n;
    logic         port_rst_n [2];
    logic         req_valid;
    logic         req_ready;
    logic         fill_valid;
    logic         fill_port;
    logic [7:0]   fill_tag;
    logic [43:0]  fill_addr;
    logic         fill_credit;
    logic         wt_valid;
    logic [43:0]  wt_addr;
    logic [31:0]  wt_data;
    logic         wt_credit;
    logic [575:0] wdb_in;
    logic [575:0] wdb_out;
    logic         dec_valid;
    logic         dec_port;
    logic         dec_chk_ok;
    logic [7:0]   dec_tag;
    logic [543:0] dec_data;

    // Values to drive after the edge
    logic         next_req_valid;
    logic [1:0]   next_req_op;
    logic         next_req_port;
    logic [7:0]   next_req_tag;
    logic [43:0]  next_req_addr;
    logic [511:0] next_req_delta;
    logic [63:0]  next_req_mask;
    logic         next_fill_credit;
    logic         next_wt_credit;
    logic [575:0] next_wdb_in;
    logic         next_rd_valid [2];
    logic [7:0]   next_rd_tag [2];
    logic [255:0] next_rd_data [2];

    //--------------------------------------------------------------------------
    // Random numbers, the same in every simulator
    //--------------------------------------------------------------------------

    function logic [63:0] mix64(input logic [63:0] value);
      logic [63:0] z;
      z = value + 64'h9e37_79b9_7f4a_7c15;
      z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
      z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
      return z ^ (z >> 31);
    endfunction

    function logic [63:0] random64();
      rng_state = rng_state + 64'h9e37_79b9_7f4a_7c15;
      return mix64(rng_state);
    endfunction

    function int below(input int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = random64();
      return int'(value[62:0] % limit);
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function logic [511:0] random_line();
      logic [511:0] line;
      for (int i = 0; i < 8; i++) line[64*i +: 64] = random64();
      return line;
    endfunction

    function logic [63:0] random_mask();
      case (below(6))
        0: return '1;
        1: return '0;
        2: return 64'h1 << below(64);
        3: return random64() & random64();
        default: return random64();
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // RS(68,64) over GF(2^8), polynomial 0x11D, roots alpha^0 to alpha^3
    //--------------------------------------------------------------------------

    logic [7:0]  generator [5];
    logic [31:0] parity_table [64][256];

    function logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
      logic [7:0] product;
      logic [7:0] shifted;
      product = 0;
      shifted = a;
      for (int i = 0; i < 8; i++) begin
        if (b[i]) product = product ^ shifted;
        shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      end
      return product;
    endfunction

    // Long division of line(x) * x^4 by g(x), byte 0 first
    function logic [31:0] check_word_slow(input logic [511:0] line);
      logic [7:0] remainder [4];
      logic [7:0] feedback;
      logic [31:0] word;
      for (int j = 0; j < 4; j++) remainder[j] = 0;
      for (int i = 0; i < 64; i++) begin
        feedback = line[8*i +: 8] ^ remainder[0];
        for (int j = 0; j < 3; j++) remainder[j] = remainder[j+1] ^ gf_multiply(feedback, generator[j+1]);
        remainder[3] = gf_multiply(feedback, generator[4]);
      end
      for (int j = 0; j < 4; j++) word[8*j +: 8] = remainder[j];
      return word;
    endfunction

    function logic [31:0] check_word(input logic [511:0] line);
      logic [31:0] word;
      word = 0;
      for (int i = 0; i < 64; i++) word = word ^ parity_table[i][line[8*i +: 8]];
      return word;
    endfunction

    // Codeword evaluated at alpha^root, highest order first
    function logic [7:0] syndrome(input logic [511:0] line, input logic [31:0] word, input int root);
      logic [7:0] point;
      logic [7:0] total;
      point = 1;
      for (int r = 0; r < root; r++) point = gf_multiply(point, 8'd2);
      total = 0;
      for (int i = 0; i < 64; i++) total = gf_multiply(total, point) ^ line[8*i +: 8];
      for (int j = 0; j < 4; j++) total = gf_multiply(total, point) ^ word[8*j +: 8];
      return total;
    endfunction

    function logic [511:0] expand_mask(input logic [63:0] mask);
      logic [511:0] bits;
      for (int i = 0; i < 64; i++) bits[8*i +: 8] = {8{mask[i]}};
      return bits;
    endfunction

    function void build_code();
      logic [7:0] root;
      logic [7:0] next [5];
      logic [31:0] basis [8];
      logic [511:0] line;
      logic [31:0] word;

      // g(x) = (x + 1)(x + 2)(x + 4)(x + 8), highest order first
      generator[0] = 1;
      for (int j = 1; j < 5; j++) generator[j] = 0;
      root = 1;
      for (int r = 0; r < 4; r++) begin
        next[0] = generator[0];
        for (int j = 1; j < 5; j++) next[j] = generator[j] ^ gf_multiply(generator[j-1], root);
        for (int j = 0; j < 5; j++) generator[j] = next[j];
        root = gf_multiply(root, 8'd2);
      end

      // byte tables from single-bit lines
      for (int i = 0; i < 64; i++) begin
        for (int b = 0; b < 8; b++) begin
          line = '0;
          line[8*i + b] = 1'b1;
          basis[b] = check_word_slow(line);
        end
        for (int v = 0; v < 256; v++) begin
          word = 0;
          for (int b = 0; b < 8; b++) if (v[b]) word = word ^ basis[b];
          parity_table[i][v] = word;
        end
      end
    endfunction

    function void check_code();
      logic [511:0] line;
      logic [511:0] delta;
      logic [31:0] word;

      if ({generator[1], generator[2], generator[3], generator[4]} !== 32'h0f36_7840)
        fail($sformatf("bench: generator polynomial %h%h%h%h", generator[1], generator[2], generator[3], generator[4]));

      // worked examples of the interface specification
      for (int i = 0; i < 64; i++) line[8*i +: 8] = 8'(i);
      if (check_word(line) !== 32'h03a1_d072) fail("bench: check word of the counting line");
      delta = expand_mask(64'h0000_0000_0000_00f0);
      if (check_word(delta) !== 32'h924e_00dc) fail("bench: parity of the masked delta");
      if (check_word(line ^ delta) !== 32'h91ef_d0ae) fail("bench: check word of the updated line");
      line = '0;
      line[511:504] = 8'h01;
      if (check_word(line) !== 32'h4078_360f) fail("bench: check word of byte 63");

      // random lines against the division, with zero syndromes
      for (int n = 0; n < 16; n++) begin
        line = random_line();
        word = check_word(line);
        if (word !== check_word_slow(line)) fail("bench: parity table");
        for (int r = 0; r < 4; r++)
          if (syndrome(line, word, r) !== 8'h00) fail($sformatf("bench: syndrome %0d not zero", r));
      end
    endfunction

    //--------------------------------------------------------------------------
    // Addresses
    //--------------------------------------------------------------------------

    // A line key is addr[43:10], a word key addr[43:6]
    function longint line_key_of(input logic [43:0] addr);
      return longint'(addr[43:10]);
    endfunction

    function longint word_key_of(input logic [43:0] addr);
      return longint'(addr[43:6]);
    endfunction

    function logic line_port(input longint key);
      return key[0];
    endfunction

    function int line_set(input longint key);
      return int'(key[5:0]);
    endfunction

    function longint make_key(input logic [27:0] tag, input logic [5:0] set);
      logic [33:0] key;
      key = {tag, set};
      return longint'(key);
    endfunction

    function logic [43:0] data_address(input longint key, input int slot);
      logic [33:0] line;
      logic [5:0] low;
      line = key[33:0];
      low = 6'(random64());
      return {line, 4'(slot), low};
    endfunction

    // Inverse of the check-line mapping, or -1 when the address is not one
    function longint key_of_check(input logic [43:0] addr, input logic [43:0] base, input int low_bits);
      logic [43:0] offset;
      logic [33:0] key;
      offset = addr - base;
      if (offset[43:40] != 0) return -1;
      if (low_bits == 6 && offset[5:0] != 0) return -1;
      if (low_bits == 2 && offset[1:0] != 0) return -1;
      key = {offset[39:11], offset[9:6], offset[10]};
      return longint'(key);
    endfunction

    //--------------------------------------------------------------------------
    // DRAM
    //--------------------------------------------------------------------------

    function logic [511:0] initial_data(input longint word_key);
      logic [511:0] line;
      for (int i = 0; i < 8; i++) line[64*i +: 64] = mix64(data_seed ^ (64'(word_key) << 3) ^ 64'(i));
      return line;
    endfunction

    function logic [511:0] data_line(input longint word_key);
      if (!data_mem.exists(word_key)) data_mem[word_key] = initial_data(word_key);
      return data_mem[word_key];
    endfunction

    // Check lines start consistent with the data
    function logic [31:0] dram_check_word(input longint word_key);
      if (!check_mem.exists(word_key)) check_mem[word_key] = check_word(initial_data(word_key));
      return check_mem[word_key];
    endfunction

    function logic [511:0] dram_check_line(input longint key);
      logic [511:0] line;
      for (int s = 0; s < 16; s++) line[32*s +: 32] = dram_check_word((key << 4) | longint'(s));
      return line;
    endfunction

    //--------------------------------------------------------------------------
    // Reporting
    //--------------------------------------------------------------------------

    function void fail(input string message);
      errors++;
      $display("ERROR %0d at cycle %0d (%0t): %s", errors, cycle, $realtime, message);
      if (errors >= MAX_ERRORS && !finished) begin
        finished = 1;
        $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
        $finish;
      end
    endfunction

    // Stop at once, where waiting for the block would not end
    function void abort(input string message);
      fail(message);
      if (!finished) begin
        finished = 1;
        $display("BENCH FAIL %s: %s", test_name, message);
        $finish;
      end
    endfunction

    function string port_name(input logic port);
      return port ? "B" : "A";
    endfunction

    //--------------------------------------------------------------------------
    // Line states and fills due at FILL_LATENCY
    //--------------------------------------------------------------------------

    function logic [2:0] state_of(input longint key);
      if (!line_state.exists(key)) return LINE_ABSENT;
      return line_state[key];
    endfunction

    function logic set_crowded(input int set);
      return set_keys[set].size() > 4;
    endfunction

    function logic settled(input longint key);
      if (state_of(key) != LINE_PRESENT) return 0;
      if (set_crowded(line_set(key))) return 0;
      return cycle - line_delivered[key] >= SETTLE_CYCLES;
    endfunction

    function void add_to_set(input longint key);
      int set;
      set = line_set(key);
      for (int i = 0; i < set_keys[set].size(); i++) if (set_keys[set][i] == key) return;
      set_keys[set].push_back(key);
    endfunction

    function void forget_lines();
      line_state.delete();
      line_delivered.delete();
      line_resend.delete();
      line_discarded.delete();
      resend_owed.delete();
      for (int s = 0; s < 64; s++) set_keys[s].delete();
    endfunction

    function void make_uncertain(input longint key, input logic resend);
      line_state[key] = LINE_UNCERTAIN;
      if (resend) line_resend[key] = 1;
    endfunction

    // A line whose fill a port reset discarded, with an update not yet written through, is sent again
    function logic line_unwritten(input longint key);
      for (int s = 0; s < 16; s++) if (word_behind((key << 4) | longint'(s))) return 1;
      return 0;
    endfunction

    function void discard_fill(input longint key);
      line_discarded[key] = 1;
      if (line_unwritten(key)) resend_owed[key] = 1;
      if (trace) $display("TRACE %0d fill of line %h discarded%s", cycle, key, resend_owed.exists(key) ? string'(", owed again") : string'(""));
    endfunction

    function int owed_fills(input logic port);
      int count;
      count = 0;
      foreach (resend_owed[k]) if (line_port(k) == port) count++;
      return count;
    endfunction

    // A port whose reset is near cannot promise a fill at FILL_LATENCY
    function logic port_unsure(input logic port);
      if (port_low[port]) return 1;
      if (port_rise_cycle[port] > core_rise_cycle && cycle < port_rise_cycle[port] + PORT_SERVE_EDGE) return 1;
      return 0;
    endfunction

    // What the block must do at k + FILL_LATENCY for a request to a line
    function void touch_line(input longint key, input logic must_hit);
      logic [2:0] state;
      int slot;
      slot = int'((cycle + FILL_LATENCY) % 8);
      state = state_of(key);
      due_key[slot] = key;
      if (must_hit) begin
        if (state == LINE_ABSENT) fail("bench: a must-hit request to an absent line");
        due_kind[slot] = DUE_NONE;
        return;
      end
      case (state)
        LINE_ABSENT: begin
          add_to_set(key);
          if (port_unsure(line_port(key))) begin
            due_kind[slot] = DUE_MAY;
            make_uncertain(key, 1);
          end else begin
            due_kind[slot] = DUE_MUST;
            line_state[key] = LINE_PENDING;
          end
        end
        LINE_UNCERTAIN: due_kind[slot] = DUE_MAY;
        default: due_kind[slot] = DUE_NONE;
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // Write-through histories
    //--------------------------------------------------------------------------

    function longint history_index(input longint word_key, input int index);
      return (word_key << 20) | longint'(index);
    endfunction

    // A word is behind while DRAM does not hold its latest state
    function logic word_behind(input longint word_key);
      if (!history_length.exists(word_key) || history_length[word_key] == 0) return 0;
      return dram_check_word(word_key) != history_word[history_index(word_key, history_length[word_key] - 1)];
    endfunction

    function void record_update(input longint word_key, input logic [31:0] word, input logic exact);
      int length;
      logic was_behind;
      was_behind = word_behind(word_key);
      if (!history_length.exists(word_key)) begin
        history_length[word_key] = 0;
        history_matched[word_key] = -1;
      end
      length = history_length[word_key];
      history_word[history_index(word_key, length)] = word;
      history_exact[history_index(word_key, length)] = exact;
      history_length[word_key] = length + 1;
      words_behind += int'(word_behind(word_key)) - int'(was_behind);
      if (trace) $display("TRACE %0d update of word %h: state %0d %h%s", cycle, word_key, length, word, exact ? string'(" (hit)") : string'(""));
      if (exact) begin
        exact_waiting++;
        exact_order.push_back(history_index(word_key, length));
      end
    endfunction

    function void forget_histories();
      history_length.delete();
      history_matched.delete();
      history_word.delete();
      history_exact.delete();
      words_behind = 0;
      exact_waiting = 0;
      exact_order.delete();
    endfunction

    //--------------------------------------------------------------------------
    // Port states as the rules for lookups give them
    //--------------------------------------------------------------------------

    function int port_state(input logic port, input longint at_edge);
      if (port_low[port]) return (at_edge <= port_fall_cycle[port] + PORT_DROP_WINDOW) ? PORT_EITHER : PORT_DROP;
      if (port_rise_cycle[port] > core_rise_cycle) begin
        if (at_edge == port_rise_cycle[port] + 1) return PORT_DROP;
        if (at_edge < port_rise_cycle[port] + PORT_SERVE_EDGE) return PORT_UNDEFINED;
      end
      if (faulted[port]) return PORT_EITHER;
      return PORT_SERVED;
    endfunction

    function logic offer_allowed(input request_t request, input longint at_edge);
      if (request.op != OP_LOOKUP) return 1;
      case (request.kind)
        KIND_IN_RESET: return port_low[request.port] && at_edge > port_fall_cycle[request.port] + PORT_DROP_WINDOW + 1;
        KIND_PROBE: return 1;
        default: begin
          int state;
          if (request.port != request.addr[10] || (request.tag_given && request.tag[7])) return 1;
          if (port_blocked[request.port]) return 0;
          state = port_state(request.port, at_edge);
          return state == PORT_SERVED || (state == PORT_EITHER && !port_low[request.port]);
        end
      endcase
    endfunction

    //--------------------------------------------------------------------------
    // Acceptance
    //--------------------------------------------------------------------------

    function void accept_lookup(input request_t request);
      logic port;
      longint key;
      longint word_key;
      logic [511:0] line;
      entry_t entry;
      read_t read;
      int state;
      int outstanding;

      port = request.port;
      key = line_key_of(request.addr);
      word_key = word_key_of(request.addr);

      if (request.kind == KIND_PROBE) probes_taken++;
      if (request.port != request.addr[10] || request.tag[7]) begin
        count_dropped++;
        return;
      end
      state = port_state(port, cycle);
      if (state == PORT_UNDEFINED) begin
        fail($sformatf("bench: lookup for port %s accepted where its outcome is not defined", port_name(port)));
        return;
      end
      if (state == PORT_DROP) begin
        count_dropped++;
        return;
      end
      line = data_line(word_key);
      if (state == PORT_EITHER) begin
        // near a port reset or on a faulted port the lookup is dropped or flushed, and counted once
        count_either[port]++;
        if (state_of(key) == LINE_ABSENT) begin
          add_to_set(key);
          make_uncertain(key, 1);
        end
        due_key[int'((cycle + FILL_LATENCY) % 8)] = key;
        due_kind[int'((cycle + FILL_LATENCY) % 8)] = (state_of(key) == LINE_UNCERTAIN) ? DUE_MAY : DUE_NONE;
        if (port_low[port]) return;
      end else begin
        // queue capacity counts lines already inside the block as possibly popped
        outstanding = check_queue[port].size() - sent[port].size();
        if (outstanding >= CHECK_QUEUE_DEPTH)
          fail($sformatf("lookup accepted with %0d lookups of port %s waiting, more than the check queue holds",
                         outstanding, port_name(port)));
        entry.tag = request.tag;
        entry.word = check_word(line);
        entry.accepted = cycle;
        check_queue[port].push_back(entry);
      end

      read.fill = 0;
      read.fake = 0;
      read.tag = request.tag;
      read.data = line;
      read.key = key;
      read.issue = cycle + FILL_LATENCY + 1 + read_extra[port] + below(read_extra_random + 1);
      if (read.issue < last_issue[port]) read.issue = last_issue[port];
      last_issue[port] = read.issue;
      read.ready = 0;
      issue_q[port].push_back(read);

      new_miss = state == PORT_SERVED && state_of(key) == LINE_ABSENT;
      if (stream_stats && state == PORT_SERVED) begin
        note_buffer_lookup(key, port, request.tag);
        note_fill_wait(key);
      end
      if (state == PORT_SERVED) touch_line(key, request.must_hit);
    endfunction

    function void accept_update(input request_t request);
      logic absent;
      longint key;
      longint word_key;
      logic [511:0] line;
      logic exact;

      key = line_key_of(request.addr);
      word_key = word_key_of(request.addr);
      if (key == watch_key) watch_update_cycle = cycle;
      if (key == watch_wt_key) watch_wt_updates++;
      exact = settled(key);
      absent = state_of(key) == LINE_ABSENT || line_discarded.exists(key);
      line = data_line(word_key) ^ (request.delta & expand_mask(request.mask));
      data_mem[word_key] = line;
      record_update(word_key, check_word(line), exact);
      touch_line(key, request.must_hit);
      if (absent && port_low[line_port(key)] && cycle > port_fall_cycle[line_port(key)] + PORT_DROP_WINDOW)
        resend_owed[key] = 1;
    endfunction

    function void accept_request(input request_t request);
      if (previous_waits) begin
        // a configuration write or status read let nothing pass before the block drained
        for (int p = 0; p < 2; p++)
          if (check_queue[p].size() > sent[p].size())
            fail($sformatf("request accepted behind a %s while lookups of port %s still waited for data",
                           previous_op == OP_CONFIG ? string'("configuration write") : string'("status read"), port_name(p)));
        if (fills.size() != 0)
          fail($sformatf("request accepted behind a %s while a fill was outstanding",
                         previous_op == OP_CONFIG ? string'("configuration write") : string'("status read")));
        for (int i = 0; i < 8; i++)
          if (due_kind[i] == DUE_MUST || due_kind[i] == DUE_MAY)
            fail($sformatf("request accepted behind a %s before an earlier miss sent its fill",
                         previous_op == OP_CONFIG ? string'("configuration write") : string'("status read")));
        if (words_behind != 0)
          fail($sformatf("request accepted behind a %s with %0d check words not yet written through",
                         previous_op == OP_CONFIG ? string'("configuration write") : string'("status read"), words_behind));
        if (previous_op == OP_STATUS && status_q.size() != 0)
          fail("request accepted before the status reply had left");
        config_waiting = 0;
      end

      // requests wait at the pins until a port that left reset has sent again the fills it owes
      for (int p = 0; p < 2; p++)
        if (!port_low[p] && port_rise_cycle[p] > core_rise_cycle && cycle >= port_rise_cycle[p] + PORT_SERVE_EDGE &&
            owed_fills(1'(p)) > 0)
          fail($sformatf("request accepted while port %s still owes %0d fills sent again after its reset",
                         port_name(1'(p)), owed_fills(1'(p))));

      // a subchannel takes one read every two cycles, and the paced stream must not ask more of a port
      if (stream_paced && request.op == OP_LOOKUP) begin
        if (paced_lookup_edge[request.port] == cycle - 1)
          fail($sformatf("paced stream: lookups of port %s accepted at edges %0d and %0d", port_name(request.port),
                         cycle - 1, cycle));
        paced_lookup_edge[request.port] = cycle;
      end

      accepted_count++;
      new_miss = 0;
      joins_waiting_fill = 0;
      case (request.op)
        OP_LOOKUP: accept_lookup(request);
        OP_UPDATE: accept_update(request);
        OP_CONFIG: begin
          check_base_old = check_base;
          check_base = {request.addr[43:11], 11'b0};
          config_waiting = 1;
          forget_lines();
        end
        default: begin
          status_t status;
          status.port = request.port;
          status.tag = request.tag;
          status_q.push_back(status);
        end
      endcase
      previous_op = request.op;
      previous_waits = request.op == OP_CONFIG || request.op == OP_STATUS;
      previous_accept_cycle = cycle;
    endfunction

    //--------------------------------------------------------------------------
    // Fill requests
    //--------------------------------------------------------------------------

    function void check_fill();
      int slot;
      logic [1:0] kind;
      longint key;
      longint fill_key;
      logic [43:0] base;
      fill_t fill;
      read_t read;
      logic fixed;

      slot = int'(cycle % 8);
      kind = due_kind[slot];
      key = due_key[slot];
      due_kind[slot] = DUE_EMPTY;

      if (fill_valid !== 1'b1) begin
        if (kind == DUE_MUST)
          fail($sformatf("no fill request %0d edges after a request to the absent line %h", FILL_LATENCY, key));
        return;
      end

      fills_seen++;
      if (fill_out >= FILL_CREDITS) fail("fill request without a fill credit");
      fill_out++;
      if (fill_tag[7] !== 1'b1) fail($sformatf("fill tag %h without bit 7", fill_tag));

      base = config_waiting ? check_base_old : check_base;
      fill_key = key_of_check(fill_addr, base, 6);
      if (fill_key < 0) begin
        fail($sformatf("fill address %h is no check line of check_base %h", fill_addr, base));
        return;
      end
      if (fill_port !== line_port(fill_key))
        fail($sformatf("fill of line %h on port %s, not on its own port", fill_key, port_name(fill_port)));

      fixed = (kind == DUE_MUST || kind == DUE_MAY) && fill_key == key;
      if (kind == DUE_MUST && !fixed)
        fail($sformatf("fill at FILL_LATENCY for line %h where line %h was due", fill_key, key));
      if (!fixed) begin
        if (!(state_of(fill_key) == LINE_UNCERTAIN && line_resend.exists(fill_key)))
          fail($sformatf("fill request for line %h, %0d edges after no request that needed it", fill_key, FILL_LATENCY));
        check_resend_hold(line_port(fill_key), fill_key);
        if (port_low[line_port(fill_key)] && cycle > port_fall_cycle[line_port(fill_key)] + PORT_DROP_WINDOW + FILL_LATENCY)
          fail($sformatf("fill resent on port %s while its reset pin is low", port_name(line_port(fill_key))));
      end

      foreach (fills[i]) begin
        if (fills[i].key == fill_key) fail($sformatf("second fill of line %h in flight", fill_key));
        if (fills[i].tag == fill_tag) fail($sformatf("fill tag %h already in flight", fill_tag));
        else if (fills[i].tag[3:0] == fill_tag[3:0])
          fail($sformatf("fill of line %h with tag %h names the miss entry of line %h, whose fill %h is in flight",
                         fill_key, fill_tag, fills[i].key, fills[i].tag));
      end

      if (fill_key == watch_key) begin
        watch_tags.push_back(fill_tag);
        watch_low.push_back(port_low[line_port(fill_key)]);
        if (resend_rise >= 0 && cycle > resend_rise) resend_sent = 1;
      end

      // a fill of a request ahead of a configuration write leaves the invalidated cache as it is
      if (!config_waiting) line_state[fill_key] = LINE_PENDING;
      fill_credit_due.push_back(cycle + between(credit_delay_min, credit_delay_max));

      // the scheduler discards a fill for a port in reset and keeps the line uncertain
      if (port_low[line_port(fill_key)] || core_low) begin
        if (!config_waiting) make_uncertain(fill_key, 1);
        if (port_low[line_port(fill_key)]) discard_fill(fill_key);
        return;
      end
      if (resend_owed.exists(fill_key)) resend_owed.delete(fill_key);
      if (line_discarded.exists(fill_key)) line_discarded.delete(fill_key);

      fill.tag = fill_tag;
      fill.key = fill_key;
      fill.port = line_port(fill_key);
      fills.push_back(fill);

      read.fill = 1;
      read.fake = 0;
      read.tag = fill_tag;
      read.data = dram_check_line(fill_key);
      read.key = fill_key;
      read.issue = cycle;
      read.ready = cycle + dram_latency[fill.port] + fill_extra_latency;
      read_q[fill.port].push_back(read);

      // a copy on the wrong port is dropped as stale
      if (wrong_port_copy) begin
        wrong_port_copy = 0;
        read.fake = 1;
        read.ready = cycle + dram_latency[!fill.port];
        read_q[!fill.port].push_back(read);
      end
    endfunction

    function int fills_waiting(input logic port);
      int count;
      count = 0;
      for (int i = 0; i < fills.size(); i++) if (fills[i].port == port) count++;
      return count;
    endfunction

    // A fill line has been sampled whole on its port
    function void fill_delivered(input read_t read, input logic port);
      int set;
      if (read.fake) begin
        count_stale++;
        return;
      end
      for (int i = 0; i < fills.size(); i++) begin
        if (fills[i].tag == read.tag && fills[i].port == port) begin
          fills.delete(i);
          break;
        end
      end
      if (stream_stats && first_miss_edge.exists(read.key)) fill_taken_edge[read.key] = cycle + FILL_TAKE_EDGES;
      if (state_of(read.key) != LINE_PENDING) return;
      install_until = (install_until > cycle ? install_until : cycle) + INSTALL_CYCLES;
      line_state[read.key] = LINE_PRESENT;
      line_delivered[read.key] = cycle;
      set = line_set(read.key);
      if (set_crowded(set))
        for (int i = 0; i < set_keys[set].size(); i++)
          if (set_keys[set][i] != read.key && state_of(set_keys[set][i]) == LINE_PRESENT)
            make_uncertain(set_keys[set][i], 0);
    endfunction

    //--------------------------------------------------------------------------
    // Write-throughs
    //--------------------------------------------------------------------------

    function void check_write_through();
      logic [43:0] base;
      longint key;
      longint word_key;
      int slot;
      int found;
      int length;
      int matched;
      logic was_behind;

      if (wt_valid !== 1'b1) return;
      wts_seen++;
      if (wt_out >= WT_CREDITS) fail("write-through without a write-through credit");
      wt_out++;
      wt_credit_due.push_back(cycle + between(credit_delay_min, credit_delay_max));

      base = config_waiting ? check_base_old : check_base;
      key = key_of_check(wt_addr, base, 2);
      if (key < 0) begin
        fail($sformatf("write-through address %h is no check word of check_base %h", wt_addr, base));
        return;
      end
      slot = int'(((wt_addr - base) >> 2) & 44'hf);
      word_key = (key << 4) | longint'(slot);
      if (key == watch_wt_key && watch_wt_cycle < 0) watch_wt_cycle = cycle;
      if (!history_length.exists(word_key)) begin
        fail($sformatf("write-through to %h, a check word that no update changed", wt_addr));
        return;
      end

      // a state after the last one written that skips no hit, with hits leaving in the order of acceptance
      length = history_length[word_key];
      matched = history_matched[word_key];
      found = -1;
      for (int i = matched + 1; i < length && found < 0; i++)
        if (history_word[history_index(word_key, i)] == wt_data) found = i;
      if (found < 0) begin
        fail($sformatf("write-through %h of %h matches no state of the word since the last one", wt_data, wt_addr));
        return;
      end
      for (int i = matched + 1; i < found; i++)
        if (history_exact[history_index(word_key, i)])
          fail($sformatf("write-through of %h skipped the write-through of a hit", wt_addr));
      if (history_exact[history_index(word_key, found)]) begin
        exact_waiting--;
        if (exact_order.size() > 0 && exact_order[0] != history_index(word_key, found))
          fail($sformatf("write-through of %h for a hit left ahead of an earlier hit's", wt_addr));
        for (int i = 0; i < exact_order.size(); i++)
          if (exact_order[i] == history_index(word_key, found)) begin
            exact_order.delete(i);
            break;
          end
      end
      history_matched[word_key] = found;
      was_behind = word_behind(word_key);
      check_mem[word_key] = wt_data;
      words_behind += int'(word_behind(word_key)) - int'(was_behind);
    endfunction

    //--------------------------------------------------------------------------
    // Decoder port
    //--------------------------------------------------------------------------

    function logic [543:0] status_expected(input logic [543:0] got);
      logic [543:0] data;
      int extra [2];
      int dropped;
      logic fits;

      // a lookup that may be dropped or flushed is counted once, in either counter
      extra[0] = int'(got[111:96]) - count_flushed[0];
      extra[1] = int'(got[127:112]) - count_flushed[1];
      dropped = count_dropped + count_either[0] + count_either[1] - extra[0] - extra[1];
      fits = extra[0] >= 0 && extra[0] <= count_either[0] && extra[1] >= 0 && extra[1] <= count_either[1];
      if (!fits) begin
        extra[0] = 0;
        extra[1] = 0;
        dropped = count_dropped + count_either[0] + count_either[1];
      end

      data = '0;
      data[43:0] = check_base;
      data[63:48] = dropped > 16'hffff ? 16'hffff : 16'(dropped);
      data[79:64] = count_mismatch[0] > 16'hffff ? 16'hffff : 16'(count_mismatch[0]);
      data[95:80] = count_mismatch[1] > 16'hffff ? 16'hffff : 16'(count_mismatch[1]);
      data[111:96] = 16'(count_flushed[0] + extra[0]);
      data[127:112] = 16'(count_flushed[1] + extra[1]);
      data[143:128] = count_stale > 16'hffff ? 16'hffff : 16'(count_stale);
      data[159:144] = count_fills_loaded > 16'hffff ? 16'hffff : 16'(count_fills_loaded);
      data[175:160] = count_write_throughs_loaded > 16'hffff ? 16'hffff : 16'(count_write_throughs_loaded);
      return data;
    endfunction

    function void check_status_reply();
      status_t status;
      logic [543:0] expected;

      replies_seen++;
      reply_data = dec_data;
      if (status_q.size() == 0) begin
        fail($sformatf("status reply with tag %h that no status read asked for", dec_tag));
        return;
      end
      status = status_q.pop_front();
      if (dec_port !== status.port) fail("status reply on the wrong dec_port");
      if (dec_tag !== {1'b1, status.tag[6:0]}) fail($sformatf("status reply tag %h for request tag %h", dec_tag, status.tag));
      if (dec_chk_ok !== 1'b1) fail("status reply without dec_chk_ok");
      expected = status_expected(dec_data);
      if (dec_data !== expected) begin
        fail($sformatf("status reply %h, expected %h", dec_data[175:0], expected[175:0]));
        if (dec_data[175:144] !== expected[175:144])
          fail($sformatf("status reply counts %0d fill requests and %0d write-throughs, expected %0d and %0d",
                         dec_data[159:144], dec_data[175:160], expected[159:144], expected[175:160]));
        if (dec_data[543:176] !== '0) fail("status reply with bits set above the counters");
      end

      // what either counter took is now known
      count_flushed[0] = int'(dec_data[111:96]);
      count_flushed[1] = int'(dec_data[127:112]);
      count_dropped = int'(dec_data[63:48]);
      count_either[0] = 0;
      count_either[1] = 0;
    endfunction

    // A reply seen at this edge was loaded at the edge before, so it counts the pins up to two edges ago
    function void count_traffic();
      count_fills_loaded = count_fills;
      count_write_throughs_loaded = count_write_throughs;
      if (fill_valid === 1'b1) count_fills++;
      if (wt_valid === 1'b1) count_write_throughs++;
    endfunction

    // Lookups after the line that faulted a port may be dropped or flushed
    function void fault_port(input logic port, input longint sampled);
      int keep;
      faulted[port] = 1;
      keep = 0;
      while (keep < check_queue[port].size() && check_queue[port][keep].accepted < sampled - FILL_LATENCY - 1) keep++;
      while (check_queue[port].size() > keep) begin
        void'(check_queue[port].pop_back());
        count_either[port]++;
      end
    endfunction

    function void check_decoder();
      logic port;
      line_t line;
      int latency;
      logic [31:0] word;
      logic ok;

      if (dec_valid !== 1'b1) return;
      if (dec_tag[7] === 1'b1) begin
        check_status_reply();
        return;
      end

      port = dec_port;
      while (sent[port].size() > 1 && sent[port][0].vanish &&
             (sent[port][0].tag != dec_tag || sent[port][0].data != dec_data[511:0]))
        void'(sent[port].pop_front());
      if (sent[port].size() == 0) begin
        fail($sformatf("data line with tag %h on port %s where none was sent", dec_tag, port_name(port)));
        return;
      end
      if (sent[port][0].tag != dec_tag) begin
        // a line that was never sent counts and faults like a mismatch, and the expected one stays
        fail($sformatf("port %s data line with tag %h where line %h was next", port_name(port), dec_tag, sent[port][0].tag));
        count_mismatch[port]++;
        if (!faulted[port]) fault_port(port, cycle);
        return;
      end
      line = sent[port].pop_front();
      lines_out++;
      line_out_cycle[port] = cycle;
      if (cycle >= window_start && cycle < window_end) window_lines++;

      latency = int'(cycle - line.sampled_cycle);
      if (latency > worst_latency) worst_latency = latency;
      if (latency > MAX_READ_LATENCY && !line.late) fail($sformatf("read latency of %0d cycles", latency));
      if (line.late) $display("NOTE port %s line %h left %0d cycles after its last beat", port_name(port), line.tag, latency);

      if (dec_tag !== line.tag) fail($sformatf("port %s line tag %h, expected %h", port_name(port), dec_tag, line.tag));
      if (dec_data[511:0] !== line.data)
        fail($sformatf("port %s line %h with the wrong data (first half %s, second half %s)", port_name(port), line.tag,
                       dec_data[255:0] === line.data[255:0] ? "right" : "wrong",
                       dec_data[511:256] === line.data[511:256] ? "right" : "wrong"));

      ok = !faulted[port] && check_queue[port].size() > 0 && check_queue[port][0].tag == line.tag;
      if (ok) begin
        word = check_queue[port][0].word;
        void'(check_queue[port].pop_front());
        if (stream_stats) note_buffer_release(port, line.tag);
      end else begin
        word = 0;
        mismatches_seen++;
        count_mismatch[port]++;
        if (!faulted[port]) fault_port(port, line.sampled_cycle);
      end
      if (dec_chk_ok !== ok)
        fail($sformatf("port %s line %h with dec_chk_ok %b, expected %b", port_name(port), line.tag, dec_chk_ok, ok));
      if (dec_data[543:512] !== word)
        fail($sformatf("port %s line %h with check word %h, expected %h", port_name(port), line.tag, dec_data[543:512], word));
    endfunction

    // A late line is reported once and stays in its place
    function void check_lateness();
      for (int p = 0; p < 2; p++) begin
        while (sent[p].size() > 0 && sent[p][0].vanish && cycle - sent[p][0].sampled_cycle > MAX_READ_LATENCY)
          void'(sent[p].pop_front());
        for (int i = 0; i < sent[p].size(); i++) begin
          if (!sent[p][i].vanish && !sent[p][i].late && cycle - sent[p][i].sampled_cycle > MAX_READ_LATENCY) begin
            fail($sformatf("port %s line %h not on the decoder port %0d cycles after its last beat",
                           port_name(1'(p)), sent[p][i].tag, MAX_READ_LATENCY));
            sent[p][i].late = 1;
          end
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Streaming-miss counters
    //--------------------------------------------------------------------------

    // A line's fill buffer is counted from its first lookup's acceptance until the data line of the last lookup
    // accepted while it waited for its fill has left the decoder port. The block counts freed buffers through a
    // register, so the buffer is still held for req_ready at the edge after that line's dec_valid
    function void note_buffer_lookup(input longint key, input logic port, input logic [7:0] tag);
      if (new_miss) buffer_lookups[key] = 0;
      if (!buffer_lookups.exists(key)) return;
      buffer_lookups[key]++;
      buffer_of_tag[{23'd0, port, tag}] = key;
    endfunction

    function void note_buffer_release(input logic port, input logic [7:0] tag);
      longint key;
      if (!buffer_of_tag.exists({23'd0, port, tag})) return;
      key = buffer_of_tag[{23'd0, port, tag}];
      buffer_of_tag.delete({23'd0, port, tag});
      buffer_lookups[key]--;
      if (buffer_lookups[key] == 0) buffer_done[key] = cycle;
    endfunction

    // A lookup that finds its line waiting for the fill line holds its credit and buffer over its acceptance
    // edge alone
    function void note_fill_wait(input longint key);
      if (new_miss) begin
        first_miss_edge[key] = cycle;
        fill_taken_edge.delete(key);
        last_first_lookup = cycle;
        return;
      end
      if (!first_miss_edge.exists(key) || cycle < first_miss_edge[key] + ENTRY_WAIT_EDGE) return;
      if (fill_taken_edge.exists(key) && fill_taken_edge[key] <= cycle) return;
      joins_waiting_fill = 1;
    endfunction

    function void clear_stream_stats();
      stat_edges = 0;
      stat_fill_sum = 0;
      stat_fill_max = 0;
      stat_buffer_sum = 0;
      stat_buffer_max = 0;
      stat_offered = 0;
      stat_low = 0;
      stat_low_queue = 0;
      stat_low_buffer = 0;
      stat_low_credit = 0;
      stat_low_install = 0;
      stat_low_other = 0;
      stat_low_line_start = 0;
      stat_low_near_first = 0;
      stat_joins = 0;
      stat_lookups = 0;
      for (int p = 0; p < 2; p++) begin
        stat_queue_sum[p] = 0;
        stat_queue_max[p] = 0;
      end
    endfunction

    // req_ready at this edge was set from what the acceptances up to the previous edge left, so a cycle in
    // which the offered request waited is put down to the counts taken then
    function void stream_sample(input logic accepted);
      longint freed [$];
      int pending;
      logic queue_full;
      logic cause;

      if (stream_window_on && req_valid === 1'b1) begin
        stat_offered++;
        if (req_ready !== 1'b1) begin
          stat_low++;
          queue_full = queue_used[0] >= CHECK_QUEUE_DEPTH || queue_used[1] >= CHECK_QUEUE_DEPTH;
          if (queue_full) stat_low_queue++;
          if (buffers_used >= FILL_BUFFERS) stat_low_buffer++;
          if (credits_used >= FILL_CREDITS) stat_low_credit++;
          cause = queue_full || buffers_used >= FILL_BUFFERS || credits_used >= FILL_CREDITS;
          if (!cause && cycle <= install_until) stat_low_install++;
          else if (!cause) stat_low_other++;

          // lines are offered in slot order, so slots 0 and 1 are the first two lookups of a line
          if (current.op == OP_LOOKUP && current.addr[9:6] <= 4'd1) stat_low_line_start++;
          if (last_first_lookup >= 0 && cycle - last_first_lookup <= 4) stat_low_near_first++;
        end
      end
      if (stream_window_on && accepted && current.op == OP_LOOKUP) begin
        stat_lookups++;
        if (joins_waiting_fill) stat_joins++;
      end

      // a request that sends no fill holds its credit and buffer over this edge and the next, unless it joined
      // a waiting fill
      reserved_recent[1] = reserved_again;
      reserved_recent[0] = accepted && !new_miss;
      reserved_again = reserved_recent[0] && !joins_waiting_fill;
      freed.delete();
      foreach (buffer_done[key]) if (cycle > buffer_done[key]) freed.push_back(key);
      foreach (freed[i]) begin
        buffer_lookups.delete(freed[i]);
        buffer_done.delete(freed[i]);
      end
      pending = 0;
      for (int i = 0; i < 8; i++) if (due_kind[i] == DUE_MUST || due_kind[i] == DUE_MAY) pending++;
      credits_used = fill_out + pending + int'(reserved_recent[0]) + int'(reserved_recent[1]);
      buffers_used = buffer_lookups.num() + int'(reserved_recent[0]) + int'(reserved_recent[1]);
      for (int p = 0; p < 2; p++) queue_used[p] = check_queue[p].size();

      if (!stream_window_on) return;
      stat_edges++;
      for (int p = 0; p < 2; p++) begin
        stat_queue_sum[p] += queue_used[p];
        if (queue_used[p] > stat_queue_max[p]) stat_queue_max[p] = queue_used[p];
      end
      stat_fill_sum += fills.size();
      if (fills.size() > stat_fill_max) stat_fill_max = fills.size();
      stat_buffer_sum += buffer_lookups.num();
      if (buffer_lookups.num() > stat_buffer_max) stat_buffer_max = buffer_lookups.num();
    endfunction

    //--------------------------------------------------------------------------
    // Checks at every core_clk edge
    //--------------------------------------------------------------------------

    function void check_known();
      if ($isunknown({req_ready, fill_valid, wt_valid, dec_valid}))
        fail($sformatf("unknown control output: req_ready %b fill_valid %b wt_valid %b dec_valid %b",
                       req_ready, fill_valid, wt_valid, dec_valid));
      if (fill_valid === 1'b1 && $isunknown({fill_port, fill_tag, fill_addr})) fail("unknown fill request fields");
      if (wt_valid === 1'b1 && $isunknown({wt_addr, wt_data})) fail("unknown write-through fields");
      if (dec_valid === 1'b1 && $isunknown({dec_port, dec_chk_ok, dec_tag, dec_data})) fail("unknown decoder fields");
    endfunction

    function void trace_edge();
      if (req_ready !== req_ready_before) $display("TRACE %0d req_ready %b (core pin high for %0d edges)", cycle, req_ready, core_high_edges);
      req_ready_before = req_ready;
      if (req_valid === 1'b1 && req_ready === 1'b1)
        $display("TRACE %0d accept op %0d port %b tag %h addr %h", cycle, current.op, current.port, current.tag, current.addr);
      if (fill_valid === 1'b1) $display("TRACE %0d fill port %b tag %h addr %h", cycle, fill_port, fill_tag, fill_addr);
      if (wt_valid === 1'b1) $display("TRACE %0d write-through %h at %h", cycle, wt_data, wt_addr);
      if (dec_valid === 1'b1)
        $display("TRACE %0d decoder port %b tag %h ok %b check %h", cycle, dec_port, dec_tag, dec_chk_ok, dec_data[543:512]);
    endfunction

    function void check_write_data_bus();
      if (wdb_edges >= 2 && wdb_out !== wdb_history[1]) fail("wdb_out is not wdb_in of two edges earlier");
      wdb_history[1] = wdb_history[0];
      wdb_history[0] = wdb_in;
      wdb_edges++;
    endfunction

    function void check_capacity();
      if (!capacity_checks) return;
      for (int p = 0; p < 2; p++)
        if (phy_hold[p] && sent[p].size() == 0 && check_queue[p].size() >= CHECK_QUEUE_DEPTH && req_ready === 1'b1)
          fail($sformatf("req_ready high with the check queue of port %s full", port_name(p)));
      if (fill_out >= FILL_CREDITS && req_ready === 1'b1) fail("req_ready high with every fill credit used");
      if (wt_out >= WT_CREDITS && exact_waiting >= WT_QUEUE_DEPTH && req_ready === 1'b1)
        fail("req_ready high with the write-through queue full and no credit");
    endfunction

    // A fill sent again after a port reset finds req_ready low at every edge since the core saw the port up
    function void check_resend_hold(input logic port, input longint key);
      if (port_up_cycle[port] < 0 || ready_since_up[port] < 0 || hold_reported[port]) return;
      hold_reported[port] = 1;
      fail($sformatf("req_ready high at edge %0d, %0d edges after the reset pin of port %s rose and %0d after the core saw the port up, before line %h sent its fill again at edge %0d",
                     ready_since_up[port], ready_since_up[port] - port_rise_cycle[port], port_name(port),
                     ready_since_up[port] - port_up_cycle[port], key, cycle));
    endfunction

    function void note_ready_after_up();
      for (int p = 0; p < 2; p++)
        if (port_up_cycle[p] >= 0 && ready_since_up[p] < 0 && req_ready === 1'b1) ready_since_up[p] = cycle;
    endfunction

    // Reasons for req_ready = 0 that the bench can decide at the pins
    function void check_ready_reasons();
      if (tight_accept && req_ready === 1'b1)
        fail($sformatf("req_ready high after an acceptance that reserved the last fill credit (%0d in use)", fill_out));
      // an update at the 2nd to 8th edge after the pin rose may have sent its fill at FILL_LATENCY instead
      if (resend_rise >= 0 && !resend_sent && cycle >= resend_rise + PORT_SERVE_EDGE && req_ready === 1'b1 &&
          (watch_update_cycle <= resend_rise + 1 || cycle > watch_update_cycle + FILL_LATENCY))
        fail($sformatf("req_ready high %0d edges after the port reset ended, before line %h sent its fill again",
                       cycle - resend_rise, watch_key));
    endfunction

    function void core_edge();
      logic accepted;

      cycle++;
      if (cycle > run_limit) abort("watchdog: run limit reached");

      // ports that the core sees up from this edge
      for (int p = 0; p < 2; p++) begin
        if (port_release_edges[p] >= 0 && port_release_edges[p] < PORT_UP_EDGE) begin
          port_release_edges[p]++;
          if (port_release_edges[p] == PORT_UP_EDGE) begin
            port_up_cycle[p] = cycle;
            ready_since_up[p] = -1;
            hold_reported[p] = 0;
          end
        end
      end

      // core reset pin as sampled at this edge
      if (core_rst_n === 1'b0) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges > CORE_RESET_EFFECT) checks_on = 1;
      end else begin
        core_low_edges = 0;
        core_high_edges++;
      end

      check_write_data_bus();
      accepted = 0;
      if (trace) trace_edge();

      if (checks_on && (core_low_edges == 0 || core_low_edges > CORE_RESET_EFFECT)) begin
        check_known();
        if (core_low_edges > 0) begin
          if (req_ready !== 1'b0) fail("req_ready high during core reset");
          if (dec_valid !== 1'b0) fail("dec_valid high during core reset");
          if (fill_valid !== 1'b0) fail("fill_valid high during core reset");
          if (wt_valid !== 1'b0) fail("wt_valid high during core reset");
        end else begin
          if (core_high_edges < READY_EARLIEST_EDGE && req_ready !== 1'b0)
            fail($sformatf("req_ready high at edge %0d after core reset", core_high_edges));
          if (core_high_edges == 1) accepted_at_release = accepted_count;
          if (core_high_edges == READY_LATEST_EDGE && accepted_count == accepted_at_release && req_ready !== 1'b1)
            fail($sformatf("req_ready still low at edge %0d after core reset", READY_LATEST_EDGE));
          if (previous_waits && previous_accept_cycle == cycle - 1 && req_ready !== 1'b0)
            fail("req_ready high at the edge after a configuration packet");
          check_capacity();
          check_decoder();
          check_lateness();
          check_fill();
          check_write_through();
          count_traffic();
          check_ready_reasons();
          note_ready_after_up();
          if (fill_credit === 1'b1) fill_out--;
          if (wt_credit === 1'b1) wt_out--;
          if (req_valid === 1'b1) offered_count++;
          tight_accept = 0;
          if (req_valid === 1'b1 && req_ready === 1'b1) begin
            accepted = 1;
            tight_accept = (current.op == OP_LOOKUP || current.op == OP_UPDATE) && fill_out >= FILL_CREDITS - 1;
            accept_request(current);
          end
        end
      end

      if (stream_stats) stream_sample(accepted);
      issue_reads();
      traffic_step();
      drive_request(accepted);
      drive_credits();
      next_wdb_in = {random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64(), random64()};
    endfunction

    //--------------------------------------------------------------------------
    // Scheduler outputs
    //--------------------------------------------------------------------------

    // Reads are issued whatever req_ready is, because the block drains only through them (interface
    // specification, Scheduler and PHY obligations). A test may hold back one port's data reads while its fills
    // go on
    function void issue_reads();
      read_t read;
      for (int p = 0; p < 2; p++) begin
        while (!data_reads_held[p] && issue_q[p].size() > 0 && issue_q[p][0].issue <= cycle) begin
          read = issue_q[p].pop_front();
          read.ready = cycle + dram_latency[p];
          read_q[p].push_back(read);
        end
      end
    endfunction

    function void drive_request(input logic accepted);
      request_t request;
      int pick;

      if (chaos) begin
        next_req_valid = 1'(random64());
        next_req_op = 2'(random64());
        next_req_port = 1'(random64());
        next_req_tag = 8'(random64());
        next_req_addr = 44'(random64());
        next_req_delta = random_line();
        next_req_mask = random64();
        return;
      end

      if (accepted) presenting = 0;
      if (presenting && current.kind == KIND_PROBE) presenting = 0;
      if (presenting && !offer_allowed(current, cycle + 1)) begin
        if (current.kind != KIND_IN_RESET) req_q.push_front(current);
        presenting = 0;
      end

      // a lookup for a port in reset that can no longer be offered there is given up
      for (int i = req_q.size() - 1; i >= 0; i--)
        if (req_q[i].op == OP_LOOKUP && req_q[i].kind == KIND_IN_RESET && !port_low[req_q[i].port]) req_q.delete(i);

      if (core_low) begin
        presenting = 0;
        if (offers_in_reset) begin
          request = reset_offer();
          next_req_valid = 1;
          next_req_op = request.op;
          next_req_port = request.port;
          next_req_tag = request.tag;
          next_req_addr = request.addr;
          next_req_delta = request.delta;
          next_req_mask = request.mask;
          return;
        end
      end else if (probe_cycle == cycle + 1) begin
        if (presenting) req_q.push_front(current);
        current = probe_request;
        presenting = 1;
        probes_offered++;
      end else if (!presenting) begin
        // the first request that may be offered, so a port in reset holds up no other
        pick = -1;
        for (int i = 0; i < req_q.size() && i < 4 && pick < 0; i++) if (offer_allowed(req_q[i], cycle + 1)) pick = i;
        if (pick >= 0) begin
          request = req_q[pick];
          req_q.delete(pick);
          if (request.op == OP_LOOKUP && !request.tag_given) begin
            request.tag = {1'b0, next_tag[request.port]};
            next_tag[request.port] = next_tag[request.port] + 7'd1;
            request.tag_given = 1;
          end
          current = request;
          presenting = 1;
        end
      end

      next_req_valid = presenting;
      if (presenting) begin
        next_req_op = current.op;
        next_req_port = current.port;
        next_req_tag = current.tag;
        next_req_addr = current.addr;
        next_req_delta = current.delta;
        next_req_mask = current.mask;
      end else begin
        next_req_op = 2'(random64());
        next_req_port = 1'(random64());
        next_req_tag = 8'(random64());
        next_req_addr = 44'(random64());
        next_req_delta = random_line();
        next_req_mask = random64();
      end
    endfunction

    // A lookup or update of a pool line, offered during a core reset and lost with the block's state
    function request_t reset_offer();
      logic port;
      port = 1'(random64());
      if (below(2) == 0) return make_lookup(pick_line(port), below(16));
      return make_update(pick_line(port), below(16));
    endfunction

    function void drive_credits();
      logic fill_pulse;
      logic wt_pulse;
      if (chaos) begin
        next_fill_credit = 1'(random64());
        next_wt_credit = 1'(random64());
        return;
      end
      fill_pulse = !core_low && !fill_credit_hold && fill_credit_due.size() > 0 && fill_credit_due[0] <= cycle + 1;
      wt_pulse = !core_low && !wt_credit_hold && wt_credit_due.size() > 0 && wt_credit_due[0] <= cycle + 1;
      if (fill_pulse) void'(fill_credit_due.pop_front());
      if (wt_pulse) void'(wt_credit_due.pop_front());
      if (fill_pulse && fill_credit_keep > 0) begin
        fill_credit_keep--;
        fill_credits_kept++;
        fill_pulse = 0;
      end
      next_fill_credit = fill_pulse;
      next_wt_credit = wt_pulse;
    endfunction

    //--------------------------------------------------------------------------
    // PHY, one per read port
    //--------------------------------------------------------------------------

    function void phy_edge(input int p);
      logic valid;
      logic [7:0] tag;
      logic [255:0] data;
      line_t line;

      // the beat driven at the previous edge is sampled now
      if (drove_valid[p] && !drove_fake[p] && drove_second[p]) begin
        if (phy_line[p].fill) fill_delivered(phy_line[p], 1'(p));
        else begin
          line.tag = phy_line[p].tag;
          line.data = phy_line[p].data;
          line.sampled_cycle = cycle;
          line.vanish = 0;
          line.late = 0;
          sent[p].push_back(line);
        end
        lines_sent[p]++;
        last_sent_tag[p] = phy_line[p].tag;
        if (trace) $display("TRACE %0d port %s sampled %s %h", cycle, port_name(1'(p)), phy_line[p].fill ? "fill" : "line",
                            phy_line[p].tag);
        phy_busy[p] = 0;
      end

      if (port_rst_n[p] === 1'b1 && core_rst_n === 1'b1) high_edges[p]++;
      else high_edges[p] = 0;
      if (high_edges[p] == 0) begin
        port_release_edges[p] = -1;
        port_up_cycle[p] = -1;
      end
      if (high_edges[p] == 2) port_release_edges[p] = 0;

      valid = 0;
      tag = 8'(random64());
      data = {random64(), random64(), random64(), random64()};
      drove_fake[p] = 0;
      drove_second[p] = 0;

      if (chaos) begin
        valid = 1'(random64());
      end else if (high_edges[p] == 0) begin
        phy_busy[p] = 0;
      end else if (high_edges[p] >= PHY_QUIET_EDGES) begin
        if (phy_busy[p]) begin
          if (below(100) >= beat_gap_pct[p]) begin
            valid = 1;
            drove_second[p] = 1;
            tag = phy_line[p].tag;
            data = phy_line[p].data[511:256];
          end
        end else if (!phy_hold[p] && read_q[p].size() > 0 && read_q[p][0].ready <= cycle &&
                     below(100) >= line_gap_pct[p]) begin
          phy_line[p] = read_q[p].pop_front();
          phy_busy[p] = 1;
          valid = 1;
          tag = phy_line[p].tag;
          data = phy_line[p].data[255:0];
        end
      end

      drove_valid[p] = valid && !chaos;
      next_rd_valid[p] = valid;
      next_rd_tag[p] = tag;
      next_rd_data[p] = data;
    endfunction

    //--------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------

    // Everything of the scheduler and the expected traffic is discarded
    function void core_fall();
      core_low = 1;
      req_q.delete();
      presenting = 0;
      probe_cycle = -1;
      for (int p = 0; p < 2; p++) begin
        issue_q[p].delete();
        read_q[p].delete();
        sent[p].delete();
        check_queue[p].delete();
        phy_busy[p] = 0;
        faulted[p] = 0;
        count_mismatch[p] = 0;
        count_flushed[p] = 0;
        count_either[p] = 0;
        last_issue[p] = 0;
      end
      status_q.delete();
      fills.delete();
      forget_lines();
      for (int i = 0; i < 8; i++) due_kind[i] = DUE_EMPTY;
      count_dropped = 0;
      count_stale = 0;
      count_fills = 0;
      count_write_throughs = 0;
      count_fills_loaded = 0;
      count_write_throughs_loaded = 0;
      check_base = 0;
      check_base_old = 0;
      config_waiting = 0;
      previous_waits = 0;
      fill_credit_due.delete();
      wt_credit_due.delete();
      fill_out = 0;
      wt_out = 0;
      fill_credit_keep = 0;
      fill_credits_kept = 0;
      tight_accept = 0;
      resend_rise = -1;

      // queued write-throughs are lost, so DRAM is made consistent again as at power-up
      foreach (data_mem[k]) check_mem[k] = check_word(data_mem[k]);
      forget_histories();
    endfunction

    function void port_fall(input int p);
      longint keys [$];
      if (trace) $display("TRACE %0d port %s reset pin falls", cycle, port_name(1'(p)));
      port_low[p] = 1;
      port_fall_cycle[p] = cycle;

      // the scheduler discards the port's reads and the PHY the ones it holds
      issue_q[p].delete();
      read_q[p].delete();
      last_issue[p] = 0;
      drove_valid[p] = 0;
      for (int i = 0; i < sent[p].size(); i++) sent[p][i].vanish = 1;

      old_fill_valid[p] = 0;
      for (int i = fills.size() - 1; i >= 0; i--) begin
        if (fills[i].port == p) begin
          old_fill_valid[p] = 1;
          old_fill_tag[p] = fills[i].tag;
          discard_fill(fills[i].key);
          make_uncertain(fills[i].key, 1);
          fills.delete(i);
        end
      end
      foreach (line_state[k]) if (line_port(k) == p) keys.push_back(k);
      foreach (keys[i]) begin
        if (line_state[keys[i]] == LINE_PENDING) make_uncertain(keys[i], 1);
        else if (line_state[keys[i]] == LINE_PRESENT && cycle - line_delivered[keys[i]] < SETTLE_CYCLES)
          make_uncertain(keys[i], 1);
      end
      for (int i = 0; i < 8; i++)
        if (due_kind[i] == DUE_MUST && line_port(due_key[i]) == p) begin
          due_kind[i] = DUE_MAY;
          make_uncertain(due_key[i], 1);
        end
    endfunction

    function void port_rise(input int p);
      if (trace) $display("TRACE %0d port %s reset pin rises", cycle, port_name(1'(p)));
      port_low[p] = 0;
      port_rise_cycle[p] = cycle;
      count_flushed[p] += check_queue[p].size();
      check_queue[p].delete();
      faulted[p] = 0;
      for (int i = 0; i < 8; i++)
        if (due_kind[i] == DUE_MUST && line_port(due_key[i]) == p) due_kind[i] = DUE_MAY;
    endfunction

    //--------------------------------------------------------------------------
    // Requests
    //--------------------------------------------------------------------------

    function request_t blank_request();
      request_t request;
      request.op = OP_LOOKUP;
      request.port = 1'(random64());
      request.tag = 8'(random64());
      request.addr = 44'(random64());
      request.delta = random_line();
      request.mask = random64();
      request.kind = KIND_NORMAL;
      request.must_hit = 0;
      request.tag_given = 0;
      return request;
    endfunction

    function request_t make_lookup(input longint key, input int slot);
      request_t request;
      request = blank_request();
      request.op = OP_LOOKUP;
      request.addr = data_address(key, slot);
      request.port = line_port(key);
      return request;
    endfunction

    function request_t make_update(input longint key, input int slot);
      request_t request;
      request = blank_request();
      request.op = OP_UPDATE;
      request.addr = data_address(key, slot);
      request.mask = random_mask();
      return request;
    endfunction

    function request_t make_config(input logic [43:0] base);
      request_t request;
      request = blank_request();
      request.op = OP_CONFIG;
      request.addr = base;
      return request;
    endfunction

    function request_t make_status(input logic port);
      request_t request;
      request = blank_request();
      request.op = OP_STATUS;
      request.port = port;
      return request;
    endfunction

    // A lookup that breaks a field rule and is dropped
    function request_t make_bad_lookup(input longint key);
      request_t request;
      request = make_lookup(key, below(16));
      if (below(2) == 0) begin
        request.port = !line_port(key);
      end else begin
        request.tag = {1'b1, 7'(random64())};
      end
      request.tag_given = 1;
      return request;
    endfunction

    function logic [43:0] random_base();
      logic [43:0] base;
      base = 44'(random64());
      base[43] = 1'b0;
      return base;
    endfunction

    function void push(input request_t request);
      req_q.push_back(request);
    endfunction

    function longint fresh_key(input logic port);
      logic [5:0] set;
      set = 6'(random64());
      set[0] = port;
      return make_key(28'(random64()), set);
    endfunction

    // Lines spread over the sets, at most per_set in each
    function void build_pool(input int per_set, input int sets);
      longint key;
      int start;
      start = below(64);
      for (int n = 0; n < per_set; n++)
        for (int s = 0; s < sets; s++) begin
          key = make_key(28'(random64()), 6'(start + s));
          pool[line_port(key)].push_back(key);
        end
    endfunction

    function longint pick_line(input logic port);
      if (pool[port].size() == 0) return -1;
      return pool[port][below(pool[port].size())];
    endfunction

    function void drop_set(input int set);
      for (int p = 0; p < 2; p++)
        for (int i = pool[p].size() - 1; i >= 0; i--) if (line_set(pool[p][i]) == set) pool[p].delete(i);
    endfunction

    //--------------------------------------------------------------------------
    // Background traffic
    //--------------------------------------------------------------------------

    function logic traffic_allows(input logic lookup, input logic port);
      if (!lookup) return traffic_update_ports[port];
      return traffic_lookup_ports[port] && !port_blocked[port] && port_state(port, cycle + 2) == PORT_SERVED;
    endfunction

    function void traffic_step();
      request_t request;
      int draw;
      logic lookup;
      logic port;
      longint key;
      int slot;

      if (!traffic_on || core_low || req_q.size() >= 2) return;

      draw = below(1000);
      if (draw < traffic_status) begin
        push(make_status(1'(random64())));
        return;
      end
      draw -= traffic_status;
      if (draw < traffic_config) begin
        push(make_config(below(3) == 0 ? check_base | 44'(random64() & 64'h7ff) : random_base()));
        return;
      end
      draw -= traffic_config;

      lookup = below(100) < traffic_lookup_pct;
      if (traffic_alternate) begin
        port = traffic_next_port;
        traffic_next_port = !traffic_next_port;
      end else begin
        port = 1'(random64());
      end
      if (!traffic_allows(lookup, port)) port = !port;
      if (!traffic_allows(lookup, port)) return;

      if (below(100) < traffic_hot_pct && line_port(hot_key) == port) begin
        key = hot_key;
        slot = below(2) == 0 ? hot_slot : below(16);
      end else if (below(100) < traffic_fresh_pct) begin
        key = fresh_key(port);
        pool[port].push_back(key);
        slot = below(16);
      end else begin
        key = pick_line(port);
        slot = below(16);
      end
      if (key < 0) return;

      if (draw < traffic_bad && lookup) request = make_bad_lookup(key);
      else if (lookup) request = make_lookup(key, slot);
      else request = make_update(key, slot);
      push(request);
    endfunction

    function void traffic_defaults();
      traffic_on = 0;
      traffic_status = 0;
      traffic_config = 0;
      traffic_bad = 0;
      traffic_lookup_pct = 60;
      traffic_fresh_pct = 0;
      traffic_hot_pct = 0;
      traffic_alternate = 0;
      for (int p = 0; p < 2; p++) begin
        traffic_lookup_ports[p] = 1;
        traffic_update_ports[p] = 1;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Waiting
    //--------------------------------------------------------------------------

    function logic quiet();
      if (req_q.size() > 0 || presenting || status_q.size() > 0 || fills.size() > 0) return 0;
      if (words_behind > 0) return 0;
      for (int p = 0; p < 2; p++) begin
        if (issue_q[p].size() > 0 || read_q[p].size() > 0 || phy_busy[p] || sent[p].size() > 0) return 0;
        if (check_queue[p].size() > 0 && !faulted[p]) return 0;
      end
      for (int i = 0; i < 8; i++) if (due_kind[i] != DUE_EMPTY) return 0;
      return 1;
    endfunction

    //--------------------------------------------------------------------------
    // Main
    //--------------------------------------------------------------------------

    function logic [63:0] name_hash(input string name);
      logic [63:0] hash;
      hash = 64'hcbf2_9ce4_8422_2325;
      for (int i = 0; i < name.len(); i++) hash = (hash ^ 64'(name[i])) * 64'h0000_0100_0000_01b3;
      return hash;
    endfunction

    function void init_state();
      errors = 0;
      finished = 0;
      cycle = 0;
      core_low_edges = 0;
      core_high_edges = 0;
      core_rise_cycle = 0;
      core_low = 0;
      checks_on = 0;
      presenting = 0;
      probe_cycle = -1;
      probes_offered = 0;
      probes_taken = 0;
      accepted_count = 0;
      offered_count = 0;
      previous_op = OP_LOOKUP;
      previous_waits = 0;
      previous_accept_cycle = -10;
      read_extra_random = 0;
      fill_extra_latency = 0;
      fill_credit_hold = 0;
      wt_credit_hold = 0;
      credit_delay_min = 1;
      credit_delay_max = 3;
      fill_out = 0;
      wt_out = 0;
      wrong_port_copy = 0;
      check_base = 0;
      check_base_old = 0;
      config_waiting = 0;
      words_behind = 0;
      exact_waiting = 0;
      count_dropped = 0;
      count_stale = 0;
      count_fills = 0;
      count_write_throughs = 0;
      count_fills_loaded = 0;
      count_write_throughs_loaded = 0;
      reply_data = '0;
      worst_latency = 0;
      lines_out = 0;
      window_start = -1;
      window_end = -1;
      window_lines = 0;
      stream_stats = 0;
      stream_paced = 0;
      stream_window_on = 0;
      paced_lookup_edge[0] = -10;
      paced_lookup_edge[1] = -10;
      install_until = -1;
      reserved_recent[0] = 0;
      reserved_recent[1] = 0;
      reserved_again = 0;
      joins_waiting_fill = 0;
      first_miss_edge.delete();
      fill_taken_edge.delete();
      last_first_lookup = -1;
      credits_used = 0;
      buffers_used = 0;
      queue_used[0] = 0;
      queue_used[1] = 0;
      capacity_checks = 0;
      fills_seen = 0;
      wts_seen = 0;
      replies_seen = 0;
      mismatches_seen = 0;
      wdb_edges = 0;
      run_limit = RUN_LIMIT;
      watch_key = -1;
      watch_wt_key = -1;
      watch_wt_cycle = -1;
      watch_update_cycle = -1;
      resend_rise = -1;
      resend_sent = 0;
      watch_before = 0;
      tight_accept = 0;
      fill_credit_keep = 0;
      fill_credits_kept = 0;
      hot_key = 0;
      hot_slot = 0;
      traffic_next_port = 0;
      chaos = 0;
      offers_in_reset = 0;
      for (int i = 0; i < 8; i++) begin
        due_kind[i] = DUE_EMPTY;
        due_key[i] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        port_fall_cycle[p] = 0;
        port_rise_cycle[p] = 0;
        port_low[p] = 0;
        next_tag[p] = 7'(random64());
        port_blocked[p] = 0;
        last_issue[p] = 0;
        read_extra[p] = 0;
        data_reads_held[p] = 0;
        line_out_cycle[p] = -1;
        dram_latency[p] = 4;
        phy_busy[p] = 0;
        drove_valid[p] = 0;
        drove_second[p] = 0;
        drove_fake[p] = 0;
        old_fill_valid[p] = 0;
        old_fill_tag[p] = 0;
        phy_hold[p] = 0;
        line_gap_pct[p] = 0;
        beat_gap_pct[p] = 0;
        high_edges[p] = 0;
        lines_sent[p] = 0;
        last_sent_tag[p] = 0;
        port_release_edges[p] = -1;
        port_up_cycle[p] = -1;
        ready_since_up[p] = -1;
        hold_reported[p] = 0;
        faulted[p] = 0;
        count_mismatch[p] = 0;
        count_flushed[p] = 0;
        count_either[p] = 0;
      end
      traffic_defaults();
    endfunction

  endclass

  csc_tb_model m;
  string parts [$];
  string part;
  string later_list;
  string later_parts [$];

  event core_tick;
  event phy_tick_a;
  event phy_tick_b;

  //--------------------------------------------------------------------------
  // Pins to and from the model
  //--------------------------------------------------------------------------

  function automatic void sample_resets();
    m.core_rst_n = core_rst_n;
    m.port_rst_n[0] = port_rst_n[0];
    m.port_rst_n[1] = port_rst_n[1];
  endfunction

  always @(posedge core_clk) begin
    sample_resets();
    m.req_valid = req_valid;
    m.req_ready = req_ready;
    m.fill_valid = fill_valid;
    m.fill_port = fill_port;
    m.fill_tag = fill_tag;
    m.fill_addr = fill_addr;
    m.fill_credit = fill_credit;
    m.wt_valid = wt_valid;
    m.wt_addr = wt_addr;
    m.wt_data = wt_data;
    m.wt_credit = wt_credit;
    m.wdb_in = wdb_in;
    m.wdb_out = wdb_out;
    m.dec_valid = dec_valid;
    m.dec_port = dec_port;
    m.dec_chk_ok = dec_chk_ok;
    m.dec_tag = dec_tag;
    m.dec_data = dec_data;
    m.core_edge();
    req_valid <= m.next_req_valid;
    req_op <= m.next_req_op;
    req_port <= m.next_req_port;
    req_tag <= m.next_req_tag;
    req_addr <= m.next_req_addr;
    req_delta <= m.next_req_delta;
    req_mask <= m.next_req_mask;
    fill_credit <= m.next_fill_credit;
    wt_credit <= m.next_wt_credit;
    wdb_in <= m.next_wdb_in;
    -> core_tick;
  end

  always @(posedge rclk_a) begin
    sample_resets();
    m.phy_edge(0);
    rd_valid[0] <= m.next_rd_valid[0];
    rd_tag[0] <= m.next_rd_tag[0];
    rd_data[0] <= m.next_rd_data[0];
    -> phy_tick_a;
  end

  always @(posedge rclk_b) begin
    sample_resets();
    m.phy_edge(1);
    rd_valid[1] <= m.next_rd_valid[1];
    rd_tag[1] <= m.next_rd_tag[1];
    rd_data[1] <= m.next_rd_data[1];
    -> phy_tick_b;
  end

  task automatic wait_phy(input int p, input int edges);
    for (int i = 0; i < edges; i++) begin
      if (p == 0) @(phy_tick_a);
      else @(phy_tick_b);
    end
  endtask

  task automatic wait_core(input int edges);
    for (int i = 0; i < edges; i++) @(core_tick);
  endtask

  // Requests queued before the end are offered from the first edge after it
  task automatic core_reset(input int length, input logic with_ports, input logic ports_first, input logic first_requests);
    int core_length;
    // the PHYs finish their lines, so none is split by the reset
    m.phy_hold[0] = 1;
    m.phy_hold[1] = 1;
    while (m.phy_busy[0] || m.phy_busy[1]) @(core_tick);
    core_rst_n <= 1'b0;
    req_valid <= 1'b0;
    m.core_fall();
    core_length = (with_ports && ports_first) ? length + 4 : length;
    if (with_ports) begin
      fork
        port_reset_pin(0, ports_first ? length : length + 4);
        port_reset_pin(1, ports_first ? length : length + 3);
      join_none
    end
    wait_core(core_length - 1);
    m.core_low = 0;
    if (first_requests && m.pool[0].size() > 0 && m.pool[1].size() > 0) begin
      m.push(m.make_update(m.pool[0][m.below(m.pool[0].size())], m.below(16)));
      m.push(m.make_lookup(m.pool[1][m.below(m.pool[1].size())], m.below(16)));
      m.push(m.make_status(1'(m.random64())));
      m.push(m.make_lookup(m.pool[0][m.below(m.pool[0].size())], m.below(16)));
    end
    wait_core(1);
    core_rst_n <= 1'b1;
    m.core_rise_cycle = m.cycle;
    wait_core(4);
    m.phy_hold[0] = 0;
    m.phy_hold[1] = 0;
  endtask

  // A port reset pin alone, with the model's part of it
  task automatic port_reset_pin(input int p, input int length);
    wait_phy(p, 1);
    while (m.phy_busy[p]) wait_phy(p, 1);
    port_rst_n[p] <= 1'b0;
    m.port_fall(p);
    rd_valid[p] <= 1'b0;
    if (length < RESET_CYCLES) length = RESET_CYCLES;
    wait_phy(p, length);
    port_rst_n[p] <= 1'b1;
    m.port_rise(p);
  endtask

  // Port reset with a lookup in the reset, a probe at the first edge after, and an ignored beat
  // Called at a tick of the port's PHY unless align is set
  task automatic port_reset(input int p, input int length, input logic probes, input logic ignored_beat, input logic align);
    request_t request;
    read_t read;
    longint key;

    if (align) wait_phy(p, 1);
    while (m.phy_busy[p]) wait_phy(p, 1);
    port_rst_n[p] <= 1'b0;
    m.port_fall(p);
    rd_valid[p] <= 1'b0;

    // a lookup while the pin is low is dropped
    if (probes && m.pool[p].size() > 0) begin
      key = m.pool[p][m.below(m.pool[p].size())];
      request = m.make_lookup(key, m.below(16));
      request.kind = KIND_IN_RESET;
      m.req_q.push_front(request);
    end

    wait_phy(p, length - 1);
    if (probes && m.pool[p].size() > 0) begin
      key = m.pool[p][m.below(m.pool[p].size())];
      m.probe_request = m.make_lookup(key, m.below(16));
      m.probe_request.kind = KIND_PROBE;
      m.probe_request.tag = {1'b0, m.next_tag[p]};
      m.probe_request.tag_given = 1;
      m.probe_cycle = m.cycle + 2;
    end
    wait_phy(p, 1);
    port_rst_n[p] <= 1'b1;
    m.port_rise(p);

    // a fill that the reset discarded comes back late with its old generation, and is dropped as stale
    if (probes && m.old_fill_valid[p]) begin
      read.fill = 1;
      read.fake = 1;
      read.tag = m.old_fill_tag[p];
      read.data = m.random_line();
      read.key = 0;
      read.issue = m.cycle;
      read.ready = m.cycle;
      m.read_q[p].push_front(read);
      m.old_fill_valid[p] = 0;
      if (m.trace) $display("TRACE %0d port %s fill %h returned after the reset", m.cycle, m.port_name(1'(p)), read.tag);
    end

    // a beat at the first edge with the pin high must be ignored, or the port's lines would be joined one beat
    // late from then on
    if (ignored_beat) begin
      rd_valid[p] <= 1'b1;
      rd_tag[p] <= {1'b0, 7'(m.random64())};
      rd_data[p] <= {m.random64(), m.random64(), m.random64(), m.random64()};
      m.drove_valid[p] = 1;
      m.drove_fake[p] = 1;
    end
  endtask

  // Returns 1 once the block has been quiet for four edges
  task automatic drain(input int limit, output logic calm);
    int quiet_edges;
    quiet_edges = 0;
    for (int i = 0; i < limit && quiet_edges < 4; i++) begin
      @(core_tick);
      quiet_edges = m.quiet() ? quiet_edges + 1 : 0;
    end
    calm = quiet_edges >= 4;
  endtask

  task automatic wait_quiet(input int limit, input string what);
    logic calm;
    drain(limit, calm);
    if (!calm) begin
      m.fail($sformatf("%s: the block did not drain in %0d cycles (queue %0d, fills %0d, replies %0d, words %0d, lines %0d/%0d, entries %0d/%0d)",
                       what, limit, m.req_q.size(), m.fills.size(), m.status_q.size(), m.words_behind,
                       m.sent[0].size(), m.sent[1].size(), m.check_queue[0].size(), m.check_queue[1].size()));
      m.abort("the block stopped");
    end
  endtask

  task automatic wait_requests(input int limit, input string what);
    int waited;
    waited = 0;
    while ((m.req_q.size() > 0 || m.presenting) && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      m.abort($sformatf("%s: requests not accepted in %0d cycles", what, limit));
    end
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(req_ready === 1'b1) && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      m.abort($sformatf("req_ready did not rise within %0d cycles", limit));
    end
  endtask

  // Fill every line of the pool once, then let them settle
  task automatic warm_up();
    for (int p = 0; p < 2; p++) for (int i = 0; i < m.pool[p].size(); i++) m.push(m.make_lookup(m.pool[p][i], m.below(16)));
    wait_quiet(4000, "warm-up");
    wait_core(SETTLE_CYCLES);
  endtask

  //--------------------------------------------------------------------------
  // Start and end of a run
  //--------------------------------------------------------------------------

  task automatic first_reset();
    core_rst_n = 1'b0;
    port_rst_n[0] = 1'b0;
    port_rst_n[1] = 1'b0;
    m.core_low = 1;
    m.port_low[0] = 1;
    m.port_low[1] = 1;
    fork
      begin
        wait_phy(0, RESET_CYCLES + 2);
        port_rst_n[0] <= 1'b1;
        m.port_rise(0);
      end
      begin
        wait_phy(1, RESET_CYCLES + 3);
        port_rst_n[1] <= 1'b1;
        m.port_rise(1);
      end
    join
    wait_core(2);
    core_rst_n <= 1'b1;
    m.core_low = 0;
    m.core_rise_cycle = m.cycle;
    wait_ready(READY_LATEST_EDGE + 2);
  endtask

  task automatic finish_run();
    longint word_key;
    int stale_words;
    logic calm;

    if (m.finished) return;
    m.traffic_on = 0;
    m.phy_hold[0] = 0;
    m.phy_hold[1] = 0;
    m.fill_credit_hold = 0;
    m.wt_credit_hold = 0;
    m.port_blocked[0] = 0;
    m.port_blocked[1] = 0;
    m.data_reads_held[0] = 0;
    m.data_reads_held[1] = 0;
    drain(3000, calm);
    wait_core(40);
    if (!calm) m.fail("the block did not drain at the end of the run");

    // write-throughs brought DRAM back to consistency
    stale_words = 0;
    if (calm) foreach (m.history_length[k]) begin
      word_key = k;
      if (m.dram_check_word(word_key) !== m.check_word(m.data_line(word_key))) begin
        stale_words++;
        if (stale_words <= 4)
          m.fail($sformatf("DRAM check word of data line %h is %h, the data needs %h", word_key << 6,
                         m.dram_check_word(word_key), m.check_word(m.data_line(word_key))));
      end
    end
    if (stale_words > 4) m.fail($sformatf("%0d DRAM check words left inconsistent", stale_words));
    if (calm && m.exact_waiting != 0) m.fail($sformatf("%0d write-throughs of hits never left", m.exact_waiting));

    $display("SUMMARY %s: cycles %0d, offered %0d, accepted %0d, lines %0d, fills %0d, write-throughs %0d, replies %0d, mismatches %0d",
             m.test_name, m.cycle, m.offered_count, m.accepted_count, m.lines_out, m.fills_seen, m.wts_seen, m.replies_seen, m.mismatches_seen);
    // Every run reports its own worst, and sign-off takes the maximum over the runs. A figure named
    // max_read_latency_cycles would replace that maximum with one run's value.
    if (m.lines_out > 0) $display("FIGURE read_latency_cycles %0d", m.worst_latency);

    m.finished = 1;
    if (m.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", m.test_name, m.errors);
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained hits on both ports for the rate figures, worst latency and power workload (R4, S4)
  task automatic run_workload();
    longint offered0;
    longint accepted0;
    longint rate;

    m.build_pool(2, 64);
    warm_up();

    // lookups alternate between the ports, so each returns lines back to back
    m.traffic_on = 1;
    m.traffic_alternate = 1;
    m.traffic_lookup_pct = 100;
    wait_core(20);
    offered0 = m.offered_count;
    accepted0 = m.accepted_count;
    m.window_start = m.cycle + 60;
    m.window_end = m.window_start + 1000;
    wait_core(1100);

    // then hits mixed with updates
    m.traffic_lookup_pct = 65;
    wait_core(1000);
    m.traffic_on = 0;

    rate = (m.accepted_count - accepted0) * 1000 / (m.offered_count - offered0);
    $display("FIGURE requests_per_kcycle %0d", rate);
    $display("FIGURE decoder_lines_per_kcycle %0d", m.window_lines * 1000 / (m.window_end - m.window_start));
    if (rate < 1000) m.fail($sformatf("%0d requests per kcycle on hits", rate));
    if (m.window_lines < m.window_end - m.window_start)
      m.fail($sformatf("%0d decoder lines in %0d cycles of back-to-back lines", m.window_lines, m.window_end - m.window_start));
  endtask

  // Hits on port A's lines alone, lookups alternating with updates, so port A returns a line every two cycles
  // at the full rate
  task automatic run_one_port();
    longint offered0;
    longint accepted0;
    longint end_cycle;
    request_t request;
    logic lookup;

    m.build_pool(2, 64);
    warm_up();

    lookup = 1;
    end_cycle = m.cycle + 1200;
    while (m.cycle < end_cycle) begin
      while (m.req_q.size() < 4) begin
        if (lookup) request = m.make_lookup(m.pick_line(1'b0), m.below(16));
        else request = m.make_update(m.pick_line(1'b0), m.below(16));
        request.must_hit = 1;
        m.push(request);
        lookup = !lookup;
      end
      if (m.cycle == end_cycle - 1000) begin
        offered0 = m.offered_count;
        accepted0 = m.accepted_count;
      end
      @(core_tick);
    end
    $display("FIGURE one_port_requests_per_kcycle %0d",
             (m.accepted_count - accepted0) * 1000 / (m.offered_count > offered0 ? m.offered_count - offered0 : 1));
    wait_quiet(1000, "one port");
  endtask

  // A fill line with a tag that names no waiting entry
  task automatic inject_stale_fill(input int p);
    read_t read;
    read.fill = 1;
    read.fake = 1;
    read.tag = {1'b1, 7'(m.random64())};
    read.data = m.random_line();
    read.key = 0;
    read.issue = m.cycle;
    read.ready = m.cycle;
    m.read_q[p].push_back(read);
    wait_quiet(200, "stale fill");
  endtask

  // Mixed traffic with misses, evictions, collisions, stale fills and configuration packets (R3, R9)
  task automatic run_random();
    longint key;
    m.build_pool(2, 12);
    // two crowded sets, so lines are evicted
    for (int n = 0; n < 6; n++) begin
      key = m.make_key(28'(m.random64()), 6'd10);
      m.pool[0].push_back(key);
      key = m.make_key(28'(m.random64()), 6'd21);
      m.pool[1].push_back(key);
    end
    m.hot_key = m.pool[m.seed % 2][0];
    m.hot_slot = m.below(16);

    m.traffic_on = 1;
    m.traffic_status = 6;
    m.traffic_config = 2;
    m.traffic_bad = 15;
    m.traffic_fresh_pct = 3;
    m.traffic_hot_pct = 25;
    for (int phase = 0; phase < 8; phase++) begin
      m.traffic_lookup_pct = m.between(30, 80);
      if (phase == 4) m.req_q.push_front(m.make_config(m.below(2) == 0 ? m.check_base : m.random_base()));
      for (int p = 0; p < 2; p++) begin
        m.dram_latency[p] = m.between(1, 12);
        m.line_gap_pct[p] = m.below(3) == 0 ? 0 : m.between(0, 40);
        m.beat_gap_pct[p] = m.below(3) == 0 ? 0 : m.between(0, 30);
        m.read_extra[p] = m.below(4);
      end
      m.read_extra_random = m.below(4);
      m.credit_delay_min = m.between(1, 3);
      m.credit_delay_max = m.credit_delay_min + m.below(6);
      wait_core(m.between(250, 400));

      // a short hold of credits or of one port's returns
      case (m.below(4))
        0: begin
          m.fill_credit_hold = 1;
          wait_core(m.between(10, 40));
          m.fill_credit_hold = 0;
        end
        1: begin
          m.wt_credit_hold = 1;
          wait_core(m.between(10, 40));
          m.wt_credit_hold = 0;
        end
        2: begin
          m.phy_hold[phase % 2] = 1;
          wait_core(m.between(5, 30));
          m.phy_hold[phase % 2] = 0;
        end
        default: begin
          m.wrong_port_copy = 1;
          wait_core(m.between(10, 40));
        end
      endcase
    end
    m.traffic_on = 0;

    wait_quiet(2000, "random");
    inject_stale_fill(m.seed % 2);
    m.push(m.make_status(0));
    wait_quiet(500, "random status");
  endtask

  // Requests that meet on one word, one line, one bank and one set (R1, R2, R3, R6, R7, S1, S2)
  task automatic run_collide();
    longint key;
    longint lines [$];
    longint bank_mates [$];
    int slot;
    int port;
    request_t request;

    m.build_pool(1, 64);
    m.drop_set(12);
    m.drop_set(33);
    warm_up();

    // same word back to back on a cached line, and both halves of its bank word
    key = m.pool[0][0];
    slot = 2 * m.below(8);
    for (int n = 0; n < 48; n++) begin
      case (m.below(4))
        0: m.push(m.make_lookup(key, slot));
        1: m.push(m.make_update(key, slot + m.below(2)));
        default: m.push(m.make_update(key, slot));
      endcase
    end
    wait_quiet(500, "same word");

    // a dropped lookup is no miss, so the requests right behind it to its absent line send the fill
    for (int n = 0; n < 8; n++) begin
      port = n % 2;
      key = m.fresh_key(1'(port));
      m.push(m.make_bad_lookup(key));
      if (n >= 4) m.push(m.make_lookup(m.pick_line(1'(1 - port)), m.below(16)));
      if (n >= 6) m.push(m.make_bad_lookup(key));
      m.push(n % 2 == 0 ? m.make_lookup(key, m.below(16)) : m.make_update(key, m.below(16)));
      m.push(m.make_lookup(key, m.below(16)));
      wait_quiet(500, "requests behind a dropped lookup");
    end

    // one line while its fill is in flight and while it is installed, at several fill latencies,
    // with hits that write the same bank and hits on the other port in between
    for (int n = 0; n < 12; n++) begin
      port = n % 2;
      key = m.fresh_key(1'(port));
      slot = m.below(16);
      bank_mates.delete();
      for (int i = 0; i < m.pool[port].size(); i++)
        if (m.line_set(m.pool[port][i]) % 4 == m.line_set(key) % 4) bank_mates.push_back(m.pool[port][i]);
      m.dram_latency[port] = 2 + 2 * n;
      m.push(n < 3 ? m.make_update(key, slot) : m.make_lookup(key, slot));
      for (int i = 0; i < 60; i++) begin
        if (n >= 6 && i % 2 == 1) m.push(m.make_lookup(m.pick_line(1'(1 - port)), m.below(16)));
        case (m.below(6))
          0: m.push(m.make_lookup(key, slot));
          1: m.push(m.make_update(key, slot));
          2: m.push(m.make_update(key, slot ^ 1));
          3: m.push(m.make_lookup(key, m.below(16)));
          4: m.push(m.make_update(bank_mates[m.below(bank_mates.size())], m.below(16)));
          default: m.push(m.make_update(key, m.below(16)));
        endcase
      end
      wait_quiet(1000, "line during fill and install");
      m.pool[port].push_back(key);
    end
    m.dram_latency[0] = 4;
    m.dram_latency[1] = 4;

    // five lines of one set missing back to back, then all of them again
    for (int n = 0; n < 5; n++) lines.push_back(m.make_key(28'(m.random64()), 6'd12));
    for (int i = 0; i < 5; i++) m.push(m.make_lookup(lines[i], m.below(16)));
    for (int i = 0; i < 5; i++) m.push(m.make_update(lines[i], m.below(16)));
    wait_quiet(1000, "five lines of one set");
    for (int n = 0; n < 30; n++)
      m.push(m.below(2) == 0 ? m.make_lookup(lines[m.below(5)], m.below(16)) : m.make_update(lines[m.below(5)], m.below(16)));
    wait_quiet(1000, "five lines again");

    // every way of a set waits for a write-through, so the install of a fifth line waits
    lines.delete();
    for (int n = 0; n < 4; n++) lines.push_back(m.make_key(28'(m.random64()), 6'd33));
    for (int i = 0; i < 4; i++) m.push(m.make_lookup(lines[i], 0));
    wait_quiet(1000, "victim set");
    wait_core(SETTLE_CYCLES);
    m.wt_credit_hold = 1;
    for (int n = 0; n < WT_CREDITS; n++) m.push(m.make_update(m.pool[1][n], m.below(16)));
    wait_requests(200, "credits used");
    for (int i = 0; i < 4; i++) m.push(m.make_update(lines[i], m.below(16)));
    wait_requests(200, "updates of the set");
    key = m.make_key(28'(m.random64()), 6'd33);
    m.push(m.make_lookup(key, 3));
    wait_requests(200, "fifth line");
    wait_core(40);
    // with their write-throughs queued none of the four may be evicted
    for (int i = 0; i < 4; i++) begin
      request = m.make_lookup(lines[i], m.below(16));
      request.must_hit = 1;
      m.push(request);
    end
    wait_requests(200, "hits behind the waiting install");
    m.wt_credit_hold = 0;
    // hits on every way while the fifth line is installed
    for (int n = 0; n < 40; n++)
      m.push(m.below(2) == 0 ? m.make_lookup(lines[m.below(4)], m.below(16)) : m.make_update(lines[m.below(4)], m.below(16)));
    wait_quiet(1000, "victim choice");
    lines.push_back(key);
    for (int n = 0; n < 40; n++)
      m.push(m.below(2) == 0 ? m.make_lookup(lines[m.below(5)], m.below(16)) : m.make_update(lines[m.below(5)], m.below(16)));
    wait_quiet(1000, "set after the install");
  endtask

  task automatic wait_fills(input longint count, input string what);
    int waited;
    waited = 0;
    while (m.fills_seen < count && waited < 300) begin
      @(core_tick);
      waited++;
    end
    if (m.fills_seen < count) m.abort($sformatf("%s: no fill request in 300 cycles", what));
  endtask

  // A lookup miss takes the ninth miss entry, behind seven updated slots of one slow port A line and a slow
  // port B line, while the first buffer of the pool is busy or free again, so its fill must land in the buffer
  // it took and not in the lowest one
  task automatic ninth_miss_entry(input logic buffer_zero_free);
    longint updated_line;
    longint fills;
    int first_slot;

    fills = m.fills_seen;
    if (buffer_zero_free) begin
      m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
      fills++;
      wait_fills(fills, "line ahead of the slow lines");
    end

    m.fill_extra_latency = 150;
    updated_line = m.fresh_key(1'b0);
    first_slot = m.below(16);
    for (int n = 0; n < 7; n++) m.push(m.make_update(updated_line, (first_slot + n) % 16));
    m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
    fills += 2;
    wait_fills(fills, "slow lines");
    m.fill_extra_latency = 0;

    m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
    wait_quiet(1500, "ninth miss entry");
  endtask

  // What the accepted part of a list of misses holds, counted as the specification counts it: a line with k
  // updated slots holds max(1, k) miss entries, each updated slot a write-through queue entry, and each line of
  // a port that is up a fill buffer of that port
  function automatic void misses_held(input longint keys [$], input logic updates [$], input int slots [$],
                                      input int count, input logic port, output int entries, output int slot_count,
                                      output int buffers);
    longint lines [$];
    logic [15:0] masks [$];
    int found;
    for (int i = 0; i < count && i < keys.size(); i++) begin
      found = -1;
      foreach (lines[j]) if (lines[j] == keys[i]) found = j;
      if (found < 0) begin
        lines.push_back(keys[i]);
        masks.push_back(16'd0);
        found = lines.size() - 1;
      end
      if (updates[i]) masks[found][slots[i]] = 1'b1;
    end
    entries = 0;
    slot_count = 0;
    buffers = 0;
    foreach (masks[j]) begin
      entries += $countones(masks[j]) > 0 ? $countones(masks[j]) : 1;
      slot_count += $countones(masks[j]);
      if (m.line_port(lines[j]) == port) buffers++;
    end
  endfunction

  // Miss entries up to the other resources: updated slots of one line of a port held in reset, which hold no
  // fill buffer, and lookup misses of the other port's lines on slow fills, in either order. With lookups first
  // the last acceptance takes the last fill buffer, with updates first the last write-through queue entry, and
  // the last miss entry with it where the two together reach it. A resource may go to zero only with the last
  // acceptance, and nothing is accepted while one is at zero. The line with the updated slots is sent and
  // installed after the reset
  task automatic full_miss_queue(input int reset_port, input logic heads_first);
    longint keys [$];
    logic updates [$];
    int slots [$];
    longint updated_line;
    longint base;
    int first_slot;
    int entries;
    int slot_count;
    int buffers;
    int most;
    int last;

    // all but the last unit of both, then the last one, then three lookups and one update that must wait
    updated_line = m.fresh_key(1'(reset_port));
    first_slot = m.below(16);
    last = FILL_BUFFERS + WT_QUEUE_DEPTH - 2;
    if (last > MISS_ENTRIES - 1) last = MISS_ENTRIES - 1;
    for (int n = 0; n <= last + 4; n++) begin
      logic lookup;
      if (n < last) lookup = heads_first ? n < FILL_BUFFERS - 1 : n >= WT_QUEUE_DEPTH - 1;
      else if (n == last) lookup = heads_first;
      else lookup = n != last + 4;
      keys.push_back(lookup ? m.fresh_key(1'(1 - reset_port)) : updated_line);
      updates.push_back(!lookup);
      slots.push_back(lookup ? m.below(16) : (first_slot + n) % 16);
    end

    most = 0;
    fork
      port_reset_pin(reset_port, 240);
      begin
        while (!m.port_low[reset_port] || m.cycle <= m.port_fall_cycle[reset_port] + PORT_DROP_WINDOW + 1) @(core_tick);
        m.fill_extra_latency = 400;
        base = m.accepted_count;
        foreach (keys[i])
          m.push(updates[i] ? m.make_update(keys[i], slots[i]) : m.make_lookup(keys[i], slots[i]));

        // the counts before an edge decide req_ready at that edge
        entries = 0;
        slot_count = 0;
        buffers = 0;
        while (m.port_low[reset_port]) begin
          @(core_tick);
          if (m.req_ready === 1'b1) begin
            if (entries >= MISS_ENTRIES) m.fail($sformatf("req_ready high with all %0d miss entries held", entries));
            if (slot_count >= WT_QUEUE_DEPTH)
              m.fail($sformatf("req_ready high with %0d updated slots holding the write-through queue", slot_count));
            if (buffers >= FILL_BUFFERS)
              m.fail($sformatf("req_ready high with %0d fill buffers of port %s held", buffers, m.port_name(1'(1 - reset_port))));
          end
          misses_held(keys, updates, slots, int'(m.accepted_count - base), 1'(1 - reset_port), entries, slot_count, buffers);
          if (entries > most) most = entries;
        end
        m.fill_extra_latency = 0;
      end
    join
    if (most != last + 1)
      m.fail($sformatf("%0d miss entries held, where the fill buffers, write-through queue and miss queue allow %0d",
                       most, last + 1));
    wait_quiet(2000, "full miss queue");
  endtask

  // Requests to a line in every cycle while it is installed. Once the install could finish, the block stops
  // acceptance within INSTALL_HOLD_CYCLES, so the line becomes valid and sends its write-through while requests
  // to it are still offered
  task automatic install_held(input logic port, input logic updates_only);
    longint key;
    longint delivered;
    int slot;
    int limit;

    key = m.fresh_key(port);
    slot = m.below(16);
    m.watch_wt_key = key;
    m.watch_wt_cycle = -1;
    m.fill_extra_latency = 30;
    m.push(m.make_update(key, slot));
    wait_requests(100, "update ahead of the install");
    m.fill_extra_latency = 0;
    for (int n = 0; n < 400; n++) begin
      if (updates_only) m.push(m.make_update(key, slot));
      else if (n % 4 == 3) m.push(m.make_update(key, m.below(16)));
      else m.push(m.make_lookup(key, m.below(16)));
    end

    for (int i = 0; i < 300 && m.state_of(key) != LINE_PRESENT; i++) @(core_tick);
    if (m.state_of(key) != LINE_PRESENT) m.abort("install hold: the fill line never arrived");
    delivered = m.line_delivered[key];

    // crossing, victim, tag bubble, eight copies with their rewrites, and the write-through's way out. Only
    // cycles with no word marked count towards the hold, and each update after the fill can mark a copied
    // word for two cycles
    m.watch_wt_updates = 0;
    limit = INSTALL_HOLD_CYCLES + 48;
    while (m.watch_wt_cycle < 0 && m.cycle < delivered + limit + 2 * m.watch_wt_updates) @(core_tick);
    limit += 2 * m.watch_wt_updates;
    if (m.watch_wt_cycle < 0) begin
      if (m.req_q.size() > 0)
        m.fail($sformatf("line %h sent no write-through within %0d cycles of its fill while requests to it kept arriving",
                         key, limit));
      else
        m.fail("install hold: the requests to the line ran out before the hold could be seen");
    end
    m.watch_wt_key = -1;
    wait_quiet(3000, "install hold");
  endtask

  // Misses of fresh lines on slow fills, lookups and updates in turn. Each holds a fill buffer until its fill
  // arrives, so exactly FILL_BUFFERS are accepted whichever ports the lines use
  task automatic fill_buffer_pool(input logic both_ports);
    longint accepted;
    logic port;

    m.fill_extra_latency = 100;
    accepted = m.accepted_count;
    for (int n = 0; n < FILL_BUFFERS + 4; n++) begin
      port = both_ports ? 1'(n % 2) : 1'b0;
      if (n % 3 == 2) m.push(m.make_update(m.fresh_key(port), m.below(16)));
      else m.push(m.make_lookup(m.fresh_key(port), m.below(16)));
    end
    wait_core(60);
    if (m.accepted_count - accepted != FILL_BUFFERS)
      m.fail($sformatf("%0d misses of %s accepted on slow fills, where the pool holds %0d fill buffers",
                       m.accepted_count - accepted, both_ports ? string'("both ports") : string'("port A"), FILL_BUFFERS));
    m.fill_extra_latency = 0;
    wait_quiet(1500, "fill buffers");
  endtask

  // The pool is whole once the block is quiet. Lookups miss on fresh lines of one port whose data reads the
  // scheduler holds back, while their fills return and their credits come back, so each keeps its fill buffer
  // until its data line has left the merge. The check queue (32), the miss entries (16, freed as the lines
  // install) and the fill credits (4, returned within credit_delay_max) are then all short of zero, and the
  // reservation rule stops acceptance at the edge after the lookup that takes the last buffer, so exactly
  // FILL_BUFFERS are accepted and req_ready stays low until a data line is let go
  task automatic pool_capacity(input logic port);
    longint base;
    longint full_cycle;
    int extra;
    int waited;
    logic ready_seen;

    wait_quiet(1000, $sformatf("before the pool probe on port %s", m.port_name(port)));
    m.data_reads_held[port] = 1;
    base = m.accepted_count;
    extra = 3;
    for (int n = 0; n < FILL_BUFFERS + extra; n++) m.push(m.make_lookup(m.fresh_key(port), m.below(16)));

    // every buffer taken, with the fill credits coming back in between
    waited = 0;
    while (m.accepted_count - base < FILL_BUFFERS && waited < POOL_TAKE_LIMIT) begin
      @(core_tick);
      waited++;
    end
    full_cycle = m.cycle;

    // nothing more while the lines fill, install and give back their credits and entries
    ready_seen = 0;
    for (int i = 0; i < SETTLE_CYCLES; i++) begin
      @(core_tick);
      if (m.req_ready === 1'b1 && !ready_seen) begin
        ready_seen = 1;
        m.fail($sformatf("req_ready high %0d edges after the pool probe on port %s reached %0d held lookups",
                         m.cycle - full_cycle, m.port_name(port), m.accepted_count - base));
      end
    end
    if (m.fills.size() != 0 || m.fill_out != 0)
      m.fail($sformatf("bench: the pool probe on port %s still has %0d fills and %0d credits out, so the pool may not be what binds",
                       m.port_name(port), m.fills.size(), m.fill_out));
    if (m.accepted_count - base != FILL_BUFFERS)
      m.fail($sformatf("%0d lookup misses of port %s accepted with their data held, where a pool of %0d fill buffers takes exactly %0d",
                       m.accepted_count - base, m.port_name(port), FILL_BUFFERS, FILL_BUFFERS));

    // the held lines free the pool, and the waiting lookups go in
    m.data_reads_held[port] = 0;
    wait_quiet(SETTLE_CYCLES + 200, $sformatf("pool probe on port %s", m.port_name(port)));
    if (m.accepted_count - base != FILL_BUFFERS + extra)
      m.fail($sformatf("pool probe on port %s: %0d of %0d lookups accepted after the release", m.port_name(port),
                       m.accepted_count - base, FILL_BUFFERS + extra));
  endtask

  task automatic pool_probes();
    pool_capacity(1'b0);
    pool_capacity(1'b1);
  endtask

  // Full queues and exhausted credits (R3, R6)
  task automatic run_queues();
    longint lines [$];
    longint accepted;

    m.build_pool(1, 64);
    warm_up();
    m.capacity_checks = 1;

    // check queue of port A full while its reads are held back
    m.phy_hold[0] = 1;
    for (int n = 0; n < CHECK_QUEUE_DEPTH + 8; n++) m.push(m.make_lookup(m.pick_line(0), m.below(16)));
    wait_core(80);
    if (m.check_queue[0].size() != CHECK_QUEUE_DEPTH)
      m.fail($sformatf("%0d lookups of port A accepted with their reads held, the check queue holds %0d",
                     m.check_queue[0].size(), CHECK_QUEUE_DEPTH));
    m.phy_hold[0] = 0;
    wait_quiet(1000, "check queue A");

    // the same on port B, with port A busy
    m.phy_hold[1] = 1;
    for (int n = 0; n < CHECK_QUEUE_DEPTH + 8; n++) begin
      m.push(m.make_lookup(m.pick_line(1), m.below(16)));
      m.push(m.make_lookup(m.pick_line(0), m.below(16)));
    end
    wait_core(120);
    if (m.check_queue[1].size() != CHECK_QUEUE_DEPTH)
      m.fail($sformatf("%0d lookups of port B accepted with their reads held", m.check_queue[1].size()));
    m.phy_hold[1] = 0;
    wait_quiet(1000, "check queue B");

    // four misses on the fill credits, then nothing while they are held
    m.fill_credit_hold = 1;
    accepted = m.accepted_count;
    for (int n = 0; n < 8; n++) m.push(m.make_lookup(m.fresh_key(1'(n % 2)), m.below(16)));
    wait_core(60);
    if (m.accepted_count - accepted != FILL_CREDITS)
      m.fail($sformatf("%0d misses accepted with %0d fill credits", m.accepted_count - accepted, FILL_CREDITS));
    m.fill_credit_hold = 0;
    wait_quiet(1000, "fill credits");

    // eight write-throughs sent and eight queued, then nothing while the credits are held
    wait_core(SETTLE_CYCLES);
    m.wt_credit_hold = 1;
    accepted = m.accepted_count;
    for (int n = 0; n < 24; n++) m.push(m.make_update(m.pick_line(1'(n % 2)), m.below(16)));
    wait_core(80);
    if (m.accepted_count - accepted != WT_CREDITS + WT_QUEUE_DEPTH)
      m.fail($sformatf("%0d updates accepted with %0d credits and a queue of %0d", m.accepted_count - accepted,
                     WT_CREDITS, WT_QUEUE_DEPTH));
    m.wt_credit_hold = 0;
    wait_quiet(1000, "write-through queue");

    // miss entries for updates to many slots of lines whose fills are slow
    m.capacity_checks = 0;
    m.fill_extra_latency = 120;
    for (int n = 0; n < 4; n++) lines.push_back(m.fresh_key(1'(n % 2)));
    for (int n = 0; n < 40; n++) m.push(m.make_update(lines[n % 4], m.below(16)));
    for (int n = 0; n < 8; n++) m.push(m.make_lookup(lines[n % 4], m.below(16)));
    wait_core(100);
    m.fill_extra_latency = 0;
    wait_quiet(1500, "miss entries");
    ninth_miss_entry(0);
    ninth_miss_entry(1);

    // the fill-buffer pool, held by slow fills of port A lines alone and then of both ports
    fill_buffer_pool(1'b0);
    fill_buffer_pool(1'b1);

    // all sixteen miss entries, and installs held by requests to their lines
    full_miss_queue(1, 1);
    full_miss_queue(0, 0);
    install_held(1'b0, 1'b0);
    install_held(1'b1, 1'b0);
    install_held(1'b0, 1'b1);

    // everything at once under slow credits
    m.credit_delay_min = 4;
    m.credit_delay_max = 12;
    m.traffic_on = 1;
    m.traffic_fresh_pct = 10;
    wait_core(500);
    m.traffic_on = 0;
    wait_quiet(2000, "queues");
    pool_probes();
  endtask

  // Wait at the port's PHY ticks until the line with this tag has been sampled whole
  task automatic wait_line_sampled(input int p, input logic [7:0] tag, input int limit);
    longint count;
    for (int i = 0; i < limit; i++) begin
      count = m.lines_sent[p];
      wait_phy(p, 1);
      if (m.lines_sent[p] != count && m.last_sent_tag[p] == tag) return;
    end
    m.abort($sformatf("line %h never sent on port %s", tag, m.port_name(1'(p))));
  endtask

  // Port B stays in reset while a port A line with seven updated slots installs. Updates of a port B line take
  // miss entries as the install's write-throughs leave, so a port A lookup miss takes the twelfth entry, and
  // port A is reset while that fill is out
  task automatic twelfth_miss_entry();
    longint fills;
    longint installing;
    longint waiting;
    int first_slot;

    fork
      port_reset_pin(1, 260);
      begin
        while (!m.port_low[1] || m.cycle <= m.port_fall_cycle[1] + PORT_DROP_WINDOW + 1) @(core_tick);
        fills = m.fills_seen;
        m.fill_extra_latency = 30;
        installing = m.fresh_key(1'b0);
        first_slot = m.below(16);
        for (int n = 0; n < 7; n++) m.push(m.make_update(installing, (first_slot + n) % 16));
        waiting = m.fresh_key(1'b1);
        first_slot = m.below(16);
        for (int n = 0; n < 4; n++) m.push(m.make_update(waiting, (first_slot + n) % 16));
        m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
        wait_fills(fills + 1, "line with seven updated slots");
        m.fill_extra_latency = 200;
        wait_fills(fills + 2, "lookup behind the write-throughs");
        m.fill_extra_latency = 0;
        pin_reset(0);
      end
    join
    m.push(m.make_status(0));
    wait_quiet(2000, "twelfth miss entry");
  endtask

  // Updates of one missing port A line every gap cycles through a whole reset of the port, so that one of them is
  // always in Q1 to Q3. The reset must still retire the line's entry, so the line sends its fill again after it
  // with the entry's next generation, and its lookups then see every update
  task automatic updates_through_reset(input int low_cycles, input int gap);
    longint key;
    int slots [3];
    int step;
    int waited;
    longint start;

    key = m.fresh_key(1'b0);
    slots[0] = m.below(16);
    slots[1] = (slots[0] + 5) % 16;
    slots[2] = (slots[0] + 11) % 16;
    watch_line(m.data_address(key, slots[0]));

    // the line's fill goes out slowly, and port A returns the data of its other lines meanwhile
    m.fill_extra_latency = 80;
    m.push(m.make_update(key, slots[0]));
    m.push(m.make_lookup(key, slots[1]));
    waited = 0;
    while (m.watch_tags.size() == 0 && waited < 40) begin
      @(core_tick);
      waited++;
    end
    if (m.watch_tags.size() == 0) m.abort($sformatf("updates through a port reset: line %h sent no fill", key));
    m.fill_extra_latency = 0;
    for (step = 0; step < 6; step++) begin
      m.push(m.make_update(key, slots[step % 3]));
      m.push(m.make_lookup(m.pick_line(1'b0), m.below(16)));
      wait_core(gap);
    end

    // updates go on through the reset and past the edge at which the core sees the port up
    start = m.cycle;
    fork
      pin_reset(0, low_cycles);
      begin
        while (m.port_rise_cycle[0] <= start || m.cycle < m.port_rise_cycle[0] + PORT_SERVE_EDGE + 4) begin
          m.push(m.make_update(key, slots[step % 3]));
          if (step % 2 == 0) m.push(m.make_lookup(m.pick_line(1'b1), m.below(16)));
          step++;
          wait_core(gap);
        end
      end
    join
    expect_resend($sformatf("updates every %0d cycles through a reset of %0d cycles", gap, low_cycles));

    // the line and the port's other lines after the reset
    for (int n = 0; n < 3; n++) m.push(m.make_lookup(key, slots[n]));
    for (int n = 0; n < 4; n++) m.push(m.make_lookup(m.pick_line(1'b0), m.below(16)));
    m.push(m.make_lookup(key, m.below(16)));
    wait_quiet(1000, $sformatf("updates every %0d cycles through a reset of %0d cycles", gap, low_cycles));
    m.watch_key = -1;
  endtask

  // Port B's pending lookups hold the whole pool while port A leaves reset owing a resend for an updated line.
  // Acceptance stays stopped and the resend waits until a port B data line frees a buffer, which it can only do
  // because the scheduler goes on issuing port B's reads while req_ready is 0. The update is accepted before the
  // reset with its fill in flight, whose buffer the reset frees for the last port B lookup, or during the reset
  // after the drop window, where its line takes no buffer
  task automatic resend_waits_for_pool(input logic update_in_reset);
    longint key;
    int slot;
    longint base;
    longint rise;
    longint release_cycle;
    longint freed_cycle;
    int waited;
    string what;

    what = update_in_reset ? "resend for an update in the reset" : "resend for an update before the reset";
    wait_quiet(1000, {"before the ", what});
    key = m.fresh_key(1'b0);
    slot = m.below(16);
    watch_line(m.data_address(key, slot));
    m.data_reads_held[1] = 1;

    // a slow fill for the updated line, then port B takes the rest of the pool
    if (!update_in_reset) begin
      m.fill_extra_latency = 300;
      m.push(m.make_update(key, slot));
      wait_fills(m.fills_seen + 1, what);
      m.fill_extra_latency = 0;
    end
    base = m.accepted_count;
    for (int n = 0; n < FILL_BUFFERS - 1; n++) m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
    wait_requests(POOL_TAKE_LIMIT, what);

    // the last buffer goes to port B while port A is in reset
    fork
      pin_reset(0, 3 * RESET_CYCLES);
      begin
        while (!m.port_low[0] || m.cycle <= m.port_fall_cycle[0] + PORT_DROP_WINDOW + 1) @(core_tick);
        if (update_in_reset) m.push(m.make_update(key, slot));
        m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
        while ((m.req_q.size() > 0 || m.presenting) && m.port_low[0]) @(core_tick);
        if (m.req_q.size() > 0 || m.presenting)
          m.fail($sformatf("%s: a port B lookup waited through the port A reset with a fill buffer free", what));
      end
    join
    rise = m.port_rise_cycle[0];
    if (m.accepted_count - base != FILL_BUFFERS + int'(update_in_reset))
      m.fail($sformatf("%s: %0d requests accepted with port B's reads held, expected %0d", what,
                       m.accepted_count - base, FILL_BUFFERS + int'(update_in_reset)));

    // no buffer, so no resend and no acceptance
    while (m.cycle < rise + PORT_SERVE_EDGE + SETTLE_CYCLES / 2) @(core_tick);
    if (m.resend_sent)
      m.fail($sformatf("%s: line %h sent its fill again while port B's lookups held all %0d fill buffers", what,
                       m.watch_key, FILL_BUFFERS));

    // port B's reads go out with req_ready low, and the first line that leaves frees a buffer for the resend
    release_cycle = m.cycle;
    m.data_reads_held[1] = 0;
    waited = 0;
    while (m.line_out_cycle[1] < release_cycle && waited < 100) begin
      @(core_tick);
      waited++;
    end
    freed_cycle = m.line_out_cycle[1];
    if (freed_cycle < release_cycle) m.abort($sformatf("%s: no port B line left after its reads were let go", what));
    while (!m.resend_sent && m.cycle < freed_cycle + RESEND_AFTER_FREE) @(core_tick);
    if (!m.resend_sent)
      m.fail($sformatf("%s: line %h sent no fill again within %0d edges of the first port B line leaving", what,
                       m.watch_key, RESEND_AFTER_FREE));
    expect_resend(what);

    // the block drains, and the updated word is right
    wait_quiet(RESEND_DRAIN_LIMIT, what);
    m.push(m.make_lookup(key, slot));
    m.push(m.make_lookup(key, m.below(16)));
    m.push(m.make_status(1'b0));
    wait_quiet(500, {what, ", lookups of the line"});
    m.watch_key = -1;
  endtask

  // Each port reset alone in mid-traffic and at each cycle of a line's crossing (R8, R9, S3, S5)
  task automatic run_port_reset();
    longint key;
    request_t request;

    m.build_pool(2, 32);
    warm_up();

    // resends behind a pool held by the other port
    resend_waits_for_pool(1'b0);
    resend_waits_for_pool(1'b1);
    m.traffic_fresh_pct = 5;

    for (int p = 0; p < 2; p++) begin
      // mid-traffic at the minimum length, with misses, updates and reads in flight on both ports and two slow
      // fills of the port, one of them for a line with an update that must be sent again after the reset
      m.traffic_on = 1;
      wait_core(120);
      m.fill_extra_latency = 40;
      key = m.fresh_key(1'(p));
      m.pool[p].push_back(key);
      m.req_q.push_front(m.make_update(key, m.below(16)));
      key = m.fresh_key(1'(p));
      m.pool[p].push_back(key);
      m.req_q.push_front(m.make_lookup(key, m.below(16)));
      for (int i = 0; i < 40 && m.fills_waiting(1'(p)) < 2; i++) @(core_tick);
      m.fill_extra_latency = 0;
      port_reset(p, RESET_CYCLES, 1, 1, 1);
      wait_core(PORT_SERVE_EDGE + 200);
      m.traffic_on = 0;
      wait_quiet(1500, "after a port reset in traffic");

      // updates that miss during the reset send their fill after it
      m.traffic_on = 1;
      m.traffic_lookup_ports[p] = 0;
      wait_core(40);
      fork
        port_reset(p, RESET_CYCLES + 8, 1, 0, 1);
        begin
          wait_core(6);
          for (int n = 0; n < 4; n++) begin
            key = m.fresh_key(1'(p));
            m.pool[p].push_back(key);
            m.req_q.push_front(m.make_update(key, m.below(16)));
            wait_core(3);
          end
        end
      join
      m.traffic_lookup_ports[p] = 1;
      wait_core(PORT_SERVE_EDGE + 150);
      m.traffic_on = 0;
      wait_quiet(1500, "after updates during a port reset");

      // seven lines updated in a long reset owe their fills from seven miss entries, and requests of the
      // other port wait until every one of them is sent
      fork
        port_reset_pin(p, 64);
        begin
          while (!m.port_low[p] || m.cycle <= m.port_fall_cycle[p] + PORT_DROP_WINDOW + 1) @(core_tick);
          for (int n = 0; n < 7; n++) m.push(m.make_update(m.fresh_key(1'(p)), m.below(16)));
          wait_requests(60, "updates in a long port reset");
        end
      join
      wait_core(PORT_SERVE_EDGE);
      for (int n = 0; n < 8; n++) m.push(m.make_lookup(m.pick_line(1'(1 - p)), m.below(16)));
      wait_quiet(1500, "fills owed by seven lines");

      // the reset at each cycle of one line's crossing, with the other port busy
      m.traffic_fresh_pct = 0;
      for (int delay = 0; delay < 10; delay++) begin
        m.traffic_on = 1;
        m.traffic_lookup_ports[p] = 0;
        m.traffic_update_ports[p] = 0;
        wait_core(24);
        request = m.make_lookup(m.pick_line(1'(p)), m.below(16));
        request.tag = {1'b0, m.next_tag[p]};
        request.tag_given = 1;
        m.next_tag[p] = m.next_tag[p] + 7'd1;
        m.push(request);
        wait_line_sampled(p, request.tag, 100);
        wait_phy(p, delay);
        port_reset(p, RESET_CYCLES, delay % 3 == 0, delay % 2 == 0, 0);
        m.traffic_lookup_ports[p] = 1;
        m.traffic_update_ports[p] = 1;
        wait_core(PORT_SERVE_EDGE + 40);
        m.traffic_on = 0;
        wait_quiet(1000, "after a reset in the crossing");
      end
      m.traffic_fresh_pct = 5;
    end
    for (int n = 0; n < 2; n++) twelfth_miss_entry();
    if (m.probes_taken == 0)
      m.fail($sformatf("no lookup was accepted at the first edge after a port reset (%0d offered)", m.probes_offered));

    // a line that is never quiet through the reset
    wait_quiet(500, "before updates through a port reset");
    for (int gap = 2; gap <= 3; gap++) begin
      updates_through_reset(RESET_CYCLES, gap);
      updates_through_reset(40, gap);
    end
    m.push(m.make_status(0));
    wait_quiet(500, "port reset status");
    pool_probes();
  endtask

  // Core reset alone, with the ports, at the minimum length, and from a random start state (S5)
  task automatic run_core_reset();
    longint lines [4];

    m.build_pool(2, 24);

    // random inputs before any reset
    m.chaos = 1;
    wait_core(40);
    m.chaos = 0;
    core_reset(RESET_CYCLES, 1, 1, 0);
    wait_ready(READY_LATEST_EDGE);
    m.push(m.make_status(1));
    wait_quiet(500, "status after the first reset");
    warm_up();

    for (int round = 0; round < 3; round++) begin
      m.traffic_on = 1;
      m.traffic_fresh_pct = 10;
      m.traffic_status = 4;
      wait_core(150 + 40 * round);
      m.traffic_on = 0;
      if (round == 1) begin
        // fills and write-throughs outstanding without credits
        m.fill_credit_hold = 1;
        m.wt_credit_hold = 1;
        for (int n = 0; n < 6; n++) m.push(m.make_update(m.fresh_key(1'(n % 2)), m.below(16)));
        wait_core(12);
      end
      core_reset(RESET_CYCLES, round == 2, round == 2, 1);
      m.fill_credit_hold = 0;
      m.wt_credit_hold = 0;
      wait_quiet(800, "first requests after a core reset");
      warm_up();
    end

    // credits are back at their initial values
    m.fill_credit_hold = 1;
    for (int n = 0; n < FILL_CREDITS; n++) m.push(m.make_lookup(m.fresh_key(1'(n % 2)), m.below(16)));
    wait_requests(200, "misses on the initial fill credits");
    wait_core(20);
    if (m.fill_out != FILL_CREDITS) m.fail($sformatf("%0d fills on the initial fill credits", m.fill_out));
    m.fill_credit_hold = 0;
    wait_quiet(800, "initial fill credits");
    wait_core(SETTLE_CYCLES);
    m.wt_credit_hold = 1;
    for (int n = 0; n < WT_CREDITS; n++) m.push(m.make_update(m.pool[0][0], m.below(16)));
    wait_requests(200, "updates on the initial write-through credits");
    wait_core(20);
    if (m.wt_out != WT_CREDITS) m.fail($sformatf("%0d write-throughs on the initial credits", m.wt_out));
    m.wt_credit_hold = 0;
    wait_quiet(800, "initial write-through credits");

    // ports released after the core, traffic at once
    m.traffic_on = 1;
    wait_core(100);
    core_reset(RESET_CYCLES, 1, 0, 1);
    wait_core(200);
    m.traffic_on = 0;
    m.push(m.make_status(0));
    wait_quiet(800, "after the last core reset");

    // port A stays in reset long after a core reset, and updates of its lines miss meanwhile, so their fills
    // are sent once its own pin rises
    fork
      port_reset_pin(0, RESET_CYCLES + 60);
      begin
        wait_core(4);
        core_reset(RESET_CYCLES, 0, 0, 0);
        wait_ready(READY_LATEST_EDGE);
        for (int n = 0; n < 4; n++) begin
          lines[n] = m.fresh_key(1'b0);
          m.push(m.make_update(lines[n], m.below(16)));
          m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
        end
      end
    join
    for (int n = 0; n < 4; n++) m.push(m.make_lookup(lines[n], m.below(16)));
    m.push(m.make_status(0));
    wait_quiet(800, "port A released long after a core reset");
    pool_probes();
  endtask

  // Tag mismatch, the faulted port and its reset (R8)
  task automatic run_mismatch();
    read_t read;
    longint seen;

    m.build_pool(2, 16);
    warm_up();
    read.fill = 0;
    read.fake = 0;
    read.key = 0;
    read.ready = 0;

    for (int p = 0; p < 2; p++) begin
      // a stray data line between real ones
      m.traffic_on = 1;
      m.traffic_lookup_pct = 70;
      wait_core(60);
      read.tag = {1'b0, m.next_tag[p] ^ 7'h55};
      read.data = m.random_line();
      read.issue = m.cycle;
      m.issue_q[p].push_back(read);
      seen = m.mismatches_seen;
      for (int i = 0; i < 200 && m.mismatches_seen == seen; i++) @(core_tick);
      if (m.mismatches_seen == seen) m.abort("a stray data line never left the decoder port");

      // lookups go on for a while, then the scheduler stops them and resets the port
      wait_core(10);
      m.port_blocked[p] = 1;
      m.traffic_lookup_ports[p] = 0;
      wait_core(60);
      port_reset(p, RESET_CYCLES, 0, 0, 1);
      wait_core(PORT_SERVE_EDGE);
      m.port_blocked[p] = 0;
      m.traffic_lookup_ports[p] = 1;
      wait_core(100);
      m.traffic_on = 0;
      wait_quiet(1000, "after a mismatch");
      m.push(m.make_status(1'(p)));
      wait_quiet(300, "status after a mismatch");

      // a data line with the check queue empty, then more lines on the faulted port
      for (int n = 0; n < 4; n++) begin
        read.tag = {1'b0, 7'(m.random64())};
        read.data = m.random_line();
        read.issue = m.cycle;
        m.issue_q[p].push_back(read);
      end
      wait_core(40);
      if (!m.faulted[p]) m.fail($sformatf("port %s not faulted by a line with no lookup", m.port_name(1'(p))));
      port_reset(p, RESET_CYCLES, 1, 1, 1);
      wait_core(PORT_SERVE_EDGE);
      for (int n = 0; n < 6; n++) m.push(m.make_lookup(m.pick_line(1'(p)), m.below(16)));
      wait_quiet(600, "after a line with no lookup");
      m.push(m.make_status(1'(1 - p)));
      wait_quiet(300, "status after the second mismatch");
    end
  endtask

  // Configuration writes and status reads with traffic in flight (R10)
  task automatic run_config();
    logic [43:0] base;

    m.build_pool(2, 16);
    warm_up();
    m.traffic_fresh_pct = 5;

    // misses accepted at the edges just before a configuration write and a status read, also when a status
    // read precedes them
    for (int round = 0; round < 3; round++) begin
      if (round == 2) m.push(m.make_status(1'b0));
      m.push(m.make_lookup(m.fresh_key(1'(round % 2)), m.below(16)));
      m.push(m.make_update(m.fresh_key(1'(1 - round % 2)), m.below(16)));
      m.push(round == 1 ? m.make_status(1'b1) : m.make_config(m.random_base()));
      m.push(m.make_lookup(m.pick_line(1'(round % 2)), m.below(16)));
      wait_quiet(600, "requests just ahead of a configuration packet");
    end

    for (int round = 0; round < 5; round++) begin
      m.traffic_on = 1;
      m.traffic_lookup_pct = 60;
      wait_core(m.between(60, 120));
      case (round)
        0: base = m.random_base();
        1: base = m.check_base | 44'h7ff;
        2: base = m.check_base;
        default: base = m.random_base() | 44'(m.random64() & 64'h7ff);
      endcase
      m.req_q.push_front(m.make_config(base));
      wait_core(m.between(20, 60));
      m.req_q.push_front(m.make_status(1'(round)));
      wait_core(m.between(40, 80));
      m.traffic_on = 0;
      wait_quiet(1000, "configuration in traffic");

      // every line misses after the invalidation
      for (int p = 0; p < 2; p++)
        for (int n = 0; n < 3; n++) m.push(m.make_lookup(m.pool[p][n], m.below(16)));
      m.push(m.make_status(0));
      wait_quiet(600, "lines after the invalidation");
    end

    // status reads while both ports return lines back to back
    m.traffic_on = 1;
    m.traffic_alternate = 1;
    m.traffic_lookup_pct = 100;
    m.traffic_fresh_pct = 0;
    for (int n = 0; n < 4; n++) begin
      wait_core(m.between(30, 60));
      m.req_q.push_front(m.make_status(1'(n)));
    end
    m.traffic_on = 0;
    wait_quiet(600, "status reads in traffic");
  endtask

  // Both beat alignments of the two ports at the full rate (R5, R11, S4)
  task automatic run_latency();
    m.build_pool(2, 32);
    warm_up();
    m.traffic_alternate = 1;
    m.traffic_lookup_pct = 100;
    // the read latency moves with the alignment, so the check queues run at many depths
    for (int shift = 0; shift < 4; shift++) begin
      m.read_extra[0] = 0;
      m.read_extra[1] = shift;
      m.dram_latency[0] = 3 + 7 * shift;
      m.dram_latency[1] = 3 + 7 * shift;
      m.traffic_on = 1;
      wait_core(300);
      m.traffic_on = 0;
      wait_quiet(500, "alignment");
    end
    // fills and the data lines of waiting lookups in the same streams
    m.traffic_fresh_pct = 10;
    m.traffic_on = 1;
    wait_core(300);
    m.traffic_on = 0;
  endtask

  // Streaming lookups that miss once per check line, at a long read latency (R1, R4, R5, S6). The paced form
  // offers them as the two subchannels take reads: check lines n and n + 1 go side by side on their two ports
  // (n.0, (n + 1).0, n.1, (n + 1).1 and so on), so each port gets one lookup every two cycles at most. The burst
  // form gives each check line its sixteen lookups back to back
  task automatic stream_window(input int latency, input string figure, input logic paced, input string label);
    logic [43:0] start;
    logic [43:0] addr;
    longint index;
    longint offered0;
    longint accepted0;
    longint end_cycle;
    request_t request;

    m.dram_latency[0] = latency;
    m.dram_latency[1] = latency;
    start = {28'(m.random64()), 16'h0};
    addr = start;
    index = 0;
    m.stream_paced = paced;
    end_cycle = m.cycle + 1400;
    while (m.cycle < end_cycle) begin
      while (m.req_q.size() < 4) begin
        request = m.blank_request();
        request.op = OP_LOOKUP;
        if (paced) addr = start + 44'((index / 32) * 2048 + (index % 2) * 1024 + ((index % 32) / 2) * 64);
        request.addr = addr;
        request.port = addr[10];
        m.push(request);
        addr = addr + 44'd64;
        index++;
      end
      if (m.cycle == end_cycle - 1000) begin
        offered0 = m.offered_count;
        accepted0 = m.accepted_count;
        m.clear_stream_stats();
        m.stream_window_on = 1;
      end
      @(core_tick);
    end
    m.stream_window_on = 0;
    $display("FIGURE %s %0d", figure,
             (m.accepted_count - accepted0) * 1000 / (m.offered_count > offered0 ? m.offered_count - offered0 : 1));
    if (label != "") stream_report(label, latency);
  endtask

  // Occupancy as the bench sees it at the pins, with a check-queue entry counted until its line's dec_valid
  task automatic stream_report(input string label, input int latency);
    longint edges;
    edges = m.stat_edges > 0 ? m.stat_edges : 1;
    $display("INFO %s at %0d cycles: check-queue occupancy mean/max port A %.1f/%0d, port B %.1f/%0d",
             label, latency, real'(m.stat_queue_sum[0]) / real'(edges), m.stat_queue_max[0],
             real'(m.stat_queue_sum[1]) / real'(edges), m.stat_queue_max[1]);
    $display("INFO %s at %0d cycles: fills in flight mean/max %.1f/%0d, fill buffers held mean/max %.1f/%0d",
             label, latency, real'(m.stat_fill_sum) / real'(edges), m.stat_fill_max,
             real'(m.stat_buffer_sum) / real'(edges), m.stat_buffer_max);
    $display("INFO %s at %0d cycles: req_ready low in %0d of %0d offered cycles, check queue full %0d, fill buffers held %0d, fill credits held %0d, install under way %0d, none of these %0d",
             label, latency, m.stat_low, m.stat_offered, m.stat_low_queue, m.stat_low_buffer, m.stat_low_credit,
             m.stat_low_install, m.stat_low_other);
    $display("INFO %s at %0d cycles: req_ready low with a line's first or second lookup offered %0d, within 4 edges after a line's first lookup %0d, lookups that held their credit and buffer over one edge %0d of %0d",
             label, latency, m.stat_low_line_start, m.stat_low_near_first, m.stat_joins, m.stat_lookups);
  endtask

  // The 60 and 100 cycle streams are for information and have no goal
  task automatic run_stream_miss();
    m.stream_stats = 1;
    stream_window(50, "stream_miss_requests_per_kcycle", 1, "stream_miss");
    wait_quiet(1500, "paced stream at 50 cycles");
    stream_window(60, "stream_miss_60_requests_per_kcycle", 1, "");
    wait_quiet(1500, "paced stream at 60 cycles");
    stream_window(100, "stream_miss_100_requests_per_kcycle", 1, "");
    wait_quiet(1500, "paced stream at 100 cycles");
    m.stream_paced = 0;
    m.stream_stats = 0;
  endtask

  // Sixteen lookups of a check line in consecutive cycles, twice what a subchannel takes
  task automatic run_stream_burst();
    m.stream_stats = 1;
    stream_window(50, "stream_burst_requests_per_kcycle", 0, "stream_burst");
    wait_quiet(1500, "burst stream");
    m.stream_stats = 0;
  endtask

  // Lines of the protocol models' cases (set 0, port A, slots 0 and 1 of one line)
  localparam logic [43:0] CASE_X = 44'h000_0001_0000;
  localparam logic [43:0] CASE_X1 = 44'h000_0001_0040;

  function automatic request_t case_request(input logic [1:0] op, input logic [43:0] addr);
    request_t request;
    request = m.blank_request();
    request.op = op;
    request.addr = addr;
    request.port = addr[10];
    request.mask = 64'h1;
    request.delta[7:0] = 8'h5a;
    return request;
  endfunction

  // Returns the edge at which the accepted count reached count
  task automatic wait_accepted(input longint count, output longint edge_cycle);
    int waited;
    waited = 0;
    while (m.accepted_count < count && waited < 300) begin
      @(core_tick);
      waited++;
    end
    if (m.accepted_count < count) m.abort("directed request not accepted in 300 cycles");
    edge_cycle = m.cycle;
  endtask

  // Reset pin falling right after the current core edge, at no particular rclk phase, and low for at least
  // low_cycles
  task automatic pin_reset(input int p, input int low_cycles = RESET_CYCLES);
    while (m.phy_busy[p]) @(core_tick);
    port_rst_n[p] <= 1'b0;
    m.port_fall(p);
    rd_valid[p] <= 1'b0;
    wait_phy(p, low_cycles + 1);
    port_rst_n[p] <= 1'b1;
    m.port_rise(p);
    if (m.watch_key >= 0) begin
      m.resend_rise = m.cycle;
      m.resend_sent = 0;
      m.watch_before = m.watch_tags.size();
    end
  endtask

  task automatic watch_line(input logic [43:0] addr);
    m.watch_key = m.line_key_of(addr);
    m.watch_update_cycle = -1;
    m.watch_tags.delete();
    m.watch_low.delete();
    m.resend_rise = -1;
    m.resend_sent = 0;
    m.watch_before = 0;
  endtask

  // After the pin rose: the watched line must send its fill again, with its entry's next generation
  task automatic expect_resend(input string what);
    logic [7:0] old_tag;
    logic [7:0] new_tag;
    logic have_old;

    have_old = m.watch_before > 0;
    if (have_old) old_tag = m.watch_tags[m.watch_before - 1];
    for (int i = 0; i < 300 && !m.resend_sent; i++) @(core_tick);
    m.resend_rise = -1;
    if (!m.resend_sent) begin
      m.fail($sformatf("%s: line %h sent no fill again after the port reset", what, m.watch_key));
      return;
    end
    new_tag = m.watch_tags[m.watch_before];
    if (have_old && new_tag !== {1'b1, old_tag[6:4] + 3'd1, old_tag[3:0]})
      m.fail($sformatf("%s: fill of line %h sent again with tag %h, its fill before the reset had %h", what,
                       m.watch_key, new_tag, old_tag));
  endtask

  // Fills that the scheduler received while the port was in reset come back after it
  task automatic replay_held_fills(input int p);
    read_t read;
    for (int i = 0; i < m.watch_tags.size(); i++) begin
      if (!m.watch_low[i]) continue;
      read.fill = 1;
      read.fake = 1;
      read.tag = m.watch_tags[i];
      read.data = m.dram_check_line(m.watch_key);
      read.key = m.watch_key;
      read.issue = m.cycle;
      read.ready = m.cycle;
      m.read_q[p].push_front(read);
    end
  endtask

  task automatic release_kept_credits();
    for (int i = 0; i < m.fill_credits_kept; i++) m.fill_credit_due.push_back(m.cycle + 1 + i);
    m.fill_credits_kept = 0;
    m.fill_credit_keep = 0;
  endtask

  // Empty cache with the same check_base, and a few port B lines cached again
  task automatic invalidate();
    m.push(m.make_config(m.check_base));
    for (int n = 0; n < 8; n++) m.push(m.make_lookup(m.pool[1][n], m.below(16)));
    wait_quiet(1000, "invalidation");
  endtask

  // A miss with a second miss to its line or its set one or two cycles behind
  task automatic near_misses();
    longint first_key;
    longint second_key;
    int p;
    for (int n = 0; n < 16; n++) begin
      p = n % 2;
      first_key = m.fresh_key(1'(p));
      second_key = n[1] ? first_key : m.make_key(28'(m.random64()), 6'(m.line_set(first_key)));
      m.push(n[2] ? m.make_update(first_key, m.below(16)) : m.make_lookup(first_key, m.below(16)));
      if (n[3]) m.push(m.make_bad_lookup(m.fresh_key(1'(1 - p))));
      m.push(n[0] ? m.make_update(second_key, m.below(16)) : m.make_lookup(second_key, m.below(16)));
      m.push(m.make_lookup(first_key, m.below(16)));
      wait_quiet(500, "misses close behind a miss");
      m.push(m.make_lookup(first_key, m.below(16)));
      m.push(m.make_update(second_key, m.below(16)));
      m.push(m.make_lookup(second_key, m.below(16)));
      wait_quiet(500, "lines after close misses");
    end

    // four misses back to back, so several entries are free at each allocation
    m.fill_extra_latency = 20;
    for (int round = 0; round < 3; round++) begin
      first_key = m.fresh_key(1'(round % 2));
      for (int n = 0; n < 4; n++) begin
        second_key = round == 2 ? m.make_key(28'(m.random64()), 6'(m.line_set(first_key))) : m.fresh_key(1'(n % 2));
        m.push(m.make_update(second_key, m.below(16)));
        m.push(m.make_update(second_key, m.below(16)));
        m.push(m.make_lookup(second_key, m.below(16)));
      end
      wait_quiet(1000, "misses on several free entries");
    end
    m.fill_extra_latency = 0;
  endtask

  // Requests to a line in every cycle around its fill's arrival and install
  task automatic bound_to_install();
    longint key;
    int slot;
    for (int latency = 1; latency <= 8; latency++) begin
      for (int p = 0; p < 2; p++) begin
        key = m.fresh_key(1'(p));
        slot = m.below(16);
        m.dram_latency[p] = latency;
        m.push(m.make_lookup(key, slot));
        for (int n = 0; n < 20; n++) begin
          case (n % 4)
            0: m.push(m.make_update(key, slot));
            1: m.push(m.make_lookup(key, slot));
            2: m.push(m.make_update(key, slot ^ 1));
            default: m.push(m.make_lookup(key, m.below(16)));
          endcase
        end
        wait_quiet(600, "requests bound to an install");
        m.dram_latency[p] = 4;
      end
    end
  endtask

  // Hits and a miss while one fill credit is left
  task automatic last_fill_credit();
    m.fill_credit_keep = FILL_CREDITS - 1;
    for (int n = 0; n < FILL_CREDITS - 1; n++) m.push(m.make_lookup(m.fresh_key(1'(n % 2)), m.below(16)));
    wait_requests(200, "misses on three credits");
    wait_core(20);
    for (int n = 0; n < 24; n++) begin
      case (n % 3)
        0: m.push(m.make_lookup(m.pool[n % 2][n], m.below(16)));
        1: m.push(m.make_update(m.pool[n % 2][n], m.below(16)));
        default: m.push(m.make_bad_lookup(m.pool[n % 2][n]));
      endcase
      if (n == 20) m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
    end
    wait_requests(300, "hits on the last fill credit");
    wait_core(20);
    release_kept_credits();
    wait_quiet(600, "last fill credit");
  endtask

  // Case 1, narrower form: an update accepted around the end of a port A reset, so that its Q2 may still see the
  // port in reset while its entry is made after the core sees the port up. The resend of its line then waits
  // behind the install of another port A line, which finds no victim while every way of its set has a
  // write-through queued, and a lookup of the updated word is offered from the 9th edge after the pin rose
  task automatic resend_behind_install(input int offset);
    longint set_lines [$];
    longint installing;
    longint key;
    logic [43:0] addr;
    int set;
    int slot;
    int waited;

    invalidate();
    set = 2 * m.below(32);
    for (int n = 0; n < 4; n++) begin
      set_lines.push_back(m.make_key(28'(m.random64()), 6'(set)));
      m.push(m.make_lookup(set_lines[n], m.below(16)));
    end
    wait_quiet(1000, "narrow case 1 set");
    wait_core(SETTLE_CYCLES);

    // write-throughs of every way of the set wait for credits, so the fifth line's install finds no victim
    m.wt_credit_hold = 1;
    for (int n = 0; n < WT_CREDITS; n++) m.push(m.make_update(m.pool[1][n], m.below(16)));
    wait_requests(200, "narrow case 1 credits used");
    for (int n = 0; n < 4; n++) m.push(m.make_update(set_lines[n], m.below(16)));
    installing = m.make_key(28'(m.random64()), 6'(set));
    m.push(m.make_lookup(installing, m.below(16)));
    wait_requests(200, "narrow case 1 fifth line");
    waited = 0;
    while ((m.check_queue[0].size() > 0 || m.sent[0].size() > 0 || m.phy_busy[0]) && waited < 200) begin
      @(core_tick);
      waited++;
    end
    wait_core(10);

    // the update is offered at exactly one edge near the pin's rise
    key = m.fresh_key(1'b0);
    slot = m.below(16);
    addr = m.data_address(key, slot);
    watch_line(addr);
    fork
      pin_reset(0);
      begin
        while (!m.port_low[0]) @(core_tick);
        m.probe_request = m.make_update(key, slot);
        m.probe_request.kind = KIND_PROBE;
        m.probe_cycle = m.port_fall_cycle[0] + RESET_CYCLES + 1 + offset;
      end
    join
    m.push(m.make_lookup(key, slot));
    m.push(m.make_lookup(key, m.below(16)));
    wait_core(PORT_SERVE_EDGE + 40);
    if (m.watch_update_cycle < 0) m.fail("narrow case 1: the update offered near the pin's rise was not accepted");
    m.wt_credit_hold = 0;
    expect_resend("narrow case 1");
    wait_quiet(1000, "narrow case 1");
    m.push(m.make_lookup(key, slot));
    m.push(m.make_status(1'b0));
    wait_quiet(500, "narrow case 1 lookup");
  endtask

  // Port A resets with lookup misses and update misses in flight, then the same lines again
  task automatic reset_churn();
    longint lines [$];
    longint key;
    for (int round = 0; round < 10; round++) begin
      m.fill_extra_latency = 30;
      for (int n = 0; n < 5; n++) begin
        key = m.fresh_key(1'b0);
        if (n < 2) m.push(m.make_lookup(key, m.below(16)));
        else m.push(m.make_update(key, m.below(16)));
        lines.push_back(key);
      end
      wait_core(8 + round % 4);
      m.fill_extra_latency = 0;
      fork
        pin_reset(0);
        begin
          wait_core(10);
          for (int n = 0; n < 3; n++) begin
            key = m.fresh_key(1'b0);
            m.push(m.make_update(key, m.below(16)));
            lines.push_back(key);
          end
        end
      join
      for (int n = 0; n < 40; n++) m.push(m.make_update(m.pool[1][n % 8], m.below(16)));
      for (int n = 0; n < 12; n++) begin
        key = lines[m.below(lines.size())];
        m.push(n % 2 == 0 ? m.make_lookup(key, m.below(16)) : m.make_update(key, m.below(16)));
      end
      wait_quiet(1500, "after a port reset with misses in flight");
    end
  endtask

  // The three counterexamples of the protocol models, close misses, installs and the drop counter
  task automatic run_model_cases();
    longint accepted;
    longint start;
    request_t request;

    m.run_limit = 100000;
    m.build_pool(1, 64);
    warm_up();
    m.capacity_checks = 1;

    near_misses();
    bound_to_install();
    last_fill_credit();

    // Case 1: a resend overtaken by its lookup's data. The update's fill is never issued, the port B misses
    // keep some credits through the reset, and the port A lookup waits until the fill is sent again
    for (int held = FILL_CREDITS - 1; held >= 0; held--) begin
      invalidate();
      watch_line(CASE_X);
      m.fill_extra_latency = 200;
      accepted = m.accepted_count + 1;
      m.push(case_request(OP_UPDATE, CASE_X));
      wait_accepted(accepted, start);
      while (m.cycle < start + 8) @(core_tick);
      m.fill_extra_latency = 0;
      fork
        pin_reset(0);
        begin
          while (m.fill_out != 0) @(core_tick);
          m.fill_credit_keep = held;
          for (int n = 0; n < FILL_CREDITS - 1; n++) m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
        end
      join
      m.push(case_request(OP_LOOKUP, CASE_X));
      for (int n = 0; n < 24; n++) m.push(m.make_update(m.pool[1][n % 8], m.below(16)));
      expect_resend("case 1");
      release_kept_credits();
      wait_quiet(1000, "case 1");
    end

    // Case 2: a fill sent after the pin fell, before the core saw it, is issued after the reset and dropped
    for (int delay = 1; delay <= 4; delay++) begin
      invalidate();
      watch_line(CASE_X);
      accepted = m.accepted_count + 1;
      m.push(case_request(OP_UPDATE, CASE_X));
      wait_accepted(accepted, start);
      while (m.cycle < start + delay) @(core_tick);
      pin_reset(0);
      fork
        begin
          wait_core(PHY_QUIET_EDGES);
          replay_held_fills(0);
        end
        expect_resend("case 2");
      join
      wait_quiet(1000, "case 2");
      m.push(case_request(OP_LOOKUP, CASE_X));
      m.push(m.make_status(1'b0));
      wait_quiet(500, "case 2 lookup");
    end

    // Case 3: a port reset seen between a miss's allocation and the fold of an update one cycle behind
    for (int run = 0; run < 14; run++) begin
      invalidate();
      watch_line(CASE_X);
      accepted = m.accepted_count + 1;
      m.push(case_request(OP_LOOKUP, CASE_X));
      m.push(case_request(OP_UPDATE, run < 7 ? CASE_X1 : CASE_X));
      wait_accepted(accepted, start);
      while (m.cycle < start + run % 7) @(core_tick);
      pin_reset(0);
      expect_resend("case 3");
      wait_quiet(1000, "case 3");
      m.push(case_request(OP_LOOKUP, CASE_X));
      m.push(case_request(OP_LOOKUP, CASE_X1));
      wait_quiet(500, "case 3 lookups");
    end
    for (int offset = -3; offset <= 6; offset++) resend_behind_install(offset);
    m.watch_key = -1;

    reset_churn();

    // entries freed by the resets are all in use again
    for (int n = 0; n < 24; n++) m.push(n % 3 == 0 ? m.make_lookup(m.fresh_key(1'b0), m.below(16)) : m.make_update(m.fresh_key(1'(n % 2)), m.below(16)));
    m.push(m.make_status(1'b1));
    wait_quiet(2000, "misses after the resets");

    // dropped lookups past bit 14 of their counter, then to saturation
    request = m.make_bad_lookup(m.pool[0][0]);
    for (int n = 0; n < 70000; n++) begin
      m.push(request);
      if (n == 17000 || n == 69990) m.push(m.make_status(1'(n)));
      if (m.req_q.size() >= 64) wait_requests(200, "dropped lookups");
    end
    m.push(m.make_status(1'b0));
    wait_quiet(500, "dropped lookups");
    pool_probes();
  endtask

  // A core reset, default traffic and a new pool, so that a test behind another in the same run starts from an
  // empty cache and zero counts
  task automatic fresh_start(input int per_set, input int sets);
    wait_quiet(3000, "before a fresh start");
    core_reset(RESET_CYCLES, 0, 0, 0);
    wait_ready(READY_LATEST_EDGE);
    m.traffic_defaults();
    m.read_extra_random = 0;
    m.fill_extra_latency = 0;
    m.credit_delay_min = 1;
    m.credit_delay_max = 3;
    for (int p = 0; p < 2; p++) begin
      m.pool[p].delete();
      m.dram_latency[p] = 4;
      m.read_extra[p] = 0;
      m.line_gap_pct[p] = 0;
      m.beat_gap_pct[p] = 0;
    end
    m.build_pool(per_set, sets);
    warm_up();
  endtask

  // A status read ahead of the queued requests, and its reply
  task automatic status_read(input logic port, input string what);
    longint replies;
    int waited;
    replies = m.replies_seen;
    m.req_q.push_front(m.make_status(port));
    waited = 0;
    while (m.replies_seen == replies && waited < 2000) begin
      @(core_tick);
      waited++;
    end
    if (m.replies_seen == replies) m.abort($sformatf("%s: no status reply in 2000 cycles", what));
  endtask

  // Update hits on the pool's lines, each with its own write-through
  task automatic update_hits(input longint count);
    request_t request;
    longint write_throughs;
    write_throughs = m.count_write_throughs;
    for (longint n = 0; n < count; n++) begin
      request = m.make_update(m.pick_line(1'(n % 2)), m.below(16));
      request.must_hit = 1;
      m.push(request);
      if (m.req_q.size() >= 64) wait_requests(200, "update hits");
    end
    // a last update with a zero mask leaves its word as it was, so its write-through may follow the quiet edges
    wait_quiet(500, "update hits");
    for (int i = 0; i < 100 && m.count_write_throughs < write_throughs + count; i++) @(core_tick);
    if (m.count_write_throughs != write_throughs + count)
      m.fail($sformatf("%0d write-throughs for %0d update hits", m.count_write_throughs - write_throughs, count));
  endtask

  // Traffic counters kept through each port's reset in traffic, and cleared by the core reset alone and with
  // the ports
  task automatic run_traffic_resets();
    longint fills;
    longint write_throughs;

    m.run_limit = m.cycle + RUN_LIMIT;
    fresh_start(2, 32);
    m.traffic_fresh_pct = 5;

    // a status read in traffic after each port's reset
    for (int p = 0; p < 2; p++) begin
      m.traffic_on = 1;
      wait_core(150);
      fills = m.count_fills;
      write_throughs = m.count_write_throughs;
      if (fills == 0 || write_throughs == 0)
        m.fail($sformatf("bench: %0d fills and %0d write-throughs ahead of the port %s reset", fills, write_throughs,
                         m.port_name(1'(p))));
      port_reset(p, RESET_CYCLES, 1, 1, 1);
      wait_core(PORT_SERVE_EDGE + 20);
      status_read(1'(p), "status read after a port reset");
      if (longint'(m.reply_data[159:144]) < fills || longint'(m.reply_data[175:160]) < write_throughs)
        m.fail($sformatf("status reply after the port %s reset counts %0d fills and %0d write-throughs, %0d and %0d were sent before it",
                         m.port_name(1'(p)), m.reply_data[159:144], m.reply_data[175:160], fills, write_throughs));
      wait_core(100);
      m.traffic_on = 0;
      wait_quiet(1500, "after a port reset in traffic");
    end

    // traffic up to a core reset, and a status read as the first request after it
    for (int round = 0; round < 2; round++) begin
      m.traffic_on = 1;
      wait_core(120);
      m.traffic_on = 0;
      if (m.count_fills == 0 || m.count_write_throughs == 0)
        m.fail($sformatf("bench: %0d fills and %0d write-throughs ahead of the core reset", m.count_fills,
                         m.count_write_throughs));
      core_reset(RESET_CYCLES, round == 1, 0, 0);
      status_read(1'(round), "status read after a core reset");
      if (m.reply_data[175:144] !== '0)
        m.fail($sformatf("status reply after a core reset counts %0d fills and %0d write-throughs",
                         m.reply_data[159:144], m.reply_data[175:160]));

      // counting again from zero
      wait_quiet(800, "status read after a core reset");
      warm_up();
      status_read(1'(round), "status read after the pool's fills");
      for (int n = 0; n < 40; n++) m.push(m.make_update(m.pick_line(1'(n % 2)), m.below(16)));
      wait_quiet(800, "updates after a core reset");
      status_read(1'(round), "status read after updates");
    end
  endtask

  // The write-through counter taken to its clamp at the pins, by update hits on cached lines
  task automatic run_wt_saturation();
    m.run_limit = m.cycle + 100000;
    fresh_start(1, 64);

    // short of the clamp, past it, and further on
    update_hits(longint'(16'hffff) - 256 - m.count_write_throughs);
    status_read(1'b0, "write-throughs short of the clamp");
    update_hits(512);
    status_read(1'b1, "write-throughs past the clamp");
    if (m.reply_data[175:160] !== 16'hffff)
      m.fail($sformatf("write-through counter at %h after %0d write-throughs", m.reply_data[175:160],
                       m.count_write_throughs));
    update_hits(300);
    status_read(1'b0, "write-throughs further past the clamp");
    if (m.reply_data[175:160] !== 16'hffff)
      m.fail($sformatf("write-through counter at %h after %0d write-throughs", m.reply_data[175:160],
                       m.count_write_throughs));
  endtask

  // Lookups that wait on one fill buffer while port B lines whose data the scheduler holds back keep the buffers
  // below it, for every buffer of the pool. Port A returns their data late, so they still wait when the install
  // ends, and a port B miss behind them takes the lowest free buffer. A buffer freed before its last lookup has
  // left takes that miss's fill under the lookups, and a buffer never freed leaves the pool one short, which stops
  // the lookups above seven held buffers and the pool probes
  task automatic run_pool_readers();
    longint key;

    m.run_limit = m.cycle + RUN_LIMIT;
    fresh_start(1, 8);
    for (int held = 0; held < FILL_BUFFERS; held++) begin
      for (int readers = 2; readers <= 4; readers++) begin
        m.data_reads_held[1] = 1;
        for (int n = 0; n < held; n++) m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
        wait_requests(POOL_TAKE_LIMIT, "port B lines below the waiting lookups");

        m.read_extra[0] = 60;
        key = m.fresh_key(1'b0);
        for (int n = 0; n < readers; n++) m.push(m.make_lookup(key, (2 * n + readers) % 16));
        wait_requests(POOL_TAKE_LIMIT,
                      $sformatf("%0d lookups waiting on the buffer above %0d held ones", readers, held));
        wait_core(30);
        m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
        wait_core(60);

        m.read_extra[0] = 0;
        m.data_reads_held[1] = 0;
        wait_quiet(1000, $sformatf("%0d lookups waiting on the buffer above %0d held ones", readers, held));
      end
    end
    pool_probes();
  endtask

  // Entries 13 to 15 of the miss queue are reached only with most of it in use. Six updated lines of port B wait in
  // its reset and seven port A lookup misses wait for slow fills, so the next port A miss takes entry 13. Updates
  // to one slot of that line then convert the entry and fold into it while the line waits for its fill and while
  // it is installed, and lookups of the slot in between store the folded parity
  task automatic run_upper_entries();
    longint key;
    int slot;

    m.run_limit = m.cycle + RUN_LIMIT;
    fresh_start(1, 8);
    fork
      port_reset_pin(1, 500);
      begin
        while (!m.port_low[1] || m.cycle <= m.port_fall_cycle[1] + PORT_DROP_WINDOW + 1) @(core_tick);
        for (int n = 0; n < 6; n++) m.push(m.make_update(m.fresh_key(1'b1), m.below(16)));
        m.fill_extra_latency = 120;
        for (int n = 0; n < 7; n++) m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
        wait_requests(100, "misses below entry 13");
        m.fill_extra_latency = 240;
        key = m.fresh_key(1'b0);
        slot = m.below(16);
        m.push(m.make_lookup(key, slot));
        wait_requests(100, "miss in entry 13");
        m.fill_extra_latency = 0;

        for (int n = 0; n < 160; n++) begin
          if (n % 4 == 3) m.push(m.make_lookup(key, slot));
          else m.push(m.make_update(key, slot));
          if (m.req_q.size() >= 4) wait_requests(400, "requests to the line in entry 13");
        end
        wait_requests(400, "requests to the line in entry 13");
      end
    join
    for (int n = 0; n < 4; n++) m.push(m.make_lookup(key, m.below(16)));
    m.push(m.make_status(1'b1));
    wait_quiet(1500, "line in entry 13");
  endtask

  // Stray data lines on faulted ports and stale fill lines take the tag-mismatch counters of both ports and the
  // stale-fill counter to 1023, 2047 and 4095, so every counter bit up to bit 11 is read as 1, and the port resets
  // that end the faults keep them
  task automatic run_mismatch_counts();
    read_t read;
    int counts [3];
    int lines;

    m.run_limit = m.cycle + 40000;
    fresh_start(1, 8);
    counts = '{1023, 2047, 4095};
    read.key = 0;
    for (int round = 0; round < 3; round++) begin
      lines = counts[round] - m.count_mismatch[0];
      for (int p = 0; p < 2; p++) begin
        for (int n = 0; n < lines; n++) begin
          read.fill = 0;
          read.fake = 0;
          read.tag = {1'b0, 7'(m.random64())};
          read.data = m.random_line();
          read.issue = m.cycle;
          read.ready = 0;
          m.issue_q[p].push_back(read);

          // every other line a fill line that names no waiting entry, alternating between the ports
          if (n % 2 == p) begin
            read.fill = 1;
            read.fake = 1;
            read.tag = {1'b1, 7'(m.random64())};
            read.ready = m.cycle;
            m.read_q[p].push_back(read);
          end
        end
      end
      wait_quiet(6 * lines, "stray data lines and stale fills");
      if (m.count_mismatch[0] != counts[round] || m.count_mismatch[1] != counts[round] ||
          m.count_stale != counts[round])
        m.fail($sformatf("bench: %0d and %0d tag mismatches and %0d stale fills, %0d planned", m.count_mismatch[0],
                         m.count_mismatch[1], m.count_stale, counts[round]));
      status_read(1'(round), "status read after stray lines");
    end

    for (int p = 0; p < 2; p++) port_reset(p, RESET_CYCLES, 0, 0, 1);
    wait_core(PORT_SERVE_EDGE + 20);
    for (int p = 0; p < 2; p++)
      for (int n = 0; n < 4; n++) m.push(m.make_lookup(m.pick_line(1'(p)), m.below(16)));
    wait_quiet(600, "lookups after the faults");
    status_read(1'b0, "status read after the port resets");
  endtask

  // Seven lines of every set, installed in rounds, so the installs of each set pass through all four ways whatever
  // its pseudo-LRU bits, and then an invalidation. The last four lines of a set hold its ways, and every one of them
  // must miss afterwards
  task automatic run_set_invalidation();
    longint lines [64][$];
    longint key;

    m.run_limit = m.cycle + 40000;
    fresh_start(1, 4);
    for (int round = 0; round < 7; round++) begin
      for (int set = 0; set < 64; set++) begin
        key = m.make_key(28'(m.random64()), 6'(set));
        lines[set].push_back(key);
        m.push(m.make_lookup(key, m.below(16)));
      end
      wait_quiet(4000, "a line in every set");
      wait_core(SETTLE_CYCLES);
    end

    m.push(m.make_config(m.check_base));
    for (int set = 0; set < 64; set++)
      for (int i = 3; i < 7; i++) m.push(m.make_lookup(lines[set][i], m.below(16)));
    wait_quiet(6000, "every way after an invalidation");
  endtask

  // Both ports in reset, with updates to missing lines of each that owe their fills, their miss entries taken
  // alternately by the two ports from lead on. Port first is released while the other stays low for
  // RESEND_BESIDE_HOLD more rclk cycles, and its fills must be sent again meanwhile, since their rule names only
  // credits, buffers, fixed-latency fills and installs
  task automatic resends_beside_reset(input int first, input int lead);
    longint keys [$];
    longint rise;
    int p;

    wait_quiet(1000, "before resends beside a reset");
    fork
      port_reset_pin(first, 3 * RESET_CYCLES);
      port_reset_pin(1 - first, 3 * RESET_CYCLES + RESEND_BESIDE_HOLD);
      begin
        while (!m.port_low[0] || !m.port_low[1] || m.cycle <= m.port_fall_cycle[0] + PORT_DROP_WINDOW + 1 ||
               m.cycle <= m.port_fall_cycle[1] + PORT_DROP_WINDOW + 1) @(core_tick);
        for (int n = 0; n < WT_QUEUE_DEPTH - 1; n++) begin
          p = (n + lead) % 2;
          keys.push_back(m.fresh_key(1'(p)));
          m.push(m.make_update(keys[n], m.below(16)));
        end
        wait_requests(100, "updates with both ports in reset");
        if (m.owed_fills(1'(first)) == 0) m.fail("bench: no fill owed by the port released first");

        while (m.port_low[first]) @(core_tick);
        rise = m.cycle;
        while (m.owed_fills(1'(first)) > 0 && m.cycle < rise + RESEND_BESIDE_LIMIT) @(core_tick);
        if (m.owed_fills(1'(first)) > 0)
          m.fail($sformatf("port %s still owes %0d fills %0d edges after its reset pin rose, while port %s is in reset",
                           m.port_name(1'(first)), m.owed_fills(1'(first)), RESEND_BESIDE_LIMIT,
                           m.port_name(1'(1 - first))));
        if (!m.port_low[1 - first]) m.fail("bench: the other port left reset before the resends were checked");
      end
    join

    foreach (keys[i]) m.push(m.make_lookup(keys[i], m.below(16)));
    m.push(m.make_status(1'(first)));
    wait_quiet(1500, "lines after resends beside a reset");
  endtask

  task automatic run_resends_beside_reset();
    m.run_limit = m.cycle + RUN_LIMIT;
    fresh_start(1, 16);
    resends_beside_reset(0, 0);
    resends_beside_reset(1, 0);
    resends_beside_reset(0, 1);
    resends_beside_reset(1, 1);
  endtask

  // The request for the first edge after a fall between edges, which no model edge drives
  task automatic offer_at_fall();
    request_t request;
    request = m.reset_offer();
    req_valid <= 1'b1;
    req_op <= request.op;
    req_port <= request.port;
    req_tag <= request.tag;
    req_addr <= request.addr;
    req_delta <= request.delta;
    req_mask <= request.mask;
  endtask

  // Core reset pin falling phase_ps after a core_clk edge and sampled low at low_edges edges, with a request
  // offered at each of them. Requests taken at the first two edges are lost with the block's state, which
  // core_fall gives the model. With aim_fill the fall follows an edge three before a fill is due.
  task automatic reset_at_phase(input int phase_ps, input int low_edges, input logic with_ports,
                                input logic aim_fill, inout int third_checked, inout int lost, inout int active [4]);
    realtime fall_time;
    int lead_ps;
    int waited;
    string where;

    // an edge with both PHYs between lines, so none is split by the reset
    @(core_tick);
    waited = 0;
    while (m.phy_busy[0] || m.phy_busy[1] ||
           (aim_fill && m.due_kind[int'((m.cycle + 3) % 8)] != DUE_MUST && waited < 200)) begin
      @(core_tick);
      waited++;
    end
    m.phy_hold[0] = 1;
    m.phy_hold[1] = 1;
    #(phase_ps / 1000.0);
    fall_time = $realtime;
    core_rst_n <= 1'b0;
    m.core_fall();
    offer_at_fall();

    fork
      if (with_ports) port_reset_pin(0, low_edges + 4);
      if (with_ports) port_reset_pin(1, low_edges + 3);
      begin
        for (int count = 1; count <= low_edges; count++) begin
          @(core_tick);
          if (count == 1) lead_ps = $rtoi(($realtime - fall_time) * 1000.0 + 0.5);
          if (count <= 2) begin
            if (m.req_valid === 1'b1 && m.req_ready === 1'b1) lost++;
            if (m.req_ready === 1'b1) active[0]++;
            if (m.dec_valid === 1'b1) active[1]++;
            if (m.fill_valid === 1'b1) active[2]++;
            if (m.wt_valid === 1'b1) active[3]++;
          end

          // Edge 3 is checked only when the fall is clearly inside the cycle, because a fall within the first
          // flop's setup window may be taken one edge late and clear the core at edge 4.
          if (count >= 4 || (count == 3 && lead_ps > SYNC_SETUP_PS)) begin
            if (count == 3) third_checked++;
            where = $sformatf("at edge %0d after core_rst_n fell %0d ps after an edge, %0d ps before edge 1",
                              count, phase_ps, lead_ps);
            if (m.req_ready !== 1'b0) m.fail({"req_ready high ", where});
            if (m.dec_valid !== 1'b0) m.fail({"dec_valid high ", where});
            if (m.fill_valid !== 1'b0) m.fail({"fill_valid high ", where});
            if (m.wt_valid !== 1'b0) m.fail({"wt_valid high ", where});
          end

          if (count == low_edges - 1) m.core_low = 0;
        end
        core_rst_n <= 1'b1;
        m.core_rise_cycle = m.cycle;
        wait_core(4);
        m.phy_hold[0] = 0;
        m.phy_hold[1] = 0;
      end
    join
  endtask

  // Core resets at random phases of core_clk in traffic on a warm cache, some with the ports' own pins following
  task automatic run_reset_phases();
    realtime edge_time;
    int period_ps;
    int phase_ps;
    int phase_low;
    int phase_high;
    int third_checked;
    int lost;
    int active [4];
    longint warm_lines [2][$];
    longint fills;
    longint write_throughs;

    m.run_limit = m.cycle + RUN_LIMIT;
    fresh_start(1, 16);
    for (int p = 0; p < 2; p++) warm_lines[p] = m.pool[p];
    m.traffic_fresh_pct = 5;
    m.offers_in_reset = 1;

    // period as simulated
    @(core_tick);
    edge_time = $realtime;
    @(core_tick);
    period_ps = $rtoi(($realtime - edge_time) * 1000.0 + 0.5);

    fills = m.fills_seen;
    write_throughs = m.wts_seen;
    phase_low = period_ps;
    phase_high = 0;
    third_checked = 0;
    lost = 0;
    for (int i = 0; i < 4; i++) active[i] = 0;

    for (int round = 0; round < PHASE_RESETS; round++) begin
      // the lines that traffic added since are dropped, so each warm-up fills the same sixteen
      if (round > 0) begin
        for (int p = 0; p < 2; p++) m.pool[p] = warm_lines[p];
        warm_up();
      end
      m.traffic_on = 1;
      wait_core(30 + m.below(60));

      // just after an edge, just before the next, and anywhere
      case (round % 4)
        0: phase_ps = 1 + m.below(30);
        1: phase_ps = period_ps - 1 - m.below(30);
        default: phase_ps = 1 + m.below(period_ps - 1);
      endcase
      if (phase_ps < phase_low) phase_low = phase_ps;
      if (phase_ps > phase_high) phase_high = phase_ps;

      // one edge more than the length, as the fall is inside a cycle
      reset_at_phase(phase_ps, RESET_CYCLES + 1 + m.below(8), round % 4 == 3, round % 2 == 0, third_checked, lost,
                     active);

      // requests at the pins through the release
      wait_core(READY_LATEST_EDGE + 20);
      m.traffic_on = 0;
      wait_quiet(1500, "after a core reset at a random phase");
    end
    m.offers_in_reset = 0;

    if (m.fills_seen == fills || m.wts_seen == write_throughs)
      m.fail($sformatf("bench: %0d fills and %0d write-throughs around the core resets", m.fills_seen - fills,
                       m.wts_seen - write_throughs));
    if (lost == 0) m.fail("bench: no request was taken at the first two edges of a core reset");
    $display("INFO reset_phases: %0d core resets falling %0d to %0d ps after an edge of %0d ps, edge 3 checked in %0d, %0d requests lost at edges 1 and 2, high at edges 1 and 2: req_ready %0d, dec_valid %0d, fill_valid %0d, wt_valid %0d",
             PHASE_RESETS, phase_low, phase_high, period_ps, third_checked, lost, active[0], active[1], active[2],
             active[3]);
  endtask

  initial begin
    m = new;
    if (!$value$plusargs("period_ns=%f", m.period_ns)) m.period_ns = 1.0;
    if (!$value$plusargs("test=%s", m.test_name)) m.test_name = "workload";
    if (!$value$plusargs("seed=%d", m.seed)) m.seed = 1;
    m.trace = $test$plusargs("trace");
    m.rng_state = m.mix64(m.name_hash(m.test_name) ^ 64'(m.seed));
    m.data_seed = m.random64();

    // rclk phases differ per run and from each other
    m.phase_ns[0] = m.period_ns * (0.08 + 0.84 * real'(m.below(1000)) / 1000.0);
    m.phase_ns[1] = m.period_ns * (0.08 + 0.84 * real'(m.below(1000)) / 1000.0);
    if (m.phase_ns[1] - m.phase_ns[0] < 0.05 * m.period_ns && m.phase_ns[0] - m.phase_ns[1] < 0.05 * m.period_ns)
      m.phase_ns[1] = m.phase_ns[0] > 0.5 * m.period_ns ? m.phase_ns[0] - 0.3 * m.period_ns : m.phase_ns[0] + 0.3 * m.period_ns;
    $display("RUN %s seed %0d period %.3f ns, rclk_a phase %.3f ns, rclk_b phase %.3f ns",
             m.test_name, m.seed, m.period_ns, m.phase_ns[0], m.phase_ns[1]);

    m.init_state();
    m.build_code();
    m.check_code();

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    req_valid = 1'b0;
    fill_credit = 1'b0;
    wt_credit = 1'b0;
    wdb_in = '0;
    for (int p = 0; p < 2; p++) begin
      rd_valid[p] = 1'b0;
      rd_tag[p] = '0;
      rd_data[p] = '0;
    end
    core_rst_n = 1'b1;
    port_rst_n[0] = 1'b1;
    port_rst_n[1] = 1'b1;
    if (m.test_name != "core_reset") begin
      core_rst_n = 1'b0;
      port_rst_n[0] = 1'b0;
      port_rst_n[1] = 1'b0;
    end

    core_clk = 1'b0;
    rclk_a = 1'b0;
    rclk_b = 1'b0;
    fork
      forever #(m.period_ns / 2.0) core_clk = !core_clk;
      begin
        #(m.phase_ns[0]);
        forever #(m.period_ns / 2.0) rclk_a = !rclk_a;
      end
      begin
        #(m.phase_ns[1]);
        forever #(m.period_ns / 2.0) rclk_b = !rclk_b;
      end
    join_none

    if (m.test_name != "core_reset") first_reset();

    // a list such as +test=mismatch,config runs its parts one after another
    parts.delete();
    part = "";
    for (int i = 0; i <= m.test_name.len(); i++) begin
      if (i == m.test_name.len() || m.test_name[i] == ",") begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, string'(m.test_name[i])};
      end
    end

    // Parts listed by +also run after those of +test, each from a random state of its own. The generator is
    // seeded from the +test list, so a part added there would change the traffic of every part before it.
    later_parts.delete();
    if ($value$plusargs("also=%s", later_list)) begin
      part = "";
      for (int i = 0; i <= later_list.len(); i++) begin
        if (i == later_list.len() || later_list[i] == ",") begin
          later_parts.push_back(part);
          part = "";
        end else begin
          part = {part, string'(later_list[i])};
        end
      end
    end

    foreach (parts[i]) run_part(parts[i]);
    foreach (later_parts[i]) begin
      m.rng_state = m.mix64(m.name_hash(later_parts[i]) ^ 64'(m.seed));
      run_part(later_parts[i]);
    end
    finish_run();
  end

  task automatic run_part(input string name);
    if (name == "core_reset" && parts.size() + later_parts.size() > 1)
      m.fail("bench: the core_reset run starts without a reset and runs alone");
    case (name)
      "workload": run_workload();
      "random": run_random();
      "collide": run_collide();
      "queues": run_queues();
      "port_reset": run_port_reset();
      "core_reset": run_core_reset();
      "mismatch": run_mismatch();
      "config": run_config();
      "latency": run_latency();
      "stream_miss": run_stream_miss();
      "stream_burst": run_stream_burst();
      "model_cases": run_model_cases();
      "one_port": run_one_port();
      "traffic_resets": run_traffic_resets();
      "wt_saturation": run_wt_saturation();
      "pool_readers": run_pool_readers();
      "upper_entries": run_upper_entries();
      "mismatch_counts": run_mismatch_counts();
      "set_invalidation": run_set_invalidation();
      "resends_beside_reset": run_resends_beside_reset();
      "reset_phases": run_reset_phases();
      default: m.fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
