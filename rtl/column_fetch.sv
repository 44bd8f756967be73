// Column fetch

module column_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        plane_start,
  input  logic [3:0]  plane,
  input  logic        slot,
  input  logic        prev_slot,
  input  logic        predict,
  output logic        state_read,
  output logic [9:0]  state_read_addr,
  input  logic [7:0]  state_data,
  output logic        planes_en,
  output logic [8:0]  planes_addr,
  input  logic [31:0] planes_data,
  output logic        nb_rd_en,
  output logic [9:0]  nb_rd_addr,
  input  logic [7:0]  nb_rd_data,
  output logic        column_valid,
  output logic [15:0] column_code,
  output logic [3:0]  column_magnitude,
  output logic [3:0]  column_sign,
  output logic [3:0]  column_previous,
  input  logic        column_pop,
  output logic        busy
);

  localparam int DEPTH = 4;

  // Fetch position
  logic       active;
  logic [2:0] stripe;
  logic [4:0] column;
  logic       second_half;
  logic       issue_first;
  logic       issue_second;
  logic       credit;

  // Landing pipeline, one stage a cycle after the first half's request
  logic [4:0]      first_stage;
  logic [4:0][2:0] stage_low;
  logic [7:0]      low_byte;
  logic [31:0]     block_magnitude;
  logic [31:0]     block_sign;
  logic [15:0]     own_code;
  logic [3:0]      own_magnitude;
  logic [3:0]      own_sign;
  logic [7:0]      neighbour_arrival;
  logic [7:0]      neighbour_low_byte;
  logic [15:0]     previous_code;
  logic [3:0]      previous_bit;
  logic            block_start_landing;
  logic [2:0]      landing_low;
  logic [31:0]     sign_word;

  // Column queue
  logic [DEPTH-1:0][27:0] queue;
  logic [1:0]             queue_read;
  logic [1:0]             queue_write;
  logic [2:0]             queue_count;
  logic [2:0]             in_flight;
  logic                   push;

  // Issue a column only with a free queue entry for it
  assign credit = 4'(queue_count) + 4'(in_flight) < 4'(DEPTH);
  assign issue_first = active && !second_half && credit;
  assign issue_second = second_half;
  assign state_read = issue_first || issue_second;
  assign state_read_addr = {slot, stripe, column, second_half};

  // Step through the plane's columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stripe <= '0;
      column <= '0;
      second_half <= 1'b0;
    end else begin
      if (plane_start) begin
        active <= 1'b1;
        stripe <= '0;
        column <= '0;
      end
      if (issue_first) begin
        second_half <= 1'b1;
      end
      if (issue_second) begin
        second_half <= 1'b0;
        column <= column + 5'd1;
        if (column == 5'd31) begin
          stripe <= stripe + 3'd1;
        end
        if (column == 5'd31 && stripe == 3'd7) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Request the lane buffer and the neighbour's state
  // The magnitude word goes with the first half and the sign word with the second, once a block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      planes_en <= 1'b0;
      planes_addr <= '0;
      nb_rd_en <= 1'b0;
      nb_rd_addr <= '0;
    end else begin
      planes_en <= state_read && column[2:0] == 3'd0;
      planes_addr <= {second_half ? 4'd15 : plane, stripe, column[4:3]};
      nb_rd_en <= state_read && predict;
      nb_rd_addr <= {prev_slot, stripe, column, second_half};
    end
  end

  // Track each column's first-half request through the read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      stage_low <= '0;
    end else begin
      first_stage <= {first_stage[3:0], issue_first};
      stage_low <= {stage_low[3:0], column[2:0]};
    end
  end

  assign block_start_landing = stage_low[3] == 3'd0;
  assign landing_low = stage_low[3];
  assign sign_word = block_start_landing ? planes_data : block_sign;
  assign push = first_stage[4];

  // Land the reads
  // Own data lands two and three cycles after the request, the neighbour's three and four.
  always_ff @(posedge clk) begin
    neighbour_arrival <= nb_rd_data;
    if (first_stage[2]) begin
      low_byte <= state_data;
    end
    if (first_stage[2] && stage_low[2] == 3'd0) begin
      block_magnitude <= planes_data;
    end
    if (first_stage[3]) begin
      own_code <= {state_data, low_byte};
      own_magnitude <= block_magnitude[4*landing_low +: 4];
      own_sign <= sign_word[4*landing_low +: 4];
      neighbour_low_byte <= neighbour_arrival;
    end
    if (first_stage[3] && block_start_landing) begin
      block_sign <= planes_data;
    end
  end

  // Mark the previous band's coefficients significant at this plane or above
  assign previous_code = {neighbour_arrival, neighbour_low_byte};

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      previous_bit[r] = predict && previous_code[4*r +: 4] > plane;
    end
  end

  // Queue the assembled columns
  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_write] <= {previous_bit, own_sign, own_magnitude, own_code};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      in_flight <= '0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (column_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(push) - 3'(column_pop);
      in_flight <= in_flight + 3'(issue_first) - 3'(push);
    end
  end

  assign column_valid = queue_count != 3'd0;
  assign {column_previous, column_sign, column_magnitude, column_code} = queue[queue_read];
  assign busy = active || in_flight != 3'd0;

`ifndef SYNTHESIS
  // Check the queue bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(column_pop && queue_count == 3'd0))
    else $error("column queue popped while empty");
  assert property (@(posedge clk) disable iff (!rst_n) 4'(queue_count) + 4'(in_flight) <= 4'(DEPTH))
    else $error("column queue over its credit");
  assert property (@(posedge clk) disable iff (!rst_n) !(plane_start && busy))
    else $error("plane started during a fetch");
`endif

endmodule
