// Context modeler

module context_modeler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tile_start,
  input  logic        plane_start,
  input  logic [3:0]  plane,
  input  logic        slot,
  output logic        plane_done,
  input  logic        column_valid,
  input  logic [15:0] column_code,
  input  logic [3:0]  column_magnitude,
  input  logic [3:0]  column_sign,
  input  logic [3:0]  column_previous,
  output logic        column_pop,
  output logic [2:0]  write_count,
  output logic [9:0]  write_addr,
  output logic [7:0]  write_data,
  output logic [9:0]  write_next_addr,
  output logic [7:0]  write_next_data,
  input  logic        write_pop,
  input  logic        flush_request,
  output logic        decision_valid,
  output logic [4:0]  decision_context,
  output logic        decision_bit,
  output logic        decision_flush,
  input  logic        decision_ready,
  output logic        busy
);

  localparam int SLOTS = 20;

  // Zero-coding label from the neighbour counts
  function automatic logic [3:0] zero_label(input logic [1:0] h, input logic [1:0] v, input logic [2:0] d);
    logic [3:0] label;
    if (h == 2'd2) begin
      label = 4'd8;
    end else if (h == 2'd1) begin
      if (v != 2'd0) begin
        label = 4'd7;
      end else if (d != 3'd0) begin
        label = 4'd6;
      end else begin
        label = 4'd5;
      end
    end else if (v == 2'd2) begin
      label = 4'd4;
    end else if (v == 2'd1) begin
      label = 4'd3;
    end else if (d >= 3'd2) begin
      label = 4'd2;
    end else begin
      label = 4'(d);
    end
    return label;
  endfunction

  // Zero-coding context, moved up by 19 when the previous band is significant
  function automatic logic [4:0] zero_context(input logic [3:0] label, input logic previous);
    return previous ? 5'(label) + 5'd19 : 5'(label);
  endfunction

  // Sign context and XOR bit from the four direct neighbours
  function automatic logic [5:0] sign_context(
    input logic left_significant, input logic left_negative, input logic right_significant, input logic right_negative,
    input logic up_significant, input logic up_negative, input logic down_significant, input logic down_negative);
    logic h_positive;
    logic h_negative;
    logic v_positive;
    logic v_negative;
    logic [5:0] entry;
    h_positive = ((left_significant && !left_negative) || (right_significant && !right_negative)) && !((left_significant && left_negative) || (right_significant && right_negative));
    h_negative = ((left_significant && left_negative) || (right_significant && right_negative)) && !((left_significant && !left_negative) || (right_significant && !right_negative));
    v_positive = ((up_significant && !up_negative) || (down_significant && !down_negative)) && !((up_significant && up_negative) || (down_significant && down_negative));
    v_negative = ((up_significant && up_negative) || (down_significant && down_negative)) && !((up_significant && !up_negative) || (down_significant && !down_negative));
    case ({h_positive, h_negative, v_positive, v_negative})
      4'b1010: entry = {5'd13, 1'b0};
      4'b1000: entry = {5'd12, 1'b0};
      4'b1001: entry = {5'd11, 1'b0};
      4'b0010: entry = {5'd10, 1'b0};
      4'b0001: entry = {5'd10, 1'b1};
      4'b0110: entry = {5'd11, 1'b1};
      4'b0100: entry = {5'd12, 1'b1};
      4'b0101: entry = {5'd13, 1'b1};
      default: entry = {5'd9, 1'b0};
    endcase
    return entry;
  endfunction

  // Window of columns c-2 to c+1, position 2 is column c
  logic [3:0][3:0][3:0] window_code;
  logic [3:0][3:0]      window_significant;
  logic [3:0][3:0]      window_new;
  logic [3:0][3:0]      window_visited;
  logic [3:0][3:0]      window_first;
  logic [3:0][3:0]      window_sign;
  logic [3:0][3:0]      window_bit;
  logic [3:0][3:0]      window_previous;

  // Scan position: shifts 0 and 1 load columns 0 and 1, shift k >= 2 is step c = k - 2
  logic       active;
  logic [2:0] stripe;
  logic [5:0] shift_index;
  logic       needs_column;
  logic       makes_step;
  logic       makes_write;
  logic       fire;
  logic       propagation_active;
  logic       cleanup_active;
  logic [4:0] write_column;
  logic [3:0] new_code;
  logic [3:0] refine_code;

  // Incoming column
  logic [3:0][3:0] incoming_code;
  logic [3:0]      incoming_significant;
  logic [3:0]      incoming_first;

  // Significance propagation of column c
  logic [5:0] left_column_padded;
  logic [5:0] right_column_padded;
  logic [5:0] center_column_padded;
  logic [3:0] neighbour_significant;
  logic [3:0] propagation_coded;
  logic [4:0] propagation_chain;
  logic [3:0] propagation_significant;
  logic [3:0] propagation_new;

  // Refinement and cleanup of column c-1
  logic       run;
  logic [3:0] cleanup_new;
  logic [3:0] cleanup_significant;
  logic [3:0] cleanup_changed;
  logic [3:0][3:0] cleanup_code;
  logic [3:0][3:0] propagation_code;

  // Step held for the context stage
  logic       step_valid;
  logic       step_free;
  logic       step_propagation_active;
  logic       step_cleanup_active;
  logic       step_run;
  logic [3:0] step_propagation_coded;
  logic [3:0] step_propagation_significant;
  logic [3:0] step_column_significant;
  logic [3:0] step_column_sign;
  logic [3:0] step_column_bit;
  logic [3:0] step_column_previous;
  logic [3:0] step_left_significant;
  logic [3:0] step_left_sign;
  logic [3:0] step_left_new;
  logic [3:0] step_left_visited;
  logic [3:0] step_left_first;
  logic [3:0] step_left_bit;
  logic [3:0] step_left_previous;
  logic [3:0] step_right_significant;
  logic [3:0] step_right_sign;
  logic [3:0] step_far_significant;
  logic [3:0] step_far_sign;
  logic [3:0] step_far_new;
  logic [3:0] step_far_visited;

  // Decision slots of one step: 8 for significance propagation, 4 for the run, 8 for the cleanup rows
  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0][5:0] slot_entry;
  logic [SLOTS-1:0]      vector_valid;
  logic [SLOTS-1:0][5:0] vector_entry;
  logic [SLOTS-1:0]      vector_first;
  logic [SLOTS-1:0]      vector_rest;
  logic [5:0]            vector_head;
  logic                  vector_any;
  logic                  vector_emit;
  logic                  vector_free;
  logic                  vector_load;

  // Flush after the last decision
  logic flush_pending;
  logic flush_emit;

  // State write queue
  logic [3:0][17:0] write_queue;
  logic [1:0]       write_read;
  logic [1:0]       write_write;
  logic             write_room;
  logic [1:0]       write_push_count;
  logic [17:0]      write_item_low;
  logic [17:0]      write_item_high;

  assign new_code = plane + 4'd1;
  assign refine_code = plane + 4'd2;

  // Schedule the shifts of a stripe
  assign needs_column = shift_index <= 6'd31;
  assign makes_step = shift_index >= 6'd2;
  assign makes_write = shift_index >= 6'd3;
  assign propagation_active = shift_index >= 6'd2 && shift_index <= 6'd33;
  assign cleanup_active = shift_index >= 6'd3;
  assign write_column = 5'(shift_index - 6'd3);
  assign write_room = write_count <= 3'd2;
  assign fire = active && (!needs_column || column_valid) && (!makes_step || step_free) && (!makes_write || write_room);
  assign column_pop = fire && needs_column;
  assign plane_done = fire && shift_index == 6'd34 && stripe == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stripe <= '0;
      shift_index <= '0;
    end else begin
      if (plane_start) begin
        active <= 1'b1;
        stripe <= '0;
        shift_index <= '0;
      end
      if (fire) begin
        shift_index <= shift_index == 6'd34 ? 6'd0 : shift_index + 6'd1;
      end
      if (fire && shift_index == 6'd34) begin
        stripe <= stripe + 3'd1;
      end
      if (plane_done) begin
        active <= 1'b0;
      end
    end
  end

  // Decode the incoming column, or an empty one past the stripe's end
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      incoming_code[r] = needs_column ? column_code[4*r +: 4] : 4'd0;
      incoming_significant[r] = incoming_code[r] != 4'd0;
      incoming_first[r] = incoming_code[r] == refine_code;
    end
  end

  // Resolve significance propagation of column c row by row
  // A row is coded when any neighbour is significant, and a row that becomes significant passes it down.
  assign left_column_padded = {1'b0, window_significant[1], 1'b0};
  assign right_column_padded = {1'b0, window_significant[3], 1'b0};
  assign center_column_padded = {1'b0, window_significant[2], 1'b0};

  assign propagation_chain[0] = 1'b0;

  for (genvar r = 0; r < 4; r++) begin : g_propagation_row
    assign neighbour_significant[r] = |left_column_padded[r +: 3] || |right_column_padded[r +: 3] || center_column_padded[r + 2];
    assign propagation_coded[r] = propagation_active && !window_significant[2][r] && (neighbour_significant[r] || propagation_chain[r]);
    assign propagation_new[r] = propagation_coded[r] && window_bit[2][r];
    assign propagation_significant[r] = window_significant[2][r] || propagation_new[r];
    assign propagation_chain[r + 1] = propagation_significant[r];
    assign propagation_code[r] = propagation_new[r] ? new_code : window_code[2][r];
  end

  // Resolve refinement and cleanup of column c-1
  // After the cleanup a coefficient is significant exactly when its magnitude has reached this plane.
  assign run = cleanup_active && window_significant[1] == 4'd0 && window_visited[1] == 4'd0 && window_significant[0] == 4'd0 && propagation_significant == 4'd0;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      cleanup_new[r] = !window_significant[1][r] && window_bit[1][r];
      cleanup_significant[r] = window_significant[1][r] || window_bit[1][r];
      cleanup_changed[r] = window_new[1][r] || cleanup_new[r];
      cleanup_code[r] = cleanup_new[r] ? new_code : window_code[1][r];
    end
  end

  // Shift the window by one column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_code <= '0;
      window_significant <= '0;
      window_new <= '0;
      window_visited <= '0;
      window_first <= '0;
      window_sign <= '0;
      window_bit <= '0;
      window_previous <= '0;
    end else if (tile_start) begin
      window_code <= '0;
      window_significant <= '0;
      window_new <= '0;
      window_visited <= '0;
      window_first <= '0;
      window_sign <= '0;
      window_bit <= '0;
      window_previous <= '0;
    end else if (fire) begin
      window_code <= {incoming_code, window_code[3], propagation_code, cleanup_code};
      window_significant <= {incoming_significant, window_significant[3], propagation_significant, cleanup_significant};
      window_new <= {4'd0, 4'd0, propagation_new, cleanup_changed};
      window_visited <= {4'd0, 4'd0, propagation_coded, window_visited[1]};
      window_first <= {incoming_first, window_first[3:1]};
      window_sign <= {needs_column ? column_sign : 4'd0, window_sign[3:1]};
      window_bit <= {needs_column ? column_magnitude : 4'd0, window_bit[3:1]};
      window_previous <= {needs_column ? column_previous : 4'd0, window_previous[3:1]};
    end
  end

  // Hold the step for the context stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else if (fire && makes_step) begin
      step_valid <= 1'b1;
    end else if (vector_load) begin
      step_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && makes_step) begin
      step_propagation_active <= propagation_active;
      step_cleanup_active <= cleanup_active;
      step_run <= run;
      step_propagation_coded <= propagation_coded;
      step_propagation_significant <= propagation_significant;
      step_column_significant <= window_significant[2];
      step_column_sign <= window_sign[2];
      step_column_bit <= window_bit[2];
      step_column_previous <= window_previous[2];
      step_left_significant <= window_significant[1];
      step_left_sign <= window_sign[1];
      step_left_new <= window_new[1];
      step_left_visited <= window_visited[1];
      step_left_first <= window_first[1];
      step_left_bit <= window_bit[1];
      step_left_previous <= window_previous[1];
      step_right_significant <= window_significant[3];
      step_right_sign <= window_sign[3];
      step_far_significant <= window_significant[0];
      step_far_sign <= window_sign[0];
      step_far_new <= window_new[0];
      step_far_visited <= window_visited[0];
    end
  end

  // Advance the window only into an empty step register
  // Waiting for the slots to drain in the same cycle would put the decision emit in front of the window's enable.
  assign step_free = !step_valid;

  // Contexts of every decision of the step
  logic [5:0] step_column_padded;
  logic [5:0] step_column_sign_padded;
  logic [5:0] step_propagation_padded;
  logic [5:0] step_left_padded;
  logic [5:0] step_left_sign_padded;
  logic [5:0] step_right_padded;
  logic [5:0] step_far_padded;
  logic [5:0] step_cleanup_padded;
  logic [5:0] step_far_refine_padded;
  logic [3:0] step_cleanup_significant;
  logic [3:0] far_refine_significant;
  logic [3:0] run_bits;
  logic       run_any;
  logic [1:0] run_row;
  logic [3:0] after_run;
  logic [3:0] cleanup_coded;
  logic [3:0] refine_row;
  logic [3:0][3:0] propagation_label;
  logic [3:0][3:0] cleanup_label;
  logic [3:0][5:0] propagation_sign_entry;
  logic [3:0][5:0] cleanup_sign_entry;
  logic [3:0][4:0] refine_context;
  logic [3:0]      refine_busy;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      step_cleanup_significant[r] = step_left_significant[r] || step_left_bit[r];
      far_refine_significant[r] = step_far_significant[r] && (!step_far_new[r] || step_far_visited[r]);
    end
  end

  assign step_column_padded = {1'b0, step_column_significant, 1'b0};
  assign step_column_sign_padded = {1'b0, step_column_sign, 1'b0};
  assign step_propagation_padded = {1'b0, step_propagation_significant, 1'b0};
  assign step_left_padded = {1'b0, step_left_significant, 1'b0};
  assign step_left_sign_padded = {1'b0, step_left_sign, 1'b0};
  assign step_right_padded = {1'b0, step_right_significant, 1'b0};
  assign step_far_padded = {1'b0, step_far_significant, 1'b0};
  assign step_cleanup_padded = {1'b0, step_cleanup_significant, 1'b0};
  assign step_far_refine_padded = {1'b0, far_refine_significant, 1'b0};

  // Find the first row of a run that becomes significant
  assign run_bits = step_left_bit;
  assign run_any = run_bits != 4'd0;
  assign run_row = run_bits[0] ? 2'd0 : run_bits[1] ? 2'd1 : run_bits[2] ? 2'd2 : 2'd3;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      after_run[r] = !step_run || (run_any && 2'(r) > run_row);
      cleanup_coded[r] = step_cleanup_active && !step_left_significant[r] && !step_left_visited[r] && after_run[r];
      refine_row[r] = step_cleanup_active && step_left_significant[r] && !step_left_new[r];
    end
  end

  // Count the neighbours and look up the labels
  // Ext index r + 1 is row r, so r and r + 2 are the rows above and below.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      propagation_label[r] = zero_label(
        2'(step_left_padded[r + 1]) + 2'(step_right_padded[r + 1]),
        2'(step_propagation_padded[r]) + 2'(step_column_padded[r + 2]),
        3'(step_left_padded[r]) + 3'(step_left_padded[r + 2]) + 3'(step_right_padded[r]) + 3'(step_right_padded[r + 2]));
      propagation_sign_entry[r] = sign_context(
        step_left_padded[r + 1], step_left_sign[r], step_right_padded[r + 1], step_right_sign[r],
        step_propagation_padded[r], step_column_sign_padded[r], step_column_padded[r + 2], step_column_sign_padded[r + 2]);
      cleanup_label[r] = zero_label(
        2'(step_far_padded[r + 1]) + 2'(step_propagation_padded[r + 1]),
        2'(step_cleanup_padded[r]) + 2'(step_left_padded[r + 2]),
        3'(step_far_padded[r]) + 3'(step_far_padded[r + 2]) + 3'(step_propagation_padded[r]) + 3'(step_propagation_padded[r + 2]));
      cleanup_sign_entry[r] = sign_context(
        step_far_padded[r + 1], step_far_sign[r], step_propagation_padded[r + 1], step_column_sign[r],
        step_cleanup_padded[r], step_left_sign_padded[r], step_left_padded[r + 2], step_left_sign_padded[r + 2]);
      refine_busy[r] = |step_far_refine_padded[r +: 3] || |step_propagation_padded[r +: 3] || step_left_padded[r] || step_left_padded[r + 2];
      refine_context[r] = !step_left_first[r] ? 5'd16 : refine_busy[r] ? 5'd15 : 5'd14;
    end
  end

  // Fill the slots in coding order
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      slot_valid[2*r] = step_propagation_active && step_propagation_coded[r];
      slot_entry[2*r] = {zero_context(propagation_label[r], step_column_previous[r]), step_column_bit[r]};
      slot_valid[2*r + 1] = step_propagation_active && step_propagation_coded[r] && step_column_bit[r];
      slot_entry[2*r + 1] = {propagation_sign_entry[r][5:1], step_column_sign[r] ^ propagation_sign_entry[r][0]};
    end
    slot_valid[8] = step_run;
    slot_entry[8] = {5'd17, run_any};
    slot_valid[9] = step_run && run_any;
    slot_entry[9] = {5'd18, run_row[1]};
    slot_valid[10] = step_run && run_any;
    slot_entry[10] = {5'd18, run_row[0]};
    slot_valid[11] = step_run && run_any;
    slot_entry[11] = {cleanup_sign_entry[run_row][5:1], step_left_sign[run_row] ^ cleanup_sign_entry[run_row][0]};
    for (int r = 0; r < 4; r++) begin
      slot_valid[12 + 2*r] = refine_row[r] || cleanup_coded[r];
      slot_entry[12 + 2*r] = {refine_row[r] ? refine_context[r] : zero_context(cleanup_label[r], step_left_previous[r]), step_left_bit[r]};
      slot_valid[13 + 2*r] = cleanup_coded[r] && step_left_bit[r];
      slot_entry[13 + 2*r] = {cleanup_sign_entry[r][5:1], step_left_sign[r] ^ cleanup_sign_entry[r][0]};
    end
  end

  // Emit the first pending slot each cycle
  assign vector_any = vector_valid != '0;
  assign vector_first = vector_valid & ~(vector_valid - SLOTS'(1));
  assign vector_rest = vector_valid & ~vector_first;
  assign vector_emit = vector_any && decision_ready;
  assign vector_free = !vector_any || (vector_emit && vector_rest == '0);
  assign vector_load = vector_free && step_valid;

  always_comb begin
    vector_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      vector_head = vector_head | (vector_first[i] ? vector_entry[i] : 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_valid <= '0;
    end else if (vector_load) begin
      vector_valid <= slot_valid;
    end else if (vector_emit) begin
      vector_valid <= vector_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_load) begin
      vector_entry <= slot_entry;
    end
  end

  // Send the flush once every decision has gone
  assign flush_emit = flush_pending && !active && !step_valid && !vector_any && decision_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush_request) begin
      flush_pending <= 1'b1;
    end else if (flush_emit) begin
      flush_pending <= 1'b0;
    end
  end

  assign decision_valid = vector_any || (flush_pending && !active && !step_valid);
  assign decision_context = vector_any ? vector_head[5:1] : 5'd0;
  assign decision_bit = vector_any ? vector_head[0] : 1'b0;
  assign decision_flush = !vector_any;

  // Queue the changed bytes of column c-1
  assign write_item_low = {slot, stripe, write_column, 1'b0, cleanup_code[1], cleanup_code[0]};
  assign write_item_high = {slot, stripe, write_column, 1'b1, cleanup_code[3], cleanup_code[2]};
  assign write_push_count = fire && makes_write ? 2'(cleanup_changed[1:0] != 2'd0) + 2'(cleanup_changed[3:2] != 2'd0) : 2'd0;

  always_ff @(posedge clk) begin
    if (write_push_count != 2'd0) begin
      write_queue[write_write] <= cleanup_changed[1:0] != 2'd0 ? write_item_low : write_item_high;
    end
    if (write_push_count == 2'd2) begin
      write_queue[2'(write_write + 2'd1)] <= write_item_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_read <= '0;
      write_write <= '0;
      write_count <= '0;
    end else begin
      write_write <= write_write + write_push_count;
      if (write_pop) begin
        write_read <= write_read + 2'd1;
      end
      write_count <= write_count + 3'(write_push_count) - 3'(write_pop);
    end
  end

  assign {write_addr, write_data} = write_queue[write_read];
  assign {write_next_addr, write_next_data} = write_queue[2'(write_read + 2'd1)];
  assign busy = active || step_valid || vector_any || flush_pending;

`ifndef SYNTHESIS
  // Check the queues and the handshakes
  assert property (@(posedge clk) disable iff (!rst_n) write_count <= 3'd4)
    else $error("state write queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_pop && write_count == 3'd0))
    else $error("state write queue popped while empty");
  assert property (@(posedge clk) disable iff (!rst_n) !(plane_start && active))
    else $error("plane started during a scan");
  assert property (@(posedge clk) disable iff (!rst_n) !(vector_load && vector_any && !vector_emit))
    else $error("decision slots overwritten");
`endif

endmodule
