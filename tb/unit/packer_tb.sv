// Packer unit testbench

`timescale 1ns/1ps

module packer_tb;

  localparam int LANES = hsc_pkg::LANES;
  localparam int FIFO_BYTES = 64;
  localparam int PHASES = 10;
  localparam int TILES_PER_PHASE = 40;
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int FILL_CYCLES = 8;

  logic                                      clk;
  logic                                      rst_n;
  logic [LANES-1:0][31:0]                    lane_bytes;
  logic [LANES-1:0][6:0]                     lane_count;
  logic [LANES-1:0]                          lane_end;
  hsc_pkg::tile_desc_t [LANES-1:0]           lane_desc;
  logic [LANES-1:0][2:0]                     lane_pop;
  logic [31:0]                               m_axis_tdata;
  logic                                      m_axis_tvalid;
  logic                                      m_axis_tready;
  logic                                      m_axis_tlast;
  logic                                      m_axis_tuser;
  logic                                      ev_tile_done;
  logic                                      busy;

  packer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_bytes    (lane_bytes),
    .lane_count    (lane_count),
    .lane_end      (lane_end),
    .lane_desc     (lane_desc),
    .lane_pop      (lane_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ev_tile_done  (ev_tile_done),
    .busy          (busy)
  );

  // Band tiles, by serial number
  // Arrays of queues are avoided: the simulator mishandles a queue popped through an array index.
  localparam int MAX_TILES = 4096;
  localparam int MAX_LENGTH = 512;
  byte unsigned          tile_bytes [MAX_TILES][MAX_LENGTH];
  int                    tile_length [MAX_TILES];
  int                    tile_received [MAX_TILES];
  bit                    tile_live [MAX_TILES];
  hsc_pkg::tile_desc_t   tile_desc [MAX_TILES];
  int                    serial_of [int];
  int                    tiles_live;

  // Lane models
  byte unsigned          fifo [LANES][FIFO_BYTES];
  int                    fifo_head [LANES];
  int                    fifo_size [LANES];
  int                    lane_serial [LANES];
  int                    pushed [LANES];
  bit                    tile_open [LANES];
  int                    gap [LANES];
  int                    push_percent [LANES];
  int                    push_most [LANES];
  bit                    long_tiles;

  // Monitor state
  bit                    want_header;
  int                    packet_serial;
  int                    packet_bytes_left;
  int                    packet_words_left;
  bit                    packet_last;
  bit                    held;
  logic [33:0]           held_word;
  bit                    valid_before;
  bit                    ready_before;
  int                    full_streak;

  // Counts
  int                    serial;
  int                    tiles_made;
  int                    tiles_done;
  int                    done_events;
  int                    done_events_lost;
  int                    words_taken;
  int                    holds_seen;
  int                    early_ready_seen;
  int                    alternate_taken;
  int                    full_ready_seen;
  longint                cycle;
  int                    phase;
  int                    stall_left;
  bit                    stall_low;
  int                    seed;
  int                    resets_done;

  // Stop at the first mismatch
  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d phase %0d: %s", cycle, phase, message);
    $fatal(1, "packer bench failed");
  endtask

  // Pick a tile length, with the packet boundaries well covered
  function automatic int pick_length();
    int choice;
    if (long_tiles) return $urandom_range(400, 512);
    choice = $urandom_range(0, 9);
    case (choice)
      0: return $urandom_range(1, 4);
      1: return $urandom_range(5, 59);
      2: return 60;
      3: return $urandom_range(61, 64);
      4: return 120;
      5: return $urandom_range(116, 124);
      default: return $urandom_range(1, 400);
    endcase
  endfunction

  // Start a new band tile in lane k
  task automatic start_tile(input int k);
    hsc_pkg::tile_desc_t desc;
    int key;
    if (serial >= MAX_TILES) fail("too many tiles for the bench's table");
    desc = '0;
    desc.tile = serial[7:0];
    desc.band = serial[15:8];
    desc.planes = 4'($urandom_range(0, 15));
    desc.flag = 1'($urandom_range(0, 1));
    desc.predict = 1'($urandom_range(0, 1));
    desc.seq = 2'($urandom_range(0, 3));
    desc.slot = 1'($urandom_range(0, 1));
    desc.prev_slot = 1'($urandom_range(0, 1));
    desc.prev_valid = 1'($urandom_range(0, 1));
    key = {desc.tile, desc.band, desc.seq};
    tile_length[serial] = pick_length();
    for (int i = 0; i < tile_length[serial]; i++) begin
      tile_bytes[serial][i] = 8'($urandom);
    end
    tile_received[serial] = 0;
    tile_live[serial] = 1'b1;
    tile_desc[serial] = desc;
    serial_of[key] = serial;
    lane_serial[k] = serial;
    pushed[k] = 0;
    tile_open[k] = 1'b1;
    tiles_live++;
    tiles_made++;
    serial++;
  endtask

  // Drop everything in flight, as a core reset does
  task automatic clear_lanes();
    for (int k = 0; k < LANES; k++) begin
      fifo_head[k] = 0;
      fifo_size[k] = 0;
      tile_open[k] = 1'b0;
      gap[k] = $urandom_range(0, 20);
    end
    for (int n = 0; n < serial; n++) begin
      tile_live[n] = 1'b0;
    end
    tiles_made -= tiles_live;
    tiles_live = 0;
    serial_of.delete();
    want_header = 1'b1;
  endtask

  // Set the lane rates and the output pattern of a phase
  task automatic set_phase(input int p);
    phase = p;
    for (int k = 0; k < LANES; k++) begin
      push_percent[k] = (p == 9) ? $urandom_range(5, 20) : $urandom_range(5, 100);
      push_most[k] = $urandom_range(1, 2);
    end
    stall_left = 0;
    stall_low = 1'b0;
    $display("packer bench: phase %0d, cycle %0d, %0d tiles done", p, cycle, tiles_done);
  endtask

  // Choose m_axis_tready for the next cycle
  // Phases: 0 always ready, 1 random half, 2 rarely ready, 3 long stalls, 4 and 5 ready on one cycle
  // parity with rare exceptions, 6 ready one cycle in three, 7 mostly ready, 8 ready changing every cycle,
  // 9 always ready with slow lanes, so that m_axis_tvalid rises while m_axis_tready is already high.
  function automatic bit next_ready();
    case (phase)
      0: return 1'b1;
      1: return 1'($urandom_range(0, 1));
      2: return $urandom_range(0, 9) == 0;
      3: begin
        if (stall_left == 0) begin
          stall_low = !stall_low;
          stall_left = stall_low ? $urandom_range(100, 1500) : $urandom_range(10, 200);
        end
        stall_left--;
        return !stall_low;
      end
      4: return (cycle % 2 == 0) || ($urandom_range(0, 49) == 0);
      5: return (cycle % 2 == 1) || ($urandom_range(0, 49) == 0);
      6: return cycle % 3 == 0;
      8: return !m_axis_tready;
      9: return 1'b1;
      default: return $urandom_range(0, 9) != 0;
    endcase
  endfunction

  // Check one transferred word against the expected bytes
  task automatic take_word(input logic [31:0] data, input logic last, input logic user);
    int count;
    int key;
    int used;
    int n;
    int left;
    hsc_pkg::tile_desc_t desc;
    words_taken++;
    if (want_header) begin
      if (!user) fail($sformatf("data word %h where a header was due", data));
      if (last) fail("m_axis_tlast on a header word");
      key = {data[31:24], data[23:16], data[1:0]};
      count = int'(data[15:10]);
      if (!serial_of.exists(key)) fail($sformatf("header %h names no tile in flight", data));
      n = serial_of[key];
      if (!tile_live[n]) fail($sformatf("header %h names a finished tile", data));
      desc = tile_desc[n];
      left = tile_length[n] - tile_received[n];
      if (data[9:6] != desc.planes || data[3] != desc.flag || data[2] != desc.predict) begin
        fail($sformatf("header %h does not carry the tile's planes, flag and predict", data));
      end
      if (data[5] != (tile_received[n] == 0)) fail($sformatf("header %h has a wrong first flag", data));
      if (count < 1 || count > left) fail($sformatf("header %h has a wrong count, %0d bytes left", data, left));
      if (data[4] != (count == left)) fail($sformatf("header %h has a wrong last flag, %0d bytes left", data, left));
      if (!data[4] && count != 60) fail($sformatf("header %h: a packet that is not last must hold 60 bytes", data));
      packet_serial = n;
      packet_bytes_left = count;
      packet_words_left = (count + 3) / 4;
      packet_last = data[4];
      want_header = 1'b0;
    end else begin
      if (user) fail($sformatf("header %h inside a packet", data));
      n = packet_serial;
      used = (packet_bytes_left < 4) ? packet_bytes_left : 4;
      for (int b = 0; b < 4; b++) begin
        if (b < used) begin
          if (data[8*b +: 8] != tile_bytes[n][tile_received[n]]) begin
            fail($sformatf("byte %0d of tile %0d: got %h, want %h", tile_received[n], n,
                           data[8*b +: 8], tile_bytes[n][tile_received[n]]));
          end
          tile_received[n]++;
        end else if (data[8*b +: 8] != 8'd0) begin
          fail($sformatf("unused byte %0d of word %h is not zero", b, data));
        end
      end
      packet_bytes_left -= used;
      packet_words_left--;
      if (last != (packet_words_left == 0)) fail($sformatf("m_axis_tlast wrong on word %h", data));
      if (packet_words_left == 0) begin
        want_header = 1'b1;
        if (packet_last) begin
          tile_live[n] = 1'b0;
          tiles_live--;
          tiles_done++;
        end
      end
    end
  endtask

  // Tell whether every lane offers the packer a packet
  function automatic bit lanes_hold_packets();
    for (int k = 0; k < LANES; k++) begin
      if (lane_count[k] < 7'd60 && !lane_end[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Lanes: apply pops, push bytes, drive the lane outputs
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        int pushes;
        int n;
        if (int'(lane_pop[k]) > fifo_size[k]) begin
          fail($sformatf("lane %0d popped %0d of %0d bytes", k, lane_pop[k], fifo_size[k]));
        end
        if (int'(lane_pop[k]) > 4) fail("a pop of more than four bytes");
        fifo_head[k] = (fifo_head[k] + int'(lane_pop[k])) % FIFO_BYTES;
        fifo_size[k] -= int'(lane_pop[k]);
        if (tile_open[k]) begin
          n = lane_serial[k];
          pushes = ($urandom_range(1, 100) <= push_percent[k]) ? $urandom_range(1, push_most[k]) : 0;
          if (long_tiles) pushes = 4;
          while (pushes > 0 && pushed[k] < tile_length[n] && fifo_size[k] < FIFO_BYTES) begin
            fifo[k][(fifo_head[k] + fifo_size[k]) % FIFO_BYTES] = tile_bytes[n][pushed[k]];
            fifo_size[k]++;
            pushed[k]++;
            pushes--;
          end
          if (pushed[k] == tile_length[n] && fifo_size[k] == 0) begin
            tile_open[k] = 1'b0;
            gap[k] = long_tiles ? 0 : $urandom_range(0, 30);
          end
        end else if (gap[k] > 0) begin
          gap[k]--;
        end else if (phase < PHASES) begin
          start_tile(k);
        end
      end
    end
    for (int k = 0; k < LANES; k++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        word[8*b +: 8] = (b < fifo_size[k]) ? fifo[k][(fifo_head[k] + b) % FIFO_BYTES] : 8'($urandom);
      end
      lane_bytes[k] <= word;
      lane_count[k] <= 7'(fifo_size[k]);
      lane_end[k] <= tile_open[k] && (pushed[k] == tile_length[lane_serial[k]]) && (fifo_size[k] > 0);
      lane_desc[k] <= tile_desc[lane_serial[k]];
    end
  end

  // Output: drive tready, check the handshake and every transferred word
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      // Check that a word offered and not taken stays, unchanged
      if (held && !m_axis_tvalid) fail($sformatf("m_axis_tvalid withdrawn before word %h was taken", held_word[31:0]));
      if (held && {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_word) begin
        fail($sformatf("word %h changed to %h before it was taken", held_word[31:0], m_axis_tdata));
      end

      // Check one word a cycle inside a packet while m_axis_tready is high
      if (!want_header && m_axis_tready && !m_axis_tvalid) fail("no word inside a packet while m_axis_tready is high");

      // Check one word a cycle while every lane holds a packet and m_axis_tready is high
      // The first word of a packet reaches the pins a few cycles after the lane counts do, so the lanes must
      // have held packets for FILL_CYCLES before an empty output is a fault.
      full_streak = lanes_hold_packets() ? full_streak + 1 : 0;
      if (full_streak > FILL_CYCLES && m_axis_tready) begin
        full_ready_seen++;
        if (!m_axis_tvalid) fail("no word while every lane holds a packet and m_axis_tready is high");
      end

      // Count the cases the handshake checks need
      if (m_axis_tvalid && !m_axis_tready) holds_seen++;
      if (m_axis_tvalid && !valid_before && ready_before && m_axis_tready) early_ready_seen++;
      if (phase == 8 && m_axis_tvalid && m_axis_tready) alternate_taken++;

      if (m_axis_tvalid && m_axis_tready) take_word(m_axis_tdata, m_axis_tlast, m_axis_tuser);
      if (ev_tile_done) done_events++;
      held = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      valid_before = m_axis_tvalid;
      ready_before = m_axis_tready;
    end else begin
      held = 1'b0;
      valid_before = 1'b0;
      ready_before = 1'b0;
      full_streak = 0;
    end
    m_axis_tready <= next_ready();
  end

  // Pulse the core reset in mid-traffic and check the output drops at once
  task automatic reset_in_traffic();
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    clear_lanes();
    #1;
    if (m_axis_tvalid) fail("m_axis_tvalid high during reset");
    repeat (5) begin
      @(posedge clk);
      #1;
      if (m_axis_tvalid) fail("m_axis_tvalid high during reset");
    end
    if (done_events < tiles_done - 1 || done_events > tiles_done) fail("ev_tile_done count off before reset");
    done_events_lost += tiles_done - done_events;
    done_events = tiles_done;
    @(negedge clk);
    rst_n = 1'b1;
    $display("packer bench: reset in traffic at cycle %0d, %0d tiles done", cycle, tiles_done);
  endtask

  // Run each phase until its tiles are through
  // Phase 3 also pulses the reset once, in mid-packet, half-way through its tiles.
  task automatic run_phase(input int p);
    int target;
    longint start;
    bit reset_due;
    set_phase(p);
    target = tiles_done + TILES_PER_PHASE;
    start = cycle;
    reset_due = (p == 3);
    while (tiles_done < target) begin
      @(posedge clk);
      if (cycle - start > WATCHDOG_CYCLES) fail("no progress");
      if (reset_due && tiles_done >= target - TILES_PER_PHASE / 2 && !want_header && m_axis_tvalid) begin
        reset_in_traffic();
        resets_done++;
        reset_due = 1'b0;
        target = tiles_done + TILES_PER_PHASE / 2;
      end
    end
  endtask

  // Measure the rate with a ready output and lanes that nearly always hold a packet
  // Long tiles with no gap, at four bytes a cycle a lane, leave a lane without a packet at its turn only
  // just after its tile's end, while it refills. Two lanes lose up to 4% of the cycles to that, three lanes
  // well under 1%.
  task automatic measure_rate();
    int words_before;
    int rate_permille;
    set_phase(0);
    long_tiles = 1'b1;
    repeat (500) @(posedge clk);
    words_before = words_taken;
    repeat (4000) @(posedge clk);
    rate_permille = (words_taken - words_before) * 1000 / 4000;
    long_tiles = 1'b0;
    $display("packer bench: %0d words per 1000 cycles with a ready output, ceiling 1000", rate_permille);
    if (rate_permille < 950) fail("output rate below 950 words per 1000 cycles");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("packer bench: seed %0d, %0d lanes", seed, LANES);
    rst_n = 1'b0;
    m_axis_tready = 1'b0;
    cycle = 0;
    phase = 0;
    serial = 0;
    resets_done = 0;
    tiles_live = 0;
    tiles_made = 0;
    for (int k = 0; k < LANES; k++) begin
      lane_serial[k] = 0;
      pushed[k] = 0;
    end
    clear_lanes();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    measure_rate();
    for (int p = 1; p < PHASES; p++) begin
      run_phase(p);
    end

    // Let the lanes drain with a ready output
    phase = PHASES;
    $display("packer bench: draining, %0d tiles in flight", tiles_live);
    repeat (20000) begin
      @(posedge clk);
      if (tiles_live == 0 && !busy) break;
    end
    repeat (4) @(posedge clk);
    if (tiles_live != 0) fail($sformatf("%0d tiles never completed", tiles_live));
    if (busy) fail("busy after the last packet");
    if (done_events != tiles_done) fail($sformatf("%0d ev_tile_done pulses for %0d tiles", done_events, tiles_done));
    if (resets_done != 1) fail("the reset in traffic did not happen");
    if (tiles_done != tiles_made) fail($sformatf("%0d tiles made, %0d done", tiles_made, tiles_done));
    $display("packer bench: %0d held cycles, %0d words offered to a ready output, %0d taken with tready alternating",
             holds_seen, early_ready_seen, alternate_taken);
    $display("packer bench: %0d ready cycles with every lane holding a packet", full_ready_seen);
    if (holds_seen == 0 || early_ready_seen == 0 || alternate_taken == 0 || full_ready_seen == 0) begin
      fail("a handshake case was never reached");
    end
    $display("packer bench: %0d tiles, %0d words, %0d done pulses lost to reset, %0d cycles",
             tiles_done, words_taken, done_events_lost, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
