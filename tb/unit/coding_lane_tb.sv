// Coding lane unit testbench

module coding_lane_tb;

  logic                clk;
  logic                rst_n;
  logic                lane_clk;
  logic                next_lane_clk;
  logic                assign_valid;
  logic                start_valid;
  hsc_pkg::tile_desc_t desc;
  logic                idle;
  logic                done;
  logic                buf_wr_en;
  logic [8:0]          buf_wr_addr;
  logic [31:0]         buf_wr_data;
  logic                nb_rd_en;
  logic [9:0]          nb_rd_addr;
  logic [7:0]          nb_rd_data;
  logic [1:0][3:0]     nb_progress;
  logic                next_rd_en;
  logic [9:0]          next_rd_addr;
  logic [7:0]          next_rd_data;
  logic [1:0][3:0]     progress;
  logic [31:0]         out_bytes;
  logic [6:0]          out_count;
  logic                out_end;
  hsc_pkg::tile_desc_t out_desc;
  logic [2:0]          out_pop;
  logic                cycles_valid;
  logic [15:0]         cycles_value;

  coding_lane u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lane_clk      (lane_clk),
    .next_lane_clk (next_lane_clk),
    .assign_valid  (assign_valid),
    .start_valid   (start_valid),
    .desc          (desc),
    .idle          (idle),
    .done          (done),
    .buf_wr_en     (buf_wr_en),
    .buf_wr_addr   (buf_wr_addr),
    .buf_wr_data   (buf_wr_data),
    .nb_rd_en      (nb_rd_en),
    .nb_rd_addr    (nb_rd_addr),
    .nb_rd_data    (nb_rd_data),
    .nb_progress   (nb_progress),
    .next_rd_en    (next_rd_en),
    .next_rd_addr  (next_rd_addr),
    .next_rd_data  (next_rd_data),
    .progress      (progress),
    .out_bytes     (out_bytes),
    .out_count     (out_count),
    .out_end       (out_end),
    .out_desc      (out_desc),
    .out_pop       (out_pop),
    .cycles_valid  (cycles_valid),
    .cycles_value  (cycles_value)
  );

  // Next lane's clock, behind a gate like the lane's own, so both edges come at the same step
  clock_gate u_next_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (1'b0),
    .gclk    (next_lane_clk)
  );

  // Case data
  string       case_folder;
  string       progress_mode;
  int          stall_percent;
  int          tiles;
  int          release_period;
  logic [31:0] planes_words[512];
  logic [7:0]  previous_image[512];
  logic [3:0]  tile_planes;
  logic        tile_predict;
  logic [15:0] tile_weight;
  logic [5:0]  decisions[$];
  logic [7:0]  expected[$];
  logic [7:0]  final_image[512];
  logic [3:0]  previous_top;

  // Run state
  longint cycle;
  int     tile_number;
  logic   own_slot;
  logic   neighbour_slot;
  int     decision_index;
  int     flushes;
  int     byte_index;
  int     done_count;
  int     strobe_count;
  logic   strobe_before;
  logic   clock_stopped;
  int     idle_cycles;
  int     quiet;
  int     stall_left;
  int     failures;
  longint assign_cycle;
  int     lane_cycles;
  int     holds;
  logic   request_valid;
  logic [9:0] request_addr;

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop at the first mismatch
  task automatic fail(input string message);
    $display("coding_lane_tb: FAIL at cycle %0d, tile %0d: %s", cycle, tile_number, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Read a hex file of one value a line
  task automatic read_hex(input string path, output logic [31:0] values[$]);
    int file;
    logic [31:0] value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "coding_lane_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
    end
    $fclose(file);
  endtask

  // Load the case and work out the final state slot
  task automatic load_case();
    logic [31:0] values[$];
    int          magnitude;
    int          address;
    read_hex({case_folder, "/planes.hex"}, values);
    if (values.size() != 512) begin
      $fatal(1, "coding_lane_tb: planes.hex holds %0d words", values.size());
    end
    foreach (values[k]) begin
      planes_words[k] = values[k];
    end
    read_hex({case_folder, "/prev.hex"}, values);
    if (values.size() != 512) begin
      $fatal(1, "coding_lane_tb: prev.hex holds %0d bytes", values.size());
    end
    previous_top = 4'd0;
    foreach (values[k]) begin
      previous_image[k] = 8'(values[k]);
      if (4'(values[k]) > previous_top) begin
        previous_top = 4'(values[k]);
      end
      if (4'(values[k] >> 4) > previous_top) begin
        previous_top = 4'(values[k] >> 4);
      end
    end
    read_hex({case_folder, "/desc.hex"}, values);
    tile_planes = values[0][3:0];
    tile_predict = values[0][4];
    tile_weight = values[0][31:16];
    read_hex({case_folder, "/decisions.hex"}, values);
    foreach (values[k]) begin
      decisions.push_back(6'(values[k]));
    end
    read_hex({case_folder, "/count.hex"}, values);
    if (values[0] != decisions.size()) begin
      $fatal(1, "coding_lane_tb: count.hex gives %0d decisions, decisions.hex holds %0d", values[0], decisions.size());
    end
    read_hex({case_folder, "/expect.hex"}, values);
    if (values[0] != values.size() - 1) begin
      $fatal(1, "coding_lane_tb: expect.hex gives %0d bytes, holds %0d", values[0], values.size() - 1);
    end

    // Expect the weight, low byte first, ahead of the codeword
    expected.push_back(tile_weight[7:0]);
    expected.push_back(tile_weight[15:8]);
    for (int k = 1; k < values.size(); k++) begin
      expected.push_back(8'(values[k]));
    end

    // Code of a coefficient: one above its top magnitude bit
    for (int stripe = 0; stripe < 8; stripe++) begin
      for (int column = 0; column < 32; column++) begin
        for (int row = 0; row < 4; row++) begin
          magnitude = 0;
          for (int plane = 0; plane < 15; plane++) begin
            if (planes_words[32 * plane + 4 * stripe + column / 8][4 * (column % 8) + row]) begin
              magnitude = plane + 1;
            end
          end
          address = 64 * stripe + 2 * column + row / 2;
          if (row % 2 == 0) begin
            final_image[address][3:0] = 4'(magnitude);
          end else begin
            final_image[address][7:4] = 4'(magnitude);
          end
        end
      end
    end
    $display("coding_lane_tb: case %s, NP %0d, predict %0d, weight %04x, %0d decisions, %0d bytes, progress %s, stalls %0d%%",
             case_folder, tile_planes, tile_predict, tile_weight, decisions.size(), expected.size(), progress_mode, stall_percent);
  endtask

  // Previous band's view at the neighbour's progress
  // A code above the progress is final; a lower one may not be written yet, so it reads as 0 or its value.
  function automatic logic [3:0] visible_code(input logic [3:0] code);
    logic [3:0] finished;
    finished = nb_progress[neighbour_slot];
    if (code > finished || code == 4'd0) begin
      return code;
    end
    return $urandom_range(1) == 1 ? code : 4'd0;
  endfunction

  // Lane k-1's state macro port 1 and its capture register, on this lane's clock
  always @(posedge lane_clk) begin
    if (request_valid) begin
      if (request_addr[9] != neighbour_slot) begin
        fail($sformatf("neighbour read of slot %0d, the tile's previous slot is %0d", request_addr[9], neighbour_slot));
      end
      nb_rd_data <= {visible_code(previous_image[request_addr[8:0]][7:4]), visible_code(previous_image[request_addr[8:0]][3:0])};
    end else begin
      nb_rd_data <= 8'($urandom);
    end
    request_valid <= nb_rd_en;
    request_addr <= nb_rd_addr;
  end

  // Lane k+1: random reads of the slot being coded, often of the byte written next
  always @(posedge next_lane_clk) begin
    int choice;
    choice = $urandom_range(2);
    if (rst_n && $urandom_range(99) < 30) begin
      next_rd_en <= 1'b1;
      if (choice == 0 && u_dut.u_modeler.write_count != 3'd0) begin
        next_rd_addr <= u_dut.u_modeler.write_addr;
      end else if (choice == 1 && u_dut.clearing) begin
        next_rd_addr <= u_dut.port0_addr + 10'd1;
      end else begin
        next_rd_addr <= {own_slot, 9'($urandom)};
      end
    end else begin
      next_rd_en <= 1'b0;
    end
  end

  // Count the writes held for the next lane's read
  always @(posedge lane_clk) begin
    if (rst_n && u_dut.port0_en && u_dut.port0_we && u_dut.hold) begin
      holds = holds + 1;
    end
  end

  // Check each decision against the model
  always @(posedge lane_clk) begin
    if (rst_n && u_dut.u_mq.in_valid && u_dut.u_mq.in_ready) begin
      if (u_dut.u_mq.in_flush) begin
        if (decision_index != decisions.size()) begin
          fail($sformatf("flush after %0d of %0d decisions", decision_index, decisions.size()));
        end
        flushes = flushes + 1;
      end else begin
        if (decision_index >= decisions.size()) begin
          fail($sformatf("extra decision context %0d bit %0d", u_dut.u_mq.in_context, u_dut.u_mq.in_bit));
        end
        if ({u_dut.u_mq.in_context, u_dut.u_mq.in_bit} !== decisions[decision_index]) begin
          fail($sformatf("decision %0d is context %0d bit %0d, expected context %0d bit %0d", decision_index,
                         u_dut.u_mq.in_context, u_dut.u_mq.in_bit, decisions[decision_index][5:1], decisions[decision_index][0]));
        end
        decision_index = decision_index + 1;
      end
      quiet = 0;
    end
  end

  // Pop the byte FIFO with random stalls and check the bytes
  always @(negedge clk) begin
    int allowed;
    int count;
    count = int'(out_count);
    allowed = count < 4 ? count : 4;
    if (rst_n !== 1'b1) begin
      out_pop = 3'd0;
    end else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      out_pop = 3'd0;
    end else if ($urandom_range(999) < 2 * stall_percent) begin
      stall_left = $urandom_range(300);
      out_pop = 3'd0;
    end else if ($urandom_range(99) < stall_percent) begin
      out_pop = 3'd0;
    end else begin
      out_pop = 3'($urandom_range(allowed));
    end
    if (rst_n === 1'b1 && out_end && byte_index + count != expected.size()) begin
      fail($sformatf("out_end with %0d bytes held after %0d of %0d", count, byte_index, expected.size()));
    end
    for (int k = 0; k < int'(out_pop); k++) begin
      if (byte_index >= expected.size()) begin
        fail($sformatf("extra byte %02x", out_bytes[8*k +: 8]));
      end
      if (out_bytes[8*k +: 8] !== expected[byte_index]) begin
        fail($sformatf("byte %0d is %02x, expected %02x", byte_index, out_bytes[8*k +: 8], expected[byte_index]));
      end
      byte_index = byte_index + 1;
      quiet = 0;
    end
  end

  // Record the tile's end
  always @(posedge clk) begin
    if (rst_n && done) begin
      done_count = done_count + 1;
      if (!cycles_valid) begin
        fail("done without cycles_valid");
      end
      lane_cycles = int'(cycles_value);
    end
  end

  // Check the tile-count strobe: one cycle per tile, never while the lane is idle
  always @(negedge clk) begin
    if (rst_n === 1'b1 && cycles_valid !== 1'b0) begin
      if (idle !== 1'b0) begin
        fail("cycles_valid high while the lane is idle");
      end
      if (strobe_before) begin
        fail("cycles_valid high for a second cycle");
      end
      strobe_count = strobe_count + 1;
    end
    strobe_before = rst_n === 1'b1 && cycles_valid !== 1'b0;
  end

  // Expect the lane clock to stop while the lane is idle and no tile comes in
  // The flag is taken after the inputs change at the falling edge and holds up to the next rising edge, where
  // the clock gate decides.
  always @(negedge clk) begin
    #1;
    clock_stopped = rst_n === 1'b1 && idle === 1'b1 && !assign_valid && !start_valid;
    if (clock_stopped) begin
      idle_cycles = idle_cycles + 1;
    end
  end

  always @(posedge lane_clk) begin
    if (clock_stopped === 1'b1) begin
      fail("lane_clk pulses while the lane is idle");
    end
  end

  // Check that the slot clear leaves the write queue empty
  // The clear writes take port 0 ahead of the queue, and a lane is assigned only with its queue drained.
  always @(negedge clk) begin
    if (rst_n === 1'b1 && u_dut.clearing && u_dut.u_modeler.write_count !== 3'd0) begin
      fail($sformatf("write queue holds %0d entries during the slot clear", u_dut.u_modeler.write_count));
    end
  end

  // Stop a run that makes no progress
  always @(negedge clk) begin
    quiet = quiet + 1;
    if (quiet > 20000) begin
      fail($sformatf("no decision or byte for 20000 cycles, %0d decisions and %0d bytes done", decision_index, byte_index));
    end
  end

  // Release the previous band's planes one at a time
  always @(negedge clk) begin
    if (progress_mode == "slow" && rst_n && cycle % release_period == 0 && nb_progress[neighbour_slot] != 4'd0) begin
      nb_progress[neighbour_slot] = nb_progress[neighbour_slot] - 4'd1;
    end
  end

  // Load the lane buffer and start the tile
  task automatic run_tile(input logic slot, input logic previous_slot);
    int written;
    own_slot = slot;
    neighbour_slot = previous_slot;
    decision_index = 0;
    flushes = 0;
    byte_index = 0;
    done_count = 0;
    strobe_count = 0;
    holds = 0;
    if (progress_mode == "slow") begin
      nb_progress[previous_slot] = previous_top;
    end else begin
      nb_progress[previous_slot] = 4'd0;
    end
    nb_progress[!previous_slot] = 4'd15;
    while (!idle) begin
      @(negedge clk);
    end

    // Assign with a descriptor whose plane count is not yet known
    desc.weight = 16'($urandom);
    desc.tile = 8'($urandom);
    desc.band = 8'($urandom);
    desc.planes = 4'($urandom);
    desc.flag = 1'b0;
    desc.predict = tile_predict;
    desc.seq = 2'(tile_number);
    desc.slot = slot;
    desc.prev_slot = previous_slot;
    desc.prev_valid = tile_predict;
    assign_valid = 1'b1;
    assign_cycle = cycle;
    @(negedge clk);
    assign_valid = 1'b0;
    desc = hsc_pkg::tile_desc_t'({$urandom, $urandom});

    // Fill the buffer with gaps, as the loader does
    written = 0;
    while (written < 512) begin
      if ($urandom_range(99) < 10) begin
        buf_wr_en = 1'b0;
      end else begin
        buf_wr_en = 1'b1;
        buf_wr_addr = 9'(written);
        buf_wr_data = planes_words[written];
        written = written + 1;
      end
      @(negedge clk);
    end
    buf_wr_en = 1'b0;
    repeat ($urandom_range(8)) @(negedge clk);
    if (progress[slot] != 4'd15) begin
      fail($sformatf("slot progress %0d before the start, expected 15", progress[slot]));
    end

    // Start with the full descriptor
    desc.weight = tile_weight;
    desc.tile = 8'(tile_number);
    desc.band = 8'(tile_number + 1);
    desc.planes = tile_planes;
    desc.flag = 1'b0;
    desc.predict = tile_predict;
    desc.seq = 2'(tile_number);
    desc.slot = slot;
    desc.prev_slot = previous_slot;
    desc.prev_valid = tile_predict;
    start_valid = 1'b1;
    @(negedge clk);
    start_valid = 1'b0;
    desc = hsc_pkg::tile_desc_t'({$urandom, $urandom});

    // Wait for the last byte to leave
    while (byte_index < expected.size() || !idle) begin
      @(negedge clk);
    end
    if (decision_index != decisions.size() || flushes != 1) begin
      fail($sformatf("%0d decisions and %0d flushes at the end", decision_index, flushes));
    end
    if (done_count != 1) begin
      fail($sformatf("%0d done strobes", done_count));
    end
    if (strobe_count != 1) begin
      fail($sformatf("%0d cycles_valid strobes", strobe_count));
    end
    if (progress[slot] != 4'd0 && tile_planes != 4'd0) begin
      fail($sformatf("slot progress %0d at the end", progress[slot]));
    end
    if (out_desc.tile != 8'(tile_number) || out_desc.planes != tile_planes || out_desc.weight != tile_weight) begin
      fail("out_desc is not the started tile's descriptor");
    end

    // Compare the state slot with the codes the planes give
    for (int k = 0; k < 512; k++) begin
      if (u_dut.u_state.u_macro.memory[512 * slot + k] !== final_image[k]) begin
        fail($sformatf("state byte %0d of slot %0d is %02x, expected %02x", k, slot,
                       u_dut.u_state.u_macro.memory[512 * slot + k], final_image[k]));
      end
    end

    // Leave the lane idle for a while with its clock stopped
    idle_cycles = 0;
    repeat ($urandom_range(40, 8)) @(negedge clk);
    if (idle_cycles == 0) begin
      fail("no idle cycle checked after the tile");
    end
    $display("coding_lane_tb: tile %0d in slot %0d: %0d decisions and %0d bytes match, lane cycles %0d, state slot matches, %0d writes held, clock stopped for %0d idle cycles",
             tile_number, slot, decision_index, byte_index, lane_cycles, holds, idle_cycles);
    tile_number = tile_number + 1;
  endtask

  // Run the case in both slots and again in the first, over dirty state
  initial begin
    logic first_slot;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "coding_lane_tb: no +case=FOLDER given");
    end
    if (!$value$plusargs("progress=%s", progress_mode)) begin
      progress_mode = "finished";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 20;
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 3;
    end
    if (!$value$plusargs("release=%d", release_period)) begin
      release_period = 700;
    end
    load_case();
    cycle = 0;
    quiet = 0;
    stall_left = 0;
    tile_number = 0;
    strobe_before = 1'b0;
    clock_stopped = 1'b0;
    idle_cycles = 0;
    rst_n = 1'b0;
    assign_valid = 1'b0;
    start_valid = 1'b0;
    desc = '0;
    buf_wr_en = 1'b0;
    buf_wr_addr = '0;
    buf_wr_data = '0;
    nb_progress = '0;
    out_pop = '0;
    request_valid = 1'b0;
    request_addr = '0;
    next_rd_en = 1'b0;
    next_rd_addr = '0;

    // Fill the state macro with garbage, which the slot clear must remove
    for (int k = 0; k < 1024; k++) begin
      u_dut.u_state.u_macro.memory[k] = 8'($urandom);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    first_slot = 1'($urandom);
    for (int k = 0; k < tiles; k++) begin
      run_tile(first_slot ^ 1'(k), 1'($urandom));
    end
    $display("coding_lane_tb: %0d tiles of %s done", tiles, case_folder);
    $display("BENCH PASS");
    $finish;
  end

endmodule
