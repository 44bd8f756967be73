// Header sweep across the halt window at 90 MHz

`timescale 1ns/1ps

module halt_sweep_tb;

  import hsc_tb_pkg::*;

  localparam int LANES = hsc_pkg::LANES;
  localparam int EDGES = 1 << 20;
  localparam int CORE_RING = 1 << 12;
  localparam int HEADER_EVENTS = 8;
  localparam realtime APB_PERIOD = 40.0;
  localparam realtime CORE_HIGH = 5.555;
  localparam realtime CORE_LOW = 5.556;
  localparam realtime CORE_PERIOD = CORE_HIGH + CORE_LOW;
  localparam int EDGE_FIRST = 14;
  localparam int EDGE_LAST = 24;
  localparam int SWEPT = EDGE_LAST - EDGE_FIRST + 1;
  localparam int GRID_PHASES = 24;
  localparam int PHASES = GRID_PHASES + 4;
  localparam int OBSERVE_EDGES = 64;
  localparam int HOLD_EDGES = 200;
  localparam int RESUME_EDGES = 40;

  // Synchronizer resolutions: bit 0 delays the error request, bit 1 the ENABLE crossing
  localparam int RESOLUTIONS = 4;

  // Outcomes of the swept header
  localparam int OUTCOME_TAKEN = 0;
  localparam int OUTCOME_HELD_INPUT = 1;
  localparam int OUTCOME_HELD_PORT = 2;
  localparam int OUTCOME_OTHER = 3;
  localparam int OUTCOMES = 4;

  // Checks, in the order that they are reported
  localparam int CHECK_COUNT = 0;
  localparam int CHECK_ENABLE_INPUT = 1;
  localparam int CHECK_OUTCOME = 2;
  localparam int CHECK_DECIDED = 3;
  localparam int CHECK_FIELDS = 4;
  localparam int CHECK_READY = 5;
  localparam int CHECK_TILE = 6;
  localparam int CHECK_CTRL = 7;
  localparam int CHECK_STATUS = 8;
  localparam int CHECK_ERRORS = 9;
  localparam int CHECK_TILES_IN = 10;
  localparam int CHECK_SECOND = 11;
  localparam int CHECK_RESUME = 12;
  localparam int CHECK_TRANSFER = 13;
  localparam int CHECK_LATE = 14;
  localparam int CHECK_MET = 15;
  localparam int CHECKS = 16;

  // Stream driver commands
  localparam int DRIVE_FRAME = 1;
  localparam int DRIVE_HEADER = 2;
  localparam int DRIVE_TILE = 3;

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
  logic [31:0]                        s_axis_tdata;
  logic                               s_axis_tvalid;
  logic                               s_axis_tready;
  logic                               s_axis_tlast;
  logic                               s_axis_tuser;
  logic                               tile_release;
  logic                               hdr_valid;
  logic [7:0]                         hdr_tile;
  logic [7:0]                         hdr_band;
  logic [15:0]                        hdr_weight;
  logic                               hdr_predict;
  logic                               hdr_flag;
  logic                               smp_valid;
  logic [8:0]                         smp_index;
  logic [11:0]                        smp_even;
  logic [11:0]                        smp_odd;
  logic                               end_valid;
  logic                               end_clean;
  logic                               ev_accepted;
  logic                               ev_error;
  logic                               ev_flagged;
  logic                               input_busy;
  logic [LANES-1:0]                   cycles_valid;
  logic [LANES-1:0][15:0]             cycles_value;
  logic                               core_enable;

  // Edge records of both clocks
  longint                             apb_edge;
  realtime                            apb_edge_time [EDGES];
  logic                               irq_after [EDGES];
  longint                             core_edge;
  realtime                            core_edge_time [CORE_RING];

  // Core clock alignment
  bit                                 align_request;
  realtime                            align_time;
  longint                             aligned_edge;
  int                                 align_late;

  // Stream driver
  bit                                 drive_request;
  int                                 drive_kind;
  longint                             drive_zero;
  int                                 drive_offset;
  logic [31:0]                        drive_first;
  logic [31:0]                        drive_second;
  longint                             drive_edge;
  longint                             zero_seen;
  longint                             opener_seen;

  // Records of one trial, after each core edge
  bit                                 recording;
  int                                 header_count;
  longint                             header_edge [HEADER_EVENTS];
  logic [31:0]                        header_value [HEADER_EVENTS];
  int                                 samples_seen;
  int                                 samples_misordered;
  int                                 clean_ends;
  int                                 dirty_ends;
  int                                 accepted_seen;
  int                                 flagged_seen;
  bit                                 watch_enable;
  longint                             enable_fall;

  // Forced late resolution of a synchronizer
  bit                                 late_request_armed;
  bit                                 late_enable_armed;

  // Results
  string                              check_names [CHECKS];
  int                                 failures [CHECKS];
  string                              resolution_names [RESOLUTIONS];
  string                              outcome_names [OUTCOMES];
  int                                 outcome_count [SWEPT][RESOLUTIONS][OUTCOMES];
  realtime                            deltas [PHASES];
  real                                ratio;
  real                                count_after;
  real                                count_by;
  int                                 taken_to;
  int                                 held_from;
  int                                 trials;
  int                                 errors_total;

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

  stream_in u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .enable        (core_enable),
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

  apb_regs u_regs (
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
    .ev_tile_done (1'b0),
    .cycles_valid (cycles_valid),
    .cycles_value (cycles_value),
    .core_busy    (input_busy),
    .core_enable  (core_enable)
  );

  // APB clock, 25 MHz
  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  end

  // Core clock, 90 MHz at exactly 11.111 ns
  // An alignment request stretches one low phase so that the next rising edge lands at align_time.
  initial begin
    core_clk = 1'b0;
    #3.7;
    forever begin
      if (align_request) begin
        if (align_time >= $realtime) begin
          #(align_time - $realtime);
        end else begin
          align_late++;
        end
        aligned_edge = core_edge + 1;
        align_request = 1'b0;
      end
      core_clk = 1'b1;
      #(CORE_HIGH);
      core_clk = 1'b0;
      #(CORE_LOW);
    end
  end

  // Count the edges of both clocks
  always @(posedge apb_pclk) begin
    apb_edge++;
    if (apb_edge < EDGES) apb_edge_time[apb_edge] = $realtime;
  end

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time[core_edge % CORE_RING] = $realtime;
  end

  // Record apb_irq as it stands after each APB edge
  always @(negedge apb_pclk) begin
    if (apb_edge < EDGES) irq_after[apb_edge] = apb_irq;
  end

  // Record the input's outputs as they stand after each core edge
  always @(negedge core_clk) begin
    if (recording) begin
      if (hdr_valid) begin
        if (header_count < HEADER_EVENTS) begin
          header_edge[header_count] = core_edge;
          header_value[header_count] = {hdr_tile, hdr_band, hdr_weight};
        end
        header_count++;
        if (hdr_predict || hdr_flag) flagged_seen++;
      end
      if (smp_valid) begin
        if (smp_index != samples_seen % TILE_BEATS || smp_even != sample_even(smp_index) || smp_odd != sample_odd(smp_index)) begin
          samples_misordered++;
        end
        samples_seen++;
      end
      if (end_valid && end_clean) clean_ends++;
      if (end_valid && !end_clean) dirty_ends++;
      if (ev_accepted) accepted_seen++;
      if (watch_enable && core_enable !== 1'b1 && enable_fall < 0) enable_fall = core_edge;
    end
  end

  function automatic logic [11:0] sample_even(input logic [8:0] index);
    return {3'b101, index};
  endfunction

  function automatic logic [11:0] sample_odd(input logic [8:0] index);
    return {3'b010, ~index};
  endfunction

  task automatic check_fail(input int check, input string message);
    failures[check]++;
    if (failures[check] <= 12) $display("CHECK FAIL [%s] %s", check_names[check], message);
  endtask

  // Stop on a bench fault that leaves no result to check
  task automatic abort(input string message);
    $display("BENCH FAIL: APB edge %0d, core edge %0d: %s", apb_edge, core_edge, message);
    $fatal(1, "halt_sweep bench failed");
  endtask

  // Wait until just after the given APB edge
  task automatic wait_edge(input longint edge_number);
    if (edge_number >= EDGES - 4) abort("edge record full");
    while (apb_edge < edge_number) begin
      @(posedge apb_pclk);
      #1;
    end
  endtask

  // Wait until the drive delay after the given core edge
  task automatic wait_core_edge(input longint edge_number);
    while (core_edge < edge_number) begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
    end
  endtask

  // Run one APB transfer from just after an edge to just after the edge that ends it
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
      if (apb_edge > start + APB_WAIT_LIMIT) abort($sformatf("no apb_pready for address %h", address));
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

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    longint ready_edge;
    transfer(1'b1, address, data, read_data, ready_edge);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    longint ready_edge;
    transfer(1'b0, address, 32'h0, data, ready_edge);
  endtask

  // Offer one beat from the drive delay after an edge until it transfers; return the edge that took it
  task automatic offer_beat(input logic user, input logic last, input logic [31:0] data, output longint taken_edge);
    logic ready;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    forever begin
      @(negedge core_clk);
      ready = s_axis_tready;
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (ready === 1'b1) break;
    end
    taken_edge = core_edge;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
  endtask

  // Drive the input stream on request
  // A frame is a header on edge -1, sample beat 0 with s_axis_tlast on edge 0, and the swept header offered for
  // edge drive_offset. Every other command starts at the next core edge.
  initial begin
    forever begin
      wait (drive_request);
      if (drive_kind == DRIVE_FRAME) begin
        if (core_edge >= drive_zero - 3) abort("frame requested too late for its edge 0");
        wait_core_edge(drive_zero - 2);
        offer_beat(1'b1, 1'b0, drive_first, opener_seen);
        offer_beat(1'b0, 1'b1, 32'h0, zero_seen);
        wait_core_edge(drive_zero + drive_offset - 1);
        offer_beat(1'b1, 1'b0, drive_second, drive_edge);
      end else if (drive_kind == DRIVE_HEADER) begin
        @(posedge core_clk);
        #(DRIVE_DELAY);
        offer_beat(1'b1, 1'b0, drive_first, drive_edge);
      end else begin
        longint beat_edge;
        @(posedge core_clk);
        #(DRIVE_DELAY);
        for (int j = 0; j < TILE_BEATS; j++) begin
          offer_beat(1'b0, j == TILE_BEATS - 1, {4'h0, sample_odd(9'(j)), 4'h0, sample_even(9'(j))}, beat_edge);
        end
        drive_edge = beat_edge;

        // Release the tile as the loader would once it has landed
        wait_core_edge(beat_edge + 4);
        tile_release = 1'b1;
        wait_core_edge(beat_edge + 5);
        tile_release = 1'b0;
      end
      drive_request = 1'b0;
    end
  end

  // Make the error request's synchronizer take the new level at its second edge
  initial begin
    forever begin
      wait (late_request_armed);
      @(posedge u_regs.gen_event[2].u_crossing.request);
      if (!late_request_armed) continue;
      #0.001;
      force u_regs.gen_event[2].u_crossing.u_request_sync.first_stage = 1'b0;
      @(posedge apb_pclk);
      #0.001;
      release u_regs.gen_event[2].u_crossing.u_request_sync.first_stage;
      late_request_armed = 1'b0;
    end
  end

  // Make the ENABLE synchronizer take the new level at its second edge
  initial begin
    forever begin
      wait (late_enable_armed);
      @(negedge u_regs.ctrl_enable);
      if (!late_enable_armed) continue;
      #0.001;
      force u_regs.u_enable_sync.first_stage = 1'b1;
      @(posedge core_clk);
      #0.001;
      release u_regs.u_enable_sync.first_stage;
      late_enable_armed = 1'b0;
    end
  end

  function automatic logic [31:0] header_word(input int tile, input int weight);
    return {8'(tile), 8'd0, 16'(weight)};
  endfunction

  // Find the hdr_valid pulse that carried a header, or -1
  function automatic int header_index(input logic [31:0] value);
    for (int i = 0; i < header_count && i < HEADER_EVENTS; i++) begin
      if (header_value[i] == value) return i;
    end
    return -1;
  endfunction

  // Start a trial with CTRL at 3, FRAMING_ERROR clear and enabled, and the input idle
  task automatic setup_trial(input string where, output logic [31:0] errors_before, output logic [31:0] tiles_before);
    logic [31:0] data;
    write_register(REG_CTRL, 32'h3);
    write_register(REG_IRQ_ENABLE, 32'h2);
    write_register(REG_IRQ_STATUS, 32'h7);
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h0) check_fail(CHECK_STATUS, $sformatf("%s setup: IRQ_STATUS reads %h after the clear, want 0", where, data));
    read_register(REG_CTRL, data);
    if (data !== 32'h3) check_fail(CHECK_CTRL, $sformatf("%s setup: CTRL reads %h after a write of 3", where, data));
    read_register(REG_FRAMING_ERRORS, errors_before);
    read_register(REG_TILES_IN, tiles_before);
    wait_edge(apb_edge + 1);
    if (apb_irq !== 1'b0) check_fail(CHECK_STATUS, $sformatf("%s setup: apb_irq %b with IRQ_STATUS clear", where, apb_irq));
    if (s_axis_tready !== 1'b1 || core_enable !== 1'b1 || input_busy !== 1'b0) begin
      abort($sformatf("%s setup: input not idle and enabled (s_axis_tready %b, ENABLE at the input %b, busy %b)", where,
                      s_axis_tready, core_enable, input_busy));
    end
  endtask

  // Place core edge 0 so that the first APB edge after edge 3 comes delta later
  task automatic align_trial(input realtime delta, output longint edge_zero, output realtime time_zero);
    realtime target;
    int steps;
    wait_edge(apb_edge + 1);
    target = apb_edge_time[apb_edge] + 6 * APB_PERIOD - delta - 3 * CORE_PERIOD;
    steps = $rtoi((target - $realtime - 2 * CORE_PERIOD) / CORE_PERIOD);
    if (steps < 6) abort("no room to align the core clock");
    align_time = target - steps * CORE_PERIOD;
    align_request = 1'b1;
    wait (!align_request);
    edge_zero = aligned_edge + steps;
    time_zero = target;
  endtask

  // Send one tile's 512 sample beats and wait until its last beat is in and released
  task automatic send_tile();
    drive_kind = DRIVE_TILE;
    drive_request = 1'b1;
    wait (!drive_request);
    wait_core_edge(core_edge + 8);
  endtask

  // Wait until a header offered to the input is taken, up to a number of core edges
  task automatic wait_header_taken(input logic [31:0] value, input int limit, output int index);
    longint last;
    last = core_edge + limit;
    index = header_index(value);
    while (index < 0 && core_edge < last) begin
      @(negedge core_clk);
      #0.001;
      index = header_index(value);
    end
  endtask

  // Sweep one header at one edge, phase and resolution
  task automatic run_trial(input int edge_offset, input int phase, input int resolution);
    string where;
    logic [31:0] errors_before;
    logic [31:0] tiles_before;
    logic [31:0] data;
    logic [31:0] opener;
    logic [31:0] swept;
    logic [31:0] second;
    logic [31:0] pending;
    longint edge_zero;
    longint resume_start;
    realtime time_zero;
    longint rise;
    longint count_apb;
    realtime count_time;
    real count_position;
    int first_seen;
    int enable_low;
    int outcome;
    int index;
    int swept_index;
    bit taken;

    where = $sformatf("edge %0d phase %0d (%.3f ns) %s", edge_offset, phase, deltas[phase], resolution_names[resolution]);
    setup_trial(where, errors_before, tiles_before);
    opener = header_word((3 * trials) % 256, 16'h1000 + trials);
    swept = header_word((3 * trials + 1) % 256, 16'h2000 + trials);
    second = header_word((3 * trials + 2) % 256, 16'h3000 + trials);

    // Arm the forced resolutions before the error
    late_request_armed = resolution[0];
    late_enable_armed = resolution[1];

    // Place edge 0 and reset the trial's records
    align_trial(deltas[phase], edge_zero, time_zero);
    header_count = 0;
    samples_seen = 0;
    samples_misordered = 0;
    clean_ends = 0;
    dirty_ends = 0;
    accepted_seen = 0;
    flagged_seen = 0;
    enable_fall = -1;
    watch_enable = 1'b1;
    recording = 1'b1;
    drive_kind = DRIVE_FRAME;
    drive_zero = edge_zero;
    drive_offset = edge_offset;
    drive_first = opener;
    drive_second = swept;
    drive_edge = -1;
    zero_seen = -1;
    opener_seen = -1;
    drive_request = 1'b1;

    // Observe the outcome well past the bound, before any software action
    wait_core_edge(edge_zero + OBSERVE_EDGES);
    if (opener_seen != edge_zero - 1 || zero_seen != edge_zero) begin
      abort($sformatf("%s: the opening header and the error beat transferred at edges %0d and %0d, want %0d and %0d", where,
                      opener_seen, zero_seen, edge_zero - 1, edge_zero));
    end
    if (core_edge_time[edge_zero % CORE_RING] - time_zero > 0.0005 || time_zero - core_edge_time[edge_zero % CORE_RING] > 0.0005) begin
      abort($sformatf("%s: edge 0 at %.3f ns, planned at %.3f ns", where, core_edge_time[edge_zero % CORE_RING], time_zero));
    end
    if (resolution[0] && late_request_armed) check_fail(CHECK_LATE, $sformatf("%s: the error request never rose", where));
    if (resolution[1] && late_enable_armed) check_fail(CHECK_LATE, $sformatf("%s: ENABLE never fell", where));
    late_request_armed = 1'b0;
    late_enable_armed = 1'b0;
    watch_enable = 1'b0;

    // Find the counting edge from the rise of apb_irq
    wait_edge(apb_edge + 2);
    rise = -1;
    for (longint n = apb_edge - 1; n > 0 && apb_edge_time[n] > time_zero; n--) begin
      if (irq_after[n] === 1'b1 && irq_after[n - 1] === 1'b0) rise = n;
    end
    if (rise < 0) abort($sformatf("%s: apb_irq never rose after the framing error", where));
    count_apb = rise - 1;
    count_time = apb_edge_time[count_apb];
    count_position = (count_time - time_zero) / CORE_PERIOD;

    // Take the first core edge that sees the count, strictly after it
    first_seen = -1;
    for (int c = 0; c < OBSERVE_EDGES; c++) begin
      if (first_seen < 0 && core_edge_time[(edge_zero + c) % CORE_RING] > count_time) first_seen = c;
    end
    enable_low = (enable_fall < 0) ? -1 : int'(enable_fall - edge_zero);
    // Allow a rounding error far below 1 ps, because a count exactly at the bound is allowed
    if (!(count_position > count_after && count_position <= count_by + 1.0e-6)) begin
      check_fail(CHECK_COUNT, $sformatf("%s: counted at %.4f edges after edge 0, want after %.4f and by %.4f", where,
                                        count_position, count_after, count_by));
    end
    if (enable_low != first_seen + 1 && enable_low != first_seen + 2) begin
      check_fail(CHECK_ENABLE_INPUT, $sformatf("%s: ENABLE low at the input from edge %0d, want %0d or %0d, the second or third edge after the count",
                                               where, enable_low, first_seen + 1, first_seen + 2));
    end

    // Classify the swept header
    swept_index = header_index(swept);
    if (drive_edge == edge_zero + edge_offset && swept_index >= 0 && header_edge[swept_index] == drive_edge + 1) begin
      outcome = OUTCOME_TAKEN;
    end else if (drive_edge == edge_zero + edge_offset && swept_index < 0) begin
      outcome = OUTCOME_HELD_INPUT;
    end else if (drive_edge < 0 && swept_index < 0) begin
      outcome = OUTCOME_HELD_PORT;
    end else begin
      outcome = OUTCOME_OTHER;
      check_fail(CHECK_READY, $sformatf("%s: the header offered for edge %0d transferred at edge %0d and was taken at edge %0d",
                                        where, edge_offset, (drive_edge < 0) ? -1 : drive_edge - edge_zero,
                                        (swept_index < 0) ? -1 : header_edge[swept_index] - edge_zero));
    end
    taken = outcome == OUTCOME_TAKEN;
    outcome_count[edge_offset - EDGE_FIRST][resolution][outcome]++;
    $display("halt_sweep bench: %s: counted at %.3f edges, first seen at edge %0d, ENABLE low at the input from edge %0d: %s",
             where, count_position, first_seen, enable_low, outcome_names[outcome]);

    // Check the outcome against the count and against the decided edges
    if (outcome != OUTCOME_OTHER) begin
      if (taken && edge_offset > first_seen + 1) begin
        check_fail(CHECK_OUTCOME, $sformatf("%s: header taken at edge %0d, ENABLE low at the input by edge %0d, count first seen at edge %0d",
                                            where, edge_offset, first_seen + 2, first_seen));
      end
      if (!taken && edge_offset <= first_seen) begin
        check_fail(CHECK_OUTCOME, $sformatf("%s: header held at edge %0d, ENABLE low at the input from edge %0d at the earliest",
                                            where, edge_offset, first_seen + 1));
      end
      if (taken && edge_offset >= held_from) begin
        check_fail(CHECK_DECIDED, $sformatf("%s: header at edge %0d taken, want never taken from edge %0d", where, edge_offset, held_from));
      end
      if (!taken && edge_offset <= taken_to) begin
        check_fail(CHECK_DECIDED, $sformatf("%s: header at edge %0d held, want always taken up to edge %0d", where, edge_offset, taken_to));
      end
    end

    // Check the opening header and the discarded tile
    index = header_index(opener);
    if (index < 0 || header_edge[index] != edge_zero) begin
      check_fail(CHECK_FIELDS, $sformatf("%s: the opening header %h was not taken at edge 0", where, opener));
    end
    if (dirty_ends != 1 || samples_seen != 0) begin
      check_fail(CHECK_TILE, $sformatf("%s: %0d discarded tiles and %0d samples after the error beat, want 1 and 0", where,
                                       dirty_ends, samples_seen));
    end

    // Complete the taken tile; the next header must then be held
    if (taken) begin
      send_tile();
      drive_kind = DRIVE_HEADER;
      drive_first = second;
      drive_edge = -1;
      drive_request = 1'b1;
      wait_core_edge(core_edge + HOLD_EDGES);
      pending = second;
    end else begin
      wait_core_edge(core_edge + HOLD_EDGES);
      pending = swept;
    end
    if (header_index(pending) >= 0) begin
      check_fail(CHECK_SECOND, $sformatf("%s: header %h taken while halted", where, pending));
    end
    if (s_axis_tready !== 1'b0) check_fail(CHECK_READY, $sformatf("%s: s_axis_tready %b while halted", where, s_axis_tready));

    // Read the halt back before software acts
    read_register(REG_CTRL, data);
    if (data !== 32'h2) check_fail(CHECK_CTRL, $sformatf("%s: CTRL reads %h while halted, want 2", where, data));
    read_register(REG_IRQ_STATUS, data);
    if (data !== 32'h2) check_fail(CHECK_STATUS, $sformatf("%s: IRQ_STATUS reads %h, want 2", where, data));
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== errors_before + 1) begin
      check_fail(CHECK_ERRORS, $sformatf("%s: FRAMING_ERRORS reads %0d, want %0d", where, data, errors_before + 1));
    end
    read_register(REG_TILES_IN, data);
    if (data !== tiles_before + taken) begin
      check_fail(CHECK_TILES_IN, $sformatf("%s: TILES_IN reads %0d with the header %s, want %0d", where, data,
                                           outcome_names[outcome], tiles_before + taken));
    end
    errors_total++;

    // Resume; the held header is taken and its tile completed
    resume_start = core_edge;
    write_register(REG_CTRL, 32'h3);
    wait_header_taken(pending, RESUME_EDGES, index);
    if (index < 0) begin
      abort($sformatf("%s: the held header %h was not taken within %0d core edges of the write of 3", where, pending, RESUME_EDGES));
    end
    wait (!drive_request);
    if (header_edge[index] <= resume_start || (drive_edge > resume_start && header_edge[index] != drive_edge + 1)) begin
      check_fail(CHECK_RESUME, $sformatf("%s: held header taken at edge %0d, transferred at edge %0d, resume started at edge %0d",
                                         where, header_edge[index] - edge_zero, drive_edge - edge_zero, resume_start - edge_zero));
    end
    send_tile();
    wait_core_edge(core_edge + 8);
    if (header_count != 2 + taken || flagged_seen != 0) begin
      check_fail(CHECK_FIELDS, $sformatf("%s: %0d headers taken (%0d flagged or predicted), want %0d of band 0", where, header_count,
                                         flagged_seen, 2 + taken));
    end
    if (clean_ends != 1 + taken || samples_seen != TILE_BEATS * (1 + taken) || samples_misordered != 0 || dirty_ends != 1 ||
        accepted_seen != 1 + taken) begin
      check_fail(CHECK_TILE, $sformatf("%s: %0d clean tiles, %0d samples (%0d out of order), %0d discarded, want %0d clean and 1 discarded",
                                       where, clean_ends, samples_seen, samples_misordered, dirty_ends, 1 + taken));
    end
    recording = 1'b0;
    read_register(REG_TILES_IN, data);
    if (data !== tiles_before + taken + 1) begin
      check_fail(CHECK_TILES_IN, $sformatf("%s: TILES_IN reads %0d after the resumed tile, want %0d", where, data, tiles_before + taken + 1));
    end
    read_register(REG_FRAMING_ERRORS, data);
    if (data !== errors_before + 1) begin
      check_fail(CHECK_ERRORS, $sformatf("%s: FRAMING_ERRORS reads %0d after the resumed tile, want %0d", where, data, errors_before + 1));
    end
    trials++;
  endtask

  initial begin
    realtime start_time;
    ratio = APB_PERIOD / CORE_PERIOD;
    count_after = 3.0 + 3.0 * ratio;
    count_by = 3.0 + 5.0 * ratio;
    taken_to = $rtoi(count_after) + 1;
    held_from = $rtoi(count_by) + 3;
    check_names = '{"count edge", "ENABLE at the input", "header outcome", "decided edge", "header fields", "s_axis_tready",
                    "tile", "CTRL", "IRQ_STATUS bit 1", "FRAMING_ERRORS", "TILES_IN", "second header", "resume",
                    "APB transfer", "late resolution", "outcomes met"};
    resolution_names = '{"first edges", "request late", "ENABLE late", "both late"};
    outcome_names = '{"taken", "held in the input", "held at the port", "other"};

    // Phases: a grid of delta, then four that put the count on a core edge
    for (int p = 0; p < GRID_PHASES; p++) deltas[p] = real'((40000 * (p + 1) + GRID_PHASES / 2) / GRID_PHASES) / 1000.0;
    for (int m = 0; m < 4; m++) deltas[GRID_PHASES + m] = (11 + m) * CORE_PERIOD - 3 * APB_PERIOD;
    for (int c = 0; c < CHECKS; c++) failures[c] = 0;
    for (int k = 0; k < SWEPT; k++) begin
      for (int r = 0; r < RESOLUTIONS; r++) begin
        for (int o = 0; o < OUTCOMES; o++) outcome_count[k][r][o] = 0;
      end
    end
    for (int n = 0; n < EDGES; n++) irq_after[n] = 1'bx;
    apb_edge = 0;
    core_edge = 0;
    align_request = 1'b0;
    align_late = 0;
    drive_request = 1'b0;
    recording = 1'b0;
    watch_enable = 1'b0;
    late_request_armed = 1'b0;
    late_enable_armed = 1'b0;
    trials = 0;
    errors_total = 0;
    apb_presetn = 1'b0;
    core_reset_port = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    tile_release = 1'b0;
    cycles_valid = '0;
    cycles_value = '0;

    $display("halt_sweep bench: T_APB / T_core = %.5f; count after %.4f and by %.4f edges; always taken up to edge %0d, never from edge %0d",
             ratio, count_after, count_by, taken_to, held_from);
    if (taken_to != EDGE_FIRST || held_from != EDGE_LAST) begin
      abort($sformatf("decided edges %0d and %0d from the clock periods, the sweep runs from %0d to %0d", taken_to, held_from,
                      EDGE_FIRST, EDGE_LAST));
    end

    // Release both resets
    $display("halt_sweep bench: reset");
    wait_edge(4);
    apb_presetn = 1'b1;
    #7;
    core_reset_port = 1'b1;
    wait_edge(apb_edge + 4);
    start_time = $realtime;

    // Sweep the header over the edges, in every resolution and phase
    for (int k = EDGE_FIRST; k <= EDGE_LAST; k++) begin
      string line;
      for (int r = 0; r < RESOLUTIONS; r++) begin
        for (int p = 0; p < PHASES; p++) run_trial(k, p, r);
      end
      line = $sformatf("halt_sweep bench: edge %0d%s:", k, (k == taken_to || k == held_from) ? " (decided)" : "");
      for (int r = 0; r < RESOLUTIONS; r++) begin
        line = {line, $sformatf(" %s %0d taken %0d held,", resolution_names[r], outcome_count[k - EDGE_FIRST][r][OUTCOME_TAKEN],
                                outcome_count[k - EDGE_FIRST][r][OUTCOME_HELD_INPUT] + outcome_count[k - EDGE_FIRST][r][OUTCOME_HELD_PORT])};
      end
      $display("%s of %0d phases each", line, PHASES);
    end

    // Tabulate the outcomes per edge
    $display("halt_sweep bench: outcome table, %0d phases in each of %0d resolutions", PHASES, RESOLUTIONS);
    $display("halt_sweep bench: edge | first edges   | request late  | ENABLE late   | both late     | taken held-input held-port other");
    for (int k = 0; k < SWEPT; k++) begin
      string line;
      int totals [OUTCOMES];
      for (int o = 0; o < OUTCOMES; o++) totals[o] = 0;
      line = $sformatf("halt_sweep bench: %4d |", k + EDGE_FIRST);
      for (int r = 0; r < RESOLUTIONS; r++) begin
        line = {line, $sformatf(" %2d T %2d H     |", outcome_count[k][r][OUTCOME_TAKEN],
                                outcome_count[k][r][OUTCOME_HELD_INPUT] + outcome_count[k][r][OUTCOME_HELD_PORT])};
        for (int o = 0; o < OUTCOMES; o++) totals[o] += outcome_count[k][r][o];
      end
      $display("%s %5d %10d %9d %5d", line, totals[OUTCOME_TAKEN], totals[OUTCOME_HELD_INPUT], totals[OUTCOME_HELD_PORT],
               totals[OUTCOME_OTHER]);

      // Require both outcomes at every undecided edge
      if (k + EDGE_FIRST > taken_to && k + EDGE_FIRST < held_from) begin
        if (totals[OUTCOME_TAKEN] == 0 || totals[OUTCOME_HELD_INPUT] + totals[OUTCOME_HELD_PORT] == 0) begin
          check_fail(CHECK_MET, $sformatf("edge %0d: %0d taken and %0d held over the sweep, want both outcomes", k + EDGE_FIRST,
                                          totals[OUTCOME_TAKEN], totals[OUTCOME_HELD_INPUT] + totals[OUTCOME_HELD_PORT]));
        end
      end
    end
    if (align_late != 0) abort($sformatf("%0d core clock alignments came too late", align_late));
    $display("halt_sweep bench: %0d trials, %0d framing errors, %.1f us simulated", trials, errors_total,
             ($realtime - start_time) / 1000.0);

    // Report every check that failed
    begin
      int total;
      total = 0;
      for (int c = 0; c < CHECKS; c++) begin
        if (failures[c] > 0) $display("halt_sweep bench: check [%s] failed %0d times", check_names[c], failures[c]);
        total += failures[c];
      end
      if (total > 0) begin
        $display("BENCH FAIL: %0d checks failed", total);
        $fatal(1, "halt_sweep bench failed");
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
