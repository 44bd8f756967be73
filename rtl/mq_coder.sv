// MQ arithmetic coder

module mq_coder (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       init,
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [4:0] in_context,
  input  logic       in_bit,
  input  logic       in_flush,
  output logic       out_valid,
  input  logic       out_ready,
  output logic [7:0] out_byte,
  output logic       out_last,
  output logic       idle
);

  localparam int CONTEXTS = 28;
  localparam int FIFO_DEPTH = 4;
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [15:0] qe;
    logic [15:0] qe_normalized;
    logic [3:0]  qe_shift;
    logic [5:0]  nmps;
    logic [5:0]  nlps;
    logic        switch_mps;
  } table_row_t;

  // Start index of a context
  function automatic logic [5:0] start_index(input int number);
    case (number)
      0: return 6'd4;
      17: return 6'd3;
      18: return 6'd46;
      19: return 6'd4;
      default: return 6'd0;
    endcase
  endfunction

  // Input FIFO
  logic [FIFO_DEPTH-1:0][6:0]       fifo_entry;
  logic [$clog2(FIFO_DEPTH)-1:0]    fifo_read;
  logic [$clog2(FIFO_DEPTH)-1:0]    fifo_write;
  logic [$clog2(FIFO_DEPTH+1)-1:0]  fifo_count;
  logic [$clog2(FIFO_DEPTH+1)-1:0]  fifo_count_next;
  logic                             fifo_push;
  logic                             fifo_pop;
  logic                             head_flush;
  logic [4:0]                       head_context;
  logic                             head_bit;

  assign fifo_push = in_valid & in_ready;
  assign fifo_count_next = fifo_count + ($bits(fifo_count))'(fifo_push) - ($bits(fifo_count))'(fifo_pop);
  assign {head_flush, head_context, head_bit} = fifo_entry[fifo_read];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= {in_flush, in_context, in_bit};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      in_ready <= 1'b0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count_next;
      in_ready <= fifo_count_next != ($bits(fifo_count_next))'(FIFO_DEPTH);
    end
  end

  // Context states
  logic [CONTEXTS-1:0][6:0] context_state;
  logic [6:0]               read_state;
  table_row_t               read_row;

  // Read the head decision's context a cycle ahead
  always_comb begin
    read_state = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      read_state = read_state | (context_state[k] & {7{head_context == 5'(k)}});
    end
  end

  mq_table u_read_table (
    .index         (read_state[6:1]),
    .qe            (read_row.qe),
    .qe_normalized (read_row.qe_normalized),
    .qe_shift      (read_row.qe_shift),
    .nmps          (read_row.nmps),
    .nlps          (read_row.nlps),
    .switch_mps    (read_row.switch_mps)
  );

  // Interval stage
  logic        decision_valid;
  logic        decision_flush;
  logic [4:0]  decision_context;
  logic        decision_bit;
  logic [5:0]  decision_index;
  logic        decision_mps;
  table_row_t  decision_row;
  table_row_t  mps_row;
  table_row_t  lps_row;
  logic [15:0] interval;
  logic [15:0] difference;
  logic        exchange_below;
  logic        coded_mps;
  logic        use_qe;
  logic [15:0] next_interval;
  logic [3:0]  record_shift;
  logic [5:0]  updated_index;
  logic        updated_mps;
  table_row_t  updated_row;
  logic        decision_fire;
  logic        decision_load;
  logic        bypass;
  logic        queue_full;

  // Look up both possible next states beside the subtract
  mq_table u_mps_table (
    .index         (decision_row.nmps),
    .qe            (mps_row.qe),
    .qe_normalized (mps_row.qe_normalized),
    .qe_shift      (mps_row.qe_shift),
    .nmps          (mps_row.nmps),
    .nlps          (mps_row.nlps),
    .switch_mps    (mps_row.switch_mps)
  );

  mq_table u_lps_table (
    .index         (decision_row.nlps),
    .qe            (lps_row.qe),
    .qe_normalized (lps_row.qe_normalized),
    .qe_shift      (lps_row.qe_shift),
    .nmps          (lps_row.nmps),
    .nlps          (lps_row.nlps),
    .switch_mps    (lps_row.switch_mps)
  );

  // Subtract and compare
  // A - Qe < Qe is tested as A < 2 Qe, so the compare runs beside the subtract.
  assign difference = interval - decision_row.qe;
  assign exchange_below = {1'b0, interval} < {decision_row.qe, 1'b0};
  assign coded_mps = decision_bit == decision_mps;
  assign use_qe = coded_mps == exchange_below;

  // Renormalize the interval
  // A kept A - Qe is at least 0x8000 - 0x5601 = 0x29FF, so it needs a shift of at most two.
  always_comb begin
    if (use_qe) begin
      next_interval = decision_row.qe_normalized;
      record_shift = decision_row.qe_shift;
    end else if (difference[15]) begin
      next_interval = difference;
      record_shift = 4'd0;
    end else if (difference[14]) begin
      next_interval = {difference[14:0], 1'b0};
      record_shift = 4'd1;
    end else begin
      next_interval = {difference[13:0], 2'b00};
      record_shift = 4'd2;
    end
  end

  // Select the context's next state
  always_comb begin
    if (!coded_mps) begin
      updated_index = decision_row.nlps;
      updated_row = lps_row;
    end else if (!difference[15]) begin
      updated_index = decision_row.nmps;
      updated_row = mps_row;
    end else begin
      updated_index = decision_index;
      updated_row = decision_row;
    end
  end

  assign updated_mps = decision_mps ^ (~coded_mps & decision_row.switch_mps);

  // Advance the interval stage
  // A head decision on the context that fires now takes the updated state instead of the array's.
  assign decision_fire = decision_valid & ~queue_full;
  assign decision_load = (fifo_count != 0) & (~decision_valid | decision_fire);
  assign fifo_pop = decision_load;
  assign bypass = decision_fire & ~decision_flush & (head_context == decision_context);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else if (decision_load) begin
      decision_valid <= 1'b1;
    end else if (decision_fire) begin
      decision_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_load) begin
      decision_flush <= head_flush;
      decision_context <= head_context;
      decision_bit <= head_bit;
      if (bypass) begin
        decision_index <= updated_index;
        decision_mps <= updated_mps;
        decision_row <= updated_row;
      end else begin
        decision_index <= read_state[6:1];
        decision_mps <= read_state[0];
        decision_row <= read_row;
      end
    end
  end

  // Update the interval and the context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h8000;
      for (int k = 0; k < CONTEXTS; k++) begin
        context_state[k] <= {start_index(k), 1'b0};
      end
    end else if (init) begin
      interval <= 16'h8000;
      for (int k = 0; k < CONTEXTS; k++) begin
        context_state[k] <= {start_index(k), 1'b0};
      end
    end else if (decision_fire && !decision_flush) begin
      interval <= next_interval;
      for (int k = 0; k < CONTEXTS; k++) begin
        if (decision_context == 5'(k)) begin
          context_state[k] <= {updated_index, updated_mps};
        end
      end
    end
  end

  // Queue to the code stage
  // An entry is {flush, add, value, shift}. The value is Qe, or A for a flush.
  logic [QUEUE_DEPTH-1:0][21:0]     queue_entry;
  logic [$clog2(QUEUE_DEPTH)-1:0]   queue_read;
  logic [$clog2(QUEUE_DEPTH)-1:0]   queue_write;
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic                             queue_push;
  logic                             queue_pop;
  logic [21:0]                      push_entry;

  assign queue_full = queue_count == ($bits(queue_count))'(QUEUE_DEPTH);
  assign queue_push = decision_fire;

  always_comb begin
    if (decision_flush) begin
      push_entry = {2'b10, interval, 4'd0};
    end else begin
      push_entry = {1'b0, ~use_qe, decision_row.qe, record_shift};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + ($bits(queue_count))'(queue_push) - ($bits(queue_count))'(queue_pop);
    end
  end

  // Code stage
  logic        entry_valid;
  logic        entry_flush;
  logic        entry_add;
  logic [15:0] entry_value;
  logic [3:0]  entry_shift;
  logic [1:0]  flush_phase;
  logic [27:0] code;
  logic [3:0]  bit_count;
  logic [7:0]  byte_buffer;
  logic        started;
  logic        setbits;
  logic        final_step;
  logic [16:0] low_sum;
  logic [11:0] high_sum;
  logic [27:0] code_added;
  logic        reaches_byte;
  logic [3:0]  first_shift;
  logic [3:0]  remaining_shift;
  logic [27:0] shifted;
  logic        buffer_full;
  logic        carry;
  logic        stuffed;
  logic        carry_in;
  logic [7:0]  moved_byte;
  logic [7:0]  next_buffer;
  logic [27:0] after_byte;
  logic [3:0]  count_after;
  logic        remainder_fits;
  logic [27:0] after_remainder;
  logic        emits_byte;
  logic        space;
  logic        stall;
  logic        advance;
  logic        entry_done;
  logic        entry_load;
  logic        push_byte;
  logic [7:0]  push_value;
  logic        hold_valid;
  logic [7:0]  hold_byte;
  logic        hold_last;
  logic        move_hold;

  assign setbits = entry_flush & (flush_phase == 2'd0);
  assign final_step = entry_flush & (flush_phase == 2'd2);

  // Add Qe, or set the flush bits
  // FLUSH keeps C | 0xFFFF, less 0x8000 when that is at least C + A. The low half is then 0x7FFF,
  // or 0xFFFF when C[15:0] + A carries, so the adder's carry gives bit 15.
  assign low_sum = {1'b0, code[15:0]} + {1'b0, entry_value & {16{entry_add | setbits}}};
  assign high_sum = code[27:16] + 12'(low_sum[16]);

  always_comb begin
    if (setbits) begin
      code_added = {code[27:16], low_sum[16], 15'h7FFF};
    end else begin
      code_added = {high_sum, low_sum[15:0]};
    end
  end

  // Shift up to the next byte boundary
  assign reaches_byte = entry_flush | (entry_shift >= bit_count);
  assign first_shift = reaches_byte ? bit_count : entry_shift;
  assign remaining_shift = entry_flush ? 4'd0 : entry_shift - bit_count;
  assign shifted = code_added << first_shift;

  // Move a byte out of the buffer
  assign buffer_full = byte_buffer == 8'hFF;
  assign carry = shifted[27];
  assign stuffed = buffer_full | (carry & (byte_buffer == 8'hFE));
  assign carry_in = carry & ~buffer_full;
  assign moved_byte = byte_buffer + 8'(carry_in);

  always_comb begin
    if (stuffed) begin
      next_buffer = {carry & buffer_full, shifted[26:20]};
      after_byte = {8'h00, shifted[19:0]};
      count_after = 4'd7;
    end else begin
      next_buffer = shifted[26:19];
      after_byte = {9'h000, shifted[18:0]};
      count_after = 4'd8;
    end
  end

  // Finish the shift when no second byte falls due
  assign remainder_fits = remaining_shift < count_after;
  assign after_remainder = after_byte << remaining_shift[2:0];

  // Hold the stage while the byte has nowhere to go
  // The first BYTEOUT moves the placeholder, which is never output, and the final B goes out unless it is 0xFF.
  assign emits_byte = (reaches_byte & ~final_step & started) | (final_step & ~buffer_full);
  assign space = ~hold_valid | ~out_valid | out_ready;
  assign stall = emits_byte & ~space;
  assign advance = entry_valid & ~stall;
  assign entry_done = advance & (final_step | (~entry_flush & (~reaches_byte | remainder_fits)));
  assign entry_load = (queue_count != 0) & (~entry_valid | entry_done);
  assign queue_pop = entry_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      flush_phase <= 2'd0;
    end else begin
      if (entry_load) begin
        entry_valid <= 1'b1;
      end else if (entry_done) begin
        entry_valid <= 1'b0;
      end
      if (entry_load) begin
        flush_phase <= 2'd0;
      end else if (advance && entry_flush) begin
        flush_phase <= flush_phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_load) begin
      {entry_flush, entry_add, entry_value, entry_shift} <= queue_entry[queue_read];
    end else if (advance && reaches_byte && !remainder_fits) begin
      entry_add <= 1'b0;
      entry_shift <= remaining_shift;
    end
  end

  // Update C, CT and B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      bit_count <= 4'd12;
      byte_buffer <= 8'h00;
      started <= 1'b0;
    end else if (init) begin
      code <= '0;
      bit_count <= 4'd12;
      byte_buffer <= 8'h00;
      started <= 1'b0;
    end else if (advance && !final_step) begin
      if (!reaches_byte) begin
        code <= shifted;
        bit_count <= bit_count - entry_shift;
      end else if (remainder_fits) begin
        code <= after_remainder;
        bit_count <= count_after - remaining_shift;
      end else begin
        code <= after_byte;
        bit_count <= count_after;
      end
      if (reaches_byte) begin
        byte_buffer <= next_buffer;
        started <= 1'b1;
      end
    end
  end

  // Output with one byte held back
  // The newest byte waits in the hold register until the next one arrives or the codeword ends,
  // so that it can still take out_last when the final 0xFF in B is dropped.
  assign push_byte = advance & emits_byte;
  assign push_value = final_step ? byte_buffer : moved_byte;
  assign move_hold = hold_valid & (~out_valid | out_ready) & (push_byte | hold_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_last <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (push_byte) begin
        hold_valid <= 1'b1;
        hold_last <= final_step;
      end else if (move_hold) begin
        hold_valid <= 1'b0;
        hold_last <= 1'b0;
      end else if (advance && final_step) begin
        hold_last <= 1'b1;
      end
      if (move_hold) begin
        out_valid <= 1'b1;
        out_last <= hold_last;
      end else if (out_ready) begin
        out_valid <= 1'b0;
        out_last <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_byte) begin
      hold_byte <= push_value;
    end
    if (move_hold) begin
      out_byte <= hold_byte;
    end
  end

  assign idle = (fifo_count == 0) & ~decision_valid & (queue_count == 0) & ~entry_valid & ~hold_valid & ~out_valid;

endmodule
