// Output packer

module packer (
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [hsc_pkg::LANES-1:0][31:0]             lane_bytes,
  input  logic [hsc_pkg::LANES-1:0][6:0]              lane_count,
  input  logic [hsc_pkg::LANES-1:0]                   lane_end,
  input  hsc_pkg::tile_desc_t [hsc_pkg::LANES-1:0]    lane_desc,
  output logic [hsc_pkg::LANES-1:0][2:0]              lane_pop,
  output logic [31:0]                                 m_axis_tdata,
  output logic                                        m_axis_tvalid,
  input  logic                                        m_axis_tready,
  output logic                                        m_axis_tlast,
  output logic                                        m_axis_tuser,
  output logic                                        ev_tile_done,
  output logic                                        busy
);

  localparam int LANES = hsc_pkg::LANES;
  localparam logic [6:0] PACKET_BYTES = 7'd60;

  // A word is decided two cycles before it lands in the queue, and the queue learns of a load into the output
  // register one cycle late. Four entries cover both delays at one word a cycle.
  localparam int DEPTH = 4;

  // Descriptor fields that a packet header carries
  typedef struct packed {
    logic [7:0] tile;
    logic [7:0] band;
    logic [3:0] planes;
    logic       flag;
    logic       predict;
    logic [1:0] seq;
  } header_fields_t;

  // Lane outputs, registered at the packer
  logic [LANES-1:0][31:0]             sampled_bytes;
  logic [LANES-1:0][6:0]              sampled_count;
  logic [LANES-1:0]                   sampled_end;
  header_fields_t [LANES-1:0]         sampled_desc;

  // Packet state
  logic [1:0]                         current;
  logic [1:0]                         next_lane;
  logic                               active;
  logic [5:0]                         remaining;
  logic                               packet_last;
  logic [LANES-1:0]                   first_pending;
  logic [31:0]                        header_word;

  // Words in flight
  logic                               issue_valid;
  logic                               issue_header;
  logic [1:0]                         issue_lane;
  logic [2:0]                         issue_count;
  logic                               issue_last;
  logic                               issue_tile_end;
  logic                               land_valid;
  logic                               land_header;
  logic [1:0]                         land_lane;
  logic [2:0]                         land_count;
  logic                               land_last;
  logic                               land_tile_end;

  // Queue in front of the output register
  logic [DEPTH-1:0][31:0]             queue_data;
  logic [DEPTH-1:0]                   queue_last;
  logic [DEPTH-1:0]                   queue_user;
  logic [DEPTH-1:0]                   queue_tile_end;
  logic [1:0]                         read_pointer;
  logic [1:0]                         write_pointer;
  logic [2:0]                         queue_count;

  // Output register and its history
  logic                               out_tile_end;
  logic                               ready_in;
  logic                               valid_before;
  logic                               offer_before;
  logic                               tile_end_before;

  logic                               loaded;
  logic [1:0]                         offer_index;
  logic [2:0]                         queue_held;
  logic                               offer_valid;
  logic [2:0]                         in_flight;
  logic                               room;
  logic                               stale;
  logic                               check;
  logic                               eligible;
  logic                               open_packet;
  logic [6:0]                         open_count;
  logic                               open_last;
  logic                               pop_next;
  logic [2:0]                         pop_amount;
  logic                               pop_ends;
  logic [31:0]                        land_bytes;
  logic [31:0]                        land_word;
  logic [6:0]                         selected_count;
  logic                               selected_end;
  logic                               selected_first;
  header_fields_t                     desc;

  // Sample the lane outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_bytes <= '0;
      sampled_count <= '0;
      sampled_end <= '0;
      sampled_desc <= '0;
    end else begin
      sampled_bytes <= lane_bytes;
      sampled_count <= lane_count;
      sampled_end <= lane_end;
      for (int k = 0; k < LANES; k++) begin
        sampled_desc[k].tile <= lane_desc[k].tile;
        sampled_desc[k].band <= lane_desc[k].band;
        sampled_desc[k].planes <= lane_desc[k].planes;
        sampled_desc[k].flag <= lane_desc[k].flag;
        sampled_desc[k].predict <= lane_desc[k].predict;
        sampled_desc[k].seq <= lane_desc[k].seq;
      end
    end
  end

  // Account for the load of the previous cycle
  // The output register loads straight from m_axis_tready, so the queue hears of that load only now, through
  // the pin register. Until it moves its read pointer, the word on offer is the one after the loaded one.
  assign loaded = offer_before && (ready_in || !valid_before);
  assign offer_index = read_pointer + 2'(loaded);
  assign queue_held = queue_count - 3'(loaded);
  assign offer_valid = queue_held != 3'd0;

  // Decide a word only when the queue has room for it and for those in flight
  assign in_flight = 3'(issue_valid) + 3'(land_valid);
  assign room = (queue_held + in_flight) < 3'(DEPTH);

  // Step the lane pointer
  assign next_lane = (current == 2'(LANES - 1)) ? 2'd0 : current + 2'd1;

  // Select the current lane
  always_comb begin
    selected_count = '0;
    selected_end = 1'b0;
    selected_first = 1'b0;
    desc = '0;
    for (int k = 0; k < LANES; k++) begin
      if (current == 2'(k)) begin
        selected_count = sampled_count[k];
        selected_end = sampled_end[k];
        selected_first = first_pending[k];
        desc = sampled_desc[k];
      end
    end
  end

  // Look at one lane per cycle between packets
  // A lane's count comes back two cycles after its pop, so a lane with a pop in flight is looked at later.
  assign stale = (issue_valid && !issue_header && issue_lane == current)
                 || (land_valid && !land_header && land_lane == current);
  assign check = !active && room && !stale;

  // Open a packet of at most 60 bytes, all of them held already
  assign eligible = selected_end || (selected_count >= PACKET_BYTES);
  assign open_packet = check && eligible;
  assign open_count = (selected_count >= PACKET_BYTES) ? PACKET_BYTES : selected_count;
  assign open_last = selected_end && (selected_count <= PACKET_BYTES);

  // Pop up to four bytes a cycle
  assign pop_next = active && room;
  assign pop_ends = remaining <= 6'd4;
  assign pop_amount = pop_ends ? remaining[2:0] : 3'd4;

  // Keep the packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      active <= 1'b0;
      remaining <= '0;
      packet_last <= 1'b0;
      first_pending <= '1;
      header_word <= '0;
    end else if (open_packet) begin
      active <= 1'b1;
      remaining <= open_count[5:0];
      packet_last <= open_last;
      header_word <= {desc.tile,
                      desc.band,
                      open_count[5:0],
                      desc.planes,
                      selected_first,
                      open_last,
                      desc.flag,
                      desc.predict,
                      desc.seq};
      for (int k = 0; k < LANES; k++) begin
        if (current == 2'(k)) begin
          first_pending[k] <= open_last;
        end
      end
    end else if (check) begin
      current <= next_lane;
    end else if (pop_next) begin
      remaining <= remaining - 6'(pop_amount);
      active <= !pop_ends;
      if (pop_ends) begin
        current <= next_lane;
      end
    end
  end

  // Issue the header or the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_header <= 1'b0;
      issue_lane <= '0;
      issue_count <= '0;
      issue_last <= 1'b0;
      issue_tile_end <= 1'b0;
      lane_pop <= '0;
    end else begin
      issue_valid <= open_packet || pop_next;
      issue_header <= open_packet;
      issue_lane <= current;
      issue_count <= pop_amount;
      issue_last <= pop_ends;
      issue_tile_end <= pop_ends && packet_last;
      for (int k = 0; k < LANES; k++) begin
        lane_pop[k] <= (pop_next && (current == 2'(k))) ? pop_amount : 3'd0;
      end
    end
  end

  // Wait for the popped bytes to come back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_header <= 1'b0;
      land_lane <= '0;
      land_count <= '0;
      land_last <= 1'b0;
      land_tile_end <= 1'b0;
    end else begin
      land_valid <= issue_valid;
      land_header <= issue_header;
      land_lane <= issue_lane;
      land_count <= issue_count;
      land_last <= issue_last;
      land_tile_end <= issue_tile_end;
    end
  end

  // Take the popped bytes, zero the unused ones
  always_comb begin
    land_bytes = '0;
    for (int k = 0; k < LANES; k++) begin
      if (land_lane == 2'(k)) begin
        land_bytes = sampled_bytes[k];
      end
    end
    for (int b = 1; b < 4; b++) begin
      if (3'(b) >= land_count) begin
        land_bytes[8*b +: 8] = 8'd0;
      end
    end
  end

  // Choose the header or the bytes
  // One header register is enough, because a packet holds at least one data word and the next header is
  // decided two cycles after this one at the earliest.
  assign land_word = land_header ? header_word : land_bytes;

  // Write the landing word into the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_data <= '0;
      queue_last <= '0;
      queue_user <= '0;
      queue_tile_end <= '0;
    end else if (land_valid) begin
      queue_data[write_pointer] <= land_word;
      queue_last[write_pointer] <= !land_header && land_last;
      queue_user[write_pointer] <= land_header;
      queue_tile_end[write_pointer] <= !land_header && land_tile_end;
    end
  end

  // Move the queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      read_pointer <= offer_index;
      write_pointer <= write_pointer + 2'(land_valid);
      queue_count <= queue_held + 3'(land_valid);
    end
  end

  // Load the output register
  // m_axis_tready drives the load enable directly, so a word stays on the pins until it is taken and the next
  // one follows in the cycle after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      out_tile_end <= 1'b0;
    end else if (m_axis_tready || !m_axis_tvalid) begin
      m_axis_tvalid <= offer_valid;
      if (offer_valid) begin
        m_axis_tdata <= queue_data[offer_index];
        m_axis_tlast <= queue_last[offer_index];
        m_axis_tuser <= queue_user[offer_index];
        out_tile_end <= queue_tile_end[offer_index];
      end
    end
  end

  // Register the pin and the output state for the queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= 1'b0;
      valid_before <= 1'b0;
      offer_before <= 1'b0;
      tile_end_before <= 1'b0;
      ev_tile_done <= 1'b0;
    end else begin
      ready_in <= m_axis_tready;
      valid_before <= m_axis_tvalid;
      offer_before <= offer_valid;
      tile_end_before <= out_tile_end;
      ev_tile_done <= valid_before && ready_in && tile_end_before;
    end
  end

  assign busy = active || issue_valid || land_valid || offer_valid || m_axis_tvalid;

`ifndef SYNTHESIS
  // Hold a word and its valid until it is taken
  assert_hold : assert property (@(posedge clk) disable iff (!rst_n)
    (m_axis_tvalid && !m_axis_tready) |=> (m_axis_tvalid
      && $stable({m_axis_tdata, m_axis_tlast, m_axis_tuser})));

  // Load the next word in the cycle after a transfer
  assert_rate : assert property (@(posedge clk) disable iff (!rst_n)
    (offer_valid && (m_axis_tready || !m_axis_tvalid)) |=> m_axis_tvalid);

  // Keep the queue and the words in flight within its entries
  assert_room : assert property (@(posedge clk) disable iff (!rst_n)
    (queue_held + in_flight) <= 3'(DEPTH) && queue_count <= 3'(DEPTH));

  // Use the header word before the next packet replaces it
  assert_header_kept : assert property (@(posedge clk) disable iff (!rst_n)
    open_packet |-> !(issue_valid && issue_header));

  // Pop no more than the lane holds
  for (genvar k = 0; k < LANES; k++) begin : gen_pop_check
    assert_pop_held : assert property (@(posedge clk) disable iff (!rst_n)
      7'(lane_pop[k]) <= lane_count[k]);
  end
`endif

endmodule
