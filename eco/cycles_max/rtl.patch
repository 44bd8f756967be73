--- a/rtl/cdc_handshake.sv
+++ b/rtl/cdc_handshake.sv
@@ -11,7 +11,8 @@
   input  logic             dst_clk,
   input  logic             dst_rst_n,
   output logic             dst_valid,
-  output logic [WIDTH-1:0] dst_data
+  output logic [WIDTH-1:0] dst_data,
+  output logic             dst_acknowledge
 );
 
   logic             request;
@@ -64,6 +65,9 @@
     .q     (request_sync)
   );
 
+  // The destination acknowledges from the delivery until the request falls
+  assign dst_acknowledge = acknowledge;
+
   // Deliver once on each rising request
   always_ff @(posedge dst_clk or negedge dst_rst_n) begin
     if (!dst_rst_n) begin
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -58,6 +58,10 @@
   logic                                 cycles_changed;
   logic                                 cycles_ready;
   logic                                 cycles_take;
+  logic                                 cycles_kept;
+  logic                                 cycles_acknowledge;
+  logic                                 cycles_delivered;
+  logic                                 delivered_sync;
   logic [15:0]                          tile_cycles_max;
 
   logic                                 core_ready;
@@ -123,8 +127,9 @@
       .src_ready (pending_ready),
       .dst_clk   (apb_pclk),
       .dst_rst_n (apb_rst_n),
-      .dst_valid (event_counted[e]),
-      .dst_data  ()
+      .dst_valid       (event_counted[e]),
+      .dst_data        (),
+      .dst_acknowledge ()
     );
 
     // Gate the counter's clock to its events
@@ -157,14 +162,20 @@
 
   assign cycles_take = cycles_changed && cycles_ready;
 
-  // Mark a new maximum until it has been handed across
+  // Mark a new maximum until it has been handed across, and the kept maximum while the APB side has not had it
+  // since its own reset
+  // cycles_kept is 1 once the maximum has changed since core reset, so from then on the maximum is not 0. An APB
+  // reset alone clears the APB side's copy, and the core then hands its maximum across again.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_cycles_max <= '0;
       cycles_changed <= 1'b0;
+      cycles_kept <= 1'b0;
     end else begin
       core_cycles_max <= cycles_candidate;
-      cycles_changed <= (cycles_candidate != core_cycles_max) || (cycles_changed && !cycles_take);
+      cycles_changed <= (cycles_candidate != core_cycles_max) || (cycles_changed && !cycles_take) ||
+                        (cycles_kept && !delivered_sync);
+      cycles_kept <= cycles_kept || cycles_changed;
     end
   end
 
@@ -179,8 +190,25 @@
     .src_ready (cycles_ready),
     .dst_clk   (apb_pclk),
     .dst_rst_n (apb_rst_n),
-    .dst_valid (),
-    .dst_data  (tile_cycles_max)
+    .dst_valid       (),
+    .dst_data        (tile_cycles_max),
+    .dst_acknowledge (cycles_acknowledge)
+  );
+
+  // Mark that the APB side has had a maximum since its reset
+  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n) begin
+      cycles_delivered <= 1'b0;
+    end else if (cycles_acknowledge) begin
+      cycles_delivered <= 1'b1;
+    end
+  end
+
+  sync_bit u_delivered_sync (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (cycles_delivered),
+    .q     (delivered_sync)
   );
 
   // Core-side status levels
