--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -85,7 +85,34 @@
   logic [15:0] stale_drops [4];
   logic [31:0] photons_loaded [4];
 
-  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_pulse);
+  // Counter clears
+  logic       code_restarts_clear;
+  logic       windows_dropped_clear;
+  logic       closes_ignored_clear;
+  logic [3:0] near_drops_clear;
+  logic [3:0] queue_drops_clear;
+  logic [3:0] stale_drops_clear;
+  logic [3:0] photons_loaded_clear;
+
+  assign code_restarts_clear = plain_write && (acc_addr == 16'h0007);
+  assign windows_dropped_clear = plain_write && (acc_addr == 16'h0008);
+  assign closes_ignored_clear = plain_write && (acc_addr == 16'h0009);
+
+  always_comb begin
+    for (int channel = 0; channel < 4; channel++) begin
+      near_drops_clear[channel] = plain_write && (acc_addr == 16'h0014 + 16'(channel));
+      queue_drops_clear[channel] = plain_write && (acc_addr == 16'h0018 + 16'(channel));
+      stale_drops_clear[channel] = plain_write && (acc_addr == 16'h001C + 16'(channel));
+      photons_loaded_clear[channel] = plain_write && (acc_addr == 16'h0020 + 16'(channel));
+    end
+  end
+
+  // A write to a counter clears it. An event in the cycle of the clear counts after it, so no
+  // event is lost or counted twice.
+  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_pulse, input logic clear);
+    if (clear) begin
+      return {15'd0, event_pulse};
+    end
     if (event_pulse && (value != 16'hFFFF)) begin
       return value + 16'd1;
     end
@@ -104,14 +131,16 @@
         photons_loaded[channel] <= '0;
       end
     end else begin
-      code_restarts <= count_up(code_restarts, code_restart);
-      windows_dropped <= count_up(windows_dropped, window_dropped);
-      closes_ignored <= count_up(closes_ignored, close_ignored);
+      code_restarts <= count_up(code_restarts, code_restart, code_restarts_clear);
+      windows_dropped <= count_up(windows_dropped, window_dropped, windows_dropped_clear);
+      closes_ignored <= count_up(closes_ignored, close_ignored, closes_ignored_clear);
       for (int channel = 0; channel < 4; channel++) begin
-        near_drops[channel] <= count_up(near_drops[channel], near_drop[channel]);
-        queue_drops[channel] <= count_up(queue_drops[channel], queue_drop[channel]);
-        stale_drops[channel] <= count_up(stale_drops[channel], stale_drop[channel]);
-        if (photon_loaded[channel]) begin
+        near_drops[channel] <= count_up(near_drops[channel], near_drop[channel], near_drops_clear[channel]);
+        queue_drops[channel] <= count_up(queue_drops[channel], queue_drop[channel], queue_drops_clear[channel]);
+        stale_drops[channel] <= count_up(stale_drops[channel], stale_drop[channel], stale_drops_clear[channel]);
+        if (photons_loaded_clear[channel]) begin
+          photons_loaded[channel] <= {31'd0, photon_loaded[channel]};
+        end else if (photon_loaded[channel]) begin
           photons_loaded[channel] <= photons_loaded[channel] + 32'd1;
         end
       end
