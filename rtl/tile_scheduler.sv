// Tile scheduler
module tile_scheduler (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      load_req,
  input  hsc_pkg::tile_desc_t       req_desc,
  output logic                      grant,
  output logic [1:0]                grant_lane,
  input  logic                      load_done,
  input  logic [3:0]                load_planes,
  output logic [hsc_pkg::LANES-1:0] lane_assign,
  output logic [hsc_pkg::LANES-1:0] lane_start,
  output hsc_pkg::tile_desc_t       lane_desc,
  input  logic [hsc_pkg::LANES-1:0] lane_idle,
  input  logic [hsc_pkg::LANES-1:0] lane_done
);

  localparam int LANES = hsc_pkg::LANES;

  // Tile n: its lane, slot and sequence number
  logic [1:0] next_lane;
  logic       next_slot;
  logic [1:0] next_seq;
  logic       last_slot;
  logic       any_granted;

  // Slot released by its last user, per lane
  logic [LANES-1:0][1:0] released;

  // Tile in each lane: slot of its previous tile, and whether that exists
  logic [LANES-1:0] lane_prev_slot;
  logic [LANES-1:0] lane_prev_valid;

  // Lane being loaded
  logic       loading;
  logic [1:0] load_lane;
  logic       next_idle;
  logic       next_released;
  logic       grant_now;
  logic       release_meets_grant;

  // Select the state of the next tile's lane and slot
  always_comb begin
    next_idle = 1'b0;
    next_released = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (next_lane == 2'(k)) begin
        next_idle = lane_idle[k];
        next_released = released[k][next_slot];
      end
    end
  end

  // Grant when the lane has sent its last tile and the slot is released
  assign grant_now = load_req & ~loading & ~grant & next_idle & next_released;

  // Number the tiles and grant their lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      grant_lane <= 2'd0;
      next_lane <= 2'd0;
      next_slot <= 1'b0;
      next_seq <= 2'd0;
      last_slot <= 1'b0;
      any_granted <= 1'b0;
      loading <= 1'b0;
      load_lane <= 2'd0;
    end else begin
      grant <= grant_now;
      if (grant_now) begin
        grant_lane <= next_lane;
        load_lane <= next_lane;
        loading <= 1'b1;
        last_slot <= next_slot;
        any_granted <= 1'b1;
        next_seq <= next_seq + 2'd1;
        if (next_lane == 2'(LANES - 1)) begin
          next_lane <= 2'd0;
          next_slot <= ~next_slot;
        end else begin
          next_lane <= next_lane + 2'd1;
        end
      end
      if (load_done) begin
        loading <= 1'b0;
      end
    end
  end

  // Release the slot of tile n when tile n+1 finishes, take it at grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '1;
      lane_prev_slot <= '0;
      lane_prev_valid <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_done[k] & lane_prev_valid[k]) begin
          released[(k + LANES - 1) % LANES][lane_prev_slot[k]] <= 1'b1;
        end
      end
      if (grant_now) begin
        released[next_lane][next_slot] <= 1'b0;
        lane_prev_slot[next_lane] <= last_slot;
        lane_prev_valid[next_lane] <= any_granted;
      end
    end
  end

  // Tell the lane to clear its slot, then to start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_assign <= '0;
      lane_start <= '0;
      lane_desc <= '0;
    end else begin
      lane_assign <= '0;
      lane_start <= '0;
      if (grant_now) begin
        lane_assign[next_lane] <= 1'b1;
        lane_desc <= req_desc;
        lane_desc.planes <= 4'd0;
        lane_desc.seq <= next_seq;
        lane_desc.slot <= next_slot;
        lane_desc.prev_slot <= last_slot;
        lane_desc.prev_valid <= any_granted;
      end
      if (load_done) begin
        lane_start[load_lane] <= 1'b1;
        lane_desc.planes <= load_planes;
      end
    end
  end

  // Check that a release never meets the grant of the same slot
  always_comb begin
    release_meets_grant = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (grant_now & lane_done[k] & lane_prev_valid[k] & (2'((k + LANES - 1) % LANES) == next_lane) & (lane_prev_slot[k] == next_slot)) begin
        release_meets_grant = 1'b1;
      end
    end
  end

  release_grant: assert property (@(posedge clk) disable iff (!rst_n) !release_meets_grant);

endmodule
