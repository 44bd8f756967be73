// APB register file

module apb_regs (
  input  logic                                   apb_pclk,
  input  logic                                   apb_rst_n,
  input  logic                                   scan_en,
  input  logic [11:0]                            apb_paddr,
  input  logic                                   apb_psel,
  input  logic                                   apb_penable,
  input  logic                                   apb_pwrite,
  input  logic [31:0]                            apb_pwdata,
  output logic [31:0]                            apb_prdata,
  output logic                                   apb_pready,
  output logic                                   apb_pslverr,
  output logic                                   apb_irq,
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   ev_accepted,
  input  logic                                   ev_error,
  input  logic                                   ev_flagged,
  input  logic                                   ev_tile_done,
  input  logic [hsc_pkg::LANES-1:0]              cycles_valid,
  input  logic [hsc_pkg::LANES-1:0][15:0]        cycles_value,
  input  logic                                   core_busy,
  output logic                                   core_enable
);

  localparam logic [31:0] IDENTIFIER = 32'h4853_4303;

  // Word addresses of the register map
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDRESS_TILES_IN = 10'h005;
  localparam logic [9:0] ADDRESS_TILES_OUT = 10'h006;
  localparam logic [9:0] ADDRESS_FRAMING_ERRORS = 10'h007;
  localparam logic [9:0] ADDRESS_FLAGGED_TILES = 10'h008;
  localparam logic [9:0] ADDRESS_TILE_CYCLES_MAX = 10'h009;

  // Event channels, in counter order
  localparam int EVENTS = 4;
  localparam int EVENT_ACCEPTED = 0;
  localparam int EVENT_TILE_DONE = 1;
  localparam int EVENT_ERROR = 2;
  localparam int EVENT_FLAGGED = 3;

  localparam int PENDING_WIDTH = 4;
  localparam logic [PENDING_WIDTH-1:0] PENDING_FULL = '1;

  logic [EVENTS-1:0]                    core_events;
  logic [EVENTS-1:0]                    event_counted;
  logic [EVENTS-1:0][31:0]              counters;

  logic [15:0]                          core_cycles_max;
  logic [15:0]                          cycles_candidate;
  logic                                 cycles_changed;
  logic                                 cycles_ready;
  logic                                 cycles_take;
  logic [15:0]                          tile_cycles_max;

  logic                                 core_ready;
  logic                                 core_busy_held;
  logic                                 ready_sync;
  logic                                 busy_sync;

  logic                                 select;
  logic                                 access;
  logic                                 write;
  logic [9:0]                           address;
  logic [2:0]                           write_data;
  logic                                 answered;
  logic                                 respond;
  logic                                 mapped;
  logic                                 write_strobe;
  logic [31:0]                          read_value;

  logic                                 ctrl_enable;
  logic                                 ctrl_halt;
  logic                                 halt_now;
  logic [2:0]                           irq_status;
  logic [2:0]                           irq_enable;
  logic [2:0]                           irq_clear;
  logic [2:0]                           irq_set;

  assign core_events[EVENT_ACCEPTED] = ev_accepted;
  assign core_events[EVENT_TILE_DONE] = ev_tile_done;
  assign core_events[EVENT_ERROR] = ev_error;
  assign core_events[EVENT_FLAGGED] = ev_flagged;

  // Event crossings and counters
  for (genvar e = 0; e < EVENTS; e++) begin : gen_event
    logic [PENDING_WIDTH-1:0] pending;
    logic                     pending_add;
    logic                     pending_ready;
    logic                     pending_take;
    logic                     counter_clock;

    // Count events that wait to cross
    // The count saturates, so a burst of more than 15 events inside one handshake loses the excess.
    assign pending_add = core_events[e] && (pending != PENDING_FULL);
    assign pending_take = (pending != '0) && pending_ready;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        pending <= '0;
      end else if (pending_add && !pending_take) begin
        pending <= pending + 1'b1;
      end else if (pending_take && !pending_add) begin
        pending <= pending - 1'b1;
      end
    end

    // Hand one event across at a time
    cdc_handshake #(
      .WIDTH (1)
    ) u_crossing (
      .src_clk   (core_clk),
      .src_rst_n (core_rst_n),
      .src_valid (pending != '0),
      .src_data  (1'b0),
      .src_ready (pending_ready),
      .dst_clk   (apb_pclk),
      .dst_rst_n (apb_rst_n),
      .dst_valid (event_counted[e]),
      .dst_data  ()
    );

    // Gate the counter's clock to its events
    // The gate is open during reset, so that the counter takes its reset at a clock edge.
    clock_gate u_counter_gate (
      .clk     (apb_pclk),
      .enable  (event_counted[e] | !apb_rst_n),
      .scan_en (scan_en),
      .gclk    (counter_clock)
    );

    always_ff @(posedge counter_clock or negedge apb_rst_n) begin
      if (!apb_rst_n) begin
        counters[e] <= '0;
      end else begin
        counters[e] <= counters[e] + 1'b1;
      end
    end
  end

  // Core-side tile cycle maximum
  always_comb begin
    cycles_candidate = core_cycles_max;
    for (int k = 0; k < hsc_pkg::LANES; k++) begin
      if (cycles_valid[k] && (cycles_value[k] > cycles_candidate)) begin
        cycles_candidate = cycles_value[k];
      end
    end
  end

  assign cycles_take = cycles_changed && cycles_ready;

  // Mark a new maximum until it has been handed across
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_cycles_max <= '0;
      cycles_changed <= 1'b0;
    end else begin
      core_cycles_max <= cycles_candidate;
      cycles_changed <= (cycles_candidate != core_cycles_max) || (cycles_changed && !cycles_take);
    end
  end

  // Copy the maximum, held stable during the handshake
  cdc_handshake #(
    .WIDTH (16)
  ) u_cycles_crossing (
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_valid (cycles_changed),
    .src_data  (core_cycles_max),
    .src_ready (cycles_ready),
    .dst_clk   (apb_pclk),
    .dst_rst_n (apb_rst_n),
    .dst_valid (),
    .dst_data  (tile_cycles_max)
  );

  // Core-side status levels
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      core_busy_held <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      core_busy_held <= core_busy;
    end
  end

  sync_bit u_ready_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_bit u_busy_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     (core_busy_held),
    .q     (busy_sync)
  );

  sync_bit u_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ctrl_enable),
    .q     (core_enable)
  );

  // Register the APB inputs at the pins
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      select <= 1'b0;
      access <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      select <= apb_psel;
      access <= apb_penable;
      write <= apb_pwrite;
      address <= apb_paddr[11:2];
      write_data <= apb_pwdata[2:0];
    end
  end

  // Answer each transfer once
  // A setup phase is answered in the next cycle, which gives the one wait state. An access phase that
  // is still open and unanswered, because its setup fell in the reset, is answered as well.
  assign respond = select && !(access && answered);

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      answered <= 1'b0;
    end else begin
      answered <= respond || (select && answered);
    end
  end

  // Decode the address
  assign mapped = address <= ADDRESS_TILE_CYCLES_MAX;
  assign write_strobe = respond && write && mapped;

  always_comb begin
    case (address)
      ADDRESS_ID: read_value = IDENTIFIER;
      ADDRESS_CTRL: read_value = {30'd0, ctrl_halt, ctrl_enable};
      ADDRESS_STATUS: read_value = {30'd0, busy_sync, ready_sync};
      ADDRESS_IRQ_STATUS: read_value = {29'd0, irq_status};
      ADDRESS_IRQ_ENABLE: read_value = {29'd0, irq_enable};
      ADDRESS_TILES_IN: read_value = counters[EVENT_ACCEPTED];
      ADDRESS_TILES_OUT: read_value = counters[EVENT_TILE_DONE];
      ADDRESS_FRAMING_ERRORS: read_value = counters[EVENT_ERROR];
      ADDRESS_FLAGGED_TILES: read_value = counters[EVENT_FLAGGED];
      ADDRESS_TILE_CYCLES_MAX: read_value = {16'd0, tile_cycles_max};
      default: read_value = '0;
    endcase
  end

  // Drive the response pins
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond && !mapped;
      apb_prdata <= (respond && !write) ? read_value : '0;
    end
  end

  // Halt on a counted framing error
  // The halt reads HALT_ON_ERROR as it stands in the counting cycle, and wins over a write of ENABLE in that
  // cycle, since the error came before software could know of it.
  assign halt_now = ctrl_halt && event_counted[EVENT_ERROR];

  // Write the control registers
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_halt <= 1'b0;
      irq_enable <= '0;
    end else begin
      if (write_strobe && (address == ADDRESS_CTRL)) begin
        ctrl_enable <= write_data[0] && !halt_now;
        ctrl_halt <= write_data[1];
      end else if (halt_now) begin
        ctrl_enable <= 1'b0;
      end
      if (write_strobe && (address == ADDRESS_IRQ_ENABLE)) begin
        irq_enable <= write_data;
      end
    end
  end

  // Clear on write, but a new event wins
  assign irq_clear = (write_strobe && (address == ADDRESS_IRQ_STATUS)) ? write_data : 3'b000;
  assign irq_set = {event_counted[EVENT_FLAGGED], event_counted[EVENT_ERROR], event_counted[EVENT_TILE_DONE]};

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq_status <= '0;
      apb_irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
