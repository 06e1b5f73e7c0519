diff -ru a/rtl/chiffchaff.sv b/rtl/chiffchaff.sv
--- a/rtl/chiffchaff.sv
+++ b/rtl/chiffchaff.sv
@@ -624,6 +624,8 @@
     .stat_tag       (stat_tag),
     .stat_data      (stat_data),
     .stat_taken     (stat_taken),
+    .fill_valid     (fill_valid),
+    .wt_valid       (wt_valid),
     .drop_pulse     (drop_pulse),
     .mismatch       (mismatch),
     .flushed        (queue_flushed),
diff -ru a/rtl/csc_config.sv b/rtl/csc_config.sv
--- a/rtl/csc_config.sv
+++ b/rtl/csc_config.sv
@@ -29,6 +29,10 @@
   output logic [543:0]    stat_data,
   input  logic            stat_taken,
 
+  // traffic
+  input  logic            fill_valid,
+  input  logic            wt_valid,
+
   // events
   input  logic            drop_pulse,
   input  logic [1:0]      mismatch,
@@ -92,6 +96,20 @@
     end
   end
 
+  // traffic counters, saturating
+  logic [15:0] fill_requests;
+  logic [15:0] write_throughs;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fill_requests  <= '0;
+      write_throughs <= '0;
+    end else begin
+      fill_requests  <= saturated(fill_requests, 6'(fill_valid));
+      write_throughs <= saturated(write_throughs, 6'(wt_valid));
+    end
+  end
+
   // status reply
   assign stat_port = control_port;
   assign stat_tag  = {1'b1, control_tag};
@@ -105,6 +123,8 @@
     stat_data[111:96]  = flushes[0];
     stat_data[127:112] = flushes[1];
     stat_data[143:128] = stale_fills;
+    stat_data[159:144] = fill_requests;
+    stat_data[175:160] = write_throughs;
   end
 
 endmodule
