// Lifting engine
module lifting_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  hsc_pkg::tile_desc_t start_desc,
  output logic                busy,
  output logic                wr_en,
  output logic [8:0]          wr_addr,
  output logic [31:0]         wr_data,
  output logic                rd_en,
  output logic [8:0]          rd_addr,
  input  logic [31:0]         rd_data,
  output logic                done,
  output hsc_pkg::tile_desc_t done_desc
);

  // Passes of the transform
  typedef enum logic [1:0] {
    LEVEL1_ROWS    = 2'd0,
    LEVEL1_COLUMNS = 2'd1,
    LEVEL2_ROWS    = 2'd2,
    LEVEL2_COLUMNS = 2'd3
  } pass_t;

  // Sequencer states
  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    READ  = 3'd1,
    GAP   = 3'd2,
    FLUSH = 3'd3,
    DRAIN = 3'd4
  } state_t;

  // Tag of a read or a flush on its way to the datapaths
  typedef struct packed {
    logic       valid;
    logic       flush;
    logic       step;
    logic       first;
    logic [8:0] addr;
    pass_t      pass;
  } tag_t;

  // Tag of a pair in the datapaths
  typedef struct packed {
    logic       valid;
    logic       first;
    logic [8:0] addr;
    pass_t      pass;
  } pair_tag_t;

  logic gated_clk;

  // Sequencer
  state_t     state;
  pass_t      pass;
  logic [8:0] index;
  logic [8:0] index_last;
  logic [8:0] read_addr;
  logic       read_first;
  logic       read_step;
  logic       finish;
  logic       pipe_empty;

  // Read pipeline
  tag_t        issue_tag;
  tag_t        wait_tag;
  tag_t        land_tag;
  tag_t        in_tag;
  logic [31:0] in_data;
  logic [31:0] word_first;
  logic [8:0]  word_first_addr;

  // Datapath control
  logic        step_now;
  logic        pair_now;
  logic        extend_now;
  pair_tag_t   held_tag;
  pair_tag_t   stage_tag [4];
  logic [15:0] even_a;
  logic [15:0] odd_a;
  logic [15:0] even_b;
  logic [15:0] odd_b;
  logic        predict_b;
  logic        update_b;
  logic [15:0] low_a;
  logic [15:0] high_a;
  logic [15:0] low_b;
  logic [15:0] high_b;

  // Second word of a pair
  logic        pending;
  logic [8:0]  pending_addr;
  logic [31:0] pending_data;
  logic [8:0]  second_offset;

  // Gate the clock while the engine is idle
  // The gate is open during reset, so that gated registers take their reset at a clock edge.
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (start | busy | !rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Busy and done on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Keep the descriptor
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_desc <= '0;
    end else if (start) begin
      done_desc <= start_desc;
    end
  end

  // Read address and tags of the current index
  always_comb begin
    read_addr = index;
    read_first = index[3:0] == 4'd0;
    read_step = 1'b1;
    index_last = 9'd511;
    case (pass)
      LEVEL1_ROWS: begin
        read_addr = index;
        read_first = index[3:0] == 4'd0;
        read_step = 1'b1;
      end
      LEVEL1_COLUMNS: begin
        read_addr = {index[4:0], index[8:5]};
        read_first = index[4:1] == 4'd0;
        read_step = index[0];
      end
      LEVEL2_ROWS: begin
        read_addr = {index[7:4], 1'b0, index[3:0]};
        read_first = index[3:1] == 3'd0;
        read_step = index[0];
        index_last = 9'd255;
      end
      LEVEL2_COLUMNS: begin
        read_addr = {index[3:0], 1'b0, index[7:4]};
        read_first = index[3:1] == 3'd0;
        read_step = index[0];
        index_last = 9'd255;
      end
      default: begin
      end
    endcase
  end

  // Check whether the last write has been issued
  assign pipe_empty = ~(issue_tag.valid | wait_tag.valid | land_tag.valid | in_tag.valid | held_tag.valid | stage_tag[0].valid | stage_tag[1].valid | stage_tag[2].valid | stage_tag[3].valid | pending | wr_en);
  assign finish = (state == DRAIN) & pipe_empty;

  // Sequence the reads of each pass, a gap and a flush
  // A pass does not wait for the last one to drain: the order writes every word at least 22 cycles before the next pass
  // reads it, as the front end bench measures. The gap keeps the flushed pair's writes clear of the last pair's.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= LEVEL1_ROWS;
      index <= 9'd0;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      issue_tag <= '0;
    end else begin
      rd_en <= 1'b0;
      issue_tag <= '0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            pass <= LEVEL1_ROWS;
            index <= 9'd0;
          end
        end
        READ: begin
          rd_en <= 1'b1;
          rd_addr <= read_addr;
          issue_tag.valid <= 1'b1;
          issue_tag.step <= read_step;
          issue_tag.first <= read_first;
          issue_tag.addr <= read_addr;
          issue_tag.pass <= pass;
          index <= index + 9'd1;
          if (index == index_last) begin
            state <= GAP;
          end
        end
        GAP: begin
          state <= FLUSH;
        end
        FLUSH: begin
          issue_tag.valid <= 1'b1;
          issue_tag.flush <= 1'b1;
          issue_tag.pass <= pass;
          index <= 9'd0;
          if (pass == LEVEL2_COLUMNS) begin
            state <= DRAIN;
          end else begin
            state <= READ;
            pass <= pass_t'(pass + 2'd1);
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Align the tags with the read data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_tag <= '0;
      land_tag <= '0;
      in_tag <= '0;
      in_data <= 32'd0;
    end else begin
      wait_tag <= issue_tag;
      land_tag <= wait_tag;
      in_tag <= land_tag;
      in_data <= rd_data;
    end
  end

  // Keep the first word of a pair
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_first <= 32'd0;
      word_first_addr <= 9'd0;
    end else if (in_tag.valid & ~in_tag.flush & ~in_tag.step) begin
      word_first <= in_data;
      word_first_addr <= in_tag.addr;
    end
  end

  // Step the datapaths on a complete pair or a flush
  assign step_now = in_tag.valid & (in_tag.step | in_tag.flush);
  assign pair_now = in_tag.valid & in_tag.step;
  assign extend_now = in_tag.flush | in_tag.first;

  // Pair samples: one word a pair in level 1 rows, else the two halves of two words
  always_comb begin
    if (in_tag.pass == LEVEL1_ROWS) begin
      even_a = in_data[15:0];
      odd_a = in_data[31:16];
    end else begin
      even_a = word_first[15:0];
      odd_a = in_data[15:0];
    end
    even_b = word_first[31:16];
    odd_b = in_data[31:16];
  end

  // Tags of the held pair and the four stages
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag <= '0;
      for (int k = 0; k < 4; k++) begin
        stage_tag[k] <= '0;
      end
    end else begin
      stage_tag[0] <= '0;
      if (step_now) begin
        stage_tag[0] <= held_tag;
        held_tag.valid <= pair_now;
        held_tag.first <= in_tag.first;
        held_tag.addr <= (in_tag.pass == LEVEL1_ROWS) ? in_tag.addr : word_first_addr;
        held_tag.pass <= in_tag.pass;
      end
      for (int k = 1; k < 4; k++) begin
        stage_tag[k] <= stage_tag[k-1];
      end
    end
  end

  // The odd-column datapath only lifts in level 1 columns, else passes its words through
  assign predict_b = held_tag.pass == LEVEL1_COLUMNS;
  assign update_b = stage_tag[1].pass == LEVEL1_COLUMNS;

  // Even-column datapath
  lifting_datapath u_datapath_a (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .load        (pair_now),
    .extend      (extend_now),
    .even_in     (even_a),
    .odd_in      (odd_a),
    .predict_on  (1'b1),
    .first_d     (stage_tag[1].first),
    .last_d_load (stage_tag[1].valid),
    .update_on   (1'b1),
    .low_out     (low_a),
    .high_out    (high_a)
  );

  // Odd-column datapath
  lifting_datapath u_datapath_b (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .load        (pair_now),
    .extend      (extend_now),
    .even_in     (even_b),
    .odd_in      (odd_b),
    .predict_on  (predict_b),
    .first_d     (stage_tag[1].first),
    .last_d_load (stage_tag[1].valid),
    .update_on   (update_b),
    .low_out     (low_b),
    .high_out    (high_b)
  );

  // Address of the second word of a pair
  always_comb begin
    case (stage_tag[3].pass)
      LEVEL1_COLUMNS: second_offset = 9'd16;
      LEVEL2_ROWS: second_offset = 9'd1;
      default: second_offset = 9'd32;
    endcase
  end

  // Write the coefficients, the second word of a pair one cycle later
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= 9'd0;
      wr_data <= 32'd0;
      pending <= 1'b0;
      pending_addr <= 9'd0;
      pending_data <= 32'd0;
    end else begin
      wr_en <= 1'b0;
      pending <= 1'b0;
      if (stage_tag[3].valid) begin
        wr_en <= 1'b1;
        wr_addr <= stage_tag[3].addr;
        if (stage_tag[3].pass == LEVEL1_ROWS) begin
          wr_data <= {high_a, low_a};
        end else begin
          wr_data <= {low_b, low_a};
          pending <= 1'b1;
          pending_addr <= stage_tag[3].addr | second_offset;
          pending_data <= {high_b, high_a};
        end
      end else if (pending) begin
        wr_en <= 1'b1;
        wr_addr <= pending_addr;
        wr_data <= pending_data;
      end
    end
  end

  // Check that a start never comes while a tile is lifted
  start_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start & busy));

  // Check that a pair's second write never meets the next pair's first
  pending_free: assert property (@(posedge clk) disable iff (!rst_n) !(stage_tag[3].valid & pending));

  // Check that no read meets a write of the same word
  port_collision: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en & wr_en & (rd_addr == wr_addr)));

endmodule
