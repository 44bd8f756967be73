// Stream input
module stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  input  logic        enable,
  input  logic        tile_release,
  output logic        hdr_valid,
  output logic [7:0]  hdr_tile,
  output logic [7:0]  hdr_band,
  output logic [15:0] hdr_weight,
  output logic        hdr_predict,
  output logic        hdr_flag,
  output logic        smp_valid,
  output logic [8:0]  smp_index,
  output logic [11:0] smp_even,
  output logic [11:0] smp_odd,
  output logic        end_valid,
  output logic        end_clean,
  output logic        ev_accepted,
  output logic        ev_error,
  output logic        ev_flagged,
  output logic        busy
);

  // Pin registers
  logic [31:0] pin_data;
  logic        pin_valid;
  logic        pin_last;
  logic        pin_user;
  logic        pin_ready;

  // Skid queue
  logic [1:0]  queue_count;
  logic [33:0] queue_first;
  logic [33:0] queue_second;

  // Tile state
  logic        tile_open;
  logic        tile_held;
  logic [8:0]  beat_count;
  logic        record_valid;
  logic [7:0]  record_tile;
  logic [7:0]  record_band;

  // Head of the queue
  logic        beat_valid;
  logic        head_valid;
  logic [33:0] head;
  logic        head_user;
  logic        head_last;
  logic [31:0] head_data;
  logic        header_free;
  logic        consume;
  logic        abort_now;
  logic        header_take;
  logic        sample_take;
  logic        sample_final;
  logic        reference_match;

  // Next state
  logic        open_next;
  logic        held_next;
  logic [8:0]  count_next;
  logic [1:0]  queue_count_next;
  logic        ready_next;

  // Capture every pin input without logic in front
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_data <= '0;
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      pin_user <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_data <= s_axis_tdata;
      pin_valid <= s_axis_tvalid;
      pin_last <= s_axis_tlast;
      pin_user <= s_axis_tuser;
      pin_ready <= s_axis_tready;
    end
  end

  // Beat transferred at the last edge
  assign beat_valid = pin_valid & pin_ready;

  // Select the oldest beat
  assign head_valid = (queue_count != 2'd0) | beat_valid;
  assign head = (queue_count != 2'd0) ? queue_first : {pin_last, pin_user, pin_data};
  assign head_last = head[33];
  assign head_user = head[32];
  assign head_data = head[31:0];

  // Decide what the head beat does
  // A header inside a tile closes the tile in this cycle and is taken in the next, against the cleared record.
  assign header_free = enable & ~tile_held;
  assign abort_now = head_valid & tile_open & (head_user | (head_last != (beat_count == 9'd511)));
  assign header_take = head_valid & head_user & ~tile_open & header_free;
  assign sample_take = head_valid & ~head_user & tile_open & ~abort_now;
  assign sample_final = sample_take & head_last;
  assign consume = head_valid & ~(head_user & (tile_open | ~header_free));

  // Compare the header with the reference record
  assign reference_match = record_valid & (record_tile == head_data[31:24]) & ((record_band + 8'd1) == head_data[23:16]);

  // Tile state after this cycle
  always_comb begin
    open_next = tile_open;
    held_next = tile_held;
    count_next = beat_count;
    if (abort_now) begin
      open_next = 1'b0;
    end
    if (header_take) begin
      open_next = 1'b1;
      count_next = 9'd0;
    end
    if (sample_take) begin
      count_next = beat_count + 9'd1;
    end
    if (sample_final) begin
      open_next = 1'b0;
      held_next = 1'b1;
    end
    if (tile_release) begin
      held_next = 1'b0;
    end
  end

  // Queue occupancy after this cycle
  always_comb begin
    queue_count_next = queue_count;
    if (beat_valid & ~(consume & (queue_count == 2'd0))) begin
      queue_count_next = queue_count_next + 2'd1;
    end
    if (consume & (queue_count != 2'd0)) begin
      queue_count_next = queue_count_next - 2'd1;
    end
  end

  // Ready for the beat after the one that may be in flight
  // The registered tready lets one more beat arrive after it falls, so the count keeps that beat inside the tile and the
  // queue holds any beat that cannot be taken at once.
  always_comb begin
    ready_next = 1'b0;
    if ((queue_count_next == 2'd0) & ~(head_valid & ~consume)) begin
      if (open_next) begin
        ready_next = ({1'b0, count_next} + {9'd0, s_axis_tready}) <= 10'd511;
      end else begin
        ready_next = enable & ~held_next;
      end
    end
  end

  // Queue registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_first <= '0;
      queue_second <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (queue_count == 2'd0) begin
        if (beat_valid & ~consume) begin
          queue_first <= {pin_last, pin_user, pin_data};
        end
      end else if (queue_count == 2'd1) begin
        if (consume & beat_valid) begin
          queue_first <= {pin_last, pin_user, pin_data};
        end
        if (~consume & beat_valid) begin
          queue_second <= {pin_last, pin_user, pin_data};
        end
      end else begin
        if (consume) begin
          queue_first <= queue_second;
        end
        if (consume & beat_valid) begin
          queue_second <= {pin_last, pin_user, pin_data};
        end
      end
    end
  end

  // Tile state and record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_open <= 1'b0;
      tile_held <= 1'b0;
      beat_count <= 9'd0;
      record_valid <= 1'b0;
      record_tile <= 8'd0;
      record_band <= 8'd0;
      s_axis_tready <= 1'b0;
      busy <= 1'b0;
    end else begin
      tile_open <= open_next;
      tile_held <= held_next;
      beat_count <= count_next;
      s_axis_tready <= ready_next;
      busy <= open_next | held_next;
      if (abort_now) begin
        record_valid <= 1'b0;
      end
      if (sample_final) begin
        record_valid <= 1'b1;
        record_tile <= hdr_tile;
        record_band <= hdr_band;
      end
    end
  end

  // Header outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      hdr_tile <= 8'd0;
      hdr_band <= 8'd0;
      hdr_weight <= 16'd0;
      hdr_predict <= 1'b0;
      hdr_flag <= 1'b0;
    end else begin
      hdr_valid <= header_take;
      if (header_take) begin
        hdr_tile <= head_data[31:24];
        hdr_band <= head_data[23:16];
        hdr_weight <= head_data[15:0];
        hdr_predict <= (head_data[23:16] != 8'd0) & reference_match;
        hdr_flag <= (head_data[23:16] != 8'd0) & ~reference_match;
      end
    end
  end

  // Sample and end outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_index <= 9'd0;
      smp_even <= 12'd0;
      smp_odd <= 12'd0;
      end_valid <= 1'b0;
      end_clean <= 1'b0;
      ev_accepted <= 1'b0;
      ev_error <= 1'b0;
      ev_flagged <= 1'b0;
    end else begin
      smp_valid <= sample_take;
      if (sample_take) begin
        smp_index <= beat_count;
        smp_even <= head_data[11:0];
        smp_odd <= head_data[27:16];
      end
      end_valid <= abort_now | sample_final;
      end_clean <= sample_final;
      ev_accepted <= sample_final;
      ev_error <= abort_now;
      ev_flagged <= sample_final & hdr_flag;
    end
  end

  // Check that the skid queue never overflows
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n) !((queue_count == 2'd2) & beat_valid & ~consume));

endmodule
