--- a/tb/chiffchaff_tb.sv
+++ b/tb/chiffchaff_tb.sv
@@ -33,6 +33,11 @@
   // with room for slow credits
   localparam int RESEND_DRAIN_LIMIT = 400;
 
+  // A port's resends while the other port stays in reset. Four of them leave within about 25 edges of the pin's
+  // rise, and the limit leaves room for credits and installs, well inside the other port's hold
+  localparam int RESEND_BESIDE_LIMIT = 150;
+  localparam int RESEND_BESIDE_HOLD = 600;
+
   // The core sees a port up at the fifth core edge after the second rclk edge at which the port's pin and the
   // core's pin are high: two synchronizer flops on each side and two flops of the core's port state. The flag
   // is internal and the netlist simulations run this bench too, so the edge is counted from the clocks.
@@ -332,6 +337,14 @@
     int       count_stale;
     int       count_either [2];
 
+    // Traffic counts, now and at the edge before
+    // Only write-throughs are run to the clamp here, since 65,535 fills take about 900,000 cycles of installs
+    longint   count_fills;
+    longint   count_write_throughs;
+    longint   count_fills_loaded;
+    longint   count_write_throughs_loaded;
+    logic [543:0] reply_data;
+
     // Background traffic
     logic     chaos;
     logic     traffic_on;
@@ -1278,6 +1291,8 @@
       data[111:96] = 16'(count_flushed[0] + extra[0]);
       data[127:112] = 16'(count_flushed[1] + extra[1]);
       data[143:128] = count_stale > 16'hffff ? 16'hffff : 16'(count_stale);
+      data[159:144] = count_fills_loaded > 16'hffff ? 16'hffff : 16'(count_fills_loaded);
+      data[175:160] = count_write_throughs_loaded > 16'hffff ? 16'hffff : 16'(count_write_throughs_loaded);
       return data;
     endfunction
 
@@ -1286,6 +1301,7 @@
       logic [543:0] expected;
 
       replies_seen++;
+      reply_data = dec_data;
       if (status_q.size() == 0) begin
         fail($sformatf("status reply with tag %h that no status read asked for", dec_tag));
         return;
@@ -1296,8 +1312,11 @@
       if (dec_chk_ok !== 1'b1) fail("status reply without dec_chk_ok");
       expected = status_expected(dec_data);
       if (dec_data !== expected) begin
-        fail($sformatf("status reply %h, expected %h", dec_data[143:0], expected[143:0]));
-        if (dec_data[543:144] !== '0) fail("status reply with bits set above the counters");
+        fail($sformatf("status reply %h, expected %h", dec_data[175:0], expected[175:0]));
+        if (dec_data[175:144] !== expected[175:144])
+          fail($sformatf("status reply counts %0d fill requests and %0d write-throughs, expected %0d and %0d",
+                         dec_data[159:144], dec_data[175:160], expected[159:144], expected[175:160]));
+        if (dec_data[543:176] !== '0) fail("status reply with bits set above the counters");
       end
 
       // what either counter took is now known
@@ -1308,6 +1327,14 @@
       count_either[1] = 0;
     endfunction
 
+    // A reply seen at this edge was loaded at the edge before, so it counts the pins up to two edges ago
+    function void count_traffic();
+      count_fills_loaded = count_fills;
+      count_write_throughs_loaded = count_write_throughs;
+      if (fill_valid === 1'b1) count_fills++;
+      if (wt_valid === 1'b1) count_write_throughs++;
+    endfunction
+
     // Lookups after the line that faulted a port may be dropped or flushed
     function void fault_port(input logic port, input longint sampled);
       int keep;
@@ -1633,6 +1660,7 @@
           check_lateness();
           check_fill();
           check_write_through();
+          count_traffic();
           check_ready_reasons();
           note_ready_after_up();
           if (fill_credit === 1'b1) fill_out--;
@@ -1860,6 +1888,10 @@
       for (int i = 0; i < 8; i++) due_kind[i] = DUE_EMPTY;
       count_dropped = 0;
       count_stale = 0;
+      count_fills = 0;
+      count_write_throughs = 0;
+      count_fills_loaded = 0;
+      count_write_throughs_loaded = 0;
       check_base = 0;
       check_base_old = 0;
       config_waiting = 0;
@@ -2165,6 +2197,11 @@
       exact_waiting = 0;
       count_dropped = 0;
       count_stale = 0;
+      count_fills = 0;
+      count_write_throughs = 0;
+      count_fills_loaded = 0;
+      count_write_throughs_loaded = 0;
+      reply_data = '0;
       worst_latency = 0;
       lines_out = 0;
       window_start = -1;
@@ -2252,6 +2289,8 @@
   csc_tb_model m;
   string parts [$];
   string part;
+  string later_list;
+  string later_parts [$];
 
   event core_tick;
   event phy_tick_a;
@@ -4136,6 +4175,329 @@
     pool_probes();
   endtask
 
+  // A core reset, default traffic and a new pool, so that a test behind another in the same run starts from an
+  // empty cache and zero counts
+  task automatic fresh_start(input int per_set, input int sets);
+    wait_quiet(3000, "before a fresh start");
+    core_reset(RESET_CYCLES, 0, 0, 0);
+    wait_ready(READY_LATEST_EDGE);
+    m.traffic_defaults();
+    m.read_extra_random = 0;
+    m.fill_extra_latency = 0;
+    m.credit_delay_min = 1;
+    m.credit_delay_max = 3;
+    for (int p = 0; p < 2; p++) begin
+      m.pool[p].delete();
+      m.dram_latency[p] = 4;
+      m.read_extra[p] = 0;
+      m.line_gap_pct[p] = 0;
+      m.beat_gap_pct[p] = 0;
+    end
+    m.build_pool(per_set, sets);
+    warm_up();
+  endtask
+
+  // A status read ahead of the queued requests, and its reply
+  task automatic status_read(input logic port, input string what);
+    longint replies;
+    int waited;
+    replies = m.replies_seen;
+    m.req_q.push_front(m.make_status(port));
+    waited = 0;
+    while (m.replies_seen == replies && waited < 2000) begin
+      @(core_tick);
+      waited++;
+    end
+    if (m.replies_seen == replies) m.abort($sformatf("%s: no status reply in 2000 cycles", what));
+  endtask
+
+  // Update hits on the pool's lines, each with its own write-through
+  task automatic update_hits(input longint count);
+    request_t request;
+    longint write_throughs;
+    write_throughs = m.count_write_throughs;
+    for (longint n = 0; n < count; n++) begin
+      request = m.make_update(m.pick_line(1'(n % 2)), m.below(16));
+      request.must_hit = 1;
+      m.push(request);
+      if (m.req_q.size() >= 64) wait_requests(200, "update hits");
+    end
+    // a last update with a zero mask leaves its word as it was, so its write-through may follow the quiet edges
+    wait_quiet(500, "update hits");
+    for (int i = 0; i < 100 && m.count_write_throughs < write_throughs + count; i++) @(core_tick);
+    if (m.count_write_throughs != write_throughs + count)
+      m.fail($sformatf("%0d write-throughs for %0d update hits", m.count_write_throughs - write_throughs, count));
+  endtask
+
+  // Traffic counters kept through each port's reset in traffic, and cleared by the core reset alone and with
+  // the ports
+  task automatic run_traffic_resets();
+    longint fills;
+    longint write_throughs;
+
+    m.run_limit = m.cycle + RUN_LIMIT;
+    fresh_start(2, 32);
+    m.traffic_fresh_pct = 5;
+
+    // a status read in traffic after each port's reset
+    for (int p = 0; p < 2; p++) begin
+      m.traffic_on = 1;
+      wait_core(150);
+      fills = m.count_fills;
+      write_throughs = m.count_write_throughs;
+      if (fills == 0 || write_throughs == 0)
+        m.fail($sformatf("bench: %0d fills and %0d write-throughs ahead of the port %s reset", fills, write_throughs,
+                         m.port_name(1'(p))));
+      port_reset(p, RESET_CYCLES, 1, 1, 1);
+      wait_core(PORT_SERVE_EDGE + 20);
+      status_read(1'(p), "status read after a port reset");
+      if (longint'(m.reply_data[159:144]) < fills || longint'(m.reply_data[175:160]) < write_throughs)
+        m.fail($sformatf("status reply after the port %s reset counts %0d fills and %0d write-throughs, %0d and %0d were sent before it",
+                         m.port_name(1'(p)), m.reply_data[159:144], m.reply_data[175:160], fills, write_throughs));
+      wait_core(100);
+      m.traffic_on = 0;
+      wait_quiet(1500, "after a port reset in traffic");
+    end
+
+    // traffic up to a core reset, and a status read as the first request after it
+    for (int round = 0; round < 2; round++) begin
+      m.traffic_on = 1;
+      wait_core(120);
+      m.traffic_on = 0;
+      if (m.count_fills == 0 || m.count_write_throughs == 0)
+        m.fail($sformatf("bench: %0d fills and %0d write-throughs ahead of the core reset", m.count_fills,
+                         m.count_write_throughs));
+      core_reset(RESET_CYCLES, round == 1, 0, 0);
+      status_read(1'(round), "status read after a core reset");
+      if (m.reply_data[175:144] !== '0)
+        m.fail($sformatf("status reply after a core reset counts %0d fills and %0d write-throughs",
+                         m.reply_data[159:144], m.reply_data[175:160]));
+
+      // counting again from zero
+      wait_quiet(800, "status read after a core reset");
+      warm_up();
+      status_read(1'(round), "status read after the pool's fills");
+      for (int n = 0; n < 40; n++) m.push(m.make_update(m.pick_line(1'(n % 2)), m.below(16)));
+      wait_quiet(800, "updates after a core reset");
+      status_read(1'(round), "status read after updates");
+    end
+  endtask
+
+  // The write-through counter taken to its clamp at the pins, by update hits on cached lines
+  task automatic run_wt_saturation();
+    m.run_limit = m.cycle + 100000;
+    fresh_start(1, 64);
+
+    // short of the clamp, past it, and further on
+    update_hits(longint'(16'hffff) - 256 - m.count_write_throughs);
+    status_read(1'b0, "write-throughs short of the clamp");
+    update_hits(512);
+    status_read(1'b1, "write-throughs past the clamp");
+    if (m.reply_data[175:160] !== 16'hffff)
+      m.fail($sformatf("write-through counter at %h after %0d write-throughs", m.reply_data[175:160],
+                       m.count_write_throughs));
+    update_hits(300);
+    status_read(1'b0, "write-throughs further past the clamp");
+    if (m.reply_data[175:160] !== 16'hffff)
+      m.fail($sformatf("write-through counter at %h after %0d write-throughs", m.reply_data[175:160],
+                       m.count_write_throughs));
+  endtask
+
+  // Lookups that wait on one fill buffer while port B lines whose data the scheduler holds back keep the buffers
+  // below it, for every buffer of the pool. Port A returns their data late, so they still wait when the install
+  // ends, and a port B miss behind them takes the lowest free buffer. A buffer freed before its last lookup has
+  // left takes that miss's fill under the lookups, and a buffer never freed leaves the pool one short, which stops
+  // the lookups above seven held buffers and the pool probes
+  task automatic run_pool_readers();
+    longint key;
+
+    m.run_limit = m.cycle + RUN_LIMIT;
+    fresh_start(1, 8);
+    for (int held = 0; held < FILL_BUFFERS; held++) begin
+      for (int readers = 2; readers <= 4; readers++) begin
+        m.data_reads_held[1] = 1;
+        for (int n = 0; n < held; n++) m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
+        wait_requests(POOL_TAKE_LIMIT, "port B lines below the waiting lookups");
+
+        m.read_extra[0] = 60;
+        key = m.fresh_key(1'b0);
+        for (int n = 0; n < readers; n++) m.push(m.make_lookup(key, (2 * n + readers) % 16));
+        wait_requests(POOL_TAKE_LIMIT,
+                      $sformatf("%0d lookups waiting on the buffer above %0d held ones", readers, held));
+        wait_core(30);
+        m.push(m.make_lookup(m.fresh_key(1'b1), m.below(16)));
+        wait_core(60);
+
+        m.read_extra[0] = 0;
+        m.data_reads_held[1] = 0;
+        wait_quiet(1000, $sformatf("%0d lookups waiting on the buffer above %0d held ones", readers, held));
+      end
+    end
+    pool_probes();
+  endtask
+
+  // Entries 13 to 15 of the miss queue are reached only with most of it in use. Six updated lines of port B wait in
+  // its reset and seven port A lookup misses wait for slow fills, so the next port A miss takes entry 13. Updates
+  // to one slot of that line then convert the entry and fold into it while the line waits for its fill and while
+  // it is installed, and lookups of the slot in between store the folded parity
+  task automatic run_upper_entries();
+    longint key;
+    int slot;
+
+    m.run_limit = m.cycle + RUN_LIMIT;
+    fresh_start(1, 8);
+    fork
+      port_reset_pin(1, 500);
+      begin
+        while (!m.port_low[1] || m.cycle <= m.port_fall_cycle[1] + PORT_DROP_WINDOW + 1) @(core_tick);
+        for (int n = 0; n < 6; n++) m.push(m.make_update(m.fresh_key(1'b1), m.below(16)));
+        m.fill_extra_latency = 120;
+        for (int n = 0; n < 7; n++) m.push(m.make_lookup(m.fresh_key(1'b0), m.below(16)));
+        wait_requests(100, "misses below entry 13");
+        m.fill_extra_latency = 240;
+        key = m.fresh_key(1'b0);
+        slot = m.below(16);
+        m.push(m.make_lookup(key, slot));
+        wait_requests(100, "miss in entry 13");
+        m.fill_extra_latency = 0;
+
+        for (int n = 0; n < 160; n++) begin
+          if (n % 4 == 3) m.push(m.make_lookup(key, slot));
+          else m.push(m.make_update(key, slot));
+          if (m.req_q.size() >= 4) wait_requests(400, "requests to the line in entry 13");
+        end
+        wait_requests(400, "requests to the line in entry 13");
+      end
+    join
+    for (int n = 0; n < 4; n++) m.push(m.make_lookup(key, m.below(16)));
+    m.push(m.make_status(1'b1));
+    wait_quiet(1500, "line in entry 13");
+  endtask
+
+  // Stray data lines on faulted ports and stale fill lines take the tag-mismatch counters of both ports and the
+  // stale-fill counter to 1023, 2047 and 4095, so every counter bit up to bit 11 is read as 1, and the port resets
+  // that end the faults keep them
+  task automatic run_mismatch_counts();
+    read_t read;
+    int counts [3];
+    int lines;
+
+    m.run_limit = m.cycle + 40000;
+    fresh_start(1, 8);
+    counts = '{1023, 2047, 4095};
+    read.key = 0;
+    for (int round = 0; round < 3; round++) begin
+      lines = counts[round] - m.count_mismatch[0];
+      for (int p = 0; p < 2; p++) begin
+        for (int n = 0; n < lines; n++) begin
+          read.fill = 0;
+          read.fake = 0;
+          read.tag = {1'b0, 7'(m.random64())};
+          read.data = m.random_line();
+          read.issue = m.cycle;
+          read.ready = 0;
+          m.issue_q[p].push_back(read);
+
+          // every other line a fill line that names no waiting entry, alternating between the ports
+          if (n % 2 == p) begin
+            read.fill = 1;
+            read.fake = 1;
+            read.tag = {1'b1, 7'(m.random64())};
+            read.ready = m.cycle;
+            m.read_q[p].push_back(read);
+          end
+        end
+      end
+      wait_quiet(6 * lines, "stray data lines and stale fills");
+      if (m.count_mismatch[0] != counts[round] || m.count_mismatch[1] != counts[round] ||
+          m.count_stale != counts[round])
+        m.fail($sformatf("bench: %0d and %0d tag mismatches and %0d stale fills, %0d planned", m.count_mismatch[0],
+                         m.count_mismatch[1], m.count_stale, counts[round]));
+      status_read(1'(round), "status read after stray lines");
+    end
+
+    for (int p = 0; p < 2; p++) port_reset(p, RESET_CYCLES, 0, 0, 1);
+    wait_core(PORT_SERVE_EDGE + 20);
+    for (int p = 0; p < 2; p++)
+      for (int n = 0; n < 4; n++) m.push(m.make_lookup(m.pick_line(1'(p)), m.below(16)));
+    wait_quiet(600, "lookups after the faults");
+    status_read(1'b0, "status read after the port resets");
+  endtask
+
+  // Seven lines of every set, installed in rounds, so the installs of each set pass through all four ways whatever
+  // its pseudo-LRU bits, and then an invalidation. The last four lines of a set hold its ways, and every one of them
+  // must miss afterwards
+  task automatic run_set_invalidation();
+    longint lines [64][$];
+    longint key;
+
+    m.run_limit = m.cycle + 40000;
+    fresh_start(1, 4);
+    for (int round = 0; round < 7; round++) begin
+      for (int set = 0; set < 64; set++) begin
+        key = m.make_key(28'(m.random64()), 6'(set));
+        lines[set].push_back(key);
+        m.push(m.make_lookup(key, m.below(16)));
+      end
+      wait_quiet(4000, "a line in every set");
+      wait_core(SETTLE_CYCLES);
+    end
+
+    m.push(m.make_config(m.check_base));
+    for (int set = 0; set < 64; set++)
+      for (int i = 3; i < 7; i++) m.push(m.make_lookup(lines[set][i], m.below(16)));
+    wait_quiet(6000, "every way after an invalidation");
+  endtask
+
+  // Both ports in reset, with updates to missing lines of each that owe their fills, their miss entries taken
+  // alternately by the two ports from lead on. Port first is released while the other stays low for
+  // RESEND_BESIDE_HOLD more rclk cycles, and its fills must be sent again meanwhile, since their rule names only
+  // credits, buffers, fixed-latency fills and installs
+  task automatic resends_beside_reset(input int first, input int lead);
+    longint keys [$];
+    longint rise;
+    int p;
+
+    wait_quiet(1000, "before resends beside a reset");
+    fork
+      port_reset_pin(first, 3 * RESET_CYCLES);
+      port_reset_pin(1 - first, 3 * RESET_CYCLES + RESEND_BESIDE_HOLD);
+      begin
+        while (!m.port_low[0] || !m.port_low[1] || m.cycle <= m.port_fall_cycle[0] + PORT_DROP_WINDOW + 1 ||
+               m.cycle <= m.port_fall_cycle[1] + PORT_DROP_WINDOW + 1) @(core_tick);
+        for (int n = 0; n < WT_QUEUE_DEPTH - 1; n++) begin
+          p = (n + lead) % 2;
+          keys.push_back(m.fresh_key(1'(p)));
+          m.push(m.make_update(keys[n], m.below(16)));
+        end
+        wait_requests(100, "updates with both ports in reset");
+        if (m.owed_fills(1'(first)) == 0) m.fail("bench: no fill owed by the port released first");
+
+        while (m.port_low[first]) @(core_tick);
+        rise = m.cycle;
+        while (m.owed_fills(1'(first)) > 0 && m.cycle < rise + RESEND_BESIDE_LIMIT) @(core_tick);
+        if (m.owed_fills(1'(first)) > 0)
+          m.fail($sformatf("port %s still owes %0d fills %0d edges after its reset pin rose, while port %s is in reset",
+                           m.port_name(1'(first)), m.owed_fills(1'(first)), RESEND_BESIDE_LIMIT,
+                           m.port_name(1'(1 - first))));
+        if (!m.port_low[1 - first]) m.fail("bench: the other port left reset before the resends were checked");
+      end
+    join
+
+    foreach (keys[i]) m.push(m.make_lookup(keys[i], m.below(16)));
+    m.push(m.make_status(1'(first)));
+    wait_quiet(1500, "lines after resends beside a reset");
+  endtask
+
+  task automatic run_resends_beside_reset();
+    m.run_limit = m.cycle + RUN_LIMIT;
+    fresh_start(1, 16);
+    resends_beside_reset(0, 0);
+    resends_beside_reset(1, 0);
+    resends_beside_reset(0, 1);
+    resends_beside_reset(1, 1);
+  endtask
+
   initial begin
     m = new;
     if (!$value$plusargs("period_ns=%f", m.period_ns)) m.period_ns = 1.0;
@@ -4206,12 +4568,33 @@
         part = {part, string'(m.test_name[i])};
       end
     end
+
+    // Parts listed by +also run after those of +test, each from a random state of its own. The generator is
+    // seeded from the +test list, so a part added there would change the traffic of every part before it.
+    later_parts.delete();
+    if ($value$plusargs("also=%s", later_list)) begin
+      part = "";
+      for (int i = 0; i <= later_list.len(); i++) begin
+        if (i == later_list.len() || later_list[i] == ",") begin
+          later_parts.push_back(part);
+          part = "";
+        end else begin
+          part = {part, string'(later_list[i])};
+        end
+      end
+    end
+
     foreach (parts[i]) run_part(parts[i]);
+    foreach (later_parts[i]) begin
+      m.rng_state = m.mix64(m.name_hash(later_parts[i]) ^ 64'(m.seed));
+      run_part(later_parts[i]);
+    end
     finish_run();
   end
 
   task automatic run_part(input string name);
-    if (name == "core_reset" && parts.size() > 1) m.fail("bench: the core_reset run starts without a reset and runs alone");
+    if (name == "core_reset" && parts.size() + later_parts.size() > 1)
+      m.fail("bench: the core_reset run starts without a reset and runs alone");
     case (name)
       "workload": run_workload();
       "random": run_random();
@@ -4226,6 +4609,13 @@
       "stream_burst": run_stream_burst();
       "model_cases": run_model_cases();
       "one_port": run_one_port();
+      "traffic_resets": run_traffic_resets();
+      "wt_saturation": run_wt_saturation();
+      "pool_readers": run_pool_readers();
+      "upper_entries": run_upper_entries();
+      "mismatch_counts": run_mismatch_counts();
+      "set_invalidation": run_set_invalidation();
+      "resends_beside_reset": run_resends_beside_reset();
       default: m.fail($sformatf("unknown test %s", name));
     endcase
   endtask
