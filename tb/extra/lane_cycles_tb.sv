// Lane tile-cycle testbench
`timescale 1ns / 1ps

module lane_cycles_tb;
  import hsc_tb_pkg::*;

  // Settings of the run
  // Code the case's first band tile alone in lane 0, 1 and 2 in turn, each after a core reset, with all-zero
  // band tiles in the lanes before it. Then stall the output long enough for its count to saturate.
  localparam string  CASE_FOLDER     = "tests/cases/workload/";
  localparam int     ZERO_TILE_FIRST = 128;
  localparam int     SETTLE_CYCLES   = 400;
  localparam int     SATURATE_STALL  = 70_000;
  localparam int     READ_REPEATS    = 3;
  localparam int     LANE_COUNT      = 3;

  // clocks and resets
  real  core_period_ns = 13.333;
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  // stream input
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  // stream output
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  // scan ports in functional mode
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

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

  // case data
  logic [35:0] input_words [INPUT_DEPTH];
  logic [31:0] expect_words [EXPECT_DEPTH];
  logic [31:0] case_header;
  int          case_bytes = 0;

  // band tile on its way through the block
  logic        tile_open = 1'b0;
  logic [7:0]  tile_index = '0;
  logic [7:0]  tile_band = '0;
  logic [1:0]  tile_sequence = '0;
  logic [3:0]  tile_planes = '0;
  logic        tile_from_case = 1'b0;
  logic [15:0] tile_weight = '0;
  int          tile_bytes = 0;
  int          tile_received = 0;
  logic        tile_done = 1'b0;
  longint      input_end_cycle = 0;
  longint      output_end_cycle = 0;

  // packet being received
  logic packet_open = 1'b0;
  int   packet_bytes = 0;
  int   packet_taken = 0;
  int   packet_words_left = 0;
  logic packet_last = 1'b0;

  // output hold check
  logic        output_held = 1'b0;
  logic [33:0] output_held_word = '0;

  // monitors
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  logic   monitor_on = 1'b0;
  int     mismatches = 0;
  string  first_mismatch = "";

  // Report one mismatch
  function automatic void mismatch(input string text);
    mismatches = mismatches + 1;
    if (mismatches == 1) begin
      first_mismatch = text;
    end
    $display("MISMATCH cycle %0d: %s", core_cycle, text);
  endfunction

  task automatic finish_fail(input string text);
    $display("cycle %0d: %s", core_cycle, text);
    if (first_mismatch == "") begin
      first_mismatch = text;
    end
    $display("BENCH FAIL: %0d mismatches, first: %s", mismatches, first_mismatch);
    $error("BENCH FAIL: %s", first_mismatch);
    $finish;
  endtask

  // core clock from the sign-off period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 13.333;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // APB clock, 40 ns, started off the core clock's edges
  initial begin
    #7.1;
    forever begin
      #20.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // Read the case's first band tile and its code bytes
  task automatic load_case();
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      input_words[i] = {KIND_MISSING, 34'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_words[i] = 32'hFFFF_FFFF;
    end
    $readmemh({CASE_FOLDER, "input.hex"}, input_words);
    $readmemh({CASE_FOLDER, "expect.hex"}, expect_words);

    // Check that the case opens with a clean band 0 tile 0 and lists it first
    if (input_words[0][35:32] != {KIND_BEAT, 2'b01} || input_words[0][31:16] != 16'h0000) begin
      finish_fail({CASE_FOLDER, "input.hex does not open with the header of tile 0 band 0"});
    end
    for (int j = 1; j <= TILE_BEATS; j++) begin
      if (input_words[j][35:32] != {KIND_BEAT, j == TILE_BEATS, 1'b0}) begin
        finish_fail($sformatf("%sinput.hex: word %0d is not sample beat %0d of the first tile", CASE_FOLDER, j,
                              j - 1));
      end
    end
    case_header = expect_words[1];
    case_bytes = int'(expect_words[2]);
    if (expect_words[0] == 32'hFFFF_FFFF || case_header[31:16] != 16'h0000 || case_header[15:8] != 8'd0
        || case_header[3:0] != 4'd0 || case_bytes < 3 || case_bytes > 65536) begin
      finish_fail({CASE_FOLDER, "expect.hex does not list tile 0 band 0 first, unflagged and unpredicted"});
    end
    for (int i = 0; i < (case_bytes + 3) / 4; i++) begin
      if (expect_words[3 + i] == 32'hFFFF_FFFF) begin
        finish_fail({CASE_FOLDER, "expect.hex is cut short in its first band tile"});
      end
    end
    $display("case %s: band tile 0 of %0d planes, %0d code bytes", CASE_FOLDER, case_header[7:4], case_bytes);
  endtask

  // Give the expected code byte at a position of the current band tile
  // An all-zero tile has no coded plane and its codeword is 0xFF 0x7F, after the weight.
  function automatic logic [7:0] expected_byte(input int position);
    logic [31:0] word;
    if (tile_from_case) begin
      word = expect_words[3 + position / 4];
      return word[8 * (position % 4) +: 8];
    end
    case (position)
      0: return tile_weight[7:0];
      1: return tile_weight[15:8];
      2: return 8'hFF;
      default: return 8'h7F;
    endcase
  endfunction

  // Check a packet header against the band tile on its way
  function automatic void output_header(input logic [31:0] data, input logic last);
    int count;
    count = int'(data[15:10]);
    if (!tile_open || packet_open || last) begin
      mismatch($sformatf("header word 0x%08h with tlast %0d, tile open %0d, packet open %0d", data, last, tile_open,
                         packet_open));
      return;
    end
    if (data[31:16] != {tile_index, tile_band} || data[1:0] != tile_sequence || data[9:6] != tile_planes
        || data[3:2] != 2'b00) begin
      mismatch($sformatf("header word 0x%08h, expected tile %0d band %0d seq %0d planes %0d, not flagged or predicted",
                         data, tile_index, tile_band, tile_sequence, tile_planes));
    end
    if (data[5] != (tile_received == 0)) begin
      mismatch($sformatf("header word 0x%08h: first-packet bit wrong after %0d bytes", data, tile_received));
    end
    if (count < 1 || count > PACKET_BYTES_MAX || tile_received + count > tile_bytes) begin
      mismatch($sformatf("header word 0x%08h: %0d bytes after %0d of %0d", data, count, tile_received, tile_bytes));
      count = 1;
    end
    if (data[4] != (tile_received + count == tile_bytes)) begin
      mismatch($sformatf("header word 0x%08h: last-packet bit wrong with %0d of %0d bytes", data,
                         tile_received + count, tile_bytes));
    end
    if (!data[4] && count != PACKET_BYTES_MAX) begin
      mismatch($sformatf("packet that is not the last carries %0d bytes", count));
    end
    packet_open = 1'b1;
    packet_bytes = count;
    packet_taken = 0;
    packet_words_left = (count + 3) / 4;
    packet_last = data[4];
  endfunction

  // Check a data word against the expected code bytes
  function automatic void output_data(input logic [31:0] data, input logic last);
    logic [7:0] value;
    if (!packet_open) begin
      mismatch($sformatf("data word 0x%08h outside a packet", data));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      value = data[8 * k +: 8];
      if (packet_taken < packet_bytes) begin
        if (value != expected_byte(tile_received)) begin
          mismatch($sformatf("tile %0d band %0d byte %0d is 0x%02h, expected 0x%02h", tile_index, tile_band,
                             tile_received, value, expected_byte(tile_received)));
        end
        packet_taken = packet_taken + 1;
        tile_received = tile_received + 1;
      end else if (value != 8'h00) begin
        mismatch($sformatf("padding byte %0d of the last word is 0x%02h", k, value));
      end
    end
    packet_words_left = packet_words_left - 1;
    if (last != (packet_words_left == 0)) begin
      mismatch($sformatf("m_axis_tlast %0d with %0d data words left in the packet", last, packet_words_left));
    end
    if (packet_words_left == 0) begin
      packet_open = 1'b0;
      if (packet_last) begin
        output_end_cycle = core_cycle;
        tile_open = 1'b0;
        tile_done = 1'b1;
      end
    end
  endfunction

  // core side monitor
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (monitor_on && core_rst_n) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        mismatch("s_axis_tready or m_axis_tvalid unknown");
      end
      if (output_held
          && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_held_word)) begin
        mismatch($sformatf("output word 0x%08h changed or withdrawn before m_axis_tready", output_held_word[31:0]));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        last_progress_cycle = core_cycle;
        if ($isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
          mismatch("output word unknown while m_axis_tvalid is high");
        end else if (m_axis_tuser) begin
          output_header(m_axis_tdata, m_axis_tlast);
        end else begin
          output_data(m_axis_tdata, m_axis_tlast);
        end
      end
      output_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      output_held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end else begin
      output_held = 1'b0;
    end
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      last_progress_cycle = core_cycle;
    end

    // watchdog
    if (core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      finish_fail($sformatf("watchdog: no stream transfer for %0d cycles, tile %0d band %0d at byte %0d of %0d",
                            WATCHDOG_CYCLES, tile_index, tile_band, tile_received, tile_bytes));
    end
    if (core_cycle > RUN_CYCLES_MAX) begin
      finish_fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES_MAX));
    end
    if (mismatches >= MISMATCH_LIMIT) begin
      finish_fail("too many mismatches");
    end
  end

  // One APB3 transfer: setup phase, then access phase until apb_pready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waits;
    #(DRIVE_DELAY);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(posedge apb_pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;
    waits = 0;
    @(posedge apb_pclk);
    while (apb_pready !== 1'b1) begin
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        finish_fail($sformatf("APB transfer to 0x%03h not complete after %0d wait states", address, waits));
      end
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0 || (!write && $isunknown(apb_prdata))) begin
      mismatch($sformatf("APB transfer to 0x%03h gave PSLVERR %0d data 0x%08h", address, apb_pslverr, apb_prdata));
    end
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until STATUS.CORE_READY reads 1
  task automatic wait_core_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls = polls + 1;
    end while (data[STATUS_CORE_READY] !== 1'b1 && polls < 40);
    if (data[STATUS_CORE_READY] !== 1'b1) begin
      finish_fail("STATUS.CORE_READY never reads 1 after core reset");
    end
  endtask

  // Read TILE_CYCLES_MAX after the block has come to rest, and see that it holds
  task automatic read_tile_cycles(output logic [15:0] value);
    logic [31:0] data;
    logic [31:0] again;
    core_cycles(SETTLE_CYCLES);
    apb_read(REG_TILE_CYCLES_MAX, data);
    for (int i = 1; i < READ_REPEATS; i++) begin
      apb_read(REG_TILE_CYCLES_MAX, again);
      if (again !== data) begin
        mismatch($sformatf("TILE_CYCLES_MAX reads %0d, then %0d with the block at rest", data[15:0], again[15:0]));
      end
    end
    value = data[15:0];
  endtask

  // Send one band tile as a burst and wait until its last packet is out
  task automatic code_tile(input logic [7:0] index, input logic [15:0] weight, input logic from_case,
                           input logic [1:0] sequence_number, input int stall_cycles);
    tile_index = index;
    tile_band = 8'd0;
    tile_sequence = sequence_number;
    tile_from_case = from_case;
    tile_weight = weight;
    tile_planes = from_case ? case_header[7:4] : 4'd0;
    tile_bytes = from_case ? case_bytes : 4;
    tile_received = 0;
    tile_done = 1'b0;
    tile_open = 1'b1;
    if (stall_cycles > 0) begin
      m_axis_tready = 1'b0;
    end
    for (int j = 0; j <= TILE_BEATS; j++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = j == 0;
      s_axis_tlast = j == TILE_BEATS;
      if (j == 0) begin
        s_axis_tdata = {index, 8'd0, weight};
      end else begin
        s_axis_tdata = from_case ? input_words[j][31:0] : 32'h0;
      end
      do begin
        @(posedge core_clk);
      end while (s_axis_tready !== 1'b1);
      #(DRIVE_DELAY);
    end
    s_axis_tvalid = 1'b0;
    input_end_cycle = core_cycle;
    if (stall_cycles > 0) begin
      core_cycles(stall_cycles);
      last_progress_cycle = core_cycle;
      #(DRIVE_DELAY);
      m_axis_tready = 1'b1;
    end
    while (!tile_done) begin
      @(posedge core_clk);
    end
    $display("cycle %0d: tile %0d band 0 seq %0d: %0d bytes out, %0d cycles from its last input beat",
             core_cycle, index, sequence_number, tile_received, output_end_cycle - input_end_cycle);
  endtask

  // Bound a tile-cycle count by the tile's port events
  // The load starts after the tile's last input beat and the last code byte comes before its last packet.
  function automatic void check_bounds(input logic [15:0] value, input string name);
    if (value < 16'd511 || longint'(value) > output_end_cycle - input_end_cycle) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after %s, outside 511 to %0d", value, name,
                         output_end_cycle - input_end_cycle));
    end
  endfunction

  // Pulse core reset between clock edges, with no tile in flight
  task automatic core_reset();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    core_cycles(RESET_PULSE);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    last_progress_cycle = core_cycle;
    wait_core_ready();
    $display("cycle %0d: core reset done", core_cycle);
  endtask

  // run
  initial begin
    logic [15:0] case_cycles [LANE_COUNT];
    logic [15:0] zero_cycles;
    logic [15:0] value;
    logic [31:0] data;

    load_case();
    $display("run lane_cycles: core clock %0.3f ns", core_period_ns);

    // Apply both resets, then set ENABLE
    #1.0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_cycles(RESET_PULSE);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    @(posedge apb_pclk);
    #10.0;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    monitor_on = 1'b1;
    last_progress_cycle = core_cycle;
    wait_core_ready();
    apb_write(REG_CTRL, 32'h1);
    zero_cycles = '0;

    // Code the case's tile in each lane, after zero tiles in the lanes before it
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane > 0) begin
        core_reset();
        apb_read(REG_TILE_CYCLES_MAX, data);
        if (data[15:0] !== case_cycles[lane - 1]) begin
          mismatch($sformatf("TILE_CYCLES_MAX reads %0d after core reset, %0d before it", data[15:0],
                             case_cycles[lane - 1]));
        end
      end
      for (int k = 0; k < lane; k++) begin
        code_tile(8'(ZERO_TILE_FIRST + k), 16'hA55A ^ 16'(k), 1'b0, 2'(k), 0);
        read_tile_cycles(value);
        check_bounds(value, $sformatf("a zero tile in lane %0d", k));
        $display("cycle %0d: TILE_CYCLES_MAX reads %0d after a zero tile in lane %0d", core_cycle, value, k);

        // The first band tile after a core reset replaces the kept value, even a larger one
        if (lane == 1) begin
          zero_cycles = value;
          if (value >= case_cycles[0]) begin
            mismatch($sformatf("TILE_CYCLES_MAX reads %0d after a zero tile, not below the %0d kept before", value,
                               case_cycles[0]));
          end
        end else if (value !== zero_cycles) begin
          mismatch($sformatf("TILE_CYCLES_MAX reads %0d after a zero tile in lane %0d, %0d in lane 0", value, k,
                             zero_cycles));
        end
      end
      code_tile(8'd0, input_words[0][15:0], 1'b1, 2'(lane), 0);
      read_tile_cycles(case_cycles[lane]);
      check_bounds(case_cycles[lane], $sformatf("the case's tile in lane %0d", lane));
      $display("cycle %0d: lane %0d took %0d cycles on the case's tile", core_cycle, lane, case_cycles[lane]);

      // Check that each lane takes exactly as long on the same tile
      // The lanes are identical, a band 0 tile waits on no neighbour, nothing else is in flight and the output is
      // always ready, so the count cannot depend on the lane.
      if (case_cycles[lane] !== case_cycles[0]) begin
        mismatch($sformatf("lane %0d took %0d cycles on the case's tile, lane 0 took %0d", lane, case_cycles[lane],
                           case_cycles[0]));
      end
    end

    // Stall the output until the count saturates
    core_reset();
    code_tile(8'd0, input_words[0][15:0], 1'b1, 2'd0, SATURATE_STALL);
    read_tile_cycles(value);
    check_bounds(value, "the stalled tile");
    if (value !== 16'hFFFF) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after a tile that the output held for %0d cycles", value,
                         SATURATE_STALL));
    end
    $display("cycle %0d: TILE_CYCLES_MAX reads %0d after the stalled tile", core_cycle, value);

    if (mismatches > 0) begin
      finish_fail("mismatches found");
    end
    $display("run lane_cycles: %0d core cycles", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
