// CTRL write against the halt on a framing error

`timescale 1ns/1ps

module halt_collision_tb;

  import hsc_tb_pkg::*;

  localparam int LANES = hsc_pkg::LANES;
  localparam int EDGES = 1 << 15;
  localparam int CORE_EDGES = 1 << 17;
  localparam int PHASES = 12;
  localparam int OFFSET_MIN = -2;
  localparam int OFFSET_MAX = 2;
  localparam int OFFSETS = OFFSET_MAX - OFFSET_MIN + 1;
  localparam int WRITES = 5;
  localparam int READS = 2;
  localparam longint NO_WRITE = 64'd1 << 40;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime CORE_PERIOD = 40.0 / 3.0;

  // Checks, in the order that they are reported
  localparam int CHECK_ENABLE = 0;
  localparam int CHECK_HALT = 1;
  localparam int CHECK_COUNTER = 2;
  localparam int CHECK_STATUS = 3;
  localparam int CHECK_CORE_ENABLE = 4;
  localparam int CHECK_RISE = 5;
  localparam int CHECK_TRANSFER = 6;
  localparam int CHECK_RESET = 7;
  localparam int CHECK_OFFSETS = 8;
  localparam int CHECK_READ = 9;
  localparam int CHECKS = 10;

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
  logic                               ev_error;
  logic [LANES-1:0]                   cycles_valid;
  logic [LANES-1:0][15:0]             cycles_value;
  logic                               core_enable;

  // Edge records of both clocks
  longint                             apb_edge;
  realtime                            apb_edge_time [EDGES];
  logic                               irq_after [EDGES];
  int                                 core_edge;
  realtime                            core_edge_time [CORE_EDGES];
  logic                               enable_after [CORE_EDGES];

  // Core clock alignment and the event request
  bit                                 align_request;
  realtime                            align_time;
  bit                                 event_request;
  longint                             event_edge;
  int                                 event_launch;
  int                                 errors_issued;
  int                                 errors_total;

  // CTRL before each kind of trial and the value that its write puts in
  logic [31:0]                        ctrl_before [WRITES];
  logic [31:0]                        ctrl_written [WRITES];

  // Results
  string                              check_names [CHECKS];
  int                                 failures [CHECKS];
  bit                                 met [WRITES][OFFSETS][PHASES];
  bit                                 read_met [READS][OFFSETS][PHASES];
  logic [11:0]                        read_address [READS];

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
    .ev_accepted  (1'b0),
    .ev_error     (ev_error),
    .ev_flagged   (1'b0),
    .ev_tile_done (1'b0),
    .cycles_valid (cycles_valid),
    .cycles_value (cycles_value),
    .core_busy    (1'b0),
    .core_enable  (core_enable)
  );

  // APB clock, 25 MHz
  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Core clock, 75 MHz
  // An alignment request stretches one low phase so that the next rising edge lands at align_time.
  initial begin
    core_clk = 1'b0;
    #3.7;
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
      if (align_request) begin
        if (align_time > $realtime) #(align_time - $realtime);
        align_request = 1'b0;
      end
    end
  end

  // Count the edges of both clocks
  always @(posedge apb_pclk) begin
    apb_edge++;
    if (apb_edge < EDGES) apb_edge_time[apb_edge] = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge < CORE_EDGES) core_edge_time[core_edge] = $realtime;
  end

  // Record apb_irq and core_enable as they stand after each edge of their clocks
  always @(negedge apb_pclk) begin
    if (apb_edge < EDGES) irq_after[apb_edge] = apb_irq;
  end

  always @(negedge core_clk) begin
    if (core_edge < CORE_EDGES) enable_after[core_edge] = core_enable;
  end

  task automatic check_fail(input int check, input string message);
    failures[check]++;
    if (failures[check] <= 12) $display("CHECK FAIL [%s] APB edge %0d: %s", check_names[check], apb_edge, message);
  endtask

  // Stop on a bench fault that leaves no result to check
  task automatic abort(input string message);
    $display("BENCH FAIL: APB edge %0d: %s", apb_edge, message);
    $fatal(1, "halt_collision bench failed");
  endtask

  // Wait until just after the given APB edge
  task automatic wait_edge(input longint edge_number);
    if (edge_number >= EDGES - 4 || core_edge >= CORE_EDGES - 16) abort("edge record full");
    while (apb_edge < edge_number) begin
      @(posedge apb_pclk);
      #1;
    end
  endtask

  // Run one APB transfer from just after an edge to just after the edge that ends it
  // The edge after which apb_pready is high is returned, and a write is taken to take effect on it. A transfer
  // that starts just after a reset may be held, which hold_allowed permits.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input bit hold_allowed,
                          output logic [31:0] read_data, output longint ready_edge);
    longint start;
    start = apb_edge;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) break;
      if (apb_edge > start + 50) abort($sformatf("no apb_pready for address %h", address));
    end
    ready_edge = apb_edge;
    read_data = apb_prdata;
    if (ready_edge != start + 2 && !hold_allowed) begin
      check_fail(CHECK_TRANSFER, $sformatf("apb_pready high after edge %0d of a transfer started at %0d, want one wait state",
                                           ready_edge, start));
    end
    if (apb_pslverr !== 1'b0) check_fail(CHECK_TRANSFER, $sformatf("apb_pslverr at address %h", address));
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output longint ready_edge);
    logic [31:0] read_data;
    transfer(1'b1, address, data, 1'b0, read_data, ready_edge);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    longint ready_edge;
    transfer(1'b0, address, 32'h0, 1'b0, data, ready_edge);
  endtask

  // Drive ev_error for one core cycle from the core edge launch + 1 after the requested APB edge
  // A process of its own stands in for a fork, so that the write and the event can overlap.
  initial begin
    forever begin
      wait (event_request);
      if (apb_edge > event_edge) abort("event requested for an APB edge already past");
      wait_edge(event_edge);
      repeat (event_launch + 1) @(posedge core_clk);
      #1;
      ev_error = 1'b1;
      errors_issued++;
      errors_total++;
      @(posedge core_clk);
      #1;
      ev_error = 1'b0;
      event_request = 1'b0;
    end
  end

  // Place the core rising edges at offset nanoseconds after every APB rising edge, modulo the core period
  task automatic align_core(input realtime offset);
    wait_edge(apb_edge + 1);
    align_time = apb_edge_time[apb_edge] + APB_PERIOD + offset;
    align_request = 1'b1;
    wait (!align_request);
    wait_edge(apb_edge + 1);
  endtask

  function automatic string signed_text(input longint value);
    string text;
    text = $sformatf("%0d", value);
    if (value > 0) text = {"+", text};
    return text;
  endfunction

  // ENABLE after APB edge n, from the interface's collision rules
  // h_count is HALT_ON_ERROR during the counting cycle. On the counting edge the halt wins over a write.
  function automatic logic enable_level(input longint n, input longint write_edge, input longint count_edge,
                                        input logic start_level, input logic written, input logic h_count);
    logic level;
    level = start_level;
    if (write_edge < count_edge) begin
      if (n >= write_edge) level = written;
      if (n >= count_edge && h_count) level = 1'b0;
    end else if (write_edge == count_edge) begin
      if (n >= count_edge) level = h_count ? 1'b0 : written;
    end else begin
      if (n >= count_edge && h_count) level = 1'b0;
      if (n >= write_edge) level = written;
    end
    return level;
  endfunction

  // Find the last APB edge at or before a time
  function automatic longint apb_edge_at(input realtime at, input longint first);
    longint n;
    n = first;
    while (n + 1 <= apb_edge && apb_edge_time[n + 1] <= at) n++;
    return n;
  endfunction

  // Check core_enable after every core edge of a window against ENABLE
  // The synchronizer gives the new level on the second or third core edge after ENABLE changes, so after core
  // edge c core_enable holds ENABLE as it stood at core edge c - 1 or c - 2.
  task automatic check_core_enable(input string where, input longint first, input longint last,
                                   input longint write_edge, input longint count_edge, input logic start_level,
                                   input logic written, input logic h_count);
    int c;
    logic want_second;
    logic want_third;
    c = core_edge;
    while (c > 2 && core_edge_time[c - 1] > apb_edge_time[first]) c--;
    while (c <= core_edge && core_edge_time[c] <= apb_edge_time[last]) begin
      want_second = enable_level(apb_edge_at(core_edge_time[c - 1], first - 1), write_edge, count_edge, start_level, written,
                                 h_count);
      want_third = enable_level(apb_edge_at(core_edge_time[c - 2], first - 1), write_edge, count_edge, start_level, written,
                                h_count);
      if (enable_after[c] !== want_second && enable_after[c] !== want_third) begin
        check_fail(CHECK_CORE_ENABLE, $sformatf("%s: core_enable %b at %.1f ns, want %b as ENABLE stood two or three core edges before",
                                                where, enable_after[c], core_edge_time[c], want_second));
        return;
      end
      c++;
    end
  endtask

  // Find the first edge in a window after which apb_irq is high
  function automatic longint first_rise(input longint first, input longint last);
    for (longint n = first; n <= last; n++) begin
      if (irq_after[n] === 1'b1) return n;
    end
    return -1;
  endfunction

  // Start a trial with CTRL at a given value, FRAMING_ERROR clear and enabled
  task automatic fresh_setup(input string where, input logic [31:0] ctrl);
    logic [31:0] data;
    longint ready_edge;
    write_register(REG_CTRL, ctrl, ready_edge);
    write_register(REG_IRQ_ENABLE, 32'h2, ready_edge);
    write_register(REG_IRQ_STATUS, 32'h2, ready_edge);
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h0) check_fail(CHECK_STATUS, $sformatf("%s setup: IRQ_STATUS reads %h after the clear, want 0", where, data));
    read_register(REG_CTRL, data);
    if (data !== ctrl) check_fail(CHECK_ENABLE, $sformatf("%s setup: CTRL reads %h after a write of %h", where, data, ctrl));
    wait_edge(apb_edge + 1);
    if (apb_irq !== 1'b0) check_fail(CHECK_STATUS, $sformatf("%s setup: apb_irq %b with IRQ_STATUS clear", where, apb_irq));
  endtask

  // Check CTRL, FRAMING_ERRORS and IRQ_STATUS after a trial
  task automatic check_registers(input string where, input logic want_enable, input logic want_halt);
    logic [31:0] data;
    read_register(REG_CTRL, data);
    if (data[0] !== want_enable) check_fail(CHECK_ENABLE, $sformatf("%s: CTRL reads %h, want ENABLE %b", where, data, want_enable));
    if (data[1] !== want_halt) check_fail(CHECK_HALT, $sformatf("%s: CTRL reads %h, want HALT_ON_ERROR %b", where, data, want_halt));
    if (data[31:2] !== 30'h0) check_fail(CHECK_ENABLE, $sformatf("%s: CTRL reads %h, want bits 31 to 2 at 0", where, data));
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== errors_issued) check_fail(CHECK_COUNTER, $sformatf("%s: FRAMING_ERRORS reads %0d, want %0d", where, data, errors_issued));
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h2) check_fail(CHECK_STATUS, $sformatf("%s: IRQ_STATUS reads %h, want 2", where, data));
  endtask

  // Pulse the APB reset port from just after an edge; the logic leaves reset two to three edges after the port rises
  task automatic pulse_apb_reset(input int edges);
    #5;
    apb_presetn = 1'b0;
    wait_edge(apb_edge + edges);
    #10;
    apb_presetn = 1'b1;
  endtask

  // Pulse the core reset port for a few core cycles
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #2;
    core_reset_port = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #2;
    core_reset_port = 1'b1;
  endtask

  // Issue one error at a known edge and wait until it is counted and ENABLE has crossed
  task automatic halt_now(input string where, input int latency);
    longint event_at;
    longint rise;
    logic [31:0] data;
    fresh_setup(where, 32'h3);
    event_at = apb_edge + 4;
    event_edge = event_at;
    event_request = 1'b1;
    wait_edge(event_at + latency + 6);
    rise = first_rise(event_at, event_at + latency + 5);
    if (rise < 0) check_fail(CHECK_RISE, $sformatf("%s: apb_irq never rose after a framing error", where));
    read_register(REG_CTRL, data);
    if (data !== 32'h2) check_fail(CHECK_ENABLE, $sformatf("%s: CTRL reads %h after a framing error with HALT_ON_ERROR at 1, want 2", where, data));
  endtask

  // Each reset alone while halted and in the window between the error and the halt, with an access at once after
  task automatic reset_cases(input int phase, input int latency);
    logic [31:0] data;
    logic [31:0] errors;
    longint ready_edge;
    longint event_at;
    string where;

    // APB reset alone while halted: every register to reset, ENABLE stays 0
    where = $sformatf("phase %0d APB reset while halted", phase);
    halt_now(where, latency);
    wait_edge(apb_edge + 1);
    pulse_apb_reset(4);
    errors_issued = 0;
    transfer(1'b0, REG_CTRL, 32'h0, 1'b1, data, ready_edge);
    if (data !== 32'h0) check_fail(CHECK_RESET, $sformatf("%s: first access reads CTRL %h, want 0", where, data));
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== 32'h0) check_fail(CHECK_RESET, $sformatf("%s: FRAMING_ERRORS reads %0d, want 0", where, data));
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h0) check_fail(CHECK_RESET, $sformatf("%s: IRQ_STATUS reads %h, want 0", where, data));
    repeat (4) @(posedge core_clk);
    #1;
    if (core_enable !== 1'b0) check_fail(CHECK_RESET, $sformatf("%s: core_enable %b, want 0", where, core_enable));
    $display("halt_collision bench: %s: registers at reset, ENABLE held at 0", where);

    // Core reset alone while halted: ENABLE stays 0 and HALT_ON_ERROR 1 on the APB side, core_enable stays low
    where = $sformatf("phase %0d core reset while halted", phase);
    halt_now(where, latency);
    read_register(REG_FRAMING_ERRORS, errors);
    pulse_core_reset(6);
    transfer(1'b0, REG_CTRL, 32'h0, 1'b0, data, ready_edge);
    if (data !== 32'h2) check_fail(CHECK_RESET, $sformatf("%s: first access reads CTRL %h, want 2", where, data));
    for (int i = 0; i < 12; i++) begin
      @(posedge core_clk);
      #1;
      if (core_enable !== 1'b0) begin
        check_fail(CHECK_RESET, $sformatf("%s: core_enable %b %0d core cycles after the first access", where, core_enable, i));
        break;
      end
    end
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== errors) check_fail(CHECK_RESET, $sformatf("%s: FRAMING_ERRORS reads %0d, %0d before", where, data, errors));
    $display("halt_collision bench: %s: CTRL 2, core_enable low after the reset", where);

    // APB reset alone in the window: the event is counted afterwards with HALT_ON_ERROR at 0 and changes nothing else
    where = $sformatf("phase %0d APB reset between the error and the halt", phase);
    fresh_setup(where, 32'h3);
    event_at = apb_edge + 4;
    event_edge = event_at;
    event_request = 1'b1;
    wait_edge(event_at + 1);
    pulse_apb_reset(4);
    if (first_rise(event_at, apb_edge - 1) >= 0) check_fail(CHECK_RESET, $sformatf("%s: the error was counted before the reset", where));
    errors_issued = 1;
    transfer(1'b1, REG_CTRL, 32'h1, 1'b1, data, ready_edge);
    wait_edge(apb_edge + 30);
    read_register(REG_CTRL, data);
    if (data !== 32'h1) check_fail(CHECK_RESET, $sformatf("%s: CTRL reads %h after ENABLE was set, want 1", where, data));
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== 32'h1) check_fail(CHECK_RESET, $sformatf("%s: FRAMING_ERRORS reads %0d, want 1 counted after the reset", where, data));
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h2) check_fail(CHECK_RESET, $sformatf("%s: IRQ_STATUS reads %h, want 2", where, data));
    if (core_enable !== 1'b1) check_fail(CHECK_RESET, $sformatf("%s: core_enable %b, want 1", where, core_enable));
    $display("halt_collision bench: %s: counted after the reset, CTRL 1", where);

    // Core reset alone in the window: the event is either lost or counted, and the halt goes with the count
    where = $sformatf("phase %0d core reset between the error and the halt", phase);
    fresh_setup(where, 32'h3);
    read_register(REG_FRAMING_ERRORS, errors);
    event_at = apb_edge + 4;
    event_edge = event_at;
    event_request = 1'b1;
    wait (!event_request);
    repeat (phase % 4) @(posedge core_clk);
    pulse_core_reset(6);
    wait_edge(apb_edge + 30);
    read_register(REG_FRAMING_ERRORS, data);
    if (data == errors) begin
      errors_issued--;
      read_register(REG_CTRL, data);
      if (data !== 32'h3) check_fail(CHECK_RESET, $sformatf("%s: the error was lost but CTRL reads %h, want 3", where, data));
      if (core_enable !== 1'b1) check_fail(CHECK_RESET, $sformatf("%s: the error was lost but core_enable is %b", where, core_enable));
      $display("halt_collision bench: %s: the error was lost, CTRL 3", where);
    end else if (data == errors + 1) begin
      read_register(REG_CTRL, data);
      if (data !== 32'h2) check_fail(CHECK_RESET, $sformatf("%s: the error was counted but CTRL reads %h, want 2", where, data));
      if (core_enable !== 1'b0) check_fail(CHECK_RESET, $sformatf("%s: the error was counted but core_enable is %b", where, core_enable));
      $display("halt_collision bench: %s: the error was counted, CTRL 2", where);
    end else begin
      check_fail(CHECK_RESET, $sformatf("%s: FRAMING_ERRORS reads %0d, %0d before one error", where, data, errors));
    end
  endtask

  initial begin
    realtime core_offsets [4];
    int latencies [PHASES];
    int phases_met;
    ctrl_before = '{32'h3, 32'h3, 32'h3, 32'h3, 32'h1};
    ctrl_written = '{32'h3, 32'h1, 32'h2, 32'h0, 32'h3};
    core_offsets = '{1.3, 4.6, 7.9, 11.2};
    read_address = '{REG_CTRL, REG_FRAMING_ERRORS};
    check_names = '{"ENABLE", "HALT_ON_ERROR", "FRAMING_ERRORS", "IRQ_STATUS bit 1", "core_enable", "apb_irq rise",
                    "APB transfer", "reset", "offsets met", "read in the counting cycle"};
    for (int c = 0; c < CHECKS; c++) failures[c] = 0;
    for (int w = 0; w < WRITES; w++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        for (int p = 0; p < PHASES; p++) met[w][k][p] = 1'b0;
      end
    end
    for (int r = 0; r < READS; r++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        for (int p = 0; p < PHASES; p++) read_met[r][k][p] = 1'b0;
      end
    end
    for (int n = 0; n < EDGES; n++) irq_after[n] = 1'bx;
    apb_edge = 0;
    core_edge = 0;
    align_request = 1'b0;
    event_request = 1'b0;
    errors_issued = 0;
    errors_total = 0;
    apb_presetn = 1'b0;
    core_reset_port = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ev_error = 1'b0;
    cycles_valid = '0;
    cycles_value = '0;

    // Release both resets
    $display("halt_collision bench: reset");
    wait_edge(4);
    apb_presetn = 1'b1;
    #7;
    core_reset_port = 1'b1;
    wait_edge(apb_edge + 4);

    for (int phase = 0; phase < PHASES; phase++) begin
      realtime offset;
      realtime sample_time;
      longint start;
      longint event_at;
      longint rise;
      longint count_edge;
      string where;
      offset = core_offsets[phase % 4];
      event_launch = phase / 4;
      sample_time = offset + CORE_PERIOD * (event_launch + 1);

      // Measure the counting edge at this phase with no write; the error halts the block
      where = $sformatf("phase %0d calibration", phase);
      fresh_setup(where, 32'h3);
      align_core(offset);
      start = apb_edge;
      event_at = start + 4;
      event_edge = event_at;
      event_request = 1'b1;
      wait_edge(event_at + 25);
      rise = first_rise(start, event_at + 24);
      if (rise < 0) abort($sformatf("%s: apb_irq never rose within 24 APB edges of a framing error", where));
      count_edge = rise - 1;
      latencies[phase] = int'(count_edge - event_at);
      $display("halt_collision bench: phase %0d, ev_error sampled %.2f ns after the request edge: counted %0d APB edges after it",
               phase, sample_time, latencies[phase]);
      check_core_enable(where, start + 1, event_at + 24, NO_WRITE, count_edge, 1'b1, 1'b1, 1'b1);
      check_registers(where, 1'b0, 1'b1);

      // Sweep each kind of CTRL write from two edges before to two edges after the counting edge
      for (int w = 0; w < WRITES; w++) begin
        for (int target = OFFSET_MIN; target <= OFFSET_MAX; target++) begin
          longint predicted;
          longint write_start;
          longint write_edge;
          longint last;
          int offset_met;
          logic h_before;
          logic h_written;
          logic e_written;
          logic h_count;
          logic want_enable;
          string source;
          h_before = ctrl_before[w][1];
          h_written = ctrl_written[w][1];
          e_written = ctrl_written[w][0];
          where = $sformatf("phase %0d write %h after %h offset %s", phase, ctrl_written[w], ctrl_before[w],
                            signed_text(target));
          fresh_setup(where, ctrl_before[w]);
          align_core(offset);
          start = apb_edge;
          event_at = start + 8;
          predicted = event_at + latencies[phase];
          write_start = predicted + target - 2;
          last = predicted + 12;
          event_edge = event_at;
          event_request = 1'b1;
          wait_edge(write_start);
          write_register(REG_CTRL, ctrl_written[w], write_edge);
          wait_edge(last + 1);
          if (event_request) abort($sformatf("%s: the framing error was not issued", where));

          // Find the counting edge from the event's own rise of apb_irq, or from the calibration if it never rose
          rise = first_rise(start, last);
          if (rise >= 0) begin
            count_edge = rise - 1;
            if (count_edge != predicted) begin
              check_fail(CHECK_RISE, $sformatf("%s: apb_irq rose after edge %0d, the same error without a write was counted at %0d",
                                               where, rise, predicted));
            end
          end else begin
            count_edge = predicted;
            check_fail(CHECK_RISE, $sformatf("%s: apb_irq never rose after the framing error", where));
          end
          offset_met = int'(write_edge - count_edge);
          source = (rise < 0) ? " (no rise, taken from the calibration)" : "";
          if (offset_met >= OFFSET_MIN && offset_met <= OFFSET_MAX) met[w][offset_met - OFFSET_MIN][phase] = 1'b1;

          // Check against the collision table
          h_count = (write_edge < count_edge) ? h_written : h_before;
          want_enable = enable_level(last, write_edge, count_edge, ctrl_before[w][0], e_written, h_count);
          where = $sformatf("phase %0d write %h after %h offset %s", phase, ctrl_written[w], ctrl_before[w],
                            signed_text(offset_met));
          $display("halt_collision bench: %s: counted at edge %0d%s, write in effect at edge %0d, want ENABLE %b HALT_ON_ERROR %b",
                   where, count_edge, source, write_edge, want_enable, h_written);
          check_core_enable(where, start + 1, last, write_edge, count_edge, ctrl_before[w][0], e_written, h_count);
          check_registers(where, want_enable, h_written);
        end
      end

      // Sweep a read of CTRL and one of FRAMING_ERRORS across the counting edge
      // A read whose apb_pready rises on the counting edge returns the values from before it, ENABLE 1 and the old
      // count, and a later read the new ones.
      for (int r = 0; r < READS; r++) begin
        for (int target = OFFSET_MIN; target <= OFFSET_MAX; target++) begin
          longint predicted;
          longint read_start;
          longint read_edge;
          longint last;
          int offset_met;
          logic [31:0] data;
          logic [31:0] want;
          where = $sformatf("phase %0d read %h offset %s", phase, read_address[r], signed_text(target));
          fresh_setup(where, 32'h3);
          align_core(offset);
          start = apb_edge;
          event_at = start + 8;
          predicted = event_at + latencies[phase];
          read_start = predicted + target - 2;
          last = predicted + 12;
          event_edge = event_at;
          event_request = 1'b1;
          wait_edge(read_start);
          transfer(1'b0, read_address[r], 32'h0, 1'b0, data, read_edge);
          wait_edge(last + 1);
          if (event_request) abort($sformatf("%s: the framing error was not issued", where));
          rise = first_rise(start, last);
          if (rise >= 0) begin
            count_edge = rise - 1;
          end else begin
            count_edge = predicted;
            check_fail(CHECK_RISE, $sformatf("%s: apb_irq never rose after the framing error", where));
          end
          offset_met = int'(read_edge - count_edge);
          if (offset_met >= OFFSET_MIN && offset_met <= OFFSET_MAX) read_met[r][offset_met - OFFSET_MIN][phase] = 1'b1;
          if (r == 0) begin
            want = (offset_met > 0) ? 32'h2 : 32'h3;
          end else begin
            want = (offset_met > 0) ? errors_issued : errors_issued - 1;
          end
          where = $sformatf("phase %0d read %h offset %s", phase, read_address[r], signed_text(offset_met));
          $display("halt_collision bench: %s: counted at edge %0d, read at edge %0d returns %h, want %h", where,
                   count_edge, read_edge, data, want);
          if (data !== want) check_fail(CHECK_READ, $sformatf("%s: read returns %h, want %h", where, data, want));
          check_core_enable(where, start + 1, last, NO_WRITE, count_edge, 1'b1, 1'b1, 1'b1);
          check_registers(where, 1'b0, 1'b1);
        end
      end
    end

    // Each reset alone, once in each core alignment
    for (int phase = 0; phase < 4; phase++) begin
      align_core(core_offsets[phase]);
      event_launch = 0;
      reset_cases(phase, latencies[phase]);
    end

    // Count the phases that met each offset
    for (int w = 0; w < WRITES; w++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        phases_met = 0;
        for (int p = 0; p < PHASES; p++) phases_met += met[w][k][p];
        $display("halt_collision bench: write %h after %h: offset %s met in %0d of %0d phases", ctrl_written[w],
                 ctrl_before[w], signed_text(k + OFFSET_MIN), phases_met, PHASES);
        if (phases_met < 2) begin
          check_fail(CHECK_OFFSETS, $sformatf("write %h after %h: offset %s met in %0d phases, want two or more",
                                              ctrl_written[w], ctrl_before[w], signed_text(k + OFFSET_MIN), phases_met));
        end
      end
    end
    for (int r = 0; r < READS; r++) begin
      for (int k = 0; k < OFFSETS; k++) begin
        phases_met = 0;
        for (int p = 0; p < PHASES; p++) phases_met += read_met[r][k][p];
        $display("halt_collision bench: read %h: offset %s met in %0d of %0d phases", read_address[r],
                 signed_text(k + OFFSET_MIN), phases_met, PHASES);
        if (phases_met < 2) begin
          check_fail(CHECK_OFFSETS, $sformatf("read %h: offset %s met in %0d phases, want two or more", read_address[r],
                                              signed_text(k + OFFSET_MIN), phases_met));
        end
      end
    end
    $display("halt_collision bench: %0d framing errors issued", errors_total);

    // Report every check that failed
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHECKS; c++) begin
        if (failures[c] > 0) $display("halt_collision bench: check [%s] failed %0d times", check_names[c], failures[c]);
        total += failures[c];
      end
      if (total > 0) begin
        $display("BENCH FAIL: %0d checks failed", total);
        $fatal(1, "halt_collision bench failed");
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
