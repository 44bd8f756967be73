--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -25,7 +25,7 @@
   output logic                                   core_enable
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4853_4301;
+  localparam logic [31:0] IDENTIFIER = 32'h4853_4302;
 
   // Word addresses of the register map
   localparam logic [9:0] ADDRESS_ID = 10'h000;
@@ -69,7 +69,7 @@
   logic                                 access;
   logic                                 write;
   logic [9:0]                           address;
-  logic [1:0]                           write_data;
+  logic [2:0]                           write_data;
   logic                                 answered;
   logic                                 respond;
   logic                                 mapped;
@@ -77,10 +77,10 @@
   logic [31:0]                          read_value;
 
   logic                                 ctrl_enable;
-  logic [1:0]                           irq_status;
-  logic [1:0]                           irq_enable;
-  logic [1:0]                           irq_clear;
-  logic [1:0]                           irq_set;
+  logic [2:0]                           irq_status;
+  logic [2:0]                           irq_enable;
+  logic [2:0]                           irq_clear;
+  logic [2:0]                           irq_set;
 
   assign core_events[EVENT_ACCEPTED] = ev_accepted;
   assign core_events[EVENT_TILE_DONE] = ev_tile_done;
@@ -226,7 +226,7 @@
       access <= apb_penable;
       write <= apb_pwrite;
       address <= apb_paddr[11:2];
-      write_data <= apb_pwdata[1:0];
+      write_data <= apb_pwdata[2:0];
     end
   end
 
@@ -252,8 +252,8 @@
       ADDRESS_ID: read_value = IDENTIFIER;
       ADDRESS_CTRL: read_value = {31'd0, ctrl_enable};
       ADDRESS_STATUS: read_value = {30'd0, busy_sync, ready_sync};
-      ADDRESS_IRQ_STATUS: read_value = {30'd0, irq_status};
-      ADDRESS_IRQ_ENABLE: read_value = {30'd0, irq_enable};
+      ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
+      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
       ADDRESS_TILES_IN: read_value = counters[EVENT_ACCEPTED];
       ADDRESS_TILES_OUT: read_value = counters[EVENT_TILE_DONE];
       ADDRESS_FRAMING_ERRORS: read_value = counters[EVENT_ERROR];
@@ -292,8 +292,8 @@
   end
 
   // Clear on write, but a new event wins
-  assign irq_clear = (write_strobe && (address == ADDRESS_IRQ_STATUS)) ? write_data : 2'b00;
-  assign irq_set = {event_counted[EVENT_ERROR], event_counted[EVENT_TILE_DONE]};
+  assign irq_clear = (write_strobe && (address == ADDRESS_IRQ_STATUS)) ? write_data : 3'b000;
+  assign irq_set = {event_counted[EVENT_FLAGGED], event_counted[EVENT_ERROR], event_counted[EVENT_TILE_DONE]};
 
   always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
