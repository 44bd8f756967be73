--- a/tb/hsc_tb.sv
+++ b/tb/hsc_tb.sv
@@ -2516,6 +2516,103 @@
     halt_resume(32'h3);
   endtask
 
+  // Settings of the TILE_CYCLES_MAX step of the apb_reset run
+  localparam logic [7:0] LONG_TILE        = 8'd240;
+  localparam int         LONG_STALL       = 10_000;
+  localparam logic [7:0] SHORT_TILE_FIRST = 8'd241;
+  localparam int         SHORT_TILES      = 3;
+
+  // Send a copy of the case's first tile under a new index and wait until its last packet is out
+  // The halt sequence of the run has checked that the case opens with that tile, whole and unflagged.
+  task automatic send_case_copy(input logic [7:0] tile, input int stall_cycles, output longint span);
+    logic [1:0] sequence_number;
+    sequence_number = 2'(tiles_clean_segment);
+
+    // List it as an expected band tile, counted by TILES_IN and TILES_OUT
+    if (expect_tiles >= MAX_TILES) begin
+      finish_fail("no room to list the tiles of the TILE_CYCLES_MAX step");
+    end
+    if (find_expected(tile, 8'd0, sequence_number) >= 0) begin
+      finish_fail($sformatf("tile %0d of the TILE_CYCLES_MAX step shares a key with a listed band tile", tile));
+    end
+    plan_tile(tile, segment, expect_header[0][7:4], sequence_number, expect_bytes[0], expect_offset[0]);
+    counter_words[0] = counter_words[0] + 1;
+    counter_words[1] = counter_words[1] + 1;
+
+    code_tile(tile, input_words[0][15:0], 1'b1, stall_cycles, span);
+  endtask
+
+  // TILE_CYCLES_MAX over APB reset alone, with no core reset since the start
+  // The held tile must outlast every tile before it, so that its count is the core-side maximum. APB reset alone
+  // keeps that maximum, and each later tile is shorter, so the register must read the count again after each.
+  task automatic tile_cycles_apb_reset_scenario();
+    logic [31:0] done;
+    logic [15:0] maximum;
+    logic [15:0] value;
+    longint      bound;
+    longint      span;
+
+    // Send bursts with the output always ready
+    source_mode = SOURCE_BURST;
+    sink_mode = SINK_READY;
+
+    // Hold the output on one tile until it outlasts every earlier tile
+    bound = tile_cycles_bound();
+    send_case_copy(LONG_TILE, LONG_STALL, span);
+    read_tile_cycles(maximum);
+    check_span(maximum, span, "the held tile");
+    if (longint'(maximum) <= bound) begin
+      finish_fail($sformatf("the held tile took %0d cycles, no more than the %0d of the tiles before it", maximum,
+                            bound));
+    end
+    $display("cycle %0d: TILE_CYCLES_MAX reads %0d after the held tile, port bound before it %0d", core_cycle,
+             maximum, bound);
+
+    // Pulse APB reset alone for 3 cycles between clock edges
+    @(posedge apb_pclk);
+    #7.0;
+    headers_disabled = 1'b1;
+    apb_presetn = 1'b0;
+    $display("cycle %0d: APB reset asserted with TILE_CYCLES_MAX at %0d", core_cycle, maximum);
+    apb_cycles(3);
+    #10.0;
+    apb_presetn = 1'b1;
+    port_base_in = tiles_clean;
+    port_base_out = tiles_done;
+    apb_reset_done = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      counter_base[i] = 32'h0;
+    end
+    counter_words[2] = 32'h0;
+    counter_words[3] = 32'h0;
+
+    // Set ENABLE and every interrupt enable 4 cycles after the release
+    apb_cycles(4);
+    enable_input();
+    apb_write(REG_IRQ_ENABLE, 32'h7);
+
+    // Send shorter tiles and read the register and TILES_OUT after each
+    for (int k = 0; k < SHORT_TILES; k++) begin
+      send_case_copy(SHORT_TILE_FIRST + 8'(k), 0, span);
+      if (span >= longint'(maximum)) begin
+        finish_fail($sformatf("tile %0d spans %0d cycles, not less than the %0d of the held tile",
+                              SHORT_TILE_FIRST + 8'(k), span, maximum));
+      end
+      read_tile_cycles(value);
+      apb_read(REG_TILES_OUT, done);
+      if (value !== maximum) begin
+        mismatch($sformatf("TILE_CYCLES_MAX reads %0d after tile %0d, %0d before APB reset alone", value,
+                           SHORT_TILE_FIRST + 8'(k), maximum));
+      end
+      if (done !== 32'(k + 1)) begin
+        mismatch($sformatf("TILES_OUT reads %0d after tile %0d, expected %0d", done, SHORT_TILE_FIRST + 8'(k),
+                           k + 1));
+      end
+      $display("cycle %0d: after tile %0d TILE_CYCLES_MAX reads %0d and TILES_OUT %0d", core_cycle,
+               SHORT_TILE_FIRST + 8'(k), value, done);
+    end
+  endtask
+
   // Drive the stream source beside the main sequence
   initial begin
     @(source_start);
@@ -2572,6 +2669,9 @@
       halt_core_reset_scenario();
     end
     wait_traffic_done();
+    if (test_name == "apb_reset") begin
+      tile_cycles_apb_reset_scenario();
+    end
     final_checks();
     if (mismatches > 0) begin
       finish_fail("mismatches found");
