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

  // Lane outputs, registered at the packer
  logic [LANES-1:0][31:0]             sampled_bytes;
  logic [LANES-1:0][6:0]              sampled_count;
  logic [LANES-1:0]                   sampled_end;
  hsc_pkg::tile_desc_t [LANES-1:0]    sampled_desc;

  // Packet state
  logic [1:0]                         current;
  logic [1:0]                         next_lane;
  logic                               active;
  logic [5:0]                         remaining;
  logic                               packet_last;
  logic [LANES-1:0]                   first_pending;

  // Pop in flight
  logic                               pop_valid;
  logic [2:0]                         pop_count;
  logic                               pop_final;

  // Word waiting for the output register
  logic                               stage_valid;
  logic [31:0]                        stage_data;
  logic                               stage_last;
  logic                               stage_user;
  logic                               stage_tile_end;

  // Output register
  logic                               ready_in;
  logic                               out_held;
  logic                               offered;
  logic                               out_tile_end;

  logic                               accepted;
  logic                               out_free;
  logic                               stage_moves;
  logic                               stage_free;
  logic                               check;
  logic                               eligible;
  logic                               open_packet;
  logic [6:0]                         open_count;
  logic                               open_last;
  logic [31:0]                        header;
  logic                               pop_next;
  logic [2:0]                         pop_amount;
  logic                               pop_ends;
  logic [31:0]                        pop_word;
  logic [31:0]                        selected_bytes;
  logic [6:0]                         selected_count;
  logic                               selected_end;
  logic                               selected_first;
  hsc_pkg::tile_desc_t                desc;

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
      sampled_desc <= lane_desc;
    end
  end

  // Judge the word offered in the previous cycle
  // m_axis_tready is registered at the pin, so the word offered in cycle t is known to be taken only in
  // cycle t+1. The output therefore offers a word on every other cycle at most, and offers it again,
  // unchanged, until it is taken.
  assign accepted = offered && ready_in;
  assign out_free = !out_held || accepted;
  assign stage_moves = stage_valid && out_free;
  assign stage_free = !stage_valid || stage_moves;

  // Step the lane pointer
  assign next_lane = (current == 2'(LANES - 1)) ? 2'd0 : current + 2'd1;

  // Look at one lane per cycle between packets
  // A lane's count returns two cycles after a pop, so the lane just served is looked at no sooner.
  assign check = !active && !pop_valid && stage_free;

  // Select the current lane
  always_comb begin
    selected_bytes = '0;
    selected_count = '0;
    selected_end = 1'b0;
    selected_first = 1'b0;
    desc = '0;
    for (int k = 0; k < LANES; k++) begin
      if (current == 2'(k)) begin
        selected_bytes = sampled_bytes[k];
        selected_count = sampled_count[k];
        selected_end = sampled_end[k];
        selected_first = first_pending[k];
        desc = sampled_desc[k];
      end
    end
  end

  // Open a packet of at most 60 bytes, all of them held already
  assign eligible = selected_end || (selected_count >= PACKET_BYTES);
  assign open_packet = check && eligible;
  assign open_count = (selected_count >= PACKET_BYTES) ? PACKET_BYTES : selected_count;
  assign open_last = selected_end && (selected_count <= PACKET_BYTES);

  // Build the header word
  assign header = {desc.tile,
                   desc.band,
                   open_count[5:0],
                   desc.planes,
                   selected_first,
                   open_last,
                   desc.flag,
                   desc.predict,
                   desc.seq};

  // Pop up to four bytes when the stage is free next cycle
  assign pop_next = active && !pop_valid && stage_free;
  assign pop_ends = remaining <= 6'd4;
  assign pop_amount = pop_ends ? remaining[2:0] : 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      active <= 1'b0;
      remaining <= '0;
      packet_last <= 1'b0;
      first_pending <= '1;
    end else if (open_packet) begin
      active <= 1'b1;
      remaining <= open_count[5:0];
      packet_last <= open_last;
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
    end else if (pop_valid && pop_final) begin
      current <= next_lane;
    end
  end

  // Drive the pops from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      pop_count <= '0;
      pop_final <= 1'b0;
      lane_pop <= '0;
    end else begin
      pop_valid <= pop_next;
      pop_count <= pop_amount;
      pop_final <= pop_ends;
      for (int k = 0; k < LANES; k++) begin
        lane_pop[k] <= (pop_next && (current == 2'(k))) ? pop_amount : 3'd0;
      end
    end
  end

  // Keep the popped bytes, zero the unused ones
  always_comb begin
    pop_word = selected_bytes;
    for (int b = 1; b < 4; b++) begin
      if (3'(b) >= pop_count) begin
        pop_word[8*b +: 8] = 8'd0;
      end
    end
  end

  // Fill the stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data <= '0;
      stage_last <= 1'b0;
      stage_user <= 1'b0;
      stage_tile_end <= 1'b0;
    end else if (pop_valid) begin
      stage_valid <= 1'b1;
      stage_data <= pop_word;
      stage_last <= pop_final;
      stage_user <= 1'b0;
      stage_tile_end <= pop_final && packet_last;
    end else if (open_packet) begin
      stage_valid <= 1'b1;
      stage_data <= header;
      stage_last <= 1'b0;
      stage_user <= 1'b1;
      stage_tile_end <= 1'b0;
    end else if (stage_moves) begin
      stage_valid <= 1'b0;
    end
  end

  // Register the output pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in <= 1'b0;
      offered <= 1'b0;
      out_held <= 1'b0;
      out_tile_end <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      ev_tile_done <= 1'b0;
    end else begin
      ready_in <= m_axis_tready;
      offered <= m_axis_tvalid;
      out_held <= stage_moves || (out_held && !accepted);
      m_axis_tvalid <= stage_moves || (offered && !ready_in);
      ev_tile_done <= accepted && out_tile_end;
      if (stage_moves) begin
        m_axis_tdata <= stage_data;
        m_axis_tlast <= stage_last;
        m_axis_tuser <= stage_user;
        out_tile_end <= stage_tile_end;
      end
    end
  end

  assign busy = active || pop_valid || stage_valid || out_held;

`ifndef SYNTHESIS
  // Offer a word on every other cycle at most
  assert_gap : assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid |=> !m_axis_tvalid);

  // Offer a refused word again, unchanged
  assert_repeat : assert property (@(posedge clk) disable iff (!rst_n)
    (offered && !ready_in) |=> (m_axis_tvalid && ({m_axis_tdata, m_axis_tlast, m_axis_tuser} ==
      $past({m_axis_tdata, m_axis_tlast, m_axis_tuser}, 2))));

  // Replace the output word only after it was taken
  assert_no_loss : assert property (@(posedge clk) disable iff (!rst_n)
    stage_moves |-> (!out_held || accepted));

  // Offer a taken word never again
  assert_no_duplicate : assert property (@(posedge clk) disable iff (!rst_n)
    (accepted && !stage_valid) |=> (!m_axis_tvalid && !out_held));

  // Capture popped bytes only into a free stage
  assert_stage_free : assert property (@(posedge clk) disable iff (!rst_n)
    pop_valid |-> stage_free);

  // Pop no more than the lane holds
  for (genvar k = 0; k < LANES; k++) begin : gen_pop_check
    assert_pop_held : assert property (@(posedge clk) disable iff (!rst_n)
      7'(lane_pop[k]) <= lane_count[k]);
  end
`endif

endmodule
