// FLAGGED clear against its event

`timescale 1ns/1ps

module flag_clear_tb;

  import hsc_tb_pkg::*;

  localparam int LANES = hsc_pkg::LANES;
  localparam int EDGES = 1 << 14;
  localparam int PHASES = 12;
  localparam int OFFSET_MIN = -2;
  localparam int OFFSET_MAX = 2;
  localparam int OFFSETS = OFFSET_MAX - OFFSET_MIN + 1;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime CORE_PERIOD = 40.0 / 3.0;

  // Checks, in the order that they are reported
  localparam int CHECK_STATUS = 0;
  localparam int CHECK_COUNTER = 1;
  localparam int CHECK_RISE = 2;
  localparam int CHECK_DROP = 3;
  localparam int CHECK_TRANSFER = 4;
  localparam int CHECK_OFFSETS = 5;
  localparam int CHECKS = 6;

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
  logic                               ev_flagged;
  logic [LANES-1:0]                   cycles_valid;
  logic [LANES-1:0][15:0]             cycles_value;
  logic                               core_enable;

  // Edge record of the APB side
  longint                             apb_edge;
  realtime                            apb_edge_time;
  logic                               irq_after [EDGES];

  // Core clock alignment and the event request
  bit                                 align_request;
  realtime                            align_time;
  bit                                 event_request;
  longint                             event_edge;
  int                                 event_launch;
  int                                 flagged_issued;

  // Results
  string                              check_names [CHECKS];
  int                                 failures [CHECKS];
  bit                                 met [OFFSETS][PHASES];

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
    .ev_error     (1'b0),
    .ev_flagged   (ev_flagged),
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
  // An alignment request stretches one low phase so that the next rising edge lands at align_time. Only
  // stretching is allowed, because a shortened phase would be a glitch that no real clock gives.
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

  // Count APB edges
  always @(posedge apb_pclk) begin
    apb_edge++;
    apb_edge_time = $realtime;
  end

  // Record apb_irq as it stands after each edge
  // The record of an edge is written at the falling edge that follows it, so a window is read one edge after its end.
  always @(negedge apb_pclk) begin
    if (apb_edge < EDGES) begin
      irq_after[apb_edge] = apb_irq;
    end
  end

  task automatic check_fail(input int check, input string message);
    failures[check]++;
    if (failures[check] <= 12) $display("CHECK FAIL [%s] APB edge %0d: %s", check_names[check], apb_edge, message);
  endtask

  // Stop on a bench fault that leaves no result to check
  task automatic abort(input string message);
    $display("BENCH FAIL: APB edge %0d: %s", apb_edge, message);
    $fatal(1, "flag_clear bench failed");
  endtask

  // Wait until just after the given APB edge
  task automatic wait_edge(input longint edge_number);
    if (edge_number >= EDGES - 4) abort("edge record full");
    while (apb_edge < edge_number) begin
      @(posedge apb_pclk);
      #1;
    end
  endtask

  // Run one APB transfer from just after an edge to just after the edge that ends it
  // The edge after which apb_pready is high is returned, and a write is taken to take effect on it. The interface
  // names no edge for a write, but the set-wins rule pins this one, because a write there must leave the bit of a
  // same-edge event set and a write one edge later must clear it.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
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
    if (ready_edge != start + 2) begin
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
    transfer(1'b1, address, data, read_data, ready_edge);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    longint ready_edge;
    transfer(1'b0, address, 32'h0, data, ready_edge);
  endtask

  // Drive ev_flagged for one core cycle from the core edge launch + 1 after the requested APB edge
  // A process of its own stands in for a fork, so that the write and the event can overlap.
  initial begin
    forever begin
      wait (event_request);
      if (apb_edge > event_edge) abort("event requested for an APB edge already past");
      wait_edge(event_edge);
      repeat (event_launch + 1) @(posedge core_clk);
      #1;
      ev_flagged = 1'b1;
      flagged_issued++;
      @(posedge core_clk);
      #1;
      ev_flagged = 1'b0;
      event_request = 1'b0;
    end
  end

  // Place the core rising edges at offset nanoseconds after every APB rising edge, modulo the core period
  task automatic align_core(input realtime offset);
    wait_edge(apb_edge + 1);
    align_time = apb_edge_time + APB_PERIOD + offset;
    align_request = 1'b1;
    wait (!align_request);
    wait_edge(apb_edge + 1);
  endtask

  // Start a trial with bit 2 clear and enable 2 set
  // A bit 2 left set by the previous trial is cleared here, and apb_irq must drop one edge after that clear.
  task automatic fresh_setup(input string where);
    logic [31:0] data;
    longint ready_edge;
    write_register(REG_IRQ_ENABLE, 32'h4, ready_edge);
    read_register(REG_IRQ_STATUS, data);
    write_register(REG_IRQ_STATUS, 32'h4, ready_edge);
    wait_edge(ready_edge + 2);
    if (data[2] === 1'b1) begin
      if (irq_after[ready_edge] !== 1'b1 || irq_after[ready_edge + 1] !== 1'b0) begin
        check_fail(CHECK_DROP, $sformatf("%s setup: apb_irq %b after the clear's edge %0d and %b one edge later, want 1 and 0",
                                         where, irq_after[ready_edge], ready_edge, irq_after[ready_edge + 1]));
      end
    end
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h0) check_fail(CHECK_STATUS, $sformatf("%s setup: IRQ_STATUS reads %h after the clear, want 0", where, data));
    read_register(REG_IRQ_ENABLE, data);
    if (data !== 32'h4) check_fail(CHECK_STATUS, $sformatf("%s setup: IRQ_ENABLE reads %h, want 4", where, data));
    if (apb_irq !== 1'b0) check_fail(CHECK_DROP, $sformatf("%s setup: apb_irq %b with bit 2 clear", where, apb_irq));
  endtask

  function automatic string signed_text(input longint value);
    string text;
    text = $sformatf("%0d", value);
    if (value > 0) text = {"+", text};
    return text;
  endfunction

  // Find the first edge in a window after which apb_irq is high
  function automatic longint first_rise(input longint first, input longint last);
    for (longint n = first; n <= last; n++) begin
      if (irq_after[n] === 1'b1) return n;
    end
    return -1;
  endfunction

  // Check apb_irq edge by edge against the bit's set edge and, for a later write, its clear edge
  // A mismatch from the clear's edge on belongs to the drop, anything earlier to the rise.
  task automatic check_pin(input string where, input longint first, input longint last, input longint set_edge,
                           input longint clear_edge, input int offset);
    logic want;
    bit rise_reported;
    bit drop_reported;
    rise_reported = 1'b0;
    drop_reported = 1'b0;
    for (longint n = first; n <= last; n++) begin
      want = (n > set_edge) && !(offset > 0 && n > clear_edge);
      if (irq_after[n] !== want) begin
        if (offset > 0 && n >= clear_edge) begin
          if (!drop_reported) begin
            check_fail(CHECK_DROP, $sformatf("%s: apb_irq %b after edge %0d (clear edge %s), want %b and the drop one edge after the clear",
                                             where, irq_after[n], n, signed_text(n - clear_edge), want));
          end
          drop_reported = 1'b1;
        end else begin
          if (!rise_reported) begin
            check_fail(CHECK_RISE, $sformatf("%s: apb_irq %b after edge %0d (set edge %s), want %b and the rise one edge after the set",
                                             where, irq_after[n], n, signed_text(n - set_edge), want));
          end
          rise_reported = 1'b1;
        end
      end
    end
  endtask

  // Check IRQ_STATUS and FLAGGED_TILES after a trial
  task automatic check_registers(input string where, input bit want_set, input int offset);
    logic [31:0] data;
    read_register(REG_IRQ_STATUS, data);
    if (data !== {29'h0, want_set, 2'b00}) begin
      if (offset == 0) begin
        check_fail(CHECK_STATUS, $sformatf("%s: IRQ_STATUS reads %h after a write of 1 on the event's edge, want 4 (the new event's bit is set)",
                                           where, data));
      end else begin
        check_fail(CHECK_STATUS, $sformatf("%s: IRQ_STATUS reads %h, want %h", where, data, {29'h0, want_set, 2'b00}));
      end
    end
    read_register(REG_FLAGGED_TILES, data);
    if (data !== flagged_issued) begin
      check_fail(CHECK_COUNTER, $sformatf("%s: FLAGGED_TILES reads %0d, want %0d", where, data, flagged_issued));
    end
  endtask

  initial begin
    realtime core_offsets [4];
    int phases_met [OFFSETS];
    int latency;
    core_offsets = '{1.3, 4.6, 7.9, 11.2};
    check_names = '{"IRQ_STATUS bit 2", "FLAGGED_TILES", "apb_irq rise", "apb_irq drop", "APB transfer",
                    "offsets met"};
    for (int c = 0; c < CHECKS; c++) failures[c] = 0;
    for (int k = 0; k < OFFSETS; k++) begin
      for (int p = 0; p < PHASES; p++) met[k][p] = 1'b0;
    end
    for (int n = 0; n < EDGES; n++) irq_after[n] = 1'bx;
    apb_edge = 0;
    apb_edge_time = 0;
    align_request = 1'b0;
    event_request = 1'b0;
    flagged_issued = 0;
    apb_presetn = 1'b0;
    core_reset_port = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ev_flagged = 1'b0;
    cycles_valid = '0;
    cycles_value = '0;

    // Release both resets
    $display("flag_clear bench: reset");
    wait_edge(4);
    apb_presetn = 1'b1;
    #7;
    core_reset_port = 1'b1;
    wait_edge(apb_edge + 4);

    for (int phase = 0; phase < PHASES; phase++) begin
      realtime offset;
      realtime sample_time;
      int launch;
      longint start;
      longint event_at;
      longint rise;
      longint set_edge;
      string where;
      offset = core_offsets[phase % 4];
      launch = phase / 4;
      event_launch = launch;
      sample_time = offset + CORE_PERIOD * (launch + 1);

      // Measure the event's set edge at this phase with no write
      where = $sformatf("phase %0d calibration", phase);
      fresh_setup(where);
      align_core(offset);
      start = apb_edge;
      event_at = start + 4;
      event_edge = event_at;
      event_request = 1'b1;
      wait_edge(event_at + 25);
      rise = first_rise(start, event_at + 24);
      if (rise < 0) begin
        check_fail(CHECK_RISE, $sformatf("%s: apb_irq never rose within 24 APB edges of a flagged event", where));
        check_registers(where, 1'b1, -OFFSETS);
        continue;
      end
      set_edge = rise - 1;
      latency = int'(set_edge - event_at);
      $display("flag_clear bench: phase %0d, ev_flagged sampled %.2f ns after the request edge: bit 2 sets %0d APB edges after it",
               phase, sample_time, latency);
      check_pin(where, start, event_at + 24, set_edge, 0, -OFFSETS);
      check_registers(where, 1'b1, -OFFSETS);

      // Sweep the write of 1 from two edges before to two edges after the set edge
      for (int target = OFFSET_MIN; target <= OFFSET_MAX; target++) begin
        longint predicted;
        longint write_start;
        longint write_edge;
        longint last;
        int offset_met;
        string source;
        string met_text;
        where = $sformatf("phase %0d offset %s", phase, signed_text(target));
        fresh_setup(where);
        align_core(offset);
        start = apb_edge;
        event_at = start + 8;
        predicted = event_at + latency;
        write_start = predicted + target - 2;
        last = predicted + 12;
        event_edge = event_at;
        event_request = 1'b1;
        wait_edge(write_start);
        write_register(REG_IRQ_STATUS, 32'h4, write_edge);
        wait_edge(last + 1);
        if (event_request) abort($sformatf("%s: the flagged event was not issued", where));

        // Find the set edge from the event's own rise of apb_irq, or from the calibration if it never rose
        rise = first_rise(start, last);
        if (rise >= 0) begin
          set_edge = rise - 1;
          if (set_edge != predicted) begin
            check_fail(CHECK_RISE, $sformatf("%s: apb_irq rose after edge %0d, the same event without a write set bit 2 at %0d",
                                             where, rise, predicted));
          end
        end else begin
          set_edge = predicted;
        end
        offset_met = int'(write_edge - set_edge);
        source = "";
        if (rise < 0) source = " (no rise, taken from the calibration)";
        met_text = signed_text(offset_met);
        $display("flag_clear bench: %s: bit 2 set at edge %0d%s, write in effect at edge %0d, met offset %s",
                 where, set_edge, source, write_edge, met_text);
        if (offset_met >= OFFSET_MIN && offset_met <= OFFSET_MAX) met[offset_met - OFFSET_MIN][phase] = 1'b1;

        check_pin(where, start, last, set_edge, write_edge, offset_met);
        check_registers(where, offset_met <= 0, offset_met);
      end
    end

    // Count the phases that met each offset
    for (int k = 0; k < OFFSETS; k++) begin
      phases_met[k] = 0;
      for (int p = 0; p < PHASES; p++) phases_met[k] += met[k][p];
      $display("flag_clear bench: offset %s met in %0d of %0d phases", signed_text(k + OFFSET_MIN), phases_met[k], PHASES);
      if (phases_met[k] < 2) begin
        check_fail(CHECK_OFFSETS, $sformatf("offset %s met in %0d phases, want two or more", signed_text(k + OFFSET_MIN),
                                            phases_met[k]));
      end
    end
    $display("flag_clear bench: %0d phases met offset 0 exactly", phases_met[-OFFSET_MIN]);
    $display("flag_clear bench: %0d flagged events issued", flagged_issued);

    // Report every check that failed
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHECKS; c++) begin
        if (failures[c] > 0) $display("flag_clear bench: check [%s] failed %0d times", check_names[c], failures[c]);
        total += failures[c];
      end
      if (total > 0) begin
        $display("BENCH FAIL: %0d checks failed", total);
        $fatal(1, "flag_clear bench failed");
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
