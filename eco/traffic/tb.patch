--- a/tb/chiffchaff_tb.sv
+++ b/tb/chiffchaff_tb.sv
@@ -332,6 +332,14 @@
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
@@ -1278,6 +1286,8 @@
       data[111:96] = 16'(count_flushed[0] + extra[0]);
       data[127:112] = 16'(count_flushed[1] + extra[1]);
       data[143:128] = count_stale > 16'hffff ? 16'hffff : 16'(count_stale);
+      data[159:144] = count_fills_loaded > 16'hffff ? 16'hffff : 16'(count_fills_loaded);
+      data[175:160] = count_write_throughs_loaded > 16'hffff ? 16'hffff : 16'(count_write_throughs_loaded);
       return data;
     endfunction
 
@@ -1286,6 +1296,7 @@
       logic [543:0] expected;
 
       replies_seen++;
+      reply_data = dec_data;
       if (status_q.size() == 0) begin
         fail($sformatf("status reply with tag %h that no status read asked for", dec_tag));
         return;
@@ -1296,8 +1307,11 @@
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
@@ -1308,6 +1322,14 @@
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
@@ -1633,6 +1655,7 @@
           check_lateness();
           check_fill();
           check_write_through();
+          count_traffic();
           check_ready_reasons();
           note_ready_after_up();
           if (fill_credit === 1'b1) fill_out--;
@@ -1860,6 +1883,10 @@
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
@@ -2165,6 +2192,11 @@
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
@@ -4136,6 +4168,134 @@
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
   initial begin
     m = new;
     if (!$value$plusargs("period_ns=%f", m.period_ns)) m.period_ns = 1.0;
@@ -4226,6 +4386,8 @@
       "stream_burst": run_stream_burst();
       "model_cases": run_model_cases();
       "one_port": run_one_port();
+      "traffic_resets": run_traffic_resets();
+      "wt_saturation": run_wt_saturation();
       default: m.fail($sformatf("unknown test %s", name));
     endcase
   endtask
