diff -ruN a/tb/hsc_tb.sv b/tb/hsc_tb.sv
--- a/tb/hsc_tb.sv
+++ b/tb/hsc_tb.sv
@@ -169,6 +169,21 @@
   int          port_base_out = 0;
   logic        apb_hold_allowed = 1'b0;
 
+  // APB edges counted from the start, and the last edges where apb_pready and apb_irq changed
+  longint      apb_edge = 0;
+  longint      pready_rise_edge = -1;
+  longint      irq_rise_edge = -1;
+  longint      irq_fall_edge = -1;
+  logic        pready_last = 1'b0;
+  logic        irq_last = 1'b0;
+  longint      header_apb_edge = 0;
+
+  // flagged tiles of the flag_irq run
+  logic        flag_tile_request = 1'b0;
+  logic [7:0]  flag_band = '0;
+  int          flag_expect_offset = 0;
+  int          flag_coincidences = 0;
+
   // Report one mismatch
   function automatic void mismatch(input string text);
     mismatches = mismatches + 1;
@@ -427,6 +442,7 @@
       frame_tile = data[31:24];
       frame_band = data[23:16];
       headers_seen = headers_seen + 1;
+      header_apb_edge = apb_edge;
       if (headers_seen == 2) begin
         window_start_cycle = core_cycle;
         window_samples = 0;
@@ -813,6 +829,26 @@
     end
   end
 
+  // Count APB edges
+  always @(posedge apb_pclk) begin
+    apb_edge = apb_edge + 1;
+  end
+
+  // Note the edge of each change of apb_pready and apb_irq, sampled half a cycle after it
+  always @(negedge apb_pclk) begin
+    if (apb_pready === 1'b1 && pready_last !== 1'b1) begin
+      pready_rise_edge = apb_edge;
+    end
+    if (apb_irq === 1'b1 && irq_last !== 1'b1) begin
+      irq_rise_edge = apb_edge;
+    end
+    if (apb_irq !== 1'b1 && irq_last === 1'b1) begin
+      irq_fall_edge = apb_edge;
+    end
+    pready_last = apb_pready;
+    irq_last = apb_irq;
+  end
+
   // List what the run still waits for
   function automatic void watchdog_report();
     $display("watchdog: segment %0d, %0d headers and %0d clean tiles in, %0d band tiles out, source %s",
@@ -1065,8 +1101,8 @@
     apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
     apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL");
     apb_check(REG_STATUS, 32'h3, 32'h1, "STATUS");
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS");
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE");
+    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
     apb_check(REG_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN");
     apb_check(REG_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT");
     apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS");
@@ -1090,7 +1126,7 @@
   task automatic check_register_access();
     // Check that address bits [1:0] are ignored
     apb_check(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at 0x003");
-    apb_check(12'h011, 32'h3, 32'h0, "IRQ_ENABLE at 0x011");
+    apb_check(12'h011, IRQ_BITS, 32'h0, "IRQ_ENABLE at 0x011");
 
     // Write read-only registers
     apb_write(REG_ID, 32'h0);
@@ -1115,20 +1151,23 @@
     apb_unmapped(12'h810);
     apb_unmapped(12'hFFC);
     apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after unmapped writes");
+    apb_check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after unmapped writes");
 
-    // Write and read back IRQ_ENABLE
-    apb_write(REG_IRQ_ENABLE, 32'h3);
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h3, "IRQ_ENABLE");
+    // Write and read back IRQ_ENABLE, whose bits above the three enables read 0
+    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_BITS, "IRQ_ENABLE after writing ones");
+    check_irq_pin(1'b0, "with IRQ_STATUS clear and every enable set");
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE");
     apb_write(REG_IRQ_ENABLE, 32'h2);
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h2, "IRQ_ENABLE");
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE");
     check_irq_pin(1'b0, "with IRQ_STATUS clear");
     apb_write(REG_IRQ_ENABLE, 32'h0);
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE");
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
 
     // Write IRQ_STATUS while it is clear
-    apb_write(REG_IRQ_STATUS, 32'h3);
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after writing ones");
+    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing ones");
     $display("cycle %0d: register access checked", core_cycle);
   endtask
 
@@ -1246,19 +1285,19 @@
     check_tile_cycles(data[15:0], "at rest");
 
     // Check W1C and the interrupt enables at rest
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after band tiles");
+    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after band tiles");
     check_irq_pin(1'b0, "with IRQ_ENABLE clear");
     apb_write(REG_IRQ_STATUS, 32'h0);
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after writing zero");
+    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after writing zero");
     apb_write(REG_IRQ_ENABLE, 32'h2);
     check_irq_pin(1'b0, "with only FRAMING_ERROR enabled");
     apb_write(REG_IRQ_ENABLE, 32'h1);
     check_irq_pin(1'b1, "with TILE_DONE set and enabled");
     apb_write(REG_IRQ_STATUS, 32'h2);
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h1, "IRQ_STATUS after clearing FRAMING_ERROR");
+    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after clearing FRAMING_ERROR");
     check_irq_pin(1'b1, "after clearing FRAMING_ERROR only");
     apb_write(REG_IRQ_STATUS, 32'h1);
-    apb_check(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after clearing TILE_DONE");
+    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after clearing TILE_DONE");
     check_irq_pin(1'b0, "after clearing TILE_DONE");
     $display("cycle %0d: W1C and interrupt enables checked", core_cycle);
 
@@ -1330,9 +1369,9 @@
     if (error !== 1'b0 || data[0] !== 1'b0) begin
       mismatch($sformatf("first read after APB reset: CTRL 0x%08h PSLVERR %0d", data, error));
     end
-    apb_check(REG_IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after APB reset");
+    apb_check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after APB reset");
     if (tiles_clean == port_base_in && tiles_done == port_base_out) begin
-      apb_check(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after APB reset");
+      apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after APB reset");
     end
     if (apb_irq !== 1'b0) begin
       mismatch("apb_irq high after APB reset");
@@ -1607,6 +1646,367 @@
     source_done = 1'b1;
   endtask
 
+  // Settings of the flag_irq run
+  localparam logic [7:0]  FLAG_TILE          = 8'd250;
+  localparam logic [15:0] FLAG_WEIGHT        = 16'h3C5A;
+  localparam int          SWEEP_OFFSET_FIRST = -2;
+  localparam int          SWEEP_OFFSET_LAST  = 2;
+  localparam int          SWEEP_TRIALS_MAX   = 12;
+  localparam int          EVENT_WAIT_CYCLES  = 60;
+
+  // Send the flagged tiles of the flag_irq run as bursts of zero samples
+  initial begin
+    int unsigned random_state;
+    random_state = 1;
+    forever begin
+      wait (flag_tile_request === 1'b1);
+      @(posedge core_clk);
+      #(DRIVE_DELAY);
+      send_beat(1'b0, 1'b1, {FLAG_TILE, flag_band, FLAG_WEIGHT}, random_state);
+      for (int j = 1; j <= TILE_BEATS; j++) begin
+        send_beat(j == TILE_BEATS, 1'b0, 32'h0, random_state);
+      end
+      flag_tile_request = 1'b0;
+    end
+  end
+
+  // List one flagged all-zero band tile in the current segment
+  // It is coded without prediction and has no plane, so its code bytes are the weight, 0xFF and 0x7F.
+  task automatic plan_flagged_tile(input logic [7:0] band);
+    logic [31:0] header;
+    header = {FLAG_TILE, band, 8'(segment), 4'd0, 2'b10, 2'(tiles_clean_segment)};
+    if (expect_tiles >= MAX_TILES) begin
+      finish_fail("no room to list the flagged tiles of the flag_irq run");
+    end
+    for (int i = 0; i < expect_tiles; i++) begin
+      if (expect_header[i][31:8] == header[31:8] && expect_header[i][1:0] == header[1:0]) begin
+        finish_fail($sformatf("flagged tile band %0d shares a key with band tile %0d of the case", band, i));
+      end
+    end
+    expect_header[expect_tiles] = header;
+    expect_bytes[expect_tiles] = 4;
+    expect_offset[expect_tiles] = flag_expect_offset;
+    expect_received[expect_tiles] = 0;
+    segment_tiles[segment] = segment_tiles[segment] + 1;
+    expect_tiles = expect_tiles + 1;
+    counter_words[0] = counter_words[0] + 1;
+    counter_words[1] = counter_words[1] + 1;
+    counter_words[3] = counter_words[3] + 1;
+  endtask
+
+  // Clear FLAGGED with nothing in flight and see it and the pin go low
+  task automatic clear_flagged(input string when);
+    apb_write(REG_IRQ_STATUS, 32'h4);
+    apb_check(REG_IRQ_STATUS, 32'h4, 32'h0, {"IRQ_STATUS after clearing FLAGGED ", when});
+    check_irq_pin(1'b0, {"after clearing FLAGGED ", when});
+  endtask
+
+  // Send one flagged tile with FLAGGED clear and enabled, and check the edge where FLAGGED sets
+  // With write_clear set, a write of 1 to FLAGGED is timed to take effect at the predicted event edge plus offset.
+  // The write takes effect at the edge where apb_pready rises, and the event's edge is the one before apb_irq rises.
+  // The latency from the header's edge to the event's is measured on each tile and predicts the next.
+  task automatic flagged_trial(input logic [7:0] band, input logic write_clear, input int offset,
+                               inout longint latency, inout logic [31:0] flagged_count);
+    longint      header_edge;
+    longint      target_edge;
+    longint      write_edge;
+    longint      event_edge;
+    int          headers;
+    int          clean_before;
+    logic [31:0] status;
+    logic [31:0] count;
+    string       order;
+    string       detail;
+
+    // Send the tile and take its header's edge
+    plan_flagged_tile(band);
+    clean_before = tiles_clean;
+    headers = headers_seen;
+    flag_band = band;
+    flag_tile_request = 1'b1;
+    while (headers_seen == headers) begin
+      @(posedge core_clk);
+    end
+    header_edge = header_apb_edge;
+
+    // Start the setup phase two edges before the target, so the write takes effect at the target
+    write_edge = -1;
+    if (write_clear) begin
+      target_edge = header_edge + latency + longint'(offset);
+      if (apb_edge > target_edge - 3) begin
+        mismatch($sformatf("flagged tile band %0d: APB edge %0d is past the write's start for edge %0d", band,
+                           apb_edge, target_edge));
+      end else begin
+        while (apb_edge < target_edge - 3) begin
+          @(negedge apb_pclk);
+        end
+        @(posedge apb_pclk);
+        apb_write(REG_IRQ_STATUS, 32'h4);
+        write_edge = pready_rise_edge;
+        if (write_edge != target_edge) begin
+          mismatch($sformatf("write to IRQ_STATUS took effect at APB edge %0d, planned for %0d", write_edge,
+                             target_edge));
+        end
+      end
+    end
+
+    // Wait for the last beat and the event
+    while (tiles_clean == clean_before) begin
+      @(posedge core_clk);
+    end
+    apb_cycles(EVENT_WAIT_CYCLES);
+    apb_read(REG_FLAGGED_TILES, count);
+    apb_read(REG_IRQ_STATUS, status);
+    if (count !== flagged_count + 1) begin
+      mismatch($sformatf("FLAGGED_TILES reads %0d after a flagged tile, %0d before it", count, flagged_count));
+    end
+    flagged_count = count;
+    if (irq_rise_edge <= header_edge) begin
+      detail = $sformatf("IRQ_STATUS reads 0x%08h, write at APB edge %0d", status, write_edge);
+      mismatch($sformatf("flagged tile band %0d counted, but apb_irq never rose with FLAGGED enabled: %s", band,
+                         detail));
+      return;
+    end
+    event_edge = irq_rise_edge - 1;
+    latency = event_edge - header_edge;
+
+    // Check FLAGGED and the pin against the order of write and event
+    if (write_edge < 0) begin
+      order = "no write";
+    end else if (write_edge == event_edge) begin
+      order = "write at the same edge";
+      flag_coincidences = flag_coincidences + 1;
+    end else begin
+      order = $sformatf("write at the event's edge %s%0d", write_edge > event_edge ? "+" : "-",
+                        write_edge > event_edge ? write_edge - event_edge : event_edge - write_edge);
+    end
+    if (write_edge > event_edge) begin
+      if (status[IRQ_FLAGGED] !== 1'b0) begin
+        mismatch($sformatf("FLAGGED still set after a write of 1 %0d cycles after its event", write_edge - event_edge));
+      end
+      if (irq_fall_edge != write_edge + 1 || apb_irq !== 1'b0) begin
+        mismatch($sformatf("apb_irq fell at APB edge %0d, expected %0d one cycle after the write", irq_fall_edge,
+                           write_edge + 1));
+      end
+    end else begin
+      if (status[IRQ_FLAGGED] !== 1'b1) begin
+        mismatch($sformatf("FLAGGED clear after a flagged tile, %s", order));
+      end
+      if (irq_fall_edge > irq_rise_edge || apb_irq !== 1'b1) begin
+        mismatch($sformatf("apb_irq fell at APB edge %0d with FLAGGED set and enabled, %s", irq_fall_edge, order));
+      end
+    end
+    $display("cycle %0d: flagged tile band %0d: event at APB edge %0d, %0d after its header, %s; %s %0d, %s %0d",
+             core_cycle, band, event_edge, latency, order, "FLAGGED", status[IRQ_FLAGGED], "FLAGGED_TILES", count);
+  endtask
+
+  // FLAGGED in mid-traffic, its clear against new events, and each reset alone
+  task automatic flag_irq_scenario();
+    logic [31:0] status;
+    logic [31:0] count;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] flagged_count;
+    logic        error;
+    logic [7:0]  band;
+    longint      latency;
+    longint      fall_edge;
+    int          offset;
+    int          trials;
+    int          polls;
+
+    // Keep a word of expect_words for the code bytes of the run's own tiles
+    flag_expect_offset = EXPECT_DEPTH - 1;
+    if (expect_words[flag_expect_offset] != 32'hFFFF_FFFF) begin
+      finish_fail("expect.hex reaches the word that the flag_irq run keeps for its tiles");
+    end
+    expect_words[flag_expect_offset] = {8'h7F, 8'hFF, FLAG_WEIGHT};
+
+    // Poll until a flagged tile of the case sets FLAGGED; with no clear since reset it agrees with FLAGGED_TILES
+    polls = 0;
+    do begin
+      apb_read(REG_FLAGGED_TILES, count);
+      apb_read(REG_IRQ_STATUS, status);
+      if (count != 0 && status[IRQ_FLAGGED] !== 1'b1) begin
+        mismatch($sformatf("FLAGGED clear with FLAGGED_TILES at %0d and no clear since reset", count));
+      end
+      polls = polls + 1;
+      if (status[IRQ_FLAGGED] !== 1'b1 && source_done && segment_received[segment] == segment_tiles[segment]) begin
+        finish_fail("the case ended without setting FLAGGED");
+      end
+    end while (status[IRQ_FLAGGED] !== 1'b1);
+    apb_read(REG_FLAGGED_TILES, count);
+    if (count == 0) begin
+      mismatch("FLAGGED set with FLAGGED_TILES at 0");
+    end
+    if (apb_irq !== 1'b1) begin
+      mismatch("apb_irq low with FLAGGED set and enabled");
+    end
+    $display("cycle %0d: FLAGGED set in mid-traffic after %0d polls, FLAGGED_TILES %0d, %0d tiles in", core_cycle,
+             polls, count, tiles_clean);
+
+    // Check that writes of 0 and of the other two bits leave FLAGGED set
+    apb_write(REG_IRQ_STATUS, 32'h0);
+    apb_check(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after writing 0");
+
+    // Check that the pin follows the enable
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    check_irq_pin(1'b0, "with FLAGGED set and IRQ_ENABLE clear");
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    check_irq_pin(1'b1, "with FLAGGED set and enabled");
+
+    // Clear FLAGGED; only a flagged tile counted after the first read may set it again
+    apb_read(REG_FLAGGED_TILES, count_before);
+    apb_write(REG_IRQ_STATUS, 32'h4);
+    apb_read(REG_IRQ_STATUS, status);
+    apb_read(REG_FLAGGED_TILES, count_after);
+    if (status[IRQ_FLAGGED] === 1'b1 && count_after == count_before) begin
+      mismatch($sformatf("FLAGGED still set after a write of 1, FLAGGED_TILES %0d before and after", count_after));
+    end
+    $display("cycle %0d: FLAGGED written 1 in mid-traffic, reads %0d, FLAGGED_TILES %0d then %0d", core_cycle,
+             status[IRQ_FLAGGED], count_before, count_after);
+
+    // Let the case drain, then check FLAGGED against the tiles counted around the clear
+    while (!(source_done && segment_received[segment] == segment_tiles[segment])) begin
+      @(posedge core_clk);
+    end
+    core_cycles(3000);
+    apb_read(REG_FLAGGED_TILES, flagged_count);
+    apb_read(REG_IRQ_STATUS, status);
+    if ((flagged_count > count_after && status[IRQ_FLAGGED] !== 1'b1)
+        || (status[IRQ_FLAGGED] === 1'b1 && flagged_count == count_before)) begin
+      mismatch($sformatf("FLAGGED reads %0d at rest with FLAGGED_TILES %0d, %0d to %0d at the clear",
+                         status[IRQ_FLAGGED], flagged_count, count_before, count_after));
+    end
+    $display("cycle %0d: case done, FLAGGED %0d, FLAGGED_TILES %0d", core_cycle, status[IRQ_FLAGGED], flagged_count);
+    framing_interrupt_check();
+    clear_flagged("at rest");
+    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, flagged_count, "FLAGGED_TILES after clearing FLAGGED");
+
+    // Measure the event's latency on one flagged tile, then sweep the write across the event
+    source_mode = SOURCE_BURST;
+    band = 8'd2;
+    latency = 0;
+    flagged_trial(band, 1'b0, 0, latency, flagged_count);
+    clear_flagged("after a flagged tile");
+    offset = SWEEP_OFFSET_FIRST;
+    trials = 1;
+    while ((offset <= SWEEP_OFFSET_LAST || flag_coincidences == 0) && trials < SWEEP_TRIALS_MAX) begin
+      band = band + 8'd2;
+      flagged_trial(band, 1'b1, offset <= SWEEP_OFFSET_LAST ? offset : 0, latency, flagged_count);
+      apb_read(REG_IRQ_STATUS, status);
+      if (status[IRQ_FLAGGED] === 1'b1) begin
+        clear_flagged("after a flagged tile");
+      end
+      offset = offset + 1;
+      trials = trials + 1;
+    end
+    if (flag_coincidences == 0) begin
+      mismatch($sformatf("no write of 1 to FLAGGED took effect in the cycle of a flagged event in %0d tiles", trials));
+    end
+    $display("FIGURE flag_event_apb_cycles %0d", latency);
+    $display("FIGURE flag_same_cycle_writes %0d", flag_coincidences);
+
+    // Leave FLAGGED set, let the tiles drain and clear the other bits
+    band = band + 8'd2;
+    flagged_trial(band, 1'b0, 0, latency, flagged_count);
+    while (segment_received[segment] < segment_tiles[segment]) begin
+      @(posedge core_clk);
+    end
+    core_cycles(int'(COUNTER_LAG));
+    apb_write(REG_IRQ_STATUS, 32'h3);
+    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after clearing TILE_DONE and FRAMING_ERROR at rest");
+    apb_write(REG_IRQ_STATUS, 32'h0);
+    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after writing 0 at rest");
+
+    // Check the pin against each enable with FLAGGED alone set
+    apb_write(REG_IRQ_ENABLE, 32'h3);
+    check_irq_pin(1'b0, "with FLAGGED alone set and not enabled");
+    apb_write(REG_IRQ_ENABLE, 32'h7);
+    check_irq_pin(1'b1, "with FLAGGED set and every bit enabled");
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE");
+    check_irq_pin(1'b1, "with FLAGGED set and enabled");
+    $display("cycle %0d: FLAGGED enables checked at rest", core_cycle);
+
+    // Pulse core reset alone; the first access starts in the APB cycle in which it ends
+    fall_edge = irq_fall_edge;
+    core_reset_point(1);
+    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS in the first APB cycle after core reset");
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE after core reset");
+    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, flagged_count, "FLAGGED_TILES after core reset");
+    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after core reset");
+    if (irq_fall_edge != fall_edge || apb_irq !== 1'b1) begin
+      mismatch("apb_irq fell during core reset alone with FLAGGED set and enabled");
+    end
+    polls = 0;
+    do begin
+      apb_read(REG_STATUS, status);
+      polls = polls + 1;
+    end while (status[STATUS_CORE_READY] !== 1'b1 && polls < 40);
+    if (status[STATUS_CORE_READY] !== 1'b1) begin
+      finish_fail("STATUS.CORE_READY never reads 1 after core reset");
+    end
+    read_counters(counter_base);
+    for (int i = 0; i < 4; i++) begin
+      counter_words[i] = 32'h0;
+    end
+    $display("cycle %0d: FLAGGED and its enable kept through core reset", core_cycle);
+
+    // Send the band after the last one; core reset cleared the record, so the tile is flagged
+    clear_flagged("after core reset");
+    band = band + 8'd1;
+    flagged_trial(band, 1'b0, 0, latency, flagged_count);
+    band = band + 8'd2;
+    while (segment_received[segment] < segment_tiles[segment]) begin
+      @(posedge core_clk);
+    end
+    core_cycles(int'(COUNTER_LAG));
+
+    // Pulse APB reset alone between clock edges with FLAGGED set and enabled
+    if (apb_irq !== 1'b1) begin
+      mismatch("apb_irq low before the APB reset with FLAGGED set and enabled");
+    end
+    @(posedge apb_pclk);
+    #7.0;
+    headers_disabled = 1'b1;
+    apb_presetn = 1'b0;
+    $display("cycle %0d: APB reset asserted with FLAGGED set and enabled", core_cycle);
+    apb_cycles(8);
+    #10.0;
+    apb_presetn = 1'b1;
+
+    // Access in the first cycle after the release; it may be held
+    apb_hold_allowed = 1'b1;
+    apb_access(1'b0, REG_IRQ_STATUS, 32'h0, status, error);
+    apb_hold_allowed = 1'b0;
+    if (error !== 1'b0 || status !== 32'h0) begin
+      mismatch($sformatf("first read after APB reset: IRQ_STATUS 0x%08h PSLVERR %0d", status, error));
+    end
+    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
+    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, 32'h0, "FLAGGED_TILES after APB reset");
+    apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL after APB reset");
+    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");
+    if (apb_irq !== 1'b0) begin
+      mismatch("apb_irq high after APB reset");
+    end
+    port_base_in = tiles_clean;
+    port_base_out = tiles_done;
+    apb_reset_done = 1'b1;
+    for (int i = 0; i < 4; i++) begin
+      counter_base[i] = 32'h0;
+    end
+    counter_words[2] = 32'h0;
+    counter_words[3] = 32'h0;
+    flagged_count = 32'h0;
+    $display("cycle %0d: FLAGGED and its enable cleared by APB reset", core_cycle);
+
+    // Check that FLAGGED works again after the APB reset
+    enable_input();
+    apb_write(REG_IRQ_ENABLE, 32'h4);
+    flagged_trial(band, 1'b0, 0, latency, flagged_count);
+  endtask
+
   // Wait until the last segment's band tiles are all out, then let the block settle
   task automatic wait_traffic_done();
     while (!(source_done && segment_received[segment] == segment_tiles[segment])) begin
@@ -1654,11 +2054,12 @@
     // Check the interrupt status against the counters
     apb_read(REG_IRQ_STATUS, status);
     apb_read(REG_IRQ_ENABLE, enable);
-    if (status[IRQ_TILE_DONE] !== (values[1] != 0) || status[IRQ_FRAMING_ERROR] !== (values[2] != 0)) begin
-      mismatch($sformatf("IRQ_STATUS reads 0x%08h with TILES_OUT %0d and FRAMING_ERRORS %0d", status, values[1],
-                         values[2]));
+    if (status[IRQ_TILE_DONE] !== (values[1] != 0) || status[IRQ_FRAMING_ERROR] !== (values[2] != 0)
+        || status[IRQ_FLAGGED] !== (values[3] != 0)) begin
+      mismatch($sformatf("IRQ_STATUS reads 0x%08h with TILES_OUT %0d, FRAMING_ERRORS %0d and FLAGGED_TILES %0d",
+                         status, values[1], values[2], values[3]));
     end
-    check_irq_pin(|(status[1:0] & enable[1:0]), "at the end");
+    check_irq_pin(|(status[2:0] & enable[2:0]), "at the end");
 
     // Check the tile-cycle maximum
     apb_read(REG_TILE_CYCLES_MAX, data);
@@ -1677,16 +2078,27 @@
       $display("FIGURE paced_samples_per_kcycle %0d",
                window_samples * 1000 / (window_end_cycle - window_start_cycle));
     end
+  endtask
 
-    // Clear FRAMING_ERROR with only it enabled, and see the interrupt drop
-    if (test_name == "framing") begin
-      if (values[2] == 0) begin
-        mismatch("the framing run saw no framing error");
-      end
-      apb_write(REG_IRQ_STATUS, 32'h2);
-      apb_check(REG_IRQ_STATUS, 32'h3, {30'h0, 1'b0, values[1] != 0}, "IRQ_STATUS after clearing FRAMING_ERROR");
-      check_irq_pin(1'b0, "after clearing FRAMING_ERROR with TILE_DONE not enabled");
+  // Clear FRAMING_ERROR with only it enabled, and see the interrupt drop
+  task automatic framing_interrupt_check();
+    logic [31:0] errors;
+    logic [31:0] flagged;
+    logic [31:0] done;
+
+    apb_read(REG_FRAMING_ERRORS, errors);
+    apb_read(REG_FLAGGED_TILES, flagged);
+    apb_read(REG_TILES_OUT, done);
+    if (errors == 0) begin
+      mismatch("the framing run saw no framing error");
     end
+    apb_write(REG_IRQ_ENABLE, 32'h2);
+    check_irq_pin(1'b1, "with FRAMING_ERROR set and only it enabled");
+    apb_write(REG_IRQ_STATUS, 32'h2);
+    apb_check(REG_IRQ_STATUS, IRQ_BITS, {29'h0, flagged != 0, 1'b0, done != 0},
+              "IRQ_STATUS after clearing FRAMING_ERROR");
+    check_irq_pin(1'b0, "after clearing FRAMING_ERROR with TILE_DONE and FLAGGED not enabled");
+    apb_write(REG_IRQ_ENABLE, 32'h4);
   endtask
 
   // Drive the stream source beside the main sequence
@@ -1714,7 +2126,7 @@
       check_register_access();
     end
     if (test_name == "framing") begin
-      apb_write(REG_IRQ_ENABLE, 32'h2);
+      apb_write(REG_IRQ_ENABLE, 32'h4);
     end
     enable_input();
     if (test_name == "registers") begin
@@ -1729,6 +2141,9 @@
     if (test_name == "lane_cycles") begin
       lane_cycles_scenario();
     end
+    if (test_name == "framing") begin
+      flag_irq_scenario();
+    end
     wait_traffic_done();
     final_checks();
     if (mismatches > 0) begin
diff -ruN a/tb/hsc_tb_pkg.sv b/tb/hsc_tb_pkg.sv
--- a/tb/hsc_tb_pkg.sv
+++ b/tb/hsc_tb_pkg.sv
@@ -14,10 +14,12 @@
   localparam logic [11:0] REG_TILE_CYCLES_MAX = 12'h024;
 
   // register fields
-  localparam logic [31:0] ID_VALUE           = 32'h4853_4301;
+  localparam logic [31:0] ID_VALUE           = 32'h4853_4302;
   localparam int          STATUS_CORE_READY  = 0;
   localparam int          IRQ_TILE_DONE      = 0;
   localparam int          IRQ_FRAMING_ERROR  = 1;
+  localparam int          IRQ_FLAGGED        = 2;
+  localparam logic [31:0] IRQ_BITS           = 32'h7;
 
   // case file sizes
   localparam int INPUT_DEPTH  = 1 << 17;
diff -ruN a/tb/unit/apb_regs_tb.sv b/tb/unit/apb_regs_tb.sv
--- a/tb/unit/apb_regs_tb.sv
+++ b/tb/unit/apb_regs_tb.sv
@@ -43,6 +43,10 @@
   int                                 seed;
   int                                 coincidences;
   longint                             apb_cycle;
+  longint                             status_write_cycle;
+  longint                             flagged_cycle;
+  int                                 flagged_delay = -1;
+  int                                 flagged_step = 0;
 
   reset_sync u_apb_reset (
     .clk       (apb_pclk),
@@ -95,8 +99,11 @@
     forever #6.6665 core_clk = ~core_clk;
   end
 
+  // Count APB cycles, and note the edges at which a write to IRQ_STATUS and a flagged event take effect
   always @(posedge apb_pclk) begin
     apb_cycle++;
+    if (apb_rst_n && dut.write_strobe && dut.address == 10'h003) status_write_cycle = apb_cycle;
+    if (apb_rst_n && dut.event_counted[EVENT_FLAGGED]) flagged_cycle = apb_cycle;
   end
 
   // Stop at the first mismatch
@@ -179,6 +186,28 @@
     ev_flagged = 1'b0;
   endtask
 
+  // Pulse ev_flagged the given number of core cycles after it is asked for
+  // A process of its own stands in for a fork, which this simulator fails to build inside a loop.
+  initial begin
+    forever begin
+      wait (flagged_delay >= 0);
+      repeat (flagged_delay) @(posedge core_clk);
+      core_event(EVENT_FLAGGED);
+      flagged_delay = -1;
+    end
+  end
+
+  // Run the FLAGGED steps that the main sequence asks for
+  // They run in a process of their own, because a longer main sequence splits its forks apart in this simulator.
+  initial begin
+    forever begin
+      wait (flagged_step != 0);
+      if (flagged_step == 1) flagged_checks();
+      else flagged_apb_reset();
+      flagged_step = 0;
+    end
+  end
+
   // Compare the four counters with the events issued
   task automatic expect_counters(input string when);
     expect_register(REG_TILES_IN, issued[EVENT_ACCEPTED], {"TILES_IN ", when});
@@ -187,6 +216,117 @@
     expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], {"FLAGGED_TILES ", when});
   endtask
 
+  // Check FLAGGED alone
+  task automatic expect_flagged(input bit want, input string when);
+    logic [31:0] data;
+    read_register(REG_IRQ_STATUS, data);
+    if (data[2] !== want) fail($sformatf("FLAGGED reads %0d %s, want %0d", data[2], when, want));
+  endtask
+
+  // Clear FLAGGED, pulse ev_flagged and check that FLAGGED sets at the edge that counts the event and the pin
+  // follows one edge later, with IRQ_ENABLE left at 4
+  task automatic flagged_event_pin();
+    int waits;
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    write_register(REG_IRQ_STATUS, 32'h4);
+    if (apb_irq) fail("apb_irq high one cycle after FLAGGED was cleared");
+    flagged_cycle = -1;
+    core_event(EVENT_FLAGGED);
+    waits = 0;
+    while (flagged_cycle < 0) begin
+      @(negedge apb_pclk);
+      waits++;
+      if (waits > 20) fail("a flagged event was not counted within 20 APB cycles");
+    end
+    if (dut.irq_status[2] !== 1'b1) fail("FLAGGED not set at the edge that counts a flagged event");
+    if (apb_irq) fail("apb_irq high at the edge that sets FLAGGED, one cycle early");
+    @(negedge apb_pclk);
+    if (!apb_irq) fail("apb_irq low one cycle after FLAGGED was set with its enable");
+  endtask
+
+  // Move a flagged event across a write of 1 to FLAGGED, one core cycle a step, until the event comes before,
+  // with and after the write
+  task automatic flagged_write_sweep();
+    int orders [3];
+    int order;
+    bit want;
+    orders = '{0, 0, 0};
+    for (int delay = 0; delay <= 40 && (orders[0] == 0 || orders[1] < 2 || orders[2] == 0); delay++) begin
+      write_register(REG_IRQ_STATUS, 32'h4);
+      status_write_cycle = -1;
+      flagged_cycle = -1;
+      flagged_delay = delay;
+      idle_apb(5);
+      write_register(REG_IRQ_STATUS, 32'h4);
+      wait (flagged_delay < 0);
+      idle_apb(12);
+      if (status_write_cycle < 0 || flagged_cycle < 0) fail("the write or the flagged event was not seen");
+      order = (flagged_cycle < status_write_cycle) ? 0 : (flagged_cycle == status_write_cycle) ? 1 : 2;
+      orders[order]++;
+      want = order != 0;
+      expect_flagged(want, $sformatf("with its event at cycle %0d and the write at cycle %0d", flagged_cycle,
+                                     status_write_cycle));
+      if (apb_irq !== want) fail($sformatf("apb_irq %0d with FLAGGED %0d and enabled", apb_irq, want));
+    end
+    if (orders[0] == 0 || orders[1] < 2 || orders[2] == 0) begin
+      fail($sformatf("FLAGGED event before, with and after the write seen %0d, %0d and %0d times", orders[0],
+                     orders[1], orders[2]));
+    end
+    $display("apb_regs bench: FLAGGED event before, with and after the write %0d, %0d and %0d times", orders[0],
+             orders[1], orders[2]);
+  endtask
+
+  // FLAGGED: kept by writes of 0 and of bits 0 and 1, cleared by a write of 1, enabled into the pin
+  task automatic flagged_checks();
+    $display("apb_regs bench: FLAGGED");
+    write_register(REG_IRQ_STATUS, 32'h0);
+    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0");
+    write_register(REG_IRQ_STATUS, 32'h3);
+    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 1 to bits 0 and 1");
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    if (!apb_irq) fail("apb_irq low one cycle after FLAGGED was enabled");
+    write_register(REG_IRQ_ENABLE, 32'h0);
+    if (apb_irq) fail("apb_irq high one cycle after the enables were cleared");
+    write_register(REG_IRQ_ENABLE, 32'h4);
+    write_register(REG_IRQ_STATUS, 32'h4);
+    if (apb_irq) fail("apb_irq high one cycle after FLAGGED was cleared");
+    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 2");
+    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after clearing bit 2");
+    flagged_event_pin();
+    idle_apb(2);
+    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a flagged event");
+    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after a flagged event");
+
+    $display("apb_regs bench: FLAGGED write against its event, cycle by cycle");
+    flagged_write_sweep();
+    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after the sweep");
+    write_register(REG_IRQ_STATUS, 32'h4);
+    write_register(REG_IRQ_ENABLE, 32'h3);
+  endtask
+
+  // APB reset alone with FLAGGED set and enabled, and no event waiting
+  task automatic flagged_apb_reset();
+    logic [31:0] data;
+    bit error;
+    $display("apb_regs bench: APB reset alone with FLAGGED set");
+    flagged_event_pin();
+    idle_apb(20);
+    @(negedge apb_pclk);
+    apb_presetn = 1'b0;
+    #1;
+    if (apb_irq) fail("apb_irq high 1 ns into an APB reset");
+    idle_apb(3);
+    apb_presetn = 1'b1;
+    for (int e = 0; e < 4; e++) issued[e] = 0;
+    transfer(1'b0, REG_IRQ_STATUS, 32'h0, data, error, 3);
+    if (data !== 32'h0 || error) fail($sformatf("IRQ_STATUS reads %h at once after an APB reset", data));
+    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after APB reset");
+    if (apb_irq) fail("apb_irq high after APB reset");
+    expect_counters("after APB reset with no event waiting");
+  endtask
+
   // Report a tile's cycle count from one or more lanes at once
   task automatic report_cycles(input logic [LANES-1:0] lanes, input logic [LANES-1:0][15:0] values);
     @(posedge core_clk);
@@ -201,9 +341,9 @@
 
   // Check the set-wins rule whenever a write clears a bit in the cycle that an event sets it
   always @(posedge apb_pclk) begin
-    logic [1:0] met;
-    met = (apb_rst_n && dut.write_strobe && dut.address == 10'h003) ? (dut.write_data & dut.irq_set) : 2'b00;
-    if (met != 2'b00) begin
+    logic [2:0] met;
+    met = (apb_rst_n && dut.write_strobe && dut.address == 10'h003) ? (dut.write_data & dut.irq_set) : 3'b000;
+    if (met != 3'b000) begin
       coincidences++;
       #1;
       if ((dut.irq_status & met) != met) fail("a W1C write in the cycle of a new event cleared its bit");
@@ -314,7 +454,7 @@
 
     // Interrupt status, enable and the pin
     $display("apb_regs bench: interrupt");
-    expect_register(REG_IRQ_STATUS, 32'h3, "IRQ_STATUS after events");
+    expect_register(REG_IRQ_STATUS, 32'h7, "IRQ_STATUS after events");
     if (apb_irq) fail("apb_irq high with no enable");
     write_register(REG_IRQ_ENABLE, 32'h2);
     idle_apb(2);
@@ -322,14 +462,17 @@
     write_register(REG_IRQ_STATUS, 32'h2);
     idle_apb(2);
     if (apb_irq) fail("apb_irq high after FRAMING_ERROR was cleared");
-    expect_register(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after clearing bit 1");
+    expect_register(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing bit 1");
     write_register(REG_IRQ_ENABLE, 32'h3);
     idle_apb(2);
     if (!apb_irq) fail("apb_irq low with TILE_DONE set and enabled");
     write_register(REG_IRQ_STATUS, 32'h1);
-    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 0");
+    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing bit 0");
     idle_apb(2);
-    if (apb_irq) fail("apb_irq high with IRQ_STATUS clear");
+    if (apb_irq) fail("apb_irq high with FLAGGED alone set and not enabled");
+
+    flagged_step = 1;
+    wait (flagged_step == 0);
     core_event(EVENT_TILE_DONE);
     idle_apb(10);
     if (!apb_irq) fail("apb_irq low after a tile done");
@@ -339,13 +482,13 @@
     fork
       begin
         while (coincidences < 4) begin
-          write_register(REG_IRQ_STATUS, 32'h3);
+          write_register(REG_IRQ_STATUS, 32'h7);
           idle_apb($urandom_range(0, 3));
         end
       end
       begin
         while (coincidences < 4) begin
-          core_event($urandom_range(0, 1) ? EVENT_TILE_DONE : EVENT_ERROR);
+          core_event($urandom_range(EVENT_TILE_DONE, EVENT_FLAGGED));
           repeat ($urandom_range(0, 30)) @(posedge core_clk);
         end
       end
@@ -372,8 +515,12 @@
 
     // Core reset alone: counters and the copy stay, the core side starts again
     $display("apb_regs bench: core reset alone");
+    flagged_event_pin();
     core_reset_port = 1'b0;
     idle_apb(3);
+    if (!apb_irq) fail("apb_irq low during core reset with FLAGGED set and enabled");
+    expect_flagged(1'b1, "during core reset");
+    expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE during core reset");
     expect_register(REG_STATUS, 32'h0, "STATUS during core reset");
     if (core_enable !== 1'b0) fail("core_enable high during core reset");
     expect_counters("during core reset");
@@ -382,6 +529,9 @@
     core_reset_port = 1'b1;
     idle_apb(4);
     expect_register(REG_STATUS, 32'h1, "STATUS after core reset");
+    expect_flagged(1'b1, "after core reset");
+    expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after core reset");
+    if (!apb_irq) fail("apb_irq low after core reset with FLAGGED set and enabled");
     repeat (4) @(posedge core_clk);
     if (core_enable !== 1'b1) fail("core_enable did not return after core reset");
     values = '0;
@@ -412,6 +562,9 @@
     $display("apb_regs bench: %0d of the burst's events lost to the core reset", issued[EVENT_ACCEPTED] - int'(data));
     issued[EVENT_ACCEPTED] = int'(data);
 
+    flagged_step = 2;
+    wait (flagged_step == 0);
+
     // APB reset alone: everything returns to reset, events that wait are counted afterwards
     $display("apb_regs bench: APB reset alone, with events waiting");
     idle_apb(20);
