// Register file unit testbench

`timescale 1ns/1ps

module apb_regs_tb;

  import hsc_tb_pkg::*;

  localparam int LANES = hsc_pkg::LANES;

  // Event order of the bench
  localparam int EVENT_ACCEPTED = 0;
  localparam int EVENT_TILE_DONE = 1;
  localparam int EVENT_ERROR = 2;
  localparam int EVENT_FLAGGED = 3;

  logic                               apb_pclk;
  logic                               apb_presetn;
  logic                               apb_rst_n;
  logic [11:0]                        apb_paddr;
  logic                               apb_psel;
  logic                               apb_penable;
  logic                               apb_pwrite;
  logic [31:0]                        apb_pwdata;
  logic [31:0]                        apb_prdata;
  logic                               apb_pready;
  logic                               apb_pslverr;
  logic                               apb_irq;
  logic                               core_clk;
  logic                               core_reset_port;
  logic                               core_rst_n;
  logic                               ev_accepted;
  logic                               ev_error;
  logic                               ev_flagged;
  logic                               ev_tile_done;
  logic [LANES-1:0]                   cycles_valid;
  logic [LANES-1:0][15:0]             cycles_value;
  logic                               core_busy;
  logic                               core_enable;

  // Bench state
  int                                 issued [4];
  int                                 seed;
  int                                 coincidences;
  longint                             apb_cycle;
  longint                             status_write_cycle;
  longint                             flagged_cycle;
  int                                 flagged_delay = -1;
  int                                 flagged_step = 0;

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_reset_port),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  apb_regs dut (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_rst_n),
    .scan_en      (1'b0),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ev_accepted  (ev_accepted),
    .ev_error     (ev_error),
    .ev_flagged   (ev_flagged),
    .ev_tile_done (ev_tile_done),
    .cycles_valid (cycles_valid),
    .cycles_value (cycles_value),
    .core_busy    (core_busy),
    .core_enable  (core_enable)
  );

  // Clocks, 25 MHz and 75 MHz, unrelated
  initial begin
    apb_pclk = 1'b0;
    forever #20 apb_pclk = ~apb_pclk;
  end

  initial begin
    core_clk = 1'b0;
    #3.7;
    forever #6.6665 core_clk = ~core_clk;
  end

  // Count APB cycles, and note the edges at which a write to IRQ_STATUS and a flagged event take effect
  always @(posedge apb_pclk) begin
    apb_cycle++;
    if (apb_rst_n && dut.write_strobe && dut.address == 10'h003) status_write_cycle = apb_cycle;
    if (apb_rst_n && dut.event_counted[EVENT_FLAGGED]) flagged_cycle = apb_cycle;
  end

  // Stop at the first mismatch
  task automatic fail(input string message);
    $display("BENCH FAIL: APB cycle %0d: %s", apb_cycle, message);
    $fatal(1, "register file bench failed");
  endtask

  // Run one APB transfer
  // The task starts just after a rising edge and returns just after the edge that ends the transfer,
  // so calls follow each other back to back. Waits are counted at the falling edges.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, input int waits_allowed);
    int waits;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 50) fail($sformatf("no apb_pready for address %h", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (waits_allowed == 1 && waits != 1) fail($sformatf("%0d wait states at address %h, want 1", waits, address));
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    transfer(1'b1, address, data, read_data, error, 1);
    if (error) fail($sformatf("write to %h flagged an error", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    transfer(1'b0, address, 32'h0, data, error, 1);
    if (error) fail($sformatf("read of %h flagged an error", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] want, input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== want) fail($sformatf("%s reads %h, want %h", name, data, want));
  endtask

  task automatic idle_apb(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
    #1;
  endtask

  // Pulse one core event
  task automatic core_event(input int kind);
    @(posedge core_clk);
    #1;
    case (kind)
      EVENT_ACCEPTED: ev_accepted = 1'b1;
      EVENT_TILE_DONE: ev_tile_done = 1'b1;
      EVENT_ERROR: ev_error = 1'b1;
      default: ev_flagged = 1'b1;
    endcase
    issued[kind]++;
    @(posedge core_clk);
    #1;
    ev_accepted = 1'b0;
    ev_tile_done = 1'b0;
    ev_error = 1'b0;
    ev_flagged = 1'b0;
  endtask

  // Pulse ev_flagged the given number of core cycles after it is asked for
  // A process of its own stands in for a fork, which this simulator fails to build inside a loop.
  initial begin
    forever begin
      wait (flagged_delay >= 0);
      repeat (flagged_delay) @(posedge core_clk);
      core_event(EVENT_FLAGGED);
      flagged_delay = -1;
    end
  end

  // Run the FLAGGED steps that the main sequence asks for
  // They run in a process of their own, because a longer main sequence splits its forks apart in this simulator.
  initial begin
    forever begin
      wait (flagged_step != 0);
      if (flagged_step == 1) flagged_checks();
      else flagged_apb_reset();
      flagged_step = 0;
    end
  end

  // Compare the four counters with the events issued
  task automatic expect_counters(input string when);
    expect_register(REG_TILES_IN, issued[EVENT_ACCEPTED], {"TILES_IN ", when});
    expect_register(REG_TILES_OUT, issued[EVENT_TILE_DONE], {"TILES_OUT ", when});
    expect_register(REG_FRAMING_ERRORS, issued[EVENT_ERROR], {"FRAMING_ERRORS ", when});
    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], {"FLAGGED_TILES ", when});
  endtask

  // Check FLAGGED alone
  task automatic expect_flagged(input bit want, input string when);
    logic [31:0] data;
    read_register(REG_IRQ_STATUS, data);
    if (data[2] !== want) fail($sformatf("FLAGGED reads %0d %s, want %0d", data[2], when, want));
  endtask

  // Clear FLAGGED, pulse ev_flagged and check that FLAGGED sets at the edge that counts the event and the pin
  // follows one edge later, with IRQ_ENABLE left at 4
  task automatic flagged_event_pin();
    int waits;
    write_register(REG_IRQ_ENABLE, 32'h4);
    write_register(REG_IRQ_STATUS, 32'h4);
    if (apb_irq) fail("apb_irq high one cycle after FLAGGED was cleared");
    flagged_cycle = -1;
    core_event(EVENT_FLAGGED);
    waits = 0;
    while (flagged_cycle < 0) begin
      @(negedge apb_pclk);
      waits++;
      if (waits > 20) fail("a flagged event was not counted within 20 APB cycles");
    end
    if (dut.irq_status[2] !== 1'b1) fail("FLAGGED not set at the edge that counts a flagged event");
    if (apb_irq) fail("apb_irq high at the edge that sets FLAGGED, one cycle early");
    @(negedge apb_pclk);
    if (!apb_irq) fail("apb_irq low one cycle after FLAGGED was set with its enable");
  endtask

  // Move a flagged event across a write of 1 to FLAGGED, one core cycle a step, until the event comes before,
  // with and after the write
  task automatic flagged_write_sweep();
    int orders [3];
    int order;
    bit want;
    orders = '{0, 0, 0};
    for (int delay = 0; delay <= 40 && (orders[0] == 0 || orders[1] < 2 || orders[2] == 0); delay++) begin
      write_register(REG_IRQ_STATUS, 32'h4);
      status_write_cycle = -1;
      flagged_cycle = -1;
      flagged_delay = delay;
      idle_apb(5);
      write_register(REG_IRQ_STATUS, 32'h4);
      wait (flagged_delay < 0);
      idle_apb(12);
      if (status_write_cycle < 0 || flagged_cycle < 0) fail("the write or the flagged event was not seen");
      order = (flagged_cycle < status_write_cycle) ? 0 : (flagged_cycle == status_write_cycle) ? 1 : 2;
      orders[order]++;
      want = order != 0;
      expect_flagged(want, $sformatf("with its event at cycle %0d and the write at cycle %0d", flagged_cycle,
                                     status_write_cycle));
      if (apb_irq !== want) fail($sformatf("apb_irq %0d with FLAGGED %0d and enabled", apb_irq, want));
    end
    if (orders[0] == 0 || orders[1] < 2 || orders[2] == 0) begin
      fail($sformatf("FLAGGED event before, with and after the write seen %0d, %0d and %0d times", orders[0],
                     orders[1], orders[2]));
    end
    $display("apb_regs bench: FLAGGED event before, with and after the write %0d, %0d and %0d times", orders[0],
             orders[1], orders[2]);
  endtask

  // FLAGGED: kept by writes of 0 and of bits 0 and 1, cleared by a write of 1, enabled into the pin
  task automatic flagged_checks();
    $display("apb_regs bench: FLAGGED");
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 0");
    write_register(REG_IRQ_STATUS, 32'h3);
    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after writing 1 to bits 0 and 1");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after writing ones");
    write_register(REG_IRQ_ENABLE, 32'h4);
    if (!apb_irq) fail("apb_irq low one cycle after FLAGGED was enabled");
    write_register(REG_IRQ_ENABLE, 32'h0);
    if (apb_irq) fail("apb_irq high one cycle after the enables were cleared");
    write_register(REG_IRQ_ENABLE, 32'h4);
    write_register(REG_IRQ_STATUS, 32'h4);
    if (apb_irq) fail("apb_irq high one cycle after FLAGGED was cleared");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing bit 2");
    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after clearing bit 2");
    flagged_event_pin();
    idle_apb(2);
    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after a flagged event");
    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after a flagged event");

    $display("apb_regs bench: FLAGGED write against its event, cycle by cycle");
    flagged_write_sweep();
    expect_register(REG_FLAGGED_TILES, issued[EVENT_FLAGGED], "FLAGGED_TILES after the sweep");
    write_register(REG_IRQ_STATUS, 32'h4);
    write_register(REG_IRQ_ENABLE, 32'h3);
  endtask

  // APB reset alone with FLAGGED set and enabled, and no event waiting
  task automatic flagged_apb_reset();
    logic [31:0] data;
    bit error;
    $display("apb_regs bench: APB reset alone with FLAGGED set");
    flagged_event_pin();
    idle_apb(20);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    #1;
    if (apb_irq) fail("apb_irq high 1 ns into an APB reset");
    idle_apb(3);
    apb_presetn = 1'b1;
    for (int e = 0; e < 4; e++) issued[e] = 0;
    transfer(1'b0, REG_IRQ_STATUS, 32'h0, data, error, 3);
    if (data !== 32'h0 || error) fail($sformatf("IRQ_STATUS reads %h at once after an APB reset", data));
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after APB reset");
    if (apb_irq) fail("apb_irq high after APB reset");
    expect_counters("after APB reset with no event waiting");
  endtask

  // Report a tile's cycle count from one or more lanes at once
  task automatic report_cycles(input logic [LANES-1:0] lanes, input logic [LANES-1:0][15:0] values);
    @(posedge core_clk);
    #1;
    cycles_valid = lanes;
    cycles_value = values;
    @(posedge core_clk);
    #1;
    cycles_valid = '0;
    cycles_value = '0;
  endtask

  // Check the set-wins rule whenever a write clears a bit in the cycle that an event sets it
  always @(posedge apb_pclk) begin
    logic [2:0] met;
    met = (apb_rst_n && dut.write_strobe && dut.address == 10'h003) ? (dut.write_data & dut.irq_set) : 3'b000;
    if (met != 3'b000) begin
      coincidences++;
      #1;
      if ((dut.irq_status & met) != met) fail("a W1C write in the cycle of a new event cleared its bit");
    end
  end

  // Check that apb_pready stays low in reset
  always @(negedge apb_pclk) begin
    if (!apb_rst_n && apb_pready) fail("apb_pready high during reset");
  end

  initial begin
    logic [31:0] data;
    bit error;
    int waits;
    logic [15:0] max_value;
    logic [LANES-1:0][15:0] values;
    logic [11:0] unmapped [4];
    unmapped = '{12'h028, 12'h02C, 12'h3FC, 12'hFFC};
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("apb_regs bench: seed %0d", seed);
    apb_cycle = 0;
    coincidences = 0;
    for (int e = 0; e < 4; e++) issued[e] = 0;
    apb_presetn = 1'b0;
    core_reset_port = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ev_accepted = 1'b0;
    ev_error = 1'b0;
    ev_flagged = 1'b0;
    ev_tile_done = 1'b0;
    cycles_valid = '0;
    cycles_value = '0;
    core_busy = 1'b0;
    idle_apb(4);
    apb_presetn = 1'b1;
    #7;
    core_reset_port = 1'b1;
    idle_apb(4);

    // Reset values
    $display("apb_regs bench: reset values and the register map");
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h0, "CTRL");
    expect_register(REG_STATUS, 32'h1, "STATUS");
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(REG_TILE_CYCLES_MAX, 32'h0, "TILE_CYCLES_MAX");
    expect_counters("after reset");

    // Low address bits are ignored
    expect_register(12'h003, ID_VALUE, "ID at byte offset 3");

    // Unmapped addresses flag an error, read 0 and change nothing
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = unmapped[i];
      transfer(1'b0, address, 32'h0, data, error, 1);
      if (!error || data !== 32'h0) fail($sformatf("read of unmapped %h: error %0d data %h", address, error, data));
      transfer(1'b1, address, 32'hFFFF_FFFF, data, error, 1);
      if (!error) fail($sformatf("write to unmapped %h gave no error", address));
    end
    expect_register(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    write_register(REG_TILES_IN, 32'h1234);
    write_register(REG_TILE_CYCLES_MAX, 32'hFFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_TILES_IN, 32'h0, "TILES_IN after a write");
    expect_register(REG_TILE_CYCLES_MAX, 32'h0, "TILE_CYCLES_MAX after a write");

    // Control and enable crossing
    $display("apb_regs bench: CTRL.ENABLE and STATUS");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, CTRL_BITS, "CTRL");
    repeat (4) @(posedge core_clk);
    if (core_enable !== 1'b1) fail("core_enable did not follow CTRL.ENABLE");
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h2, "CTRL with HALT_ON_ERROR alone");
    repeat (4) @(posedge core_clk);
    if (core_enable !== 1'b0) fail("core_enable high with HALT_ON_ERROR alone set");
    write_register(REG_CTRL, 32'h0);
    repeat (4) @(posedge core_clk);
    if (core_enable !== 1'b0) fail("core_enable did not follow CTRL.ENABLE cleared");
    write_register(REG_CTRL, 32'h1);
    core_busy = 1'b1;
    idle_apb(4);
    expect_register(REG_STATUS, 32'h3, "STATUS with the core busy");
    core_busy = 1'b0;
    idle_apb(4);
    expect_register(REG_STATUS, 32'h1, "STATUS with the core idle");

    // Events, spaced and in bursts
    $display("apb_regs bench: event counters");
    for (int i = 0; i < 200; i++) begin
      core_event($urandom_range(0, 3));
      repeat ($urandom_range(0, 40)) @(posedge core_clk);
    end
    for (int i = 0; i < 12; i++) begin
      core_event(EVENT_ERROR);
    end
    idle_apb(80);
    expect_counters("after spaced events and a burst");

    // Interrupt status, enable and the pin
    $display("apb_regs bench: interrupt");
    expect_register(REG_IRQ_STATUS, 32'h7, "IRQ_STATUS after events");
    if (apb_irq) fail("apb_irq high with no enable");
    write_register(REG_IRQ_ENABLE, 32'h2);
    idle_apb(2);
    if (!apb_irq) fail("apb_irq low with FRAMING_ERROR set and enabled");
    write_register(REG_IRQ_STATUS, 32'h2);
    idle_apb(2);
    if (apb_irq) fail("apb_irq high after FRAMING_ERROR was cleared");
    expect_register(REG_IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing bit 1");
    write_register(REG_IRQ_ENABLE, 32'h3);
    idle_apb(2);
    if (!apb_irq) fail("apb_irq low with TILE_DONE set and enabled");
    write_register(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS after clearing bit 0");
    idle_apb(2);
    if (apb_irq) fail("apb_irq high with FLAGGED alone set and not enabled");

    flagged_step = 1;
    wait (flagged_step == 0);
    core_event(EVENT_TILE_DONE);
    idle_apb(10);
    if (!apb_irq) fail("apb_irq low after a tile done");

    // Clear while events keep arriving, until the two meet in one cycle several times
    $display("apb_regs bench: W1C write against new events");
    fork
      begin
        while (coincidences < 4) begin
          write_register(REG_IRQ_STATUS, 32'h7);
          idle_apb($urandom_range(0, 3));
        end
      end
      begin
        while (coincidences < 4) begin
          core_event($urandom_range(EVENT_TILE_DONE, EVENT_FLAGGED));
          repeat ($urandom_range(0, 30)) @(posedge core_clk);
        end
      end
    join
    idle_apb(80);
    expect_counters("after the W1C runs");

    // TILE_CYCLES_MAX: a new maximum is copied, a smaller value is not
    $display("apb_regs bench: TILE_CYCLES_MAX");
    max_value = 0;
    for (int i = 0; i < 60; i++) begin
      logic [LANES-1:0] lanes;
      lanes = LANES'($urandom_range(1, (1 << LANES) - 1));
      for (int k = 0; k < LANES; k++) begin
        values[k] = 16'($urandom_range(0, 12000 + 400 * i));
        if (i == 40 && k == 0) values[k] = 16'hFFFF;
        if (lanes[k] && values[k] > max_value) max_value = values[k];
      end
      report_cycles(lanes, values);
      repeat ($urandom_range(0, 20)) @(posedge core_clk);
    end
    idle_apb(20);
    expect_register(REG_TILE_CYCLES_MAX, {16'h0, max_value}, "TILE_CYCLES_MAX");

    // Core reset alone: counters and the copy stay, the core side starts again
    $display("apb_regs bench: core reset alone");
    flagged_event_pin();
    core_reset_port = 1'b0;
    idle_apb(3);
    if (!apb_irq) fail("apb_irq low during core reset with FLAGGED set and enabled");
    expect_flagged(1'b1, "during core reset");
    expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE during core reset");
    expect_register(REG_STATUS, 32'h0, "STATUS during core reset");
    if (core_enable !== 1'b0) fail("core_enable high during core reset");
    expect_counters("during core reset");
    expect_register(REG_TILE_CYCLES_MAX, {16'h0, max_value}, "TILE_CYCLES_MAX during core reset");
    #3;
    core_reset_port = 1'b1;
    idle_apb(4);
    expect_register(REG_STATUS, 32'h1, "STATUS after core reset");
    expect_flagged(1'b1, "after core reset");
    expect_register(REG_IRQ_ENABLE, 32'h4, "IRQ_ENABLE after core reset");
    if (!apb_irq) fail("apb_irq low after core reset with FLAGGED set and enabled");
    repeat (4) @(posedge core_clk);
    if (core_enable !== 1'b1) fail("core_enable did not return after core reset");
    values = '0;
    values[LANES-1] = 16'd777;
    report_cycles({1'b1, {(LANES-1){1'b0}}}, values);
    idle_apb(20);
    expect_register(REG_TILE_CYCLES_MAX, 32'd777, "TILE_CYCLES_MAX after core reset and a new tile");

    // Core reset in the middle of a burst: events may be lost, none is counted twice
    $display("apb_regs bench: core reset in a burst of events");
    fork
      begin
        for (int i = 0; i < 14; i++) core_event(EVENT_ACCEPTED);
      end
      begin
        repeat (9) @(posedge core_clk);
        #2;
        core_reset_port = 1'b0;
        #30;
        core_reset_port = 1'b1;
      end
    join
    idle_apb(80);
    read_register(REG_TILES_IN, data);
    if (data > issued[EVENT_ACCEPTED] || data < issued[EVENT_ACCEPTED] - 14) begin
      fail($sformatf("TILES_IN %0d after a core reset in a burst of %0d issued", data, issued[EVENT_ACCEPTED]));
    end
    $display("apb_regs bench: %0d of the burst's events lost to the core reset", issued[EVENT_ACCEPTED] - int'(data));
    issued[EVENT_ACCEPTED] = int'(data);

    flagged_step = 2;
    wait (flagged_step == 0);

    // APB reset alone: everything returns to reset, events that wait are counted afterwards
    $display("apb_regs bench: APB reset alone, with events waiting");
    idle_apb(20);
    apb_presetn = 1'b0;
    for (int e = 0; e < 4; e++) issued[e] = 0;
    for (int i = 0; i < 10; i++) core_event(i % 4);
    // A transfer that starts in the reset is held and completes normally
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = REG_ID;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    idle_apb(3);
    apb_presetn = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready) break;
      waits++;
      if (waits > 20) fail("a transfer started in reset never completed");
    end
    if (apb_prdata !== ID_VALUE || apb_pslverr) fail("a transfer started in reset read the wrong data");
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    // An access in the first cycle after that one
    expect_register(REG_CTRL, 32'h0, "CTRL after APB reset");
    repeat (4) @(posedge core_clk);
    if (core_enable !== 1'b0) fail("core_enable still high after APB reset");
    idle_apb(80);
    expect_counters("after APB reset with events waiting");
    expect_register(REG_TILE_CYCLES_MAX, 32'h0, "TILE_CYCLES_MAX after APB reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after APB reset");

    // An access in the first cycle that the reset allows
    $display("apb_regs bench: access at once after an APB reset");
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    idle_apb(2);
    apb_presetn = 1'b1;
    #1;
    transfer(1'b0, REG_ID, 32'h0, data, error, 3);
    if (data !== ID_VALUE || error) fail("the first access after an APB reset read the wrong data");

    if (coincidences < 4) fail("the W1C and event coincidence was not reached");
    $display("apb_regs bench: %0d W1C writes met a new event in the same cycle", coincidences);
    $display("BENCH PASS");
    $finish;
  end

endmodule
