// Four-state reset check
`timescale 1ns / 1ps

module reset_check_tb;
  import hsc_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 13.333;
  localparam real APB_PERIOD_NS = 40.0;
  localparam int  RESET_CORE_CYCLES = 40;
  localparam int  SETTLE_APB_CYCLES = 4;
  localparam int  TAIL_CORE_CYCLES = 100;
  localparam int  TRANSFER_CYCLES_MAX = 16;
  localparam int  REGISTERS = 10;
  localparam int  REPORTED_MAX = 20;

  // Register map reset values, in the order of the interface document
  localparam logic [11:0] REGISTER_OFFSET [REGISTERS] = '{
    REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_TILES_IN, REG_TILES_OUT,
    REG_FRAMING_ERRORS, REG_FLAGGED_TILES, REG_TILE_CYCLES_MAX
  };
  localparam logic [31:0] REGISTER_RESET [REGISTERS] = '{
    ID_VALUE, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0
  };
  localparam string REGISTER_NAME [REGISTERS] = '{
    "ID", "CTRL", "STATUS", "IRQ_STATUS", "IRQ_ENABLE", "TILES_IN", "TILES_OUT", "FRAMING_ERRORS",
    "FLAGGED_TILES", "TILE_CYCLES_MAX"
  };
  localparam logic [11:0] UNMAPPED_OFFSET = 12'h100;

  // Every input starts unknown, as every register and memory does
  logic        core_clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        core_rst_n;
  logic        apb_presetn;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  hsc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic checking = 1'b0;
  int   failures = 0;
  int   core_samples = 0;
  int   apb_samples = 0;

  // Report one failure, the first few in full
  function automatic void fail(input string text);
    failures++;
    if (failures <= REPORTED_MAX) begin
      $display("reset check: %0t ps: %s", $time, text);
    end
  endfunction

  // Check the core side's control outputs
  function automatic void check_core_outputs();
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
      fail($sformatf("core control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
    end
    if ($isunknown(scan_out)) begin
      fail($sformatf("scan_out unknown: %b", scan_out));
    end
    if (core_rst_n === 1'b0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      fail($sformatf("core in reset but s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
    end
  endfunction

  // Check the APB side's control outputs
  function automatic void check_apb_outputs();
    if ($isunknown({apb_pready, apb_pslverr, apb_irq})) begin
      fail($sformatf("APB control output unknown: apb_pready %b apb_pslverr %b apb_irq %b", apb_pready, apb_pslverr,
                     apb_irq));
    end
    if (apb_presetn === 1'b0 && apb_pready !== 1'b0) begin
      fail($sformatf("APB in reset but apb_pready %b", apb_pready));
    end
  endfunction

  // Sample the outputs in the middle of every cycle of their clock
  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      check_core_outputs();
    end
  end

  always @(negedge apb_pclk) begin
    if (checking) begin
      apb_samples++;
      check_apb_outputs();
    end
  end

  // Clocks
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  // Start the APB clock off the core clock's edges, since the two are asynchronous
  initial begin
    #7.1;
    forever begin
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = ~apb_pclk;
    end
  end

  // Read one register, with one wait state expected
  task automatic apb_read(input logic [11:0] offset, output logic [31:0] data, output logic error);
    int waited = 0;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = offset;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      waited++;
      if (waited > TRANSFER_CYCLES_MAX) begin
        fail($sformatf("read of 0x%03h got no apb_pready in %0d cycles", offset, TRANSFER_CYCLES_MAX));
        break;
      end
      @(posedge apb_pclk);
    end
    data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwrite = 1'bx;
  endtask

  // Read every register and compare with its reset value
  task automatic read_registers(input logic core_ready);
    logic [31:0] data;
    logic [31:0] expected;
    logic        error;
    for (int index = 0; index < REGISTERS; index++) begin
      expected = REGISTER_RESET[index];
      if (REGISTER_OFFSET[index] == REG_STATUS) begin
        expected[STATUS_CORE_READY] = core_ready;
      end
      apb_read(REGISTER_OFFSET[index], data, error);
      if (data !== expected || error !== 1'b0) begin
        fail($sformatf("%s reads 0x%08h with apb_pslverr %b, expected 0x%08h with 0", REGISTER_NAME[index], data,
                       error, expected));
      end else begin
        $display("reset check: %s reads 0x%08h", REGISTER_NAME[index], data);
      end
    end
    apb_read(UNMAPPED_OFFSET, data, error);
    if (data !== 32'd0 || error !== 1'b1) begin
      fail($sformatf("unmapped 0x%03h reads 0x%08h with apb_pslverr %b, expected 0 with 1", UNMAPPED_OFFSET, data,
                     error));
    end else begin
      $display("reset check: unmapped 0x%03h reads 0x%08h with apb_pslverr 1", UNMAPPED_OFFSET, data);
    end
  endtask

  initial begin
    $display("reset check: all state and inputs unknown, core clock %0.3f ns, APB clock %0.1f ns", CORE_PERIOD_NS,
             APB_PERIOD_NS);
    #5;

    // Assert both resets in functional mode; data inputs stay unknown
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #1;
    checking = 1'b1;
    check_core_outputs();
    check_apb_outputs();
    $display("reset check: both resets asserted, outputs checked from %0t ps", $time);
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);

    // Release the APB side alone and read the registers while the core is held
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    $display("reset check: APB reset released at %0t ps, core still in reset", $time);
    repeat (SETTLE_APB_CYCLES) @(posedge apb_pclk);
    read_registers(1'b0);

    // Release the core and read again once CORE_READY has crossed
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset check: core reset released at %0t ps", $time);
    repeat (SETTLE_APB_CYCLES) @(posedge apb_pclk);
    read_registers(1'b1);
    repeat (TAIL_CORE_CYCLES) @(posedge core_clk);

    checking = 1'b0;
    $display("reset check: %0d core and %0d APB cycles sampled", core_samples, apb_samples);
    if (failures == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d findings", failures);
      $fatal(1, "reset check failed");
    end
    $finish;
  end

endmodule
