// Coding lane

module coding_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  output logic                lane_clk,
  input  logic                next_lane_clk,
  input  logic                assign_valid,
  input  logic                start_valid,
  input  hsc_pkg::tile_desc_t desc,
  output logic                idle,
  output logic                done,
  input  logic                buf_wr_en,
  input  logic [8:0]          buf_wr_addr,
  input  logic [31:0]         buf_wr_data,
  output logic                nb_rd_en,
  output logic [9:0]          nb_rd_addr,
  input  logic [7:0]          nb_rd_data,
  input  logic [1:0][3:0]     nb_progress,
  input  logic                next_rd_en,
  input  logic [9:0]          next_rd_addr,
  output logic [7:0]          next_rd_data,
  output logic [1:0][3:0]     progress,
  output logic [31:0]         out_bytes,
  output logic [6:0]          out_count,
  output logic                out_end,
  output hsc_pkg::tile_desc_t out_desc,
  input  logic [2:0]          out_pop,
  output logic                cycles_valid,
  output logic [15:0]         cycles_value
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    WAIT_START,
    PLANE_WAIT,
    PLANE_RUN,
    PLANE_DRAIN,
    FLUSH
  } lane_state_t;

  lane_state_t         state;
  hsc_pkg::tile_desc_t tile_desc;
  logic                start_seen;
  logic [3:0]          plane;
  logic [1:0][3:0]     neighbour_progress;
  logic                neighbour_ready;
  logic [15:0]         cycle_count;
  logic [3:0]          start_planes;
  logic                clock_enable;

  // Control strobes
  logic tile_start;
  logic plane_start;
  logic plane_finish;
  logic flush_request;
  logic mq_init;

  // State port 0
  logic       port0_en;
  logic       port0_we;
  logic       port0_queue;
  logic [9:0] port0_addr;
  logic [7:0] port0_din;
  logic       hold;
  logic       write_done;
  logic [9:0] clear_count;
  logic [9:0] clear_present;
  logic [9:0] clear_following;
  logic       clear_more;
  logic       clearing;
  logic [7:0] state_dout;
  logic       state_port0_en;

  // Lane buffer ports
  logic        buffer_en;
  logic [8:0]  buffer_addr;
  logic [31:0] buffer_data;
  logic        planes_en;
  logic [8:0]  planes_addr;
  logic [31:0] planes_dout;

  // Fetch to modeler
  logic        state_read;
  logic [9:0]  state_read_addr;
  logic        column_valid;
  logic [15:0] column_code;
  logic [3:0]  column_magnitude;
  logic [3:0]  column_sign;
  logic [3:0]  column_previous;
  logic        column_pop;
  logic        fetch_busy;

  // Modeler to state writes and MQ coder
  logic        plane_done;
  logic [2:0]  write_count;
  logic [9:0]  write_addr;
  logic [7:0]  write_data;
  logic [9:0]  write_next_addr;
  logic [7:0]  write_next_data;
  logic        write_pop;
  logic        decision_valid;
  logic [4:0]  decision_context;
  logic        decision_bit;
  logic        decision_flush;
  logic        decision_ready;
  logic        modeler_busy;

  // MQ coder to byte FIFO
  logic       mq_out_valid;
  logic       mq_out_ready;
  logic [7:0] mq_out_byte;
  logic       mq_out_last;
  logic       mq_idle;
  logic       byte_push;
  logic       last_push;

  // Weight bytes ahead of the codeword
  logic [1:0] weight_left;
  logic       fifo_push;
  logic [7:0] fifo_byte;
  logic       fifo_ready;

  // Gate the lane clock
  // The strobes open the gate in their own cycle, so the gated registers see them. The gate is also open
  // during reset, so that gated registers take their reset at a clock edge whatever state the gate starts in.
  assign clock_enable = !rst_n || state != IDLE || assign_valid || start_valid || out_count != 7'd0 || done || cycles_valid || !mq_idle || modeler_busy || fetch_busy;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // Register the loader's writes at the buffer
  // The hop from the loader is long, so it has a register at each end.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_en <= 1'b0;
    end else begin
      buffer_en <= buf_wr_en;
    end
  end

  always_ff @(posedge clk) begin
    buffer_addr <= buf_wr_addr;
    buffer_data <= buf_wr_data;
  end

  // Lane buffer: the loader writes on the core clock, the lane reads
  sram_512x32 u_planes (
    .clk0   (clk),
    .en0    (buffer_en),
    .we0    (buffer_en),
    .wmask0 (4'hF),
    .addr0  (buffer_addr),
    .din0   (buffer_data),
    .dout0  (),
    .clk1   (lane_clk),
    .en1    (planes_en),
    .addr1  (planes_addr),
    .dout1  (planes_dout)
  );

  // State macro: the lane reads and writes, the next lane reads
  // Hold a write for a cycle when the next lane reads the same byte, because the macro returns undefined data.
  assign hold = next_rd_en && next_rd_addr == port0_addr;
  assign write_done = port0_en && port0_we && !hold;
  assign state_port0_en = port0_en && !(port0_we && hold);

  sram_1024x8 u_state (
    .clk0  (lane_clk),
    .en0   (state_port0_en),
    .we0   (port0_we),
    .addr0 (port0_addr),
    .din0  (port0_din),
    .dout0 (state_dout),
    .clk1  (next_lane_clk),
    .en1   (next_rd_en),
    .addr1 (next_rd_addr),
    .dout1 (next_rd_data)
  );

  // Choose the next port 0 access
  // Reads come first, so their data lands on a fixed schedule; a write repeats until it is not held.
  // The hold decides late in the cycle, so it only selects between candidates that are ready.
  assign clearing = state == CLEAR;
  assign clear_following = clear_count + 10'd1;
  assign clear_present = write_done ? clear_following : clear_count;
  assign clear_more = write_done ? clear_count != 10'd511 : clear_count != 10'd512;
  assign write_pop = write_done && port0_queue;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_en <= 1'b0;
      port0_we <= 1'b0;
      port0_queue <= 1'b0;
      port0_addr <= '0;
      port0_din <= '0;
    end else if (state_read) begin
      port0_en <= 1'b1;
      port0_we <= 1'b0;
      port0_queue <= 1'b0;
      port0_addr <= state_read_addr;
    end else if (clearing && clear_more) begin
      port0_en <= 1'b1;
      port0_we <= 1'b1;
      port0_queue <= 1'b0;
      port0_addr <= {tile_desc.slot, clear_present[8:0]};
      port0_din <= 8'd0;
    end else if (write_pop && write_count >= 3'd2) begin
      port0_en <= 1'b1;
      port0_we <= 1'b1;
      port0_queue <= 1'b1;
      port0_addr <= write_next_addr;
      port0_din <= write_next_data;
    end else if (!write_pop && write_count != 3'd0) begin
      port0_en <= 1'b1;
      port0_we <= 1'b1;
      port0_queue <= 1'b1;
      port0_addr <= write_addr;
      port0_din <= write_data;
    end else begin
      port0_en <= 1'b0;
      port0_we <= 1'b0;
      port0_queue <= 1'b0;
    end
  end

  // Count the slot clear
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
    end else if (assign_valid) begin
      clear_count <= '0;
    end else if (write_done && clearing) begin
      clear_count <= clear_count + 10'd1;
    end
  end

  // Register the neighbour's progress on arrival
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      neighbour_progress <= '0;
    end else begin
      neighbour_progress <= nb_progress;
    end
  end

  assign neighbour_ready = !tile_desc.predict || neighbour_progress[tile_desc.prev_slot] <= plane;

  // Step the tile through its planes
  assign tile_start = state == WAIT_START && (start_seen || start_valid);
  assign plane_start = state == PLANE_WAIT && neighbour_ready;
  assign plane_finish = state == PLANE_DRAIN && write_count == 3'd0 && !port0_we;
  assign start_planes = start_seen ? tile_desc.planes : desc.planes;
  assign flush_request = (tile_start && start_planes == 4'd0) || (plane_finish && plane == 4'd0);
  assign mq_init = tile_start;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tile_desc <= '0;
      start_seen <= 1'b0;
      plane <= '0;
      progress <= '0;
    end else begin
      if (assign_valid) begin
        tile_desc <= desc;
        progress[desc.slot] <= 4'd15;
        start_seen <= 1'b0;
        state <= CLEAR;
      end
      if (start_valid) begin
        tile_desc <= desc;
        start_seen <= 1'b1;
      end
      if (state == CLEAR && clear_count == 10'd512) begin
        state <= WAIT_START;
      end
      if (tile_start) begin
        start_seen <= 1'b0;
        progress[tile_desc.slot] <= start_planes;
        plane <= start_planes - 4'd1;
        state <= start_planes == 4'd0 ? FLUSH : PLANE_WAIT;
      end
      if (plane_start) begin
        state <= PLANE_RUN;
      end
      if (state == PLANE_RUN && plane_done) begin
        state <= PLANE_DRAIN;
      end
      if (plane_finish) begin
        progress[tile_desc.slot] <= plane;
        plane <= plane - 4'd1;
        state <= plane == 4'd0 ? FLUSH : PLANE_WAIT;
      end
      if (state == FLUSH && last_push) begin
        state <= IDLE;
      end
    end
  end

  // Fetch the columns of each plane
  column_fetch u_fetch (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .plane_start      (plane_start),
    .plane            (plane),
    .slot             (tile_desc.slot),
    .prev_slot        (tile_desc.prev_slot),
    .predict          (tile_desc.predict),
    .state_read       (state_read),
    .state_read_addr  (state_read_addr),
    .state_data       (state_dout),
    .planes_en        (planes_en),
    .planes_addr      (planes_addr),
    .planes_data      (planes_dout),
    .nb_rd_en         (nb_rd_en),
    .nb_rd_addr       (nb_rd_addr),
    .nb_rd_data       (nb_rd_data),
    .column_valid     (column_valid),
    .column_code      (column_code),
    .column_magnitude (column_magnitude),
    .column_sign      (column_sign),
    .column_previous  (column_previous),
    .column_pop       (column_pop),
    .busy             (fetch_busy)
  );

  // Model the contexts
  context_modeler u_modeler (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .tile_start       (tile_start),
    .plane_start      (plane_start),
    .plane            (plane),
    .slot             (tile_desc.slot),
    .plane_done       (plane_done),
    .column_valid     (column_valid),
    .column_code      (column_code),
    .column_magnitude (column_magnitude),
    .column_sign      (column_sign),
    .column_previous  (column_previous),
    .column_pop       (column_pop),
    .write_count      (write_count),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_next_addr  (write_next_addr),
    .write_next_data  (write_next_data),
    .write_pop        (write_pop),
    .flush_request    (flush_request),
    .decision_valid   (decision_valid),
    .decision_context (decision_context),
    .decision_bit     (decision_bit),
    .decision_flush   (decision_flush),
    .decision_ready   (decision_ready),
    .busy             (modeler_busy)
  );

  // Code the decisions
  mq_coder u_mq (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .init       (mq_init),
    .in_valid   (decision_valid),
    .in_ready   (decision_ready),
    .in_context (decision_context),
    .in_bit     (decision_bit),
    .in_flush   (decision_flush),
    .out_valid  (mq_out_valid),
    .out_ready  (mq_out_ready),
    .out_byte   (mq_out_byte),
    .out_last   (mq_out_last),
    .idle       (mq_idle)
  );

  // Count the weight bytes still to push
  // The FIFO is empty when a tile starts, since a lane is assigned only when idle, so the weight goes first.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_left <= 2'd0;
    end else if (start_valid) begin
      weight_left <= 2'd2;
    end else if (weight_left != 2'd0 && fifo_ready) begin
      weight_left <= weight_left - 2'd1;
    end
  end

  // Hold the MQ bytes until both weight bytes are in
  assign fifo_push = weight_left != 2'd0 || mq_out_valid;

  always_comb begin
    case (weight_left)
      2'd2: fifo_byte = tile_desc.weight[7:0];
      2'd1: fifo_byte = tile_desc.weight[15:8];
      default: fifo_byte = mq_out_byte;
    endcase
  end

  assign mq_out_ready = weight_left == 2'd0 && fifo_ready;
  assign byte_push = mq_out_valid && mq_out_ready;
  assign last_push = byte_push && mq_out_last;

  // Hold the code bytes for the packer
  byte_fifo u_bytes (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_byte  (fifo_byte),
    .push_ready (fifo_ready),
    .head_bytes (out_bytes),
    .count      (out_count),
    .pop        (out_pop)
  );

  // Mark the tile's last byte while it is held
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_end <= 1'b0;
    end else if (last_push) begin
      out_end <= 1'b1;
    end else if (7'(out_pop) == out_count) begin
      out_end <= 1'b0;
    end
  end

  // Count the tile's cycles from its assignment to its last byte
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (assign_valid) begin
      cycle_count <= 16'd1;
    end else if (state != IDLE && cycle_count != 16'hFFFF) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Report the tile's end
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      cycles_valid <= 1'b0;
      cycles_value <= '0;
    end else begin
      done <= last_push;
      cycles_valid <= last_push;
      if (last_push) begin
        cycles_value <= cycle_count;
      end
    end
  end

  assign idle = state == IDLE && out_count == 7'd0 && !out_end;
  assign out_desc = tile_desc;

`ifndef SYNTHESIS
  // Check the lane's invariants
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(state_port0_en && port0_we && next_rd_en && next_rd_addr == port0_addr))
    else $error("state write and neighbour read of one byte");
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(assign_valid && state != IDLE))
    else $error("tile assigned to a busy lane");
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(start_valid && state != CLEAR && state != WAIT_START))
    else $error("tile started without an assignment");
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(start_valid && (out_count != 7'd0 || out_end)))
    else $error("tile started with code bytes of another tile held");
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(plane_start && fetch_busy))
    else $error("plane started while columns are in flight");
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(state_read && clearing))
    else $error("fetch during the slot clear");
`endif

endmodule
