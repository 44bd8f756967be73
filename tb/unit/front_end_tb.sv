// Front end unit testbench

module front_end_tb;

  localparam int LANES = hsc_pkg::LANES;
  localparam int MAX_TILES = 256;
  localparam int TILE_WORDS = 514;
  localparam int MAX_BEATS = 1 << 17;
  localparam int WATCHDOG = 200000;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic enable;

  // Stream input
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        tile_release;
  logic        hdr_valid;
  logic [7:0]  hdr_tile;
  logic [7:0]  hdr_band;
  logic [15:0] hdr_weight;
  logic        hdr_predict;
  logic        hdr_flag;
  logic        smp_valid;
  logic [8:0]  smp_index;
  logic [11:0] smp_even;
  logic [11:0] smp_odd;
  logic        end_valid;
  logic        end_clean;
  logic        ev_accepted;
  logic        ev_error;
  logic        ev_flagged;
  logic        input_busy;

  // Predictor and previous-band tile
  logic                prev_wr_en;
  logic [8:0]          prev_wr_addr;
  logic [31:0]         prev_wr_data;
  logic                prev_rd_en;
  logic [8:0]          prev_rd_addr;
  logic [31:0]         prev_rd_data;
  logic [31:0]         prev_unused;
  logic                predictor_wr_en;
  logic [8:0]          predictor_wr_addr;
  logic [31:0]         predictor_wr_data;
  logic                lift_start;
  hsc_pkg::tile_desc_t lift_desc;
  logic                predictor_busy;

  // Lifting engine and working tile
  logic                lifting_busy;
  logic                lifting_wr_en;
  logic [8:0]          lifting_wr_addr;
  logic [31:0]         lifting_wr_data;
  logic                lifting_rd_en;
  logic [8:0]          lifting_rd_addr;
  logic                lifting_done;
  hsc_pkg::tile_desc_t lifting_done_desc;
  logic                work_wr_en;
  logic [8:0]          work_wr_addr;
  logic [31:0]         work_wr_data;
  logic                work_rd_en;
  logic [8:0]          work_rd_addr;
  logic [31:0]         work_rd_data;
  logic [31:0]         work_unused;

  // Loader and scheduler
  logic                      load_req;
  hsc_pkg::tile_desc_t       req_desc;
  logic                      grant;
  logic [1:0]                grant_lane;
  logic                      loader_rd_en;
  logic [8:0]                loader_rd_addr;
  logic [LANES-1:0]          buf_wr_en;
  logic [8:0]                buf_wr_addr;
  logic [31:0]               buf_wr_data;
  logic                      load_done;
  logic [3:0]                load_planes;
  logic                      loader_busy;
  logic [LANES-1:0]          lane_assign;
  logic [LANES-1:0]          lane_start;
  hsc_pkg::tile_desc_t       lane_desc;
  logic [LANES-1:0]          lane_idle;
  logic [LANES-1:0]          lane_done;

  stream_in u_stream_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .enable        (enable),
    .tile_release  (tile_release),
    .hdr_valid     (hdr_valid),
    .hdr_tile      (hdr_tile),
    .hdr_band      (hdr_band),
    .hdr_weight    (hdr_weight),
    .hdr_predict   (hdr_predict),
    .hdr_flag      (hdr_flag),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .smp_even      (smp_even),
    .smp_odd       (smp_odd),
    .end_valid     (end_valid),
    .end_clean     (end_clean),
    .ev_accepted   (ev_accepted),
    .ev_error      (ev_error),
    .ev_flagged    (ev_flagged),
    .busy          (input_busy)
  );

  spectral_predictor u_predictor (
    .clk          (clk),
    .rst_n        (rst_n),
    .hdr_valid    (hdr_valid),
    .hdr_tile     (hdr_tile),
    .hdr_band     (hdr_band),
    .hdr_weight   (hdr_weight),
    .hdr_predict  (hdr_predict),
    .hdr_flag     (hdr_flag),
    .smp_valid    (smp_valid),
    .smp_index    (smp_index),
    .smp_even     (smp_even),
    .smp_odd      (smp_odd),
    .end_valid    (end_valid),
    .end_clean    (end_clean),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_addr (prev_wr_addr),
    .prev_wr_data (prev_wr_data),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_addr (prev_rd_addr),
    .prev_rd_data (prev_rd_data),
    .work_wr_en   (predictor_wr_en),
    .work_wr_addr (predictor_wr_addr),
    .work_wr_data (predictor_wr_data),
    .lift_start   (lift_start),
    .lift_desc    (lift_desc),
    .busy         (predictor_busy)
  );

  sram_512x32 u_prev_tile (
    .clk0   (clk),
    .en0    (prev_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (prev_wr_addr),
    .din0   (prev_wr_data),
    .dout0  (prev_unused),
    .clk1   (clk),
    .en1    (prev_rd_en),
    .addr1  (prev_rd_addr),
    .dout1  (prev_rd_data)
  );

  lifting_engine u_lifting (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (lift_start),
    .start_desc (lift_desc),
    .busy       (lifting_busy),
    .wr_en      (lifting_wr_en),
    .wr_addr    (lifting_wr_addr),
    .wr_data    (lifting_wr_data),
    .rd_en      (lifting_rd_en),
    .rd_addr    (lifting_rd_addr),
    .rd_data    (work_rd_data),
    .done       (lifting_done),
    .done_desc  (lifting_done_desc)
  );

  // Hand both working-tile ports to the lifting engine while it runs
  assign work_wr_en = lifting_busy ? lifting_wr_en : predictor_wr_en;
  assign work_wr_addr = lifting_busy ? lifting_wr_addr : predictor_wr_addr;
  assign work_wr_data = lifting_busy ? lifting_wr_data : predictor_wr_data;
  assign work_rd_en = lifting_busy ? lifting_rd_en : loader_rd_en;
  assign work_rd_addr = lifting_busy ? lifting_rd_addr : loader_rd_addr;

  sram_512x32 u_work_tile (
    .clk0   (clk),
    .en0    (work_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (work_wr_addr),
    .din0   (work_wr_data),
    .dout0  (work_unused),
    .clk1   (clk),
    .en1    (work_rd_en),
    .addr1  (work_rd_addr),
    .dout1  (work_rd_data)
  );

  plane_loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (lifting_done),
    .start_desc   (lifting_done_desc),
    .load_req     (load_req),
    .req_desc     (req_desc),
    .grant        (grant),
    .grant_lane   (grant_lane),
    .rd_en        (loader_rd_en),
    .rd_addr      (loader_rd_addr),
    .rd_data      (work_rd_data),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .tile_release (tile_release),
    .load_done    (load_done),
    .load_planes  (load_planes),
    .busy         (loader_busy)
  );

  tile_scheduler u_scheduler (
    .clk         (clk),
    .rst_n       (rst_n),
    .load_req    (load_req),
    .req_desc    (req_desc),
    .grant       (grant),
    .grant_lane  (grant_lane),
    .load_done   (load_done),
    .load_planes (load_planes),
    .lane_assign (lane_assign),
    .lane_start  (lane_start),
    .lane_desc   (lane_desc),
    .lane_idle   (lane_idle),
    .lane_done   (lane_done)
  );

  // Bench settings and case
  string       case_folder;
  int          gap_percent;
  int          lane_min;
  int          lane_max;
  int          enable_percent;
  logic [35:0] input_words [$];
  logic [31:0] expect_words [$];
  logic [31:0] counter_words [$];
  int          tile_count;
  int          segment;
  int          segment_base;
  int          segment_tiles;

  // Progress and results
  longint      cycle = 0;
  longint      last_progress;
  int          errors;
  int          beats_sent;
  int          tiles_assigned;
  int          tiles_started;
  int          tiles_finished;
  int          tiles_checked;
  int          tiles_lost;
  int          accepted_count;
  int          error_count;
  int          flagged_count;
  int          slot_waits;
  int          lane_waits;
  int          skid_cycles;
  int          skid_deepest;
  logic        input_done;

  // Lane models
  logic [31:0] lane_buffer [LANES][512];
  int          lane_tile [LANES];
  logic        lane_loading [LANES];
  logic        lane_coding [LANES];
  longint      lane_done_at [LANES];
  longint      lane_idle_at [LANES];
  int          lane_writes [LANES];
  logic        tile_released [MAX_TILES];
  logic        tile_lane_slot [MAX_TILES];

  // Cycle figures
  longint      header_at;
  longint      lift_at;
  longint      grant_at;
  longint      input_cycles [$];
  longint      lift_cycles [$];
  longint      load_cycles [$];
  longint      period_cycles [$];
  longint      word_written_at [512];
  longint      reread_least;
  logic        header_seen;

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Read a hex file of one value a line
  task automatic read_words(input string path, output logic [35:0] values[$]);
    int          file;
    logic [35:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "front_end_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
    end
    $fclose(file);
  endtask

  // Load the case
  task automatic load_case();
    logic [35:0] values[$];
    read_words({case_folder, "/input.hex"}, input_words);
    read_words({case_folder, "/expect.hex"}, values);
    expect_words.delete();
    foreach (values[k]) begin
      expect_words.push_back(values[k][31:0]);
    end
    read_words({case_folder, "/counters.hex"}, values);
    counter_words.delete();
    foreach (values[k]) begin
      counter_words.push_back(values[k][31:0]);
    end
    if (expect_words.size() == 0 || counter_words.size() != 3) begin
      $fatal(1, "front_end_tb: %s has no expected tiles or counters", case_folder);
    end
    tile_count = expect_words[0];
    if (expect_words.size() != 1 + tile_count * TILE_WORDS || tile_count > MAX_TILES) begin
      $fatal(1, "front_end_tb: %s/expect.hex holds %0d words for %0d tiles", case_folder, expect_words.size(), tile_count);
    end
  endtask

  // Report a mismatch
  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("front_end_tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // Expected descriptor word of tile n of the current segment
  function automatic logic [31:0] expected_descriptor(input int n);
    return expect_words[1 + (segment_base + n) * TILE_WORDS];
  endfunction

  // Expected weight of tile n of the current segment
  function automatic logic [15:0] expected_weight(input int n);
    return expect_words[2 + (segment_base + n) * TILE_WORDS][15:0];
  endfunction

  // Expected lane buffer word of tile n of the current segment
  function automatic logic [31:0] expected_word(input int n, input int address);
    return expect_words[3 + (segment_base + n) * TILE_WORDS + address];
  endfunction

  // Find the tiles of the current segment
  function automatic void find_segment();
    segment_base = tile_count;
    segment_tiles = 0;
    for (int t = tile_count - 1; t >= 0; t--) begin
      if (int'(expect_words[1 + t * TILE_WORDS][15:8]) == segment) begin
        segment_base = t;
        segment_tiles++;
      end
    end
  endfunction

  // Pulse the core reset, after which tiles are numbered from 0 again
  task automatic reset_pulse(input int wait_cycles);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    repeat (wait_cycles) @(negedge clk);
    tiles_lost += segment_tiles - tiles_started;
    $display("front_end_tb: core reset at cycle %0d, %0d of %0d tiles of segment %0d reached the lanes", cycle,
             tiles_started, segment_tiles, segment);
    segment++;
    find_segment();
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  // Send one beat, with random idle cycles before it
  task automatic send_beat(input logic [35:0] word);
    @(negedge clk);
    while (gap_percent != 0 && $urandom_range(0, 99) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      @(negedge clk);
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = word[31:0];
    s_axis_tuser = word[32];
    s_axis_tlast = word[33];
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    @(posedge clk);
    beats_sent++;
    last_progress = cycle;
  endtask

  // Drive the input stream
  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "front_end_tb: no +case=FOLDER");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("lane_min=%d", lane_min)) begin
      lane_min = 100;
    end
    if (!$value$plusargs("lane_max=%d", lane_max)) begin
      lane_max = 3000;
    end
    if (!$value$plusargs("enable_off=%d", enable_percent)) begin
      enable_percent = 0;
    end
    load_case();
    $display("front_end_tb: case %s, %0d input words, %0d tiles, gaps %0d%%, lanes %0d to %0d cycles, enable off %0d%%",
             case_folder, input_words.size(), tile_count, gap_percent, lane_min, lane_max, enable_percent);
    errors = 0;
    beats_sent = 0;
    tiles_checked = 0;
    tiles_lost = 0;
    header_seen = 1'b0;
    reread_least = 1 << 30;
    segment = 0;
    find_segment();
    input_done = 1'b0;
    last_progress = 0;
    scan_en = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'd0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;

    // Give the reset a falling edge, since the gated registers see no clock edge while their gate is shut
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    foreach (input_words[k]) begin
      if (input_words[k][35:34] == 2'd3) begin
        break;
      end
      if (input_words[k][35:34] == 2'd2) begin
        reset_pulse(int'(input_words[k][31:0]));
        continue;
      end
      if (input_words[k][35:34] != 2'd0) begin
        $fatal(1, "front_end_tb: input word %0d has kind %0d, which this bench does not drive", k, input_words[k][35:34]);
      end
      send_beat(input_words[k]);
      if (beats_sent % 2000 == 0) begin
        $display("front_end_tb: %0d beats sent at cycle %0d", beats_sent, cycle);
      end
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    input_done = 1'b1;
    $display("front_end_tb: all %0d beats sent at cycle %0d", beats_sent, cycle);
  end

  // Clear ENABLE now and then; it may only delay headers
  initial begin
    enable = 1'b1;
    forever begin
      @(negedge clk);
      if (enable_percent != 0 && $urandom_range(0, 999) < enable_percent) begin
        enable = 1'b0;
        repeat ($urandom_range(1, 40)) @(negedge clk);
        enable = 1'b1;
      end
    end
  end

  // Count the event strobes and time the stages
  always @(posedge clk) begin
    if (rst_n) begin
      if (ev_accepted) begin
        accepted_count++;
      end
      if (ev_error) begin
        error_count++;
      end
      if (ev_flagged) begin
        flagged_count++;
      end
      if (hdr_valid) begin
        if (header_seen) begin
          period_cycles.push_back(cycle - header_at);
        end
        header_seen = 1'b1;
        header_at = cycle;
      end
      if (end_valid & end_clean) begin
        input_cycles.push_back(cycle - header_at);
      end
      if (lift_start) begin
        lift_at = cycle;
      end
      if (lifting_done) begin
        lift_cycles.push_back(cycle - lift_at);
      end
      if (grant) begin
        grant_at = cycle;
      end
      if (load_done) begin
        load_cycles.push_back(cycle - grant_at);
      end
    end
  end

  // Count the cycles in which a grant waits for a busy lane or an unreleased slot
  always @(posedge clk) begin
    if (!rst_n) begin
      slot_waits = 0;
      lane_waits = 0;
    end else if (load_req && !u_scheduler.loading && !grant) begin
      if (!lane_idle[u_scheduler.next_lane]) begin
        lane_waits++;
      end else if (!u_scheduler.released[u_scheduler.next_lane][u_scheduler.next_slot]) begin
        slot_waits++;
      end
    end
  end

  // Count the cycles in which beats wait in the input skid queue
  always @(posedge clk) begin
    if (!rst_n) begin
      skid_cycles = 0;
      skid_deepest = 0;
    end else if (u_stream_in.queue_count != 2'd0) begin
      skid_cycles++;
      skid_deepest = int'(u_stream_in.queue_count) > skid_deepest ? int'(u_stream_in.queue_count) : skid_deepest;
    end
  end

  // Find the least distance from a lifting write to the next read of the same word
  always @(posedge clk) begin
    if (!rst_n || lift_start) begin
      for (int a = 0; a < 512; a++) begin
        word_written_at[a] = -1;
      end
    end else if (lifting_busy) begin
      if (work_rd_en && word_written_at[work_rd_addr] >= 0) begin
        reread_least = (cycle - word_written_at[work_rd_addr]) < reread_least ? cycle - word_written_at[work_rd_addr] : reread_least;
        word_written_at[work_rd_addr] = -1;
      end
      if (work_wr_en) begin
        word_written_at[work_wr_addr] = cycle;
      end
    end
  end

  // Check the input protocol at the pins
  always @(posedge clk) begin
    if (rst_n && hdr_valid && (smp_valid || end_valid)) begin
      fail("header strobe together with a sample or end strobe");
    end
  end

  // Check that no read meets a write of the same word where its data is used
  always @(posedge clk) begin
    if (rst_n && work_wr_en && work_rd_en && work_wr_addr == work_rd_addr) begin
      fail($sformatf("working tile read and write of word %0d in one cycle", work_wr_addr));
    end
    if (rst_n && prev_wr_en && prev_rd_en && prev_wr_addr == prev_rd_addr && u_predictor.predict) begin
      fail($sformatf("previous-band tile read and write of word %0d in one cycle", prev_wr_addr));
    end
  end

  // Lane models: buffers, assignment, start and done
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= '1;
      lane_done <= '0;
      tiles_assigned = 0;
      tiles_started = 0;
      tiles_finished = 0;
      accepted_count = 0;
      error_count = 0;
      flagged_count = 0;
      for (int k = 0; k < LANES; k++) begin
        lane_loading[k] = 1'b0;
        lane_coding[k] = 1'b0;
        lane_tile[k] = -1;
        lane_done_at[k] = 0;
        lane_idle_at[k] = 0;
      end
    end else begin
      lane_done <= '0;

      // Check and store the buffer writes
      for (int k = 0; k < LANES; k++) begin
        if (buf_wr_en[k]) begin
          if (!lane_loading[k]) begin
            fail($sformatf("lane %0d buffer written while not loading", k));
          end
          lane_buffer[k][buf_wr_addr] = buf_wr_data;
          lane_writes[k]++;
        end
      end
      if ($countones(buf_wr_en) > 1) begin
        fail("two lane buffers written in one cycle");
      end

      // Check the assignment against the lane and slot rules
      for (int k = 0; k < LANES; k++) begin
        if (lane_assign[k]) begin
          int n;
          logic [31:0] expected;
          n = tiles_assigned;
          tiles_assigned++;
          last_progress = cycle;
          if (n >= segment_tiles) begin
            fail($sformatf("lane %0d assigned tile %0d, but the segment has %0d", k, n, segment_tiles));
          end else begin
            expected = expected_descriptor(n);
            if (k != n % LANES) begin
              fail($sformatf("tile %0d assigned to lane %0d", n, k));
            end
            if (!lane_idle[k] || lane_coding[k]) begin
              fail($sformatf("tile %0d assigned to lane %0d before it was idle", n, k));
            end
            if (n >= 2 * LANES && !tile_released[n - 2 * LANES]) begin
              fail($sformatf("tile %0d assigned before tile %0d released its slot", n, n - 2 * LANES));
            end
            if (lane_desc.tile != expected[31:24] || lane_desc.band != expected[23:16] || lane_desc.flag != expected[3]
                || lane_desc.predict != expected[2] || lane_desc.seq != expected[1:0]) begin
              fail($sformatf("tile %0d descriptor tile %0d band %0d flag %0d predict %0d seq %0d, expected %08x",
                             n, lane_desc.tile, lane_desc.band, lane_desc.flag, lane_desc.predict, lane_desc.seq, expected));
            end
            if (lane_desc.weight != expected_weight(n)) begin
              fail($sformatf("tile %0d weight %04x at the assignment, expected %04x", n, lane_desc.weight, expected_weight(n)));
            end
            if (lane_desc.slot != 1'((n / LANES) % 2) || lane_desc.prev_valid != (n > 0)
                || (n > 0 && lane_desc.prev_slot != 1'(((n - 1) / LANES) % 2))) begin
              fail($sformatf("tile %0d slot %0d, previous slot %0d, previous valid %0d", n, lane_desc.slot,
                             lane_desc.prev_slot, lane_desc.prev_valid));
            end
            tile_released[n] = 1'b0;
            tile_lane_slot[n] = lane_desc.slot;
          end
          lane_tile[k] = n;
          lane_loading[k] = 1'b1;
          lane_writes[k] = 0;
          lane_idle[k] <= 1'b0;
          for (int a = 0; a < 512; a++) begin
            lane_buffer[k][a] = 32'hDEAD_BEEF;
          end
        end
      end

      // Compare the loaded buffer with the model
      for (int k = 0; k < LANES; k++) begin
        if (lane_start[k]) begin
          int n;
          int mismatches;
          logic [31:0] expected;
          n = lane_tile[k];
          tiles_started++;
          last_progress = cycle;
          if (!lane_loading[k] || n < 0 || n >= segment_tiles) begin
            fail($sformatf("lane %0d started without a load", k));
          end else begin
            mismatches = 0;
            expected = expected_descriptor(n);
            if (lane_desc.planes != expected[7:4]) begin
              fail($sformatf("tile %0d planes %0d, expected %0d", n, lane_desc.planes, expected[7:4]));
            end
            if (lane_desc.weight != expected_weight(n)) begin
              fail($sformatf("tile %0d weight %04x at the start, expected %04x", n, lane_desc.weight, expected_weight(n)));
            end
            if (lane_writes[k] != 512) begin
              fail($sformatf("tile %0d loaded with %0d writes", n, lane_writes[k]));
            end
            for (int a = 0; a < 512; a++) begin
              if (lane_buffer[k][a] !== expected_word(n, a)) begin
                mismatches++;
                if (mismatches <= 4) begin
                  fail($sformatf("tile %0d lane %0d word %0d (plane %0d stripe %0d block %0d) %08x, expected %08x", n, k, a,
                                 a / 32, (a % 32) / 4, a % 4, lane_buffer[k][a], expected_word(n, a)));
                end
              end
            end
            tiles_checked++;
            $display("front_end_tb: tile %0d (tile %0d band %0d) in lane %0d slot %0d: %0d planes, %0d words differ",
                     n, lane_desc.tile, lane_desc.band, k, lane_desc.slot, lane_desc.planes, mismatches);
          end
          lane_loading[k] = 1'b0;
          lane_coding[k] = 1'b1;
          lane_done_at[k] = cycle + $urandom_range(lane_min, lane_max);
        end
      end

      // Finish coding, release the previous tile's slot, then go idle
      for (int k = 0; k < LANES; k++) begin
        if (lane_coding[k] && cycle >= lane_done_at[k]) begin
          lane_coding[k] = 1'b0;
          lane_done[k] <= 1'b1;
          tiles_finished++;
          if (lane_tile[k] > 0) begin
            tile_released[lane_tile[k] - 1] = 1'b1;
          end
          lane_idle_at[k] = cycle + $urandom_range(1, 60);
        end
        if (!lane_coding[k] && !lane_loading[k] && !lane_idle[k] && lane_idle_at[k] != 0 && cycle >= lane_idle_at[k]) begin
          lane_idle[k] <= 1'b1;
          lane_idle_at[k] = 0;
        end
      end
    end
  end

  // End the run once every tile has finished, or stop a run that makes no progress
  initial begin
    wait (rst_n === 1'b1);
    forever begin
      @(posedge clk);
      if (input_done && tiles_finished == segment_tiles && lane_idle == '1 && !input_busy && !predictor_busy && !lifting_busy && !loader_busy) begin
        repeat (100) @(posedge clk);
        break;
      end
      if (cycle - last_progress > WATCHDOG) begin
        fail($sformatf("no progress for %0d cycles: %0d beats sent, %0d tiles assigned, %0d started", WATCHDOG, beats_sent,
                       tiles_assigned, tiles_started));
        break;
      end
    end
    if (tiles_assigned != segment_tiles || tiles_started != segment_tiles) begin
      fail($sformatf("%0d tiles assigned and %0d started after the last reset, expected %0d", tiles_assigned, tiles_started,
                     segment_tiles));
    end
    if (accepted_count != counter_words[0] || error_count != counter_words[1] || flagged_count != counter_words[2]) begin
      fail($sformatf("counted %0d accepted, %0d errors, %0d flagged, expected %0d, %0d, %0d", accepted_count, error_count,
                     flagged_count, counter_words[0], counter_words[1], counter_words[2]));
    end
    report_cycles("input", input_cycles);
    report_cycles("lift", lift_cycles);
    report_cycles("load", load_cycles);
    report_cycles("header to header", period_cycles);
    $display("front_end_tb: lifting reads a word at least %0d cycles after writing it", reread_least);
    $display("front_end_tb: beats waited in the skid queue in %0d cycles, at most %0d at once", skid_cycles, skid_deepest);
    $display("front_end_tb: grants waited %0d cycles for a lane and %0d cycles for a slot release", lane_waits, slot_waits);
    $display("front_end_tb: %0d tiles checked, %0d cut by a reset, %0d errors, %0d cycles", tiles_checked, tiles_lost, errors,
             cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Print the smallest and largest figure of a stage
  task automatic report_cycles(input string stage, input longint values[$]);
    longint smallest;
    longint largest;
    if (values.size() == 0) begin
      $display("front_end_tb: %s cycles: none measured", stage);
      return;
    end
    smallest = values[0];
    largest = values[0];
    foreach (values[k]) begin
      smallest = values[k] < smallest ? values[k] : smallest;
      largest = values[k] > largest ? values[k] : largest;
    end
    $display("front_end_tb: %s cycles per tile: %0d to %0d over %0d tiles", stage, smallest, largest, values.size());
  endtask

endmodule
