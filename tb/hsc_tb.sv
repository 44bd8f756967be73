// Ortanique-HSC top-level testbench
`timescale 1ns / 1ps

module hsc_tb;
  import hsc_tb_pkg::*;

  // clocks and resets
  real  core_period_ns = 13.333;
  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  event resets_applied;
  event source_start;

  // stream input
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  // stream output
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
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

  // run settings
  string        test_name = "";
  string        case_name = "";
  int unsigned  seed = 1;
  source_mode_t source_mode = SOURCE_BURST;
  sink_mode_t   sink_mode = SINK_RANDOM;

  // case data
  logic [35:0] input_words [INPUT_DEPTH];
  logic [31:0] expect_words [EXPECT_DEPTH];
  logic [31:0] counter_words [4];
  int          input_length = 0;
  int          reset_points = 0;
  int          expect_tiles = 0;
  logic [31:0] expect_header [MAX_TILES];
  int          expect_bytes [MAX_TILES];
  int          expect_offset [MAX_TILES];
  int          expect_received [MAX_TILES];
  int          segment_tiles [MAX_SEGMENTS];
  int          segment_received [MAX_SEGMENTS];

  // mismatches
  int    mismatches = 0;
  string first_mismatch = "";

  // cycle count and watchdog
  longint core_cycle = 0;
  longint last_progress_cycle = 0;
  logic   outputs_known = 1'b0;

  // input seen at the port
  int          segment = 0;
  int          headers_seen = 0;
  logic        frame_open = 1'b0;
  int          frame_beats = 0;
  logic [7:0]  frame_tile = '0;
  logic [7:0]  frame_band = '0;
  int          tiles_clean = 0;
  int          tiles_clean_segment = 0;
  int          tiles_discarded = 0;
  longint      clean_cycle [MAX_TILES];
  logic [15:0] clean_key [MAX_TILES];
  logic [1:0]  clean_sequence [MAX_TILES];
  int          clean_segment [MAX_TILES];
  logic        clean_pending [MAX_TILES];
  longint      span_max = 0;
  longint      window_start_cycle = 0;
  longint      window_end_cycle = 0;
  longint      window_samples = 0;
  longint      last_port_event_cycle = 0;

  // source control
  logic source_done = 1'b0;
  logic headers_disabled = 1'b1;
  logic header_blocked_check = 1'b0;
  logic header_was_blocked = 1'b0;
  logic first_beat_after_reset = 1'b0;
  int   core_resets_asserted = 0;
  int   core_resets_released = 0;

  // output seen at the port
  logic        packet_open = 1'b0;
  int          packet_words_left = 0;
  int          packet_bytes = 0;
  int          packet_byte_index = 0;
  int          packet_slot = -1;
  logic        packet_last = 1'b0;
  logic        output_held = 1'b0;
  logic [33:0] output_held_word = '0;
  int          tiles_done = 0;
  int          tiles_done_segment = 0;
  longint      done_cycle [MAX_TILES];
  int          packets_seen = 0;

  // band tiles being reassembled
  logic        open_valid [OPEN_TILES_MAX];
  int          open_expect [OPEN_TILES_MAX];
  int          open_bytes [OPEN_TILES_MAX];
  int          open_packets [OPEN_TILES_MAX];
  logic        open_failed [OPEN_TILES_MAX];
  logic [31:0] open_header [OPEN_TILES_MAX];

  // output sink state
  int unsigned sink_random = 1;
  int          sink_stall_left = 0;
  int          sink_active_left = 0;
  logic        sink_hold = 1'b0;

  // register side
  logic [31:0] counter_base [4];
  logic        apb_reset_done = 1'b0;
  int          port_base_in = 0;
  int          port_base_out = 0;
  logic        apb_hold_allowed = 1'b0;

  // APB edges counted from the start, and the last edges where apb_pready and apb_irq changed
  longint      apb_edge = 0;
  longint      pready_rise_edge = -1;
  longint      irq_rise_edge = -1;
  longint      irq_fall_edge = -1;
  logic        pready_last = 1'b0;
  logic        irq_last = 1'b0;
  longint      header_apb_edge = 0;

  // flagged tiles of the flag_irq run
  logic        flag_tile_request = 1'b0;
  logic [7:0]  flag_band = '0;
  int          flag_expect_offset = 0;
  int          flag_coincidences = 0;

  // tiles of the halt sequences
  logic        halt_request = 1'b0;
  int          halt_error_kind = 0;
  logic        halt_hold_last = 1'b0;
  int          halt_expect_offset = 0;
  int          halt_clean_before = 0;
  longint      discard_cycle = 0;
  longint      header_cycle = 0;
  logic        discard_follow = 1'b0;
  logic        discard_end_low = 1'b0;
  string       discard_text = "";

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

  // Choose the case and the traffic of a run
  task automatic select_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    case (test_name)
      "workload": begin
        case_name = "workload";
      end
      "random": begin
        case_name = "random";
        source_mode = SOURCE_GAPS;
      end
      "backpressure": begin
        case_name = "random";
        source_mode = SOURCE_GAPS;
        sink_mode = SINK_LONG;
      end
      "paced": begin
        case_name = "workload";
        source_mode = SOURCE_PACED;
      end
      "framing": begin
        case_name = "framing";
        source_mode = SOURCE_GAPS;
      end
      "core_reset": begin
        case_name = "core_reset";
      end
      "apb_reset": begin
        case_name = "workload";
      end
      "registers": begin
        case_name = "workload";
      end
      "worstcase": begin
        case_name = "worstcase";
      end
      "owner_idle": begin
        case_name = "owner_idle";
      end
      "deadlock": begin
        case_name = "deadlock";
        sink_mode = SINK_LONG;
      end
      "lane_cycles": begin
        case_name = "workload";
        sink_mode = SINK_READY;
      end
      default: begin
        finish_fail($sformatf("unknown run %s", test_name));
      end
    endcase
    sink_random = seed * 32'h9E37_79B9 + 32'h1234_5677;
    $display("run %s: case %s, seed %0d, core clock %0.3f ns", test_name, case_name, seed, core_period_ns);
  endtask

  // Read the case files and index the expected band tiles
  task automatic load_case();
    string folder;
    int index;
    int tile_index;
    logic [7:0] tile_segment;

    // Fill with markers first, since a missing file is only a warning
    for (int i = 0; i < INPUT_DEPTH; i++) begin
      input_words[i] = {KIND_MISSING, 34'h0};
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_words[i] = 32'hFFFF_FFFF;
    end
    for (int i = 0; i < 4; i++) begin
      counter_words[i] = 32'hFFFF_FFFF;
    end

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "input.hex"}, input_words);
    $readmemh({folder, "expect.hex"}, expect_words);
    $readmemh({folder, "counters.hex"}, counter_words);

    // input beats and reset points
    index = 0;
    while (index < INPUT_DEPTH && input_words[index][35:34] != KIND_END) begin
      if (input_words[index][35:34] == KIND_MISSING) begin
        finish_fail($sformatf("%sinput.hex is missing or has no end word (line %0d)", folder, index + 1));
      end
      if (input_words[index][35:34] == KIND_RESET) begin
        reset_points = reset_points + 1;
      end
      index = index + 1;
    end
    if (index == INPUT_DEPTH) begin
      finish_fail($sformatf("%sinput.hex is longer than the bench's %0d words", folder, INPUT_DEPTH));
    end
    input_length = index;
    if (reset_points >= MAX_SEGMENTS) begin
      finish_fail($sformatf("%sinput.hex has more than %0d reset points", folder, MAX_SEGMENTS - 1));
    end

    // expected band tiles
    expect_tiles = int'(expect_words[0]);
    if (expect_words[0] == 32'hFFFF_FFFF || expect_tiles > MAX_TILES) begin
      finish_fail($sformatf("%sexpect.hex is missing or lists too many band tiles", folder));
    end
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_tiles[s] = 0;
      segment_received[s] = 0;
    end
    index = 1;
    for (tile_index = 0; tile_index < expect_tiles; tile_index++) begin
      if (index + 2 > EXPECT_DEPTH) begin
        finish_fail($sformatf("%sexpect.hex is longer than the bench's %0d words", folder, EXPECT_DEPTH));
      end
      expect_header[tile_index] = expect_words[index];
      expect_bytes[tile_index] = int'(expect_words[index + 1]);
      expect_offset[tile_index] = index + 2;
      expect_received[tile_index] = 0;
      tile_segment = expect_words[index][15:8];
      if (expect_bytes[tile_index] < 1 || expect_bytes[tile_index] > 65536) begin
        finish_fail($sformatf("%sexpect.hex: band tile %0d has %0d code bytes", folder, tile_index,
                              expect_bytes[tile_index]));
      end
      if (int'(tile_segment) > reset_points) begin
        finish_fail($sformatf("%sexpect.hex: band tile %0d is in segment %0d of %0d", folder, tile_index,
                              tile_segment, reset_points));
      end
      for (int j = 0; j < tile_index; j++) begin
        if (expect_header[j][31:8] == expect_header[tile_index][31:8]
            && expect_header[j][1:0] == expect_header[tile_index][1:0]) begin
          finish_fail($sformatf("%sexpect.hex: band tiles %0d and %0d share a key", folder, j, tile_index));
        end
      end
      segment_tiles[int'(tile_segment)] = segment_tiles[int'(tile_segment)] + 1;
      index = index + 2 + (expect_bytes[tile_index] + 3) / 4;
      if (index > EXPECT_DEPTH) begin
        finish_fail($sformatf("%sexpect.hex is longer than the bench's %0d words", folder, EXPECT_DEPTH));
      end
    end

    // Check the length; no word of a valid file is all ones, so the fill marker shows a short file
    for (int i = 0; i < index; i++) begin
      if (expect_words[i] == 32'hFFFF_FFFF) begin
        finish_fail($sformatf("%sexpect.hex is cut short at line %0d", folder, i + 1));
      end
    end
    if (index < EXPECT_DEPTH && expect_words[index] != 32'hFFFF_FFFF) begin
      finish_fail($sformatf("%sexpect.hex has words after its last band tile", folder));
    end
    for (int i = 0; i < 4; i++) begin
      if (counter_words[i] == 32'hFFFF_FFFF) begin
        finish_fail($sformatf("%scounters.hex is missing or short", folder));
      end
      counter_base[i] = 32'h0;
    end
    $display("case %s: %0d input words, %0d reset points, %0d band tiles, counters %0d %0d %0d %0d", case_name,
             input_length, reset_points, expect_tiles, counter_words[0], counter_words[1], counter_words[2],
             counter_words[3]);
  endtask

  // Find the expected band tile of a key in the current segment
  function automatic int find_expected(input logic [7:0] tile, input logic [7:0] band,
                                       input logic [1:0] sequence_number);
    for (int i = 0; i < expect_tiles; i++) begin
      if (expect_header[i][31:24] == tile && expect_header[i][23:16] == band
          && int'(expect_header[i][15:8]) == segment && expect_header[i][1:0] == sequence_number) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [7:0] expected_byte(input int tile_index, input int position);
    logic [31:0] word;
    word = expect_words[expect_offset[tile_index] + position / 4];
    return word[8 * (position % 4) +: 8];
  endfunction

  function automatic string key_text(input logic [7:0] tile, input logic [7:0] band,
                                     input logic [1:0] sequence_number);
    return $sformatf("(tile %0d, band %0d, seq %0d, segment %0d)", tile, band, sequence_number, segment);
  endfunction

  // Drop partial packets and band tiles at a core reset
  function automatic void output_reset();
    packet_open = 1'b0;
    packet_slot = -1;
    output_held = 1'b0;
    for (int i = 0; i < OPEN_TILES_MAX; i++) begin
      open_valid[i] = 1'b0;
    end
  endfunction

  function automatic int open_tiles();
    int count;
    count = 0;
    for (int i = 0; i < OPEN_TILES_MAX; i++) begin
      if (open_valid[i]) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // Track framing of the accepted input beats
  function automatic void input_beat(input logic user, input logic last, input logic [31:0] data);
    if (user) begin
      discard_follow = 1'b0;
      if (frame_open) begin
        tiles_discarded = tiles_discarded + 1;
        discard_cycle = core_cycle;
        $display("cycle %0d: input tile %0d band %0d discarded, header after %0d beats", core_cycle, frame_tile,
                 frame_band, frame_beats);
      end
      frame_open = 1'b1;
      frame_beats = 0;
      frame_tile = data[31:24];
      frame_band = data[23:16];
      headers_seen = headers_seen + 1;
      header_cycle = core_cycle;
      header_apb_edge = apb_edge;
      if (headers_seen == 2) begin
        window_start_cycle = core_cycle;
        window_samples = 0;
      end
    end else begin
      if (headers_seen >= 2) begin
        window_samples = window_samples + 2;
      end
      if (frame_open) begin
        frame_beats = frame_beats + 1;
        if (frame_beats == TILE_BEATS && last) begin
          frame_open = 1'b0;
          clean_cycle[tiles_clean] = core_cycle;
          clean_key[tiles_clean] = {frame_tile, frame_band};
          clean_sequence[tiles_clean] = 2'(tiles_clean_segment);
          clean_segment[tiles_clean] = segment;
          clean_pending[tiles_clean] = 1'b1;
          tiles_clean = tiles_clean + 1;
          tiles_clean_segment = tiles_clean_segment + 1;
          last_port_event_cycle = core_cycle;
          $display("cycle %0d: input tile %0d band %0d accepted (%0d clean)", core_cycle, frame_tile, frame_band,
                   tiles_clean);
        end else if (frame_beats == TILE_BEATS || last) begin
          frame_open = 1'b0;
          tiles_discarded = tiles_discarded + 1;
          discard_cycle = core_cycle;
          discard_follow = 1'b1;
          discard_end_low = !last;
          discard_text = $sformatf("tile %0d band %0d was discarded with tlast %0d at beat %0d", frame_tile, frame_band,
                                   last, frame_beats - 1);
          $display("cycle %0d: input tile %0d band %0d discarded, tlast %0d at beat %0d", core_cycle, frame_tile,
                   frame_band, last, frame_beats - 1);
        end
      end
    end
    window_end_cycle = core_cycle;
  endfunction

  // Check a packet header and open or continue its band tile
  function automatic void output_header(input logic [31:0] data, input logic last);
    logic [7:0] tile;
    logic [7:0] band;
    int         count;
    logic       first_packet;
    logic       last_packet;
    logic [1:0] sequence_number;
    int         slot;
    int         index;

    tile = data[31:24];
    band = data[23:16];
    count = int'(data[15:10]);
    first_packet = data[5];
    last_packet = data[4];
    sequence_number = data[1:0];
    packets_seen = packets_seen + 1;

    if (packet_open) begin
      mismatch($sformatf("header word 0x%08h inside a packet, %0d data words missing", data, packet_words_left));
    end
    if (last) begin
      mismatch($sformatf("header word 0x%08h with m_axis_tlast", data));
    end
    if (count < 1 || count > PACKET_BYTES_MAX) begin
      mismatch($sformatf("packet of %s carries %0d bytes", key_text(tile, band, sequence_number), count));
      count = 1;
    end
    if (!last_packet && count != PACKET_BYTES_MAX) begin
      mismatch($sformatf("packet of %s that is not the last carries %0d bytes, not %0d",
                         key_text(tile, band, sequence_number), count, PACKET_BYTES_MAX));
    end
    if (data[3] && data[2]) begin
      mismatch($sformatf("packet of %s is both flagged and predicted", key_text(tile, band, sequence_number)));
    end

    // Find the open band tile of this key
    slot = -1;
    for (int i = 0; i < OPEN_TILES_MAX; i++) begin
      if (open_valid[i] && open_header[i][31:16] == data[31:16] && open_header[i][1:0] == sequence_number) begin
        slot = i;
      end
    end

    if (first_packet) begin
      if (slot >= 0) begin
        mismatch($sformatf("first packet of %s while it is still open", key_text(tile, band, sequence_number)));
        open_valid[slot] = 1'b0;
      end
      index = find_expected(tile, band, sequence_number);
      slot = -1;
      if (index < 0) begin
        mismatch($sformatf("unexpected band tile %s", key_text(tile, band, sequence_number)));
      end else if (expect_received[index] > 0) begin
        mismatch($sformatf("band tile %s arrived again", key_text(tile, band, sequence_number)));
      end else begin
        for (int i = OPEN_TILES_MAX - 1; i >= 0; i--) begin
          if (!open_valid[i]) begin
            slot = i;
          end
        end
        if (slot < 0) begin
          mismatch($sformatf("more than %0d band tiles open at once", OPEN_TILES_MAX));
        end else begin
          open_valid[slot] = 1'b1;
          open_expect[slot] = index;
          open_bytes[slot] = 0;
          open_packets[slot] = 0;
          open_failed[slot] = 1'b0;
          open_header[slot] = data;
          if (data[9:6] != expect_header[index][7:4] || data[3:2] != expect_header[index][3:2]) begin
            mismatch($sformatf("band tile %s: planes %0d flag %0d predict %0d, expected %0d %0d %0d",
                               key_text(tile, band, sequence_number), data[9:6], data[3], data[2],
                               expect_header[index][7:4], expect_header[index][3], expect_header[index][2]));
            open_failed[slot] = 1'b1;
          end
        end
      end
    end else if (slot < 0) begin
      mismatch($sformatf("packet of %s without its first packet", key_text(tile, band, sequence_number)));
    end else if ({data[9:6], data[3:2]} != {open_header[slot][9:6], open_header[slot][3:2]}) begin
      mismatch($sformatf("packet of %s changes planes, flag or predict: 0x%08h after 0x%08h",
                         key_text(tile, band, sequence_number), data, open_header[slot]));
    end

    packet_open = 1'b1;
    packet_words_left = (count + 3) / 4;
    packet_bytes = count;
    packet_byte_index = 0;
    packet_slot = slot;
    packet_last = last_packet;
  endfunction

  // Take the span from a band tile's last input beat to its last packet
  // Tiles are numbered among the clean tiles since core reset, so the clean tile of the key is the oldest pending
  // one of this segment with the same tile, band and sequence number.
  function automatic void close_span(input logic [31:0] header);
    for (int i = 0; i < tiles_clean; i++) begin
      if (clean_pending[i] && clean_segment[i] == segment && clean_key[i] == header[31:16]
          && clean_sequence[i] == header[1:0]) begin
        clean_pending[i] = 1'b0;
        if (core_cycle - clean_cycle[i] > span_max) begin
          span_max = core_cycle - clean_cycle[i];
        end
        return;
      end
    end
    mismatch($sformatf("band tile %s sent with no clean input tile of its key", key_text(header[31:24],
                       header[23:16], header[1:0])));
  endfunction

  // Close the spans of the band tiles that a core reset abandons
  function automatic void abandon_spans();
    for (int i = 0; i < tiles_clean; i++) begin
      if (clean_pending[i]) begin
        clean_pending[i] = 1'b0;
        if (core_cycle - clean_cycle[i] > span_max) begin
          span_max = core_cycle - clean_cycle[i];
        end
      end
    end
  endfunction

  // Bound TILE_CYCLES_MAX by the port events up to now
  // A lane loads a band tile only after its last input beat, and its last code byte comes before the tile's last
  // packet, or before the core reset that abandons it. A tile still in flight has spent at most the cycles since its
  // last input beat.
  function automatic longint tile_cycles_bound();
    longint bound;
    bound = span_max;
    for (int i = 0; i < tiles_clean; i++) begin
      if (clean_pending[i] && core_cycle - clean_cycle[i] > bound) begin
        bound = core_cycle - clean_cycle[i];
      end
    end
    return bound;
  endfunction

  function automatic void check_tile_cycles(input logic [15:0] value, input string when);
    longint bound;
    bound = tile_cycles_bound();
    if (longint'(value) > bound) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d %s, more than the %0d cycles from a band tile's last input %s",
                         value, when, bound, "beat to its last packet"));
    end
  endfunction

  // Close a band tile after its last packet
  function automatic void output_tile_end(input int slot);
    int index;
    logic [31:0] header;
    string verdict;
    index = open_expect[slot];
    header = open_header[slot];
    if (open_bytes[slot] != expect_bytes[index]) begin
      mismatch($sformatf("band tile %s ends after %0d bytes, expected %0d", key_text(header[31:24], header[23:16],
                         header[1:0]), open_bytes[slot], expect_bytes[index]));
      open_failed[slot] = 1'b1;
    end
    expect_received[index] = expect_received[index] + 1;
    segment_received[segment] = segment_received[segment] + 1;
    close_span(header);
    verdict = open_failed[slot] ? "MISMATCH" : "match";
    $display("cycle %0d: output tile %0d band %0d seq %0d: %0d bytes in %0d packets, %s", core_cycle, header[31:24],
             header[23:16], header[1:0], open_bytes[slot], open_packets[slot], verdict);
    open_valid[slot] = 1'b0;
  endfunction

  // Check a data word against the expected code bytes
  function automatic void output_data(input logic [31:0] data, input logic last);
    logic [7:0] value;
    int         index;
    if (!packet_open) begin
      mismatch($sformatf("data word 0x%08h outside a packet", data));
      return;
    end
    for (int k = 0; k < 4; k++) begin
      value = data[8 * k +: 8];
      if (packet_byte_index < packet_bytes) begin
        if (packet_slot >= 0) begin
          index = open_expect[packet_slot];
          if (open_bytes[packet_slot] >= expect_bytes[index]) begin
            if (!open_failed[packet_slot]) begin
              mismatch($sformatf("band tile %s has more than %0d bytes", key_text(open_header[packet_slot][31:24],
                                 open_header[packet_slot][23:16], open_header[packet_slot][1:0]), expect_bytes[index]));
            end
            open_failed[packet_slot] = 1'b1;
          end else if (value != expected_byte(index, open_bytes[packet_slot]) && !open_failed[packet_slot]) begin
            mismatch($sformatf("band tile %s byte %0d is 0x%02h, expected 0x%02h",
                               key_text(open_header[packet_slot][31:24], open_header[packet_slot][23:16],
                                        open_header[packet_slot][1:0]), open_bytes[packet_slot], value,
                               expected_byte(index, open_bytes[packet_slot])));
            open_failed[packet_slot] = 1'b1;
          end
          open_bytes[packet_slot] = open_bytes[packet_slot] + 1;
        end
        packet_byte_index = packet_byte_index + 1;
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
        done_cycle[tiles_done] = core_cycle;
        tiles_done = tiles_done + 1;
        tiles_done_segment = tiles_done_segment + 1;
        last_port_event_cycle = core_cycle;
      end
      if (packet_slot >= 0) begin
        open_packets[packet_slot] = open_packets[packet_slot] + 1;
        if (packet_last) begin
          output_tile_end(packet_slot);
        end
      end
    end
  endfunction

  // Choose the output ready for the next cycle
  function automatic logic next_sink_ready();
    logic ready;
    ready = 1'b1;
    if (sink_hold) begin
      return 1'b0;
    end
    case (sink_mode)
      SINK_RANDOM: begin
        sink_random = next_random(sink_random);
        ready = (sink_random % 4) != 0;
      end
      SINK_LONG: begin
        if (sink_stall_left > 0) begin
          ready = 1'b0;
          sink_stall_left = sink_stall_left - 1;
        end else if (sink_active_left > 0) begin
          sink_random = next_random(sink_random);
          ready = (sink_random % 4) != 0;
          sink_active_left = sink_active_left - 1;
        end else begin
          sink_random = next_random(sink_random);
          sink_stall_left = 200 + int'(sink_random % 2800);
          sink_random = next_random(sink_random);
          sink_active_left = 500 + int'(sink_random % 2500);
        end
      end
      default: begin
        ready = 1'b1;
      end
    endcase
    return ready;
  endfunction

  // core side monitor
  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;

    // Check that no stream port takes a transfer during core reset
    if (!core_rst_n) begin
      if (s_axis_tready !== 1'b0) begin
        mismatch("s_axis_tready is not low during core reset");
      end
      if (m_axis_tvalid !== 1'b0) begin
        mismatch("m_axis_tvalid is not low during core reset");
      end
    end else if (outputs_known) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) begin
        mismatch("s_axis_tready or m_axis_tvalid unknown");
      end else if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser})) begin
        mismatch("output word unknown while m_axis_tvalid is high");
      end
    end

    // Check that s_axis_tready stays high from a sample beat that discards its tile to the next header
    // The check ends where the bench clears ENABLE, because the block then holds s_axis_tready low between tiles.
    // After beat 511 without tlast it may be low for the one cycle that ends every tile.
    if (!core_rst_n || headers_disabled) begin
      discard_follow = 1'b0;
    end
    if (discard_follow && discard_end_low && s_axis_tready !== 1'b1 && core_cycle - discard_cycle <= 1) begin
      discard_end_low = 1'b0;
    end else if (discard_follow && s_axis_tready !== 1'b1) begin
      mismatch($sformatf("s_axis_tready low on cycle %0d after %s", core_cycle - discard_cycle, discard_text));
      discard_follow = 1'b0;
    end

    // input transfers
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      last_progress_cycle = core_cycle;
      if (header_blocked_check) begin
        mismatch("input beat accepted while ENABLE is clear");
      end
      input_beat(s_axis_tuser, s_axis_tlast, s_axis_tdata);
    end else if (header_blocked_check && s_axis_tready === 1'b1) begin
      mismatch("s_axis_tready high at a tile boundary while ENABLE is clear");
    end

    // output transfers
    if (core_rst_n) begin
      if (output_held
          && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== output_held_word)) begin
        mismatch($sformatf("output word 0x%08h changed or withdrawn before m_axis_tready", output_held_word[31:0]));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        last_progress_cycle = core_cycle;
        if (m_axis_tuser) begin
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

    m_axis_tready <= next_sink_ready();

    // watchdog
    if (core_cycle - last_progress_cycle > WATCHDOG_CYCLES) begin
      watchdog_report();
      finish_fail($sformatf("watchdog: no stream transfer for %0d cycles", WATCHDOG_CYCLES));
    end
    if (core_cycle > RUN_CYCLES_MAX) begin
      watchdog_report();
      finish_fail($sformatf("watchdog: run longer than %0d cycles", RUN_CYCLES_MAX));
    end
    if (mismatches >= MISMATCH_LIMIT) begin
      finish_fail("too many mismatches");
    end
  end

  // Check the stream ports as soon as core reset is asserted
  always @(negedge core_rst_n) begin
    #1.0;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      mismatch("s_axis_tready or m_axis_tvalid not low 1 ns after core reset is asserted");
    end
  end

  // APB side monitor
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      if (apb_pready !== 1'b0) begin
        mismatch("apb_pready is not low during APB reset");
      end
      if (apb_irq !== 1'b0) begin
        mismatch("apb_irq is not low during APB reset");
      end
    end else if (outputs_known && ($isunknown(apb_pready) || $isunknown(apb_irq))) begin
      mismatch("apb_pready or apb_irq unknown");
    end
  end

  always @(negedge apb_presetn) begin
    #1.0;
    if (apb_pready !== 1'b0) begin
      mismatch("apb_pready not low 1 ns after APB reset is asserted");
    end
  end

  // Count APB edges
  always @(posedge apb_pclk) begin
    apb_edge = apb_edge + 1;
  end

  // Note the edge of each change of apb_pready and apb_irq, sampled half a cycle after it
  always @(negedge apb_pclk) begin
    if (apb_pready === 1'b1 && pready_last !== 1'b1) begin
      pready_rise_edge = apb_edge;
    end
    if (apb_irq === 1'b1 && irq_last !== 1'b1) begin
      irq_rise_edge = apb_edge;
    end
    if (apb_irq !== 1'b1 && irq_last === 1'b1) begin
      irq_fall_edge = apb_edge;
    end
    pready_last = apb_pready;
    irq_last = apb_irq;
  end

  // List what the run still waits for
  function automatic void watchdog_report();
    $display("watchdog: segment %0d, %0d headers and %0d clean tiles in, %0d band tiles out, source %s",
             segment, headers_seen, tiles_clean, tiles_done, source_done ? "done" : "sending");
    if (frame_open) begin
      $display("watchdog: input tile %0d band %0d open at beat %0d", frame_tile, frame_band, frame_beats);
    end
    for (int i = 0; i < expect_tiles; i++) begin
      if (int'(expect_header[i][15:8]) == segment && expect_received[i] == 0) begin
        $display("watchdog: missing %s", key_text(expect_header[i][31:24], expect_header[i][23:16],
                                                    expect_header[i][1:0]));
      end
    end
  endfunction

  // Send one input beat, holding it until it transfers
  task automatic send_beat(input logic last, input logic user, input logic [31:0] data,
                           inout int unsigned random_state);
    int  gap;
    logic blocked;
    gap = 0;
    random_state = next_random(random_state);
    if (source_mode == SOURCE_GAPS && random_state % 8 == 0) begin
      random_state = next_random(random_state);
      gap = 1 + int'(random_state % 4);
    end else if (source_mode == SOURCE_PACED) begin
      gap = 7;
    end
    if (first_beat_after_reset) begin
      gap = 0;
      first_beat_after_reset = 1'b0;
    end

    // Leave a gap before a header that ENABLE holds off
    blocked = user && headers_disabled;
    if (blocked && gap < 2) begin
      gap = 2;
    end
    if (gap > 0) begin
      s_axis_tvalid = 1'b0;
      repeat (gap) @(posedge core_clk);
      #(DRIVE_DELAY);
    end
    if (blocked && headers_disabled) begin
      header_blocked_check = 1'b1;
      header_was_blocked = 1'b1;
    end

    // Present the beat, sample s_axis_tready at each edge
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tuser = user;
    do begin
      @(posedge core_clk);
    end while (s_axis_tready !== 1'b1);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
  endtask

  // Pulse core reset as a case's reset point asks
  task automatic core_reset_point(input int unsigned wait_cycles);
    s_axis_tvalid = 1'b0;
    repeat (wait_cycles) begin
      @(posedge core_clk);
      last_progress_cycle = core_cycle;
    end
    pulse_core_reset();
    first_beat_after_reset = 1'b1;
  endtask

  // Pulse core reset alone, leaving the input beat as it stands
  task automatic pulse_core_reset();
    #(core_period_ns / 4.0);
    core_rst_n = 1'b0;
    segment = segment + 1;
    core_resets_asserted = core_resets_asserted + 1;
    $display("cycle %0d: core reset %0d asserted, %0d band tiles of the last segment done, %0d open, packet %s",
             core_cycle, core_resets_asserted, segment_received[segment - 1], open_tiles(),
             packet_open ? "cut short" : "not open");
    frame_open = 1'b0;
    tiles_clean_segment = 0;
    tiles_done_segment = 0;
    output_reset();
    abandon_spans();
    repeat (RESET_PULSE) @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    core_resets_released = core_resets_released + 1;
    last_progress_cycle = core_cycle;
  endtask

  // Play the case's input
  task automatic run_source();
    int unsigned random_state;
    logic [35:0] word;
    random_state = seed * 32'h85EB_CA6B + 32'h2545_F491;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    for (int index = 0; index < input_length; index++) begin
      word = input_words[index];
      if (word[35:34] == KIND_RESET) begin
        core_reset_point(word[31:0]);
      end else if (word[35:34] == KIND_BEAT) begin
        send_beat(word[33], word[32], word[31:0], random_state);
      end else begin
        finish_fail($sformatf("input word %0d has kind %0d", index, word[35:34]));
      end
    end
    s_axis_tvalid = 1'b0;
    source_done = 1'b1;
    $display("cycle %0d: input done, %0d clean tiles, %0d discarded", core_cycle, tiles_clean, tiles_discarded);
  endtask

  // One APB3 transfer: setup phase, then access phase until apb_pready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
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
      if (apb_pready !== 1'b0) begin
        mismatch($sformatf("apb_pready unknown in a transfer to 0x%03h", address));
      end
      waits = waits + 1;
      if (waits > APB_WAIT_LIMIT) begin
        finish_fail($sformatf("APB transfer to 0x%03h not complete after %0d wait states", address, waits));
      end
      @(posedge apb_pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    #(DRIVE_DELAY);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (waits != 1 && !apb_hold_allowed) begin
      mismatch($sformatf("APB transfer to 0x%03h took %0d wait states, not one", address, waits));
    end
    if ($isunknown(error) || (!write && $isunknown(read_data))) begin
      mismatch($sformatf("APB transfer to 0x%03h returned unknown data or PSLVERR", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      mismatch($sformatf("read of 0x%03h gave PSLVERR", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      mismatch($sformatf("write of 0x%03h gave PSLVERR", address));
    end
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                           input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      mismatch($sformatf("%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", name, data, value, mask));
    end
  endtask

  // Check an unmapped address: PSLVERR, read data 0
  task automatic apb_unmapped(input logic [11:0] address);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b1 || data !== 32'h0) begin
      mismatch($sformatf("read of unmapped 0x%03h gave PSLVERR %0d data 0x%08h", address, error, data));
    end
    apb_access(1'b1, address, 32'hFFFF_FFFF, data, error);
    if (error !== 1'b1) begin
      mismatch($sformatf("write of unmapped 0x%03h gave no PSLVERR", address));
    end
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge apb_pclk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic check_irq_pin(input logic value, input string when);
    apb_cycles(4);
    if (apb_irq !== value) begin
      mismatch($sformatf("apb_irq is %0d %s, expected %0d", apb_irq, when, value));
    end
  endtask

  // Read the four counters
  task automatic read_counters(output logic [31:0] values [4]);
    apb_read(REG_TILES_IN, values[0]);
    apb_read(REG_TILES_OUT, values[1]);
    apb_read(REG_FRAMING_ERRORS, values[2]);
    apb_read(REG_FLAGGED_TILES, values[3]);
  endtask

  // Apply both resets at the start
  // The APB release runs in a process of its own; the simulator's coverage build cannot compile a fork here.
  task automatic start_resets();
    #1.0;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    -> resets_applied;
    core_cycles(RESET_PULSE);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
    wait (apb_presetn === 1'b1);
    outputs_known = 1'b1;
    last_progress_cycle = core_cycle;
  endtask

  // Release the APB reset of the start
  initial begin
    @(resets_applied);
    apb_cycles(6);
    #10.0;
    apb_presetn = 1'b1;
  end

  // Wait for STATUS.CORE_READY, then check every register's reset value
  task automatic check_reset_values();
    logic [31:0] data;
    int polls;
    polls = 0;

    // The first access starts in the first cycle after the release and may be held
    apb_hold_allowed = 1'b1;
    do begin
      apb_read(REG_STATUS, data);
      apb_hold_allowed = 1'b0;
      polls = polls + 1;
    end while (data[STATUS_CORE_READY] !== 1'b1 && polls < 40);
    if (data[STATUS_CORE_READY] !== 1'b1) begin
      mismatch("STATUS.CORE_READY never reads 1 after reset");
    end
    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    apb_check(REG_STATUS, 32'h3, 32'h1, "STATUS");
    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN");
    apb_check(REG_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT");
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, 32'h0, "FLAGGED_TILES");
    apb_check(REG_TILE_CYCLES_MAX, 32'hFFFF, 32'h0, "TILE_CYCLES_MAX");
    if (apb_irq !== 1'b0) begin
      mismatch("apb_irq high after reset");
    end
    $display("cycle %0d: register reset values checked", core_cycle);
  endtask

  // Set ENABLE, letting the source offer headers again
  task automatic enable_input();
    headers_disabled = 1'b0;
    header_blocked_check = 1'b0;
    apb_write(REG_CTRL, 32'h1);
    $display("cycle %0d: ENABLE set", core_cycle);
  endtask

  // Access checks before traffic: read-only writes, unmapped addresses, aliases
  task automatic check_register_access();
    // Check that address bits [1:0] are ignored
    apb_check(12'h003, 32'hFFFF_FFFF, ID_VALUE, "ID at 0x003");
    apb_check(12'h011, IRQ_BITS, 32'h0, "IRQ_ENABLE at 0x011");

    // Write read-only registers
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_write(REG_TILES_IN, 32'h5);
    apb_write(REG_TILES_OUT, 32'h5);
    apb_write(REG_FRAMING_ERRORS, 32'h5);
    apb_write(REG_FLAGGED_TILES, 32'h5);
    apb_write(REG_TILE_CYCLES_MAX, 32'h1234);
    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    apb_check(REG_STATUS, 32'h3, 32'h1, "STATUS after a write");
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, 32'h0, "TILES_IN after a write");
    apb_check(REG_TILES_OUT, 32'hFFFF_FFFF, 32'h0, "TILES_OUT after a write");
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS after a write");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, 32'h0, "FLAGGED_TILES after a write");
    apb_check(REG_TILE_CYCLES_MAX, 32'hFFFF, 32'h0, "TILE_CYCLES_MAX after a write");

    // Read and write unmapped addresses, some of them aliases of mapped ones
    apb_unmapped(12'h028);
    apb_unmapped(12'h0FC);
    apb_unmapped(12'h404);
    apb_unmapped(12'h810);
    apb_unmapped(12'hFFC);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after unmapped writes");
    apb_check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after unmapped writes");

    // Write and read back HALT_ON_ERROR with ENABLE left clear; the bits above it read 0
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL after writing ones to every bit but ENABLE");
    apb_write(REG_CTRL, 32'h0);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after writing 0");

    // Write and read back IRQ_ENABLE, whose bits above the three enables read 0
    apb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_BITS, "IRQ_ENABLE after writing ones");
    check_irq_pin(1'b0, "with IRQ_STATUS clear and every enable set");
    apb_write(REG_IRQ_ENABLE, 32'h4);
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h2, "IRQ_ENABLE");
    check_irq_pin(1'b0, "with IRQ_STATUS clear");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");

    // Write IRQ_STATUS while it is clear
    apb_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after writing ones");
    $display("cycle %0d: register access checked", core_cycle);
  endtask

  // Wait on the core clock until a monitor state is reached
  task automatic wait_for_tile_beat(input int header_count, input int beat);
    while (!(headers_seen >= header_count && frame_open && frame_beats >= beat)) begin
      @(posedge core_clk);
      if (source_done) begin
        finish_fail($sformatf("input ended before tile %0d beat %0d", header_count, beat));
      end
    end
  endtask

  // Count port events at or before a cycle
  function automatic int events_before(input int kind, input longint cycle);
    int count;
    count = 0;
    if (kind == 0) begin
      for (int i = 0; i < tiles_clean; i++) begin
        if (clean_cycle[i] <= cycle) begin
          count = count + 1;
        end
      end
    end else begin
      for (int i = 0; i < tiles_done; i++) begin
        if (done_cycle[i] <= cycle) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // Read TILES_IN and TILES_OUT in mid-traffic and bound them by the port events
  task automatic sample_counters(inout logic [31:0] previous [2]);
    logic [31:0] value;
    longint      start_cycle;
    int          lower;
    for (int kind = 0; kind < 2; kind++) begin
      start_cycle = core_cycle;
      apb_read(kind == 0 ? REG_TILES_IN : REG_TILES_OUT, value);
      lower = events_before(kind, start_cycle - COUNTER_LAG);
      if (int'(value) < lower || int'(value) > (kind == 0 ? tiles_clean : tiles_done) || value < previous[kind]) begin
        mismatch($sformatf("%s reads %0d with %0d to %0d events at the port, %0d read before",
                           kind == 0 ? "TILES_IN" : "TILES_OUT", value, lower, kind == 0 ? tiles_clean : tiles_done,
                           previous[kind]));
      end
      previous[kind] = value;
    end
  endtask

  // Read TILE_CYCLES_MAX in mid-traffic
  // With no core reset the core-side maximum only grows, so the register never falls, and it stays within the
  // port bound. Once a band tile has been out for the counters' lag, its count of at least 511 has arrived.
  task automatic sample_tile_cycles(inout logic [15:0] previous);
    logic [31:0] value;
    longint      start_cycle;
    start_cycle = core_cycle;
    apb_read(REG_TILE_CYCLES_MAX, value);
    if (value[15:0] < previous) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d with no core reset after %0d read before", value[15:0],
                         previous));
    end
    if (events_before(1, start_cycle - COUNTER_LAG) > 0 && value[15:0] < 16'd511) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after %0d band tiles", value[15:0], tiles_done));
    end
    check_tile_cycles(value[15:0], "in mid-traffic");
    previous = value[15:0];
  endtask

  // ENABLE cleared and set between tiles, W1C and the interrupt, counters in mid-traffic
  task automatic registers_scenario();
    logic [31:0] data;
    logic [31:0] previous [2];
    logic [15:0] previous_cycles;
    int          accepted;
    int          waited;
    previous[0] = 32'h0;
    previous[1] = 32'h0;
    previous_cycles = 16'h0;

    // Clear ENABLE while the fourth tile arrives
    wait_for_tile_beat(4, 100);
    headers_disabled = 1'b1;
    header_was_blocked = 1'b0;
    apb_write(REG_CTRL, 32'h0);
    $display("cycle %0d: ENABLE cleared at beat %0d of tile %0d", core_cycle, frame_beats, headers_seen);
    apb_check(REG_CTRL, 32'h1, 32'h0, "CTRL");
    apb_check(REG_STATUS, 32'h3, 32'h3, "STATUS in mid-tile");

    // Let the tile finish and the block drain
    while (frame_open) begin
      @(posedge core_clk);
    end
    accepted = tiles_clean;
    while (tiles_done < accepted) begin
      @(posedge core_clk);
    end
    core_cycles(3000);
    if (!header_was_blocked) begin
      mismatch("the source never offered a header while ENABLE was clear");
    end
    $display("cycle %0d: %0d tiles drained with ENABLE clear", core_cycle, accepted);

    // Check status and counters at rest
    apb_check(REG_STATUS, 32'h3, 32'h1, "STATUS at rest");
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, accepted, "TILES_IN at rest");
    apb_check(REG_TILES_OUT, 32'hFFFF_FFFF, tiles_done, "TILES_OUT at rest");
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, 32'h0, "FRAMING_ERRORS at rest");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, 32'h0, "FLAGGED_TILES at rest");
    apb_read(REG_TILE_CYCLES_MAX, data);
    if (data[15:0] < 16'd511) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after %0d band tiles", data[15:0], tiles_done));
    end
    check_tile_cycles(data[15:0], "at rest");

    // Check W1C and the interrupt enables at rest
    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after band tiles");
    check_irq_pin(1'b0, "with IRQ_ENABLE clear");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after writing zero");
    apb_write(REG_IRQ_ENABLE, 32'h2);
    check_irq_pin(1'b0, "with only FRAMING_ERROR enabled");
    apb_write(REG_IRQ_ENABLE, 32'h1);
    check_irq_pin(1'b1, "with TILE_DONE set and enabled");
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h1, "IRQ_STATUS after clearing FRAMING_ERROR");
    check_irq_pin(1'b1, "after clearing FRAMING_ERROR only");
    apb_write(REG_IRQ_STATUS, 32'h1);
    apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after clearing TILE_DONE");
    check_irq_pin(1'b0, "after clearing TILE_DONE");
    $display("cycle %0d: W1C and interrupt enables checked", core_cycle);

    // Set ENABLE again and wait for the interrupt of the next band tile
    enable_input();
    apb_check(REG_CTRL, 32'h1, 32'h1, "CTRL");
    while (tiles_done == accepted) begin
      @(posedge apb_pclk);
    end
    waited = 0;
    while (apb_irq !== 1'b1 && waited < 100) begin
      @(posedge apb_pclk);
      waited = waited + 1;
    end
    if (apb_irq !== 1'b1) begin
      mismatch("apb_irq not high 100 APB cycles after a band tile's last packet");
    end
    apb_check(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS after a band tile");
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_pin(1'b0, "after clearing IRQ_ENABLE");
    $display("cycle %0d: interrupt seen %0d APB cycles after a band tile", core_cycle, waited);

    // Sample the counters while traffic runs
    while (!source_done) begin
      sample_counters(previous);
      sample_tile_cycles(previous_cycles);
      apb_cycles(200);
    end
    $display("cycle %0d: counters sampled in mid-traffic", core_cycle);
  endtask

  // APB reset alone while a tile arrives and the lanes code
  task automatic apb_reset_scenario();
    logic [31:0] data;
    logic        error;
    logic [31:0] values [4];

    // Find a point in mid-tile with no port event close to it
    apb_write(REG_IRQ_ENABLE, 32'h3);
    while (!(headers_seen >= 6 && frame_open && frame_beats >= 64 && frame_beats <= 400 && tiles_done > 0
             && core_cycle - last_port_event_cycle >= COUNTER_LAG)) begin
      @(posedge core_clk);
      if (source_done) begin
        finish_fail("no quiet point for the APB reset");
      end
    end
    port_base_in = tiles_clean;
    port_base_out = tiles_done;
    apb_reset_done = 1'b1;
    if (apb_irq !== 1'b1) begin
      mismatch("apb_irq not high before the APB reset with TILE_DONE set and enabled");
    end

    // Pulse APB reset between clock edges
    @(posedge apb_pclk);
    #7.0;
    headers_disabled = 1'b1;
    header_was_blocked = 1'b0;
    apb_presetn = 1'b0;
    $display("cycle %0d: APB reset asserted at beat %0d of tile %0d", core_cycle, frame_beats, headers_seen);
    apb_cycles(8);
    #10.0;
    apb_presetn = 1'b1;

    // Access in the first cycle after the release; it may be held
    apb_hold_allowed = 1'b1;
    apb_access(1'b0, REG_CTRL, 32'h0, data, error);
    apb_hold_allowed = 1'b0;
    if (error !== 1'b0 || data !== 32'h0) begin
      mismatch($sformatf("first read after APB reset: CTRL 0x%08h PSLVERR %0d", data, error));
    end
    apb_check(REG_IRQ_ENABLE, IRQ_BITS, 32'h0, "IRQ_ENABLE after APB reset");
    if (tiles_clean == port_base_in && tiles_done == port_base_out) begin
      apb_check(REG_IRQ_STATUS, IRQ_BITS, 32'h0, "IRQ_STATUS after APB reset");
    end
    if (apb_irq !== 1'b0) begin
      mismatch("apb_irq high after APB reset");
    end
    apb_check(REG_STATUS, 32'h3, 32'h3, "STATUS after APB reset in mid-tile");
    read_counters(values);
    if (int'(values[0]) > tiles_clean - port_base_in || int'(values[1]) > tiles_done - port_base_out
        || values[2] != 0 || values[3] != 0) begin
      mismatch($sformatf("counters after APB reset read %0d %0d %0d %0d", values[0], values[1], values[2],
                         values[3]));
    end
    $display("cycle %0d: registers after APB reset checked", core_cycle);

    // Keep ENABLE clear until well after the tile ends, then set it
    while (frame_open) begin
      @(posedge core_clk);
    end
    core_cycles(4000);
    if (!header_was_blocked) begin
      mismatch("the source never offered a header while ENABLE was clear");
    end
    enable_input();
  endtask

  // Follow each core reset point from the APB side
  task automatic core_reset_scenario();
    logic [31:0] data;
    logic        seen_low;
    int          polls;
    for (int r = 0; r < reset_points; r++) begin
      while (core_resets_asserted <= r) begin
        @(posedge apb_pclk);
      end

      // Check STATUS.CORE_READY through the reset
      seen_low = 1'b0;
      polls = 0;
      while (!seen_low && polls < 40) begin
        apb_read(REG_STATUS, data);
        seen_low = data[STATUS_CORE_READY] === 1'b0;
        polls = polls + 1;
      end
      if (!seen_low) begin
        mismatch($sformatf("STATUS.CORE_READY never reads 0 during core reset %0d", r + 1));
      end
      while (core_resets_released <= r) begin
        @(posedge apb_pclk);
      end
      polls = 0;
      do begin
        apb_read(REG_STATUS, data);
        polls = polls + 1;
      end while (data[STATUS_CORE_READY] !== 1'b1 && polls < 40);
      if (data[STATUS_CORE_READY] !== 1'b1) begin
        mismatch($sformatf("STATUS.CORE_READY never reads 1 after core reset %0d", r + 1));
      end

      // Take the counters as the new segment's base
      apb_cycles(20);
      read_counters(counter_base);
      $display("cycle %0d: after core reset %0d counters read %0d %0d %0d %0d", core_cycle, r + 1, counter_base[0],
               counter_base[1], counter_base[2], counter_base[3]);
    end
  endtask

  // Settings of the lane_cycles run
  localparam int ZERO_TILE_FIRST = 128;
  localparam int SETTLE_CYCLES   = 400;
  localparam int SATURATE_STALL  = 70_000;
  localparam int READ_REPEATS    = 3;

  // Weight of the k-th all-zero band tile of a segment
  function automatic logic [15:0] zero_weight(input int k);
    return 16'hA55A ^ 16'(k);
  endfunction

  // Add one band 0 tile to the expected band tiles
  function automatic void plan_tile(input logic [7:0] tile, input int segment_number, input logic [3:0] planes,
                                    input logic [1:0] sequence_number, input int bytes, input int offset);
    expect_header[expect_tiles] = {tile, 8'd0, 8'(segment_number), planes, 2'b00, sequence_number};
    expect_bytes[expect_tiles] = bytes;
    expect_offset[expect_tiles] = offset;
    expect_received[expect_tiles] = 0;
    segment_tiles[segment_number] = segment_tiles[segment_number] + 1;
    expect_tiles = expect_tiles + 1;
  endfunction

  // Replace the case's band tiles by those of the lane_cycles run
  // Segment s below LANE_COUNT holds s all-zero band tiles and then the case's first band tile, so that tile is
  // coded in lane s. The last segment holds that tile alone, for the saturation. An all-zero tile has no coded
  // plane, and its codeword (0xFF 0x7F after the weight) is kept in the last words of expect_words, which no case
  // reaches.
  task automatic plan_lane_cycles();
    logic [31:0] header;
    int          bytes;
    int          zero_offset;

    // Check that the case opens with a whole band 0 tile 0, listed first, unflagged and unpredicted
    if (input_words[0][35:32] != {KIND_BEAT, 2'b01} || input_words[0][31:16] != 16'h0000) begin
      finish_fail("the lane_cycles run needs a case that opens with the header of tile 0 band 0");
    end
    for (int j = 1; j <= TILE_BEATS; j++) begin
      if (input_words[j][35:32] != {KIND_BEAT, j == TILE_BEATS, 1'b0}) begin
        finish_fail($sformatf("input word %0d is not sample beat %0d of the case's first tile", j, j - 1));
      end
    end
    header = expect_header[0];
    bytes = expect_bytes[0];
    if (expect_tiles < 1 || header[31:8] != 24'h0 || header[3:0] != 4'h0 || bytes < 3) begin
      finish_fail("the lane_cycles run needs a case whose first expected band tile is tile 0 band 0, unflagged");
    end
    zero_offset = EXPECT_DEPTH - (LANE_COUNT - 1);
    for (int k = 0; k < LANE_COUNT - 1; k++) begin
      if (expect_words[zero_offset + k] != 32'hFFFF_FFFF) begin
        finish_fail("expect.hex reaches the words that the lane_cycles run keeps for its all-zero tiles");
      end
      expect_words[zero_offset + k] = {8'h7F, 8'hFF, zero_weight(k)};
    end

    // List the run's band tiles by segment
    expect_tiles = 0;
    for (int s = 0; s < MAX_SEGMENTS; s++) begin
      segment_tiles[s] = 0;
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int k = 0; k < lane; k++) begin
        plan_tile(8'(ZERO_TILE_FIRST + k), lane, 4'd0, 2'(k), 4, zero_offset + k);
      end
      plan_tile(8'd0, lane, header[7:4], 2'(lane), bytes, expect_offset[0]);
    end
    plan_tile(8'd0, LANE_COUNT, header[7:4], 2'd0, bytes, expect_offset[0]);

    // Expect one tile in and out after the last core reset
    counter_words[0] = 32'd1;
    counter_words[1] = 32'd1;
    counter_words[2] = 32'd0;
    counter_words[3] = 32'd0;
    $display("lane_cycles: band tile 0 of %0d planes and %0d code bytes in each of %0d lanes", header[7:4], bytes,
             LANE_COUNT);
  endtask

  // Send one band 0 tile as a burst and wait until its last packet is out
  // A stall holds m_axis_tready low from the header until that many cycles after the last input beat.
  task automatic code_tile(input logic [7:0] index, input logic [15:0] weight, input logic from_case,
                           input int stall_cycles, output longint span);
    int unsigned random_state;
    int          count;
    random_state = 1;
    count = segment_received[segment] + 1;
    @(posedge core_clk);
    #(DRIVE_DELAY);
    sink_hold = stall_cycles > 0;
    send_beat(1'b0, 1'b1, {index, 8'd0, weight}, random_state);
    for (int j = 1; j <= TILE_BEATS; j++) begin
      send_beat(j == TILE_BEATS, 1'b0, from_case ? input_words[j][31:0] : 32'h0, random_state);
    end
    if (stall_cycles > 0) begin
      core_cycles(stall_cycles);
      #(DRIVE_DELAY);
      sink_hold = 1'b0;
    end
    while (segment_received[segment] < count) begin
      @(posedge core_clk);
    end
    span = done_cycle[tiles_done - 1] - clean_cycle[tiles_clean - 1];
    $display("cycle %0d: tile %0d band 0 of segment %0d out, %0d cycles from its last input beat", core_cycle, index,
             segment, span);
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

  // Bound a tile's count by its own port events
  // The load starts after the tile's last input beat and the last code byte comes before its last packet.
  function automatic void check_span(input logic [15:0] value, input longint span, input string name);
    if (value < 16'd511 || longint'(value) > span) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after %s, outside 511 to %0d", value, name, span));
    end
  endfunction

  // Pulse core reset with nothing in flight, wait for STATUS.CORE_READY and take the counters as the new base
  task automatic lane_cycles_reset();
    logic [31:0] data;
    int          polls;
    core_reset_point(1);
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls = polls + 1;
    end while (data[STATUS_CORE_READY] !== 1'b1 && polls < 40);
    if (data[STATUS_CORE_READY] !== 1'b1) begin
      finish_fail("STATUS.CORE_READY never reads 1 after core reset");
    end
    read_counters(counter_base);
    last_progress_cycle = core_cycle;
    $display("cycle %0d: core reset done, segment %0d", core_cycle, segment);
  endtask

  // The case's first band tile alone in each lane, then TILE_CYCLES_MAX across core resets and its saturation
  task automatic lane_cycles_scenario();
    logic [15:0] case_cycles [LANE_COUNT];
    logic [15:0] zero_cycles;
    logic [15:0] value;
    logic [31:0] data;
    longint      span;
    zero_cycles = '0;

    // Code the case's tile in each lane, after all-zero tiles in the lanes before it
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      if (lane > 0) begin
        lane_cycles_reset();
        apb_read(REG_TILE_CYCLES_MAX, data);
        if (data[15:0] !== case_cycles[lane - 1]) begin
          mismatch($sformatf("TILE_CYCLES_MAX reads %0d after core reset, %0d before it", data[15:0],
                             case_cycles[lane - 1]));
        end
      end
      for (int k = 0; k < lane; k++) begin
        code_tile(8'(ZERO_TILE_FIRST + k), zero_weight(k), 1'b0, 0, span);
        read_tile_cycles(value);
        check_span(value, span, $sformatf("an all-zero tile in lane %0d", k));
        $display("cycle %0d: TILE_CYCLES_MAX reads %0d after an all-zero tile in lane %0d", core_cycle, value, k);

        // Check that the first band tile after a core reset replaces the kept value, even a larger one
        if (lane == 1) begin
          zero_cycles = value;
          if (value >= case_cycles[0]) begin
            mismatch($sformatf("TILE_CYCLES_MAX reads %0d after an all-zero tile, not below the %0d kept before",
                               value, case_cycles[0]));
          end
        end else if (value !== zero_cycles) begin
          mismatch($sformatf("TILE_CYCLES_MAX reads %0d after an all-zero tile in lane %0d, %0d in lane 0", value,
                             k, zero_cycles));
        end
      end
      code_tile(8'd0, input_words[0][15:0], 1'b1, 0, span);
      read_tile_cycles(case_cycles[lane]);
      check_span(case_cycles[lane], span, $sformatf("the case's tile in lane %0d", lane));
      $display("cycle %0d: lane %0d took %0d cycles on the case's tile", core_cycle, lane, case_cycles[lane]);

      // Check that each lane takes exactly as long on the same tile
      // The lanes are identical, a band 0 tile waits on no neighbour, nothing else is in flight and the output is
      // always ready, so the count cannot depend on the lane.
      if (case_cycles[lane] !== case_cycles[0]) begin
        mismatch($sformatf("lane %0d took %0d cycles on the case's tile, lane 0 took %0d", lane, case_cycles[lane],
                           case_cycles[0]));
      end
    end

    // Hold the output until the count saturates
    lane_cycles_reset();
    code_tile(8'd0, input_words[0][15:0], 1'b1, SATURATE_STALL, span);
    read_tile_cycles(value);
    check_span(value, span, "the stalled tile");
    if (value !== 16'hFFFF) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after a tile that the output held for %0d cycles", value,
                         SATURATE_STALL));
    end
    $display("cycle %0d: TILE_CYCLES_MAX reads %0d after the stalled tile", core_cycle, value);
    source_done = 1'b1;
  endtask

  // Settings of the flag_irq run
  localparam logic [7:0]  FLAG_TILE          = 8'd250;
  localparam logic [15:0] FLAG_WEIGHT        = 16'h3C5A;
  localparam int          SWEEP_OFFSET_FIRST = -2;
  localparam int          SWEEP_OFFSET_LAST  = 2;
  localparam int          SWEEP_TRIALS_MAX   = 12;
  localparam int          EVENT_WAIT_CYCLES  = 60;

  // Send the flagged tiles of the flag_irq run as bursts of zero samples
  initial begin
    int unsigned random_state;
    random_state = 1;
    forever begin
      wait (flag_tile_request === 1'b1);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      send_beat(1'b0, 1'b1, {FLAG_TILE, flag_band, FLAG_WEIGHT}, random_state);
      for (int j = 1; j <= TILE_BEATS; j++) begin
        send_beat(j == TILE_BEATS, 1'b0, 32'h0, random_state);
      end
      flag_tile_request = 1'b0;
    end
  end

  // List one flagged all-zero band tile in the current segment
  // It is coded without prediction and has no plane, so its code bytes are the weight, 0xFF and 0x7F.
  task automatic plan_flagged_tile(input logic [7:0] band);
    logic [31:0] header;
    header = {FLAG_TILE, band, 8'(segment), 4'd0, 2'b10, 2'(tiles_clean_segment)};
    if (expect_tiles >= MAX_TILES) begin
      finish_fail("no room to list the flagged tiles of the flag_irq run");
    end
    for (int i = 0; i < expect_tiles; i++) begin
      if (expect_header[i][31:8] == header[31:8] && expect_header[i][1:0] == header[1:0]) begin
        finish_fail($sformatf("flagged tile band %0d shares a key with band tile %0d of the case", band, i));
      end
    end
    expect_header[expect_tiles] = header;
    expect_bytes[expect_tiles] = 4;
    expect_offset[expect_tiles] = flag_expect_offset;
    expect_received[expect_tiles] = 0;
    segment_tiles[segment] = segment_tiles[segment] + 1;
    expect_tiles = expect_tiles + 1;
    counter_words[0] = counter_words[0] + 1;
    counter_words[1] = counter_words[1] + 1;
    counter_words[3] = counter_words[3] + 1;
  endtask

  // Clear FLAGGED with nothing in flight and see it and the pin go low
  task automatic clear_flagged(input string when);
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_check(REG_IRQ_STATUS, 32'h4, 32'h0, {"IRQ_STATUS after clearing FLAGGED ", when});
    check_irq_pin(1'b0, {"after clearing FLAGGED ", when});
  endtask

  // Send one flagged tile with FLAGGED clear and enabled, and check the edge where FLAGGED sets
  // With write_clear set, a write of 1 to FLAGGED is timed to take effect at the predicted event edge plus offset.
  // The write takes effect at the edge where apb_pready rises, and the event's edge is the one before apb_irq rises.
  // The latency from the header's edge to the event's is measured on each tile and predicts the next.
  task automatic flagged_trial(input logic [7:0] band, input logic write_clear, input int offset,
                               inout longint latency, inout logic [31:0] flagged_count);
    longint      header_edge;
    longint      target_edge;
    longint      write_edge;
    longint      event_edge;
    int          headers;
    int          clean_before;
    logic [31:0] status;
    logic [31:0] count;
    string       order;
    string       detail;

    // Send the tile and take its header's edge
    plan_flagged_tile(band);
    clean_before = tiles_clean;
    headers = headers_seen;
    flag_band = band;
    flag_tile_request = 1'b1;
    while (headers_seen == headers) begin
      @(posedge core_clk);
    end
    header_edge = header_apb_edge;

    // Start the setup phase two edges before the target, so the write takes effect at the target
    write_edge = -1;
    if (write_clear) begin
      target_edge = header_edge + latency + longint'(offset);
      if (apb_edge > target_edge - 3) begin
        mismatch($sformatf("flagged tile band %0d: APB edge %0d is past the write's start for edge %0d", band,
                           apb_edge, target_edge));
      end else begin
        while (apb_edge < target_edge - 3) begin
          @(negedge apb_pclk);
        end
        @(posedge apb_pclk);
        apb_write(REG_IRQ_STATUS, 32'h4);
        write_edge = pready_rise_edge;
        if (write_edge != target_edge) begin
          mismatch($sformatf("write to IRQ_STATUS took effect at APB edge %0d, planned for %0d", write_edge,
                             target_edge));
        end
      end
    end

    // Wait for the last beat and the event
    while (tiles_clean == clean_before) begin
      @(posedge core_clk);
    end
    apb_cycles(EVENT_WAIT_CYCLES);
    apb_read(REG_FLAGGED_TILES, count);
    apb_read(REG_IRQ_STATUS, status);
    if (count !== flagged_count + 1) begin
      mismatch($sformatf("FLAGGED_TILES reads %0d after a flagged tile, %0d before it", count, flagged_count));
    end
    flagged_count = count;
    if (irq_rise_edge <= header_edge) begin
      detail = $sformatf("IRQ_STATUS reads 0x%08h, write at APB edge %0d", status, write_edge);
      mismatch($sformatf("flagged tile band %0d counted, but apb_irq never rose with FLAGGED enabled: %s", band,
                         detail));
      return;
    end
    event_edge = irq_rise_edge - 1;
    latency = event_edge - header_edge;

    // Check FLAGGED and the pin against the order of write and event
    if (write_edge < 0) begin
      order = "no write";
    end else if (write_edge == event_edge) begin
      order = "write at the same edge";
      flag_coincidences = flag_coincidences + 1;
    end else begin
      order = $sformatf("write at the event's edge %s%0d", write_edge > event_edge ? "+" : "-",
                        write_edge > event_edge ? write_edge - event_edge : event_edge - write_edge);
    end
    if (write_edge > event_edge) begin
      if (status[IRQ_FLAGGED] !== 1'b0) begin
        mismatch($sformatf("FLAGGED still set after a write of 1 %0d cycles after its event", write_edge - event_edge));
      end
      if (irq_fall_edge != write_edge + 1 || apb_irq !== 1'b0) begin
        mismatch($sformatf("apb_irq fell at APB edge %0d, expected %0d one cycle after the write", irq_fall_edge,
                           write_edge + 1));
      end
    end else begin
      if (status[IRQ_FLAGGED] !== 1'b1) begin
        mismatch($sformatf("FLAGGED clear after a flagged tile, %s", order));
      end
      if (irq_fall_edge > irq_rise_edge || apb_irq !== 1'b1) begin
        mismatch($sformatf("apb_irq fell at APB edge %0d with FLAGGED set and enabled, %s", irq_fall_edge, order));
      end
    end
    $display("cycle %0d: flagged tile band %0d: event at APB edge %0d, %0d after its header, %s; %s %0d, %s %0d",
             core_cycle, band, event_edge, latency, order, "FLAGGED", status[IRQ_FLAGGED], "FLAGGED_TILES", count);
  endtask

  // FLAGGED in mid-traffic, its clear against new events, and each reset alone
  task automatic flag_irq_scenario();
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] flagged_count;
    logic        error;
    logic [7:0]  band;
    longint      latency;
    longint      fall_edge;
    int          offset;
    int          trials;
    int          polls;

    // Keep a word of expect_words for the code bytes of the run's own tiles
    flag_expect_offset = EXPECT_DEPTH - 1;
    if (expect_words[flag_expect_offset] != 32'hFFFF_FFFF) begin
      finish_fail("expect.hex reaches the word that the flag_irq run keeps for its tiles");
    end
    expect_words[flag_expect_offset] = {8'h7F, 8'hFF, FLAG_WEIGHT};

    // Poll until a flagged tile of the case sets FLAGGED; with no clear since reset it agrees with FLAGGED_TILES
    polls = 0;
    do begin
      apb_read(REG_FLAGGED_TILES, count);
      apb_read(REG_IRQ_STATUS, status);
      if (count != 0 && status[IRQ_FLAGGED] !== 1'b1) begin
        mismatch($sformatf("FLAGGED clear with FLAGGED_TILES at %0d and no clear since reset", count));
      end
      polls = polls + 1;
      if (status[IRQ_FLAGGED] !== 1'b1 && source_done && segment_received[segment] == segment_tiles[segment]) begin
        finish_fail("the case ended without setting FLAGGED");
      end
    end while (status[IRQ_FLAGGED] !== 1'b1);
    apb_read(REG_FLAGGED_TILES, count);
    if (count == 0) begin
      mismatch("FLAGGED set with FLAGGED_TILES at 0");
    end
    if (apb_irq !== 1'b1) begin
      mismatch("apb_irq low with FLAGGED set and enabled");
    end
    $display("cycle %0d: FLAGGED set in mid-traffic after %0d polls, FLAGGED_TILES %0d, %0d tiles in", core_cycle,
             polls, count, tiles_clean);

    // Check that writes of 0 and of the other two bits leave FLAGGED set
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_check(REG_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS after writing 0");

    // Check that the pin follows the enable
    apb_write(REG_IRQ_ENABLE, 32'h0);
    check_irq_pin(1'b0, "with FLAGGED set and IRQ_ENABLE clear");
    apb_write(REG_IRQ_ENABLE, 32'h4);
    check_irq_pin(1'b1, "with FLAGGED set and enabled");

    // Clear FLAGGED; only a flagged tile counted after the first read may set it again
    apb_read(REG_FLAGGED_TILES, count_before);
    apb_write(REG_IRQ_STATUS, 32'h4);
    apb_read(REG_IRQ_STATUS, status);
    apb_read(REG_FLAGGED_TILES, count_after);
    if (status[IRQ_FLAGGED] === 1'b1 && count_after == count_before) begin
      mismatch($sformatf("FLAGGED still set after a write of 1, FLAGGED_TILES %0d before and after", count_after));
    end
    $display("cycle %0d: FLAGGED written 1 in mid-traffic, reads %0d, FLAGGED_TILES %0d then %0d", core_cycle,
             status[IRQ_FLAGGED], count_before, count_after);

    // Let the case drain, then check FLAGGED against the tiles counted around the clear
    while (!(source_done && segment_received[segment] == segment_tiles[segment])) begin
      @(posedge core_clk);
    end
    core_cycles(3000);
    apb_read(REG_FLAGGED_TILES, flagged_count);
    apb_read(REG_IRQ_STATUS, status);
    if ((flagged_count > count_after && status[IRQ_FLAGGED] !== 1'b1)
        || (status[IRQ_FLAGGED] === 1'b1 && flagged_count == count_before)) begin
      mismatch($sformatf("FLAGGED reads %0d at rest with FLAGGED_TILES %0d, %0d to %0d at the clear",
                         status[IRQ_FLAGGED], flagged_count, count_before, count_after));
    end
    $display("cycle %0d: case done, FLAGGED %0d, FLAGGED_TILES %0d", core_cycle, status[IRQ_FLAGGED], flagged_count);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after the case's framing errors with HALT_ON_ERROR at 0");
    framing_interrupt_check();
    clear_flagged("at rest");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, flagged_count, "FLAGGED_TILES after clearing FLAGGED");

    // Measure the event's latency on one flagged tile, then sweep the write across the event
    source_mode = SOURCE_BURST;
    band = 8'd2;
    latency = 0;
    flagged_trial(band, 1'b0, 0, latency, flagged_count);
    clear_flagged("after a flagged tile");
    offset = SWEEP_OFFSET_FIRST;
    trials = 1;
    while ((offset <= SWEEP_OFFSET_LAST || flag_coincidences == 0) && trials < SWEEP_TRIALS_MAX) begin
      band = band + 8'd2;
      flagged_trial(band, 1'b1, offset <= SWEEP_OFFSET_LAST ? offset : 0, latency, flagged_count);
      apb_read(REG_IRQ_STATUS, status);
      if (status[IRQ_FLAGGED] === 1'b1) begin
        clear_flagged("after a flagged tile");
      end
      offset = offset + 1;
      trials = trials + 1;
    end
    if (flag_coincidences == 0) begin
      mismatch($sformatf("no write of 1 to FLAGGED took effect in the cycle of a flagged event in %0d tiles", trials));
    end
    $display("FIGURE flag_event_apb_cycles %0d", latency);
    $display("FIGURE flag_same_cycle_writes %0d", flag_coincidences);

    // Leave FLAGGED set, let the tiles drain and clear the other bits
    band = band + 8'd2;
    flagged_trial(band, 1'b0, 0, latency, flagged_count);
    while (segment_received[segment] < segment_tiles[segment]) begin
      @(posedge core_clk);
    end
    core_cycles(int'(COUNTER_LAG));
    apb_write(REG_IRQ_STATUS, 32'h3);
    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after clearing TILE_DONE and FRAMING_ERROR at rest");
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after writing 0 at rest");

    // Check the pin against each enable with FLAGGED alone set
    apb_write(REG_IRQ_ENABLE, 32'h3);
    check_irq_pin(1'b0, "with FLAGGED alone set and not enabled");
    apb_write(REG_IRQ_ENABLE, 32'h7);
    check_irq_pin(1'b1, "with FLAGGED set and every bit enabled");
    apb_write(REG_IRQ_ENABLE, 32'h4);
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE");
    check_irq_pin(1'b1, "with FLAGGED set and enabled");
    $display("cycle %0d: FLAGGED enables checked at rest", core_cycle);

    // Pulse core reset alone; the first access starts in the APB cycle in which it ends
    fall_edge = irq_fall_edge;
    core_reset_point(1);
    apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS in the first APB cycle after core reset");
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h4, "IRQ_ENABLE after core reset");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, flagged_count, "FLAGGED_TILES after core reset");
    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after core reset");
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after core reset");
    if (irq_fall_edge != fall_edge || apb_irq !== 1'b1) begin
      mismatch("apb_irq fell during core reset alone with FLAGGED set and enabled");
    end
    polls = 0;
    do begin
      apb_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[STATUS_CORE_READY] !== 1'b1 && polls < 40);
    if (status[STATUS_CORE_READY] !== 1'b1) begin
      finish_fail("STATUS.CORE_READY never reads 1 after core reset");
    end
    read_counters(counter_base);
    for (int i = 0; i < 4; i++) begin
      counter_words[i] = 32'h0;
    end
    $display("cycle %0d: FLAGGED and its enable kept through core reset", core_cycle);

    // Send the band after the last one; core reset cleared the record, so the tile is flagged
    clear_flagged("after core reset");
    band = band + 8'd1;
    flagged_trial(band, 1'b0, 0, latency, flagged_count);
    band = band + 8'd2;
    while (segment_received[segment] < segment_tiles[segment]) begin
      @(posedge core_clk);
    end
    core_cycles(int'(COUNTER_LAG));

    // Pulse APB reset alone between clock edges with FLAGGED set and enabled
    if (apb_irq !== 1'b1) begin
      mismatch("apb_irq low before the APB reset with FLAGGED set and enabled");
    end
    @(posedge apb_pclk);
    #7.0;
    headers_disabled = 1'b1;
    apb_presetn = 1'b0;
    $display("cycle %0d: APB reset asserted with FLAGGED set and enabled", core_cycle);
    apb_cycles(8);
    #10.0;
    apb_presetn = 1'b1;

    // Access in the first cycle after the release; it may be held
    apb_hold_allowed = 1'b1;
    apb_access(1'b0, REG_IRQ_STATUS, 32'h0, status, error);
    apb_hold_allowed = 1'b0;
    if (error !== 1'b0 || status !== 32'h0) begin
      mismatch($sformatf("first read after APB reset: IRQ_STATUS 0x%08h PSLVERR %0d", status, error));
    end
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
    apb_check(REG_FLAGGED_TILES, 32'hFFFF_FFFF, 32'h0, "FLAGGED_TILES after APB reset");
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after APB reset");
    apb_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after APB reset");
    if (apb_irq !== 1'b0) begin
      mismatch("apb_irq high after APB reset");
    end
    port_base_in = tiles_clean;
    port_base_out = tiles_done;
    apb_reset_done = 1'b1;
    for (int i = 0; i < 4; i++) begin
      counter_base[i] = 32'h0;
    end
    counter_words[2] = 32'h0;
    counter_words[3] = 32'h0;
    flagged_count = 32'h0;
    $display("cycle %0d: FLAGGED and its enable cleared by APB reset", core_cycle);

    // Check that FLAGGED works again after the APB reset
    enable_input();
    apb_write(REG_IRQ_ENABLE, 32'h4);
    flagged_trial(band, 1'b0, 0, latency, flagged_count);
  endtask

  // Wait until the last segment's band tiles are all out, then let the block settle
  task automatic wait_traffic_done();
    while (!(source_done && segment_received[segment] == segment_tiles[segment])) begin
      @(posedge core_clk);
    end
    $display("cycle %0d: all %0d band tiles of segment %0d received", core_cycle, segment_tiles[segment], segment);
    core_cycles(3000);
  endtask

  // Registers at the end of the run
  task automatic final_checks();
    logic [31:0] values [4];
    logic [31:0] expected [4];
    logic [31:0] status;
    logic [31:0] enable;
    logic [31:0] data;
    string       names [4];
    names[0] = "TILES_IN";
    names[1] = "TILES_OUT";
    names[2] = "FRAMING_ERRORS";
    names[3] = "FLAGGED_TILES";

    apb_check(REG_STATUS, 32'h3, 32'h1, "STATUS at the end");

    // Check the case's counters against the port and the registers
    if (tiles_clean_segment != int'(counter_words[0]) || tiles_done_segment != int'(counter_words[1])) begin
      mismatch($sformatf("the port saw %0d clean tiles and %0d band tiles out, counters.hex gives %0d and %0d",
                         tiles_clean_segment, tiles_done_segment, counter_words[0], counter_words[1]));
    end
    read_counters(values);
    for (int i = 0; i < 4; i++) begin
      expected[i] = counter_base[i] + counter_words[i];
    end
    if (apb_reset_done) begin
      expected[0] = tiles_clean - port_base_in;
      expected[1] = tiles_done - port_base_out;
    end
    for (int i = 0; i < 4; i++) begin
      if (values[i] !== expected[i]) begin
        mismatch($sformatf("%s reads %0d, expected %0d", names[i], values[i], expected[i]));
      end
    end
    $display("cycle %0d: counters %0d %0d %0d %0d", core_cycle, values[0], values[1], values[2], values[3]);

    // Check the interrupt status against the counters
    apb_read(REG_IRQ_STATUS, status);
    apb_read(REG_IRQ_ENABLE, enable);
    if (status[IRQ_TILE_DONE] !== (values[1] != 0) || status[IRQ_FRAMING_ERROR] !== (values[2] != 0)
        || status[IRQ_FLAGGED] !== (values[3] != 0)) begin
      mismatch($sformatf("IRQ_STATUS reads 0x%08h with TILES_OUT %0d, FRAMING_ERRORS %0d and FLAGGED_TILES %0d",
                         status, values[1], values[2], values[3]));
    end
    check_irq_pin(|(status[2:0] & enable[2:0]), "at the end");

    // Check the tile-cycle maximum
    apb_read(REG_TILE_CYCLES_MAX, data);
    if (tiles_done > 0 && !apb_reset_done && data[15:0] < 16'd511) begin
      mismatch($sformatf("TILE_CYCLES_MAX reads %0d after %0d band tiles", data[15:0], tiles_done));
    end
    check_tile_cycles(data[15:0], "at the end");
    $display("cycle %0d: TILE_CYCLES_MAX %0d, port bound %0d", core_cycle, data[15:0], tile_cycles_bound());
    if (test_name == "workload") begin
      $display("input window: %0d samples in %0d cycles", window_samples, window_end_cycle - window_start_cycle);
      $display("FIGURE tile_cycles %0d", data[15:0]);
      $display("FIGURE samples_per_kcycle %0d", window_samples * 1000 / (window_end_cycle - window_start_cycle));
    end
    if (test_name == "paced") begin
      $display("input window: %0d samples in %0d cycles", window_samples, window_end_cycle - window_start_cycle);
      $display("FIGURE paced_samples_per_kcycle %0d",
               window_samples * 1000 / (window_end_cycle - window_start_cycle));
    end
  endtask

  // Clear FRAMING_ERROR with only it enabled, and see the interrupt drop
  task automatic framing_interrupt_check();
    logic [31:0] errors;
    logic [31:0] flagged;
    logic [31:0] done;

    apb_read(REG_FRAMING_ERRORS, errors);
    apb_read(REG_FLAGGED_TILES, flagged);
    apb_read(REG_TILES_OUT, done);
    if (errors == 0) begin
      mismatch("the framing run saw no framing error");
    end
    apb_write(REG_IRQ_ENABLE, 32'h2);
    check_irq_pin(1'b1, "with FRAMING_ERROR set and only it enabled");
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_check(REG_IRQ_STATUS, IRQ_BITS, {29'h0, flagged != 0, 1'b0, done != 0},
              "IRQ_STATUS after clearing FRAMING_ERROR");
    check_irq_pin(1'b0, "after clearing FRAMING_ERROR with TILE_DONE and FLAGGED not enabled");
    apb_write(REG_IRQ_ENABLE, 32'h4);
  endtask

  // Settings of the halt sequences
  localparam logic [7:0]  HALT_TILE          = 8'd230;
  localparam logic [15:0] HALT_WEIGHT        = 16'h2D4B;
  localparam int          HALT_ERROR_BEAT    = 200;
  localparam int          HALT_HEADER_BEAT   = 300;
  localparam int          HALT_HOLD_CYCLES   = 3000;
  localparam int          HALT_TAKEN_CYCLES  = 13;
  localparam int          HALT_POLLS_MAX     = 200;
  localparam int          ERROR_EARLY_TLAST  = 0;
  localparam int          ERROR_NO_TLAST     = 1;
  localparam int          ERROR_EARLY_HEADER = 2;

  // Send the three tiles of a halt sequence as one burst
  // A tile with a framing error, then from the first beat after the error the case's first tile under a new index,
  // then an all-zero tile, whose header the halt holds when halt_hold_last is set.
  initial begin
    int unsigned random_state;
    int          error_beats;
    random_state = 1;
    forever begin
      wait (halt_request === 1'b1);
      @(posedge core_clk);
      #(DRIVE_DELAY);
      error_beats = HALT_HEADER_BEAT;
      if (halt_error_kind == ERROR_EARLY_TLAST) begin
        error_beats = HALT_ERROR_BEAT + 1;
      end else if (halt_error_kind == ERROR_NO_TLAST) begin
        error_beats = TILE_BEATS;
      end
      send_beat(1'b0, 1'b1, {HALT_TILE, 8'd0, HALT_WEIGHT}, random_state);
      for (int j = 0; j < error_beats; j++) begin
        send_beat(halt_error_kind == ERROR_EARLY_TLAST && j == HALT_ERROR_BEAT, 1'b0, 32'h0, random_state);
      end
      send_beat(1'b0, 1'b1, {HALT_TILE + 8'd1, 8'd0, input_words[0][15:0]}, random_state);
      for (int j = 1; j <= TILE_BEATS; j++) begin
        send_beat(j == TILE_BEATS, 1'b0, input_words[j][31:0], random_state);
      end
      if (halt_hold_last) begin
        headers_disabled = 1'b1;
        header_was_blocked = 1'b0;
      end
      send_beat(1'b0, 1'b1, {HALT_TILE + 8'd2, 8'd0, HALT_WEIGHT}, random_state);
      for (int j = 1; j <= TILE_BEATS; j++) begin
        send_beat(j == TILE_BEATS, 1'b0, 32'h0, random_state);
      end
      halt_request = 1'b0;
    end
  end

  function automatic string error_text(input int kind);
    if (kind == ERROR_EARLY_TLAST) begin
      return $sformatf("s_axis_tlast on sample beat %0d", HALT_ERROR_BEAT);
    end
    if (kind == ERROR_NO_TLAST) begin
      return "beat 511 without s_axis_tlast";
    end
    return $sformatf("a header after sample beat %0d", HALT_HEADER_BEAT - 1);
  endfunction

  // Check that the case opens with a whole band 0 tile, listed first, and keep a word for the all-zero tile
  task automatic halt_case_check();
    if (input_words[0][35:32] != {KIND_BEAT, 2'b01} || input_words[0][23:16] != 8'h00) begin
      finish_fail("the halt sequence needs a case that opens with the header of a band 0 tile");
    end
    for (int j = 1; j <= TILE_BEATS; j++) begin
      if (input_words[j][35:32] != {KIND_BEAT, j == TILE_BEATS, 1'b0}) begin
        finish_fail($sformatf("input word %0d is not sample beat %0d of the case's first tile", j, j - 1));
      end
    end
    if (expect_header[0][31:8] != {input_words[0][31:16], 8'd0} || expect_header[0][3:0] != 4'h0) begin
      finish_fail("the halt sequence needs a case whose first expected band tile is its first input tile, unflagged");
    end
    halt_expect_offset = EXPECT_DEPTH - 3;
    if (expect_words[halt_expect_offset] != 32'hFFFF_FFFF) begin
      finish_fail("expect.hex reaches the word that the halt sequence keeps for its all-zero tile");
    end
    expect_words[halt_expect_offset] = {8'h7F, 8'hFF, HALT_WEIGHT};
  endtask

  // List one tile of a halt sequence in the current segment
  // The case's first tile keeps its planes and code bytes under the new index. The all-zero tile has no coded
  // plane, so its code bytes are the weight, 0xFF and 0x7F.
  task automatic plan_halt_tile(input logic [7:0] tile, input logic from_case, input int sequence_number);
    logic [31:0] header;
    header = {tile, 8'd0, 8'(segment), from_case ? expect_header[0][7:4] : 4'd0, 2'b00, 2'(sequence_number)};
    if (expect_tiles >= MAX_TILES) begin
      finish_fail("no room to list the tiles of the halt sequence");
    end
    for (int i = 0; i < expect_tiles; i++) begin
      if (expect_header[i][31:8] == header[31:8] && expect_header[i][1:0] == header[1:0]) begin
        finish_fail($sformatf("halt sequence tile %0d shares a key with band tile %0d", tile, i));
      end
    end
    expect_header[expect_tiles] = header;
    expect_bytes[expect_tiles] = from_case ? expect_bytes[0] : 4;
    expect_offset[expect_tiles] = from_case ? expect_offset[0] : halt_expect_offset;
    expect_received[expect_tiles] = 0;
    segment_tiles[segment] = segment_tiles[segment] + 1;
    expect_tiles = expect_tiles + 1;
    counter_words[0] = counter_words[0] + 1;
    counter_words[1] = counter_words[1] + 1;
  endtask

  // Start a halt sequence and wait until its framing error is counted
  // IRQ_STATUS is polled from the start, and CTRL is read as soon as bit 1 is seen, since software that sees the
  // bit must find ENABLE already cleared.
  task automatic halt_start(input int kind, input logic [31:0] ctrl, output logic [31:0] errors_before,
                            output logic [31:0] tiles_in_before, output int first_index);
    logic [31:0] status;
    logic [31:0] data;
    int          polls;
    int          discards;

    // Clear FRAMING_ERROR, set CTRL and list the tiles that the block must take
    source_mode = SOURCE_BURST;
    apb_write(REG_IRQ_STATUS, 32'h2);
    apb_write(REG_CTRL, ctrl);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, ctrl, "CTRL before the framing error");
    apb_check(REG_IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS before the framing error");
    apb_read(REG_FRAMING_ERRORS, errors_before);
    apb_read(REG_TILES_IN, tiles_in_before);
    first_index = expect_tiles;
    plan_halt_tile(HALT_TILE + 8'd1, 1'b1, tiles_clean_segment);
    if (!ctrl[CTRL_HALT_ON_ERROR]) begin
      plan_halt_tile(HALT_TILE + 8'd2, 1'b0, tiles_clean_segment + 1);
    end
    counter_words[2] = counter_words[2] + 1;

    // Send the tiles and poll for the error
    halt_error_kind = kind;
    halt_hold_last = ctrl[CTRL_HALT_ON_ERROR];
    discards = tiles_discarded;
    halt_clean_before = tiles_clean;
    halt_request = 1'b1;
    $display("cycle %0d: halt sequence with CTRL 0x%08h and %s", core_cycle, ctrl, error_text(kind));
    polls = 0;
    do begin
      apb_read(REG_IRQ_STATUS, status);
      polls = polls + 1;
    end while (status[IRQ_FRAMING_ERROR] !== 1'b1 && polls < HALT_POLLS_MAX);
    if (status[IRQ_FRAMING_ERROR] !== 1'b1) begin
      finish_fail($sformatf("IRQ_STATUS[1] not set after %0d polls with %s", polls, error_text(kind)));
    end
    apb_read(REG_CTRL, data);
    if (data !== (ctrl[CTRL_HALT_ON_ERROR] ? 32'h2 : 32'h1)) begin
      mismatch($sformatf("CTRL reads 0x%08h as IRQ_STATUS[1] is seen, HALT_ON_ERROR %0d", data,
                         ctrl[CTRL_HALT_ON_ERROR]));
    end
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, errors_before + 1, "FRAMING_ERRORS after the error");
    if (tiles_discarded != discards + 1) begin
      mismatch($sformatf("%0d tiles discarded at the port for one framing error", tiles_discarded - discards));
    end
    $display("cycle %0d: IRQ_STATUS[1] seen after %0d polls, %0d cycles after the beat %s",
             core_cycle, polls, core_cycle - discard_cycle, "that shows the framing error");
  endtask

  // Wait until the tile from the first beat after the error is accepted
  task automatic halt_wait_accepted();
    longint delay;
    while (tiles_clean == halt_clean_before) begin
      @(posedge core_clk);
      if (core_cycle - discard_cycle > 4 * TILE_BEATS) begin
        finish_fail("the tile whose header came on the first beat after the framing error was not accepted");
      end
    end
    delay = header_cycle - discard_cycle;
    if (delay > HALT_TAKEN_CYCLES) begin
      mismatch($sformatf("the header offered on the first beat after the error transferred %0d cycles after it, %s",
                         delay, "too late to be sure of it"));
    end
    $display("cycle %0d: tile %0d accepted, its header %0d cycles after the beat that shows the error", core_cycle,
             HALT_TILE + 8'd1, delay);
  endtask

  // Hold the halted block while the accepted tile is coded and sent, then check the registers
  task automatic halt_hold(input int first_index, input logic [31:0] ctrl, input logic [31:0] errors,
                           input logic [31:0] tiles_in, input string when);
    longint start_cycle;
    start_cycle = core_cycle;
    while (expect_received[first_index] == 0) begin
      @(posedge core_clk);
    end
    core_cycles(HALT_HOLD_CYCLES);
    if (!header_was_blocked) begin
      mismatch($sformatf("the source never offered the next header while halted %s", when));
    end
    apb_check(REG_CTRL, 32'hFFFF_FFFF, ctrl, {"CTRL while halted ", when});
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, errors, {"FRAMING_ERRORS while halted ", when});
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, tiles_in, {"TILES_IN while halted ", when});
    apb_check(REG_STATUS, 32'h3, 32'h1, {"STATUS while halted ", when});
    $display("cycle %0d: tile %0d coded and sent while halted, next header held for %0d cycles %s", core_cycle,
             HALT_TILE + 8'd1, core_cycle - start_cycle, when);
  endtask

  // Set ENABLE again and see the held header taken
  task automatic halt_resume(input logic [31:0] ctrl);
    int     clean;
    longint start_cycle;
    clean = tiles_clean;
    plan_halt_tile(HALT_TILE + 8'd2, 1'b0, tiles_clean_segment);
    headers_disabled = 1'b0;
    header_blocked_check = 1'b0;
    apb_write(REG_CTRL, ctrl);
    start_cycle = core_cycle;
    apb_check(REG_CTRL, 32'hFFFF_FFFF, ctrl, "CTRL after ENABLE is set again");
    while (tiles_clean == clean) begin
      @(posedge core_clk);
      if (core_cycle - start_cycle > 4 * TILE_BEATS) begin
        finish_fail("the held tile was not accepted after ENABLE was set again");
      end
    end
    $display("cycle %0d: ENABLE set again with CTRL 0x%08h, held tile %0d accepted", core_cycle, ctrl,
             HALT_TILE + 8'd2);
  endtask

  // Wait until every band tile of the segment is out
  task automatic halt_drain();
    while (segment_received[segment] < segment_tiles[segment] || halt_request) begin
      @(posedge core_clk);
    end
    core_cycles(int'(COUNTER_LAG));
  endtask

  // Halt with ENABLE set again, then the same input with HALT_ON_ERROR at 0 as in release 1.2
  task automatic halt_registers_scenario();
    logic [31:0] errors;
    logic [31:0] tiles_in;
    int          first_index;
    int          clean;
    longint      start_cycle;
    halt_case_check();
    halt_start(ERROR_EARLY_TLAST, 32'h3, errors, tiles_in, first_index);
    halt_wait_accepted();
    halt_hold(first_index, 32'h2, errors + 1, tiles_in + 1, "");
    apb_check(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS while halted");
    halt_resume(32'h3);
    halt_drain();
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, tiles_in + 2, "TILES_IN after the halt sequence");

    // Send the same input with HALT_ON_ERROR at 0; every tile is taken and ENABLE stays set
    clean = tiles_clean;
    halt_start(ERROR_EARLY_TLAST, 32'h1, errors, tiles_in, first_index);
    halt_wait_accepted();
    start_cycle = core_cycle;
    while (tiles_clean < clean + 2) begin
      @(posedge core_clk);
      if (core_cycle - start_cycle > 20 * TILE_BEATS) begin
        finish_fail("the next tile was not taken with HALT_ON_ERROR at 0");
      end
    end
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL after a framing error with HALT_ON_ERROR at 0");
    halt_drain();
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, errors + 1, "FRAMING_ERRORS with HALT_ON_ERROR at 0");
    apb_check(REG_TILES_IN, 32'hFFFF_FFFF, tiles_in + 2, "TILES_IN with HALT_ON_ERROR at 0");
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL at rest with HALT_ON_ERROR at 0");
    $display("cycle %0d: same input with HALT_ON_ERROR at 0: both tiles taken, ENABLE kept", core_cycle);
  endtask

  // APB reset alone while halted, with the accepted tile's packets under way
  task automatic halt_apb_reset_scenario();
    logic [31:0] errors;
    logic [31:0] tiles_in;
    logic [31:0] data;
    logic [31:0] values [4];
    logic        error;
    int          first_index;
    halt_case_check();
    halt_start(ERROR_EARLY_HEADER, 32'h3, errors, tiles_in, first_index);
    halt_wait_accepted();

    // Find a point with the tile's packets under way and no port event close to it
    while (!(open_tiles() > 0 && header_blocked_check && core_cycle - last_port_event_cycle >= COUNTER_LAG)) begin
      @(posedge core_clk);
      if (expect_received[first_index] > 0) begin
        finish_fail("no quiet point in mid-traffic for the APB reset while halted");
      end
    end
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL before the APB reset while halted");
    port_base_in = tiles_clean;
    port_base_out = tiles_done;
    apb_reset_done = 1'b1;

    // Pulse APB reset between clock edges
    @(posedge apb_pclk);
    #7.0;
    apb_presetn = 1'b0;
    $display("cycle %0d: APB reset asserted while halted, %0d band tiles open at the output", core_cycle,
             open_tiles());
    apb_cycles(8);
    #10.0;
    apb_presetn = 1'b1;

    // Access in the first cycle after the release; it may be held
    apb_hold_allowed = 1'b1;
    apb_access(1'b0, REG_CTRL, 32'h0, data, error);
    apb_hold_allowed = 1'b0;
    if (error !== 1'b0 || data !== 32'h0) begin
      mismatch($sformatf("first read after APB reset while halted: CTRL 0x%08h PSLVERR %0d", data, error));
    end
    if (tiles_done == port_base_out) begin
      apb_check(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after APB reset while halted");
    end
    apb_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset while halted");
    read_counters(values);
    if (values[0] != 0 || int'(values[1]) > tiles_done - port_base_out || values[2] != 0 || values[3] != 0) begin
      mismatch($sformatf("counters after APB reset while halted read %0d %0d %0d %0d", values[0], values[1],
                         values[2], values[3]));
    end
    for (int i = 0; i < 4; i++) begin
      counter_base[i] = 32'h0;
    end
    counter_words[2] = 32'h0;
    counter_words[3] = 32'h0;
    $display("cycle %0d: registers after APB reset while halted checked", core_cycle);

    // The block stays halted while the accepted tile is sent; software then sets ENABLE alone
    halt_hold(first_index, 32'h0, 32'h0, 32'h0, "after APB reset");
    halt_resume(32'h1);
  endtask

  // Core reset alone while halted, with the accepted tile's packets under way and the next header offered
  task automatic halt_core_reset_scenario();
    logic [31:0] errors;
    logic [31:0] tiles_in;
    logic [31:0] data;
    int          first_index;
    int          polls;
    halt_case_check();
    halt_start(ERROR_NO_TLAST, 32'h3, errors, tiles_in, first_index);
    halt_wait_accepted();

    // Wait until the tile's packets are under way and the next header is held
    while (!(open_tiles() > 0 && header_blocked_check)) begin
      @(posedge core_clk);
      if (expect_received[first_index] > 0) begin
        finish_fail("no point in mid-traffic for the core reset while halted");
      end
    end
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL before the core reset while halted");

    // Pulse core reset with the header still offered; the first access starts in the APB cycle in which it ends
    pulse_core_reset();
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL in the first APB cycle after core reset while halted");
    apb_check(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after core reset while halted");
    apb_check(REG_FRAMING_ERRORS, 32'hFFFF_FFFF, errors + 1, "FRAMING_ERRORS after core reset while halted");
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls = polls + 1;
    end while (data[STATUS_CORE_READY] !== 1'b1 && polls < 40);
    if (data[STATUS_CORE_READY] !== 1'b1) begin
      finish_fail("STATUS.CORE_READY never reads 1 after core reset while halted");
    end
    read_counters(counter_base);
    for (int i = 0; i < 4; i++) begin
      counter_words[i] = 32'h0;
    end

    // The block stays halted after the reset, then takes the held header as a new one
    core_cycles(HALT_HOLD_CYCLES);
    apb_check(REG_CTRL, 32'hFFFF_FFFF, 32'h2, "CTRL after core reset while halted");
    if (!header_blocked_check) begin
      mismatch("no header offered after core reset while halted");
    end
    $display("cycle %0d: core reset while halted: header held from the first cycle after the reset for %0d cycles",
             core_cycle, HALT_HOLD_CYCLES);
    halt_resume(32'h3);
  endtask

  // Drive the stream source beside the main sequence
  initial begin
    @(source_start);
    run_source();
  end

  // run
  initial begin
    for (int i = 0; i < OPEN_TILES_MAX; i++) begin
      open_valid[i] = 1'b0;
    end
    select_run();
    load_case();
    if (test_name == "lane_cycles") begin
      plan_lane_cycles();
    end
    start_resets();
    if (test_name != "lane_cycles") begin
      -> source_start;
    end
    check_reset_values();
    if (test_name == "registers") begin
      check_register_access();
    end
    if (test_name == "framing") begin
      apb_write(REG_IRQ_ENABLE, 32'h4);
    end
    enable_input();
    if (test_name == "registers") begin
      registers_scenario();
    end
    if (test_name == "apb_reset") begin
      apb_reset_scenario();
    end
    if (test_name == "core_reset") begin
      core_reset_scenario();
    end
    if (test_name == "lane_cycles") begin
      lane_cycles_scenario();
    end
    if (test_name == "framing") begin
      flag_irq_scenario();
    end
    if (test_name == "registers" || test_name == "apb_reset" || test_name == "core_reset") begin
      wait_traffic_done();
    end
    if (test_name == "registers") begin
      halt_registers_scenario();
    end
    if (test_name == "apb_reset") begin
      halt_apb_reset_scenario();
    end
    if (test_name == "core_reset") begin
      halt_core_reset_scenario();
    end
    wait_traffic_done();
    final_checks();
    if (mismatches > 0) begin
      finish_fail("mismatches found");
    end
    $display("run %s: %0d band tiles checked, %0d packets, %0d core cycles", test_name, tiles_done, packets_seen,
             core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
