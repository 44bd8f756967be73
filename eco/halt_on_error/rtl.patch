--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -25,7 +25,7 @@
   output logic                                   core_enable
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4853_4302;
+  localparam logic [31:0] IDENTIFIER = 32'h4853_4303;
 
   // Word addresses of the register map
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -77,6 +77,8 @@
   logic [31:0]                          read_value;
 
   logic                                 ctrl_enable;
+  logic                                 ctrl_halt;
+  logic                                 halt_now;
   logic [2:0]                           irq_status;
   logic [2:0]                           irq_enable;
   logic [2:0]                           irq_clear;
@@ -250,7 +252,7 @@
   always_comb begin
     case (address)
       ADDRESS_ID: read_value = IDENTIFIER;
-      ADDRESS_CTRL: read_value = {31'd0, ctrl_enable};
+      ADDRESS_CTRL: read_value = {30'd0, ctrl_halt, ctrl_enable};
       ADDRESS_STATUS: read_value = {30'd0, busy_sync, ready_sync};
       ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
       ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
@@ -276,16 +278,25 @@
     end
   end
 
+  // Halt on a counted framing error
+  // The halt reads HALT_ON_ERROR as it stands in the counting cycle, and wins over a write of ENABLE in that
+  // cycle, since the error came before software could know of it.
+  assign halt_now = ctrl_halt && event_counted[EVENT_ERROR];
+
   // Write the control registers
   always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_halt <= 1'b0;
       irq_enable <= '0;
-    end else if (write_strobe) begin
-      if (address == ADDRESS_CTRL) begin
-        ctrl_enable <= write_data[0];
+    end else begin
+      if (write_strobe && (address == ADDRESS_CTRL)) begin
+        ctrl_enable <= write_data[0] && !halt_now;
+        ctrl_halt <= write_data[1];
+      end else if (halt_now) begin
+        ctrl_enable <= 1'b0;
       end
-      if (address == ADDRESS_IRQ_ENABLE) begin
+      if (write_strobe && (address == ADDRESS_IRQ_ENABLE)) begin
         irq_enable <= write_data;
       end
     end
