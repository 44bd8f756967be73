// Scan shift check
`timescale 1ns / 1ps

module scan_check_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int  LENGTH_MAX = 4096;
  localparam int  PATTERN_BITS = 72;
  localparam int  SLACK_CYCLES = 64;

  // shift mode: both clocks at the shift period, resets released
  logic       clock = 1'b0;
  logic       scan_en = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  hsc dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .s_axis_tdata  (32'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .s_axis_tuser  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .apb_pclk      (clock),
    .apb_presetn   (1'b1),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   (),
    .apb_irq       (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int   expected_length [CHAINS];
  int   measured_length [CHAINS];
  int   cycles;
  int   failures = 0;
  logic observed [CHAINS][LENGTH_MAX + PATTERN_BITS + SLACK_CYCLES + 1];

  // Pattern bit k: 0011 repeated, a marker, then 0011 again
  // The marker breaks the period of four, so a chain off by a multiple of four cannot match.
  function automatic logic pattern(input int k);
    logic [7:0] marker = 8'b1110_1000;
    if (k >= 32 && k < 40) begin
      return marker[39 - k];
    end
    return (k % 4) >= 2;
  endfunction

  // Find where the pattern comes out of one chain, or -1
  function automatic int find_pattern(input int chain);
    bit matched;
    for (int offset = 0; offset + PATTERN_BITS <= cycles; offset++) begin
      matched = 1'b1;
      for (int k = 0; k < PATTERN_BITS && matched; k++) begin
        matched = observed[chain][offset + k] === pattern(k);
      end
      if (matched) begin
        return offset;
      end
    end
    return -1;
  endfunction

  always #(PERIOD_NS / 2.0) clock = ~clock;

  initial begin
    int longest;

    // Read the chain lengths of the stitch
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), expected_length[chain])) begin
        $display("scan check: no +length_%0d given", chain);
        $display("SCAN CHECK FAIL");
        $fatal(1, "missing chain length");
      end
      if (expected_length[chain] < 1 || expected_length[chain] > LENGTH_MAX) begin
        $display("scan check: chain %0d length %0d is outside 1 to %0d", chain, expected_length[chain], LENGTH_MAX);
        $display("SCAN CHECK FAIL");
        $fatal(1, "bad chain length");
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    cycles = longest + PATTERN_BITS + SLACK_CYCLES;
    $display("scan check: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns", CHAINS, longest, cycles,
             PERIOD_NS);

    // Shift the pattern into every chain at once
    // Drive scan_in and sample scan_out at the falling edge, half a period away from the capturing edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(0);
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern(cycle) : 1'b0;
      end
      if (cycle % 256 == 0) begin
        $display("scan check: %0d of %0d cycles shifted", cycle, cycles);
      end
    end

    // Compare each chain's delay with its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = find_pattern(chain);
      if (measured_length[chain] == expected_length[chain]) begin
        $display("scan check: chain %0d returns the pattern after %0d shifts, its length: pass", chain,
                 measured_length[chain]);
      end else if (measured_length[chain] < 0) begin
        $display("scan check: chain %0d never returns the pattern (length %0d): FAIL", chain, expected_length[chain]);
        failures++;
      end else begin
        $display("scan check: chain %0d returns the pattern after %0d shifts, not its length %0d: FAIL", chain,
                 measured_length[chain], expected_length[chain]);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan chains fail");
    end
    $finish;
  end

endmodule
