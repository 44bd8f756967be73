// Spectral predictor
module spectral_predictor (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hdr_valid,
  input  logic [7:0]          hdr_tile,
  input  logic [7:0]          hdr_band,
  input  logic [15:0]         hdr_weight,
  input  logic                hdr_predict,
  input  logic                hdr_flag,
  input  logic                smp_valid,
  input  logic [8:0]          smp_index,
  input  logic [11:0]         smp_even,
  input  logic [11:0]         smp_odd,
  input  logic                end_valid,
  input  logic                end_clean,
  output logic                prev_wr_en,
  output logic [8:0]          prev_wr_addr,
  output logic [31:0]         prev_wr_data,
  output logic                prev_rd_en,
  output logic [8:0]          prev_rd_addr,
  input  logic [31:0]         prev_rd_data,
  output logic                work_wr_en,
  output logic [8:0]          work_wr_addr,
  output logic [31:0]         work_wr_data,
  output logic                lift_start,
  output hsc_pkg::tile_desc_t lift_desc,
  output logic                busy
);

  // Cycles from the sample strobe to the write, and the samples' stages
  localparam int DEPTH = 6;
  localparam int HOLD = DEPTH - 1;

  // Tile header
  logic        tile_active;
  logic        predict;

  // Sample pipeline, stage k valid in cycle k after the strobe
  logic [HOLD-1:0]  stage_valid;
  logic [DEPTH-1:0] stage_end;
  logic [8:0]       stage_index [HOLD];
  logic [11:0]      stage_even [HOLD];
  logic [11:0]      stage_odd [HOLD];

  // Multiply stages
  logic signed [19:0] part_even [3];
  logic signed [19:0] part_odd [3];
  logic signed [27:0] product_even;
  logic signed [27:0] product_odd;
  logic signed [13:0] scaled_even;
  logic signed [13:0] scaled_odd;
  logic [11:0]        prediction_even;
  logic [11:0]        prediction_odd;
  logic signed [15:0] residual_even;
  logic signed [15:0] residual_odd;

  // Header registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict <= 1'b0;
      lift_desc <= '0;
    end else if (hdr_valid) begin
      predict <= hdr_predict;
      lift_desc <= '0;
      lift_desc.weight <= hdr_weight;
      lift_desc.tile <= hdr_tile;
      lift_desc.band <= hdr_band;
      lift_desc.flag <= hdr_flag;
      lift_desc.predict <= hdr_predict;
    end
  end

  // Shift the sample and end strobes along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_end <= '0;
      for (int k = 0; k < HOLD; k++) begin
        stage_index[k] <= 9'd0;
        stage_even[k] <= 12'd0;
        stage_odd[k] <= 12'd0;
      end
    end else begin
      stage_valid <= {stage_valid[HOLD-2:0], smp_valid};
      stage_end <= {stage_end[DEPTH-2:0], end_valid & end_clean};
      stage_index[0] <= smp_index;
      stage_even[0] <= smp_even;
      stage_odd[0] <= smp_odd;
      for (int k = 1; k < HOLD; k++) begin
        stage_index[k] <= stage_index[k-1];
        stage_even[k] <= stage_even[k-1];
        stage_odd[k] <= stage_odd[k-1];
      end
    end
  end

  // Read the previous-band pixel pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_rd_en <= 1'b0;
      prev_rd_addr <= 9'd0;
    end else begin
      prev_rd_en <= smp_valid;
      prev_rd_addr <= smp_index;
    end
  end

  // Multiply stage 1, three partial products of four weight rows each
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 3; g++) begin
        part_even[g] <= 20'sd0;
        part_odd[g] <= 20'sd0;
      end
    end else begin
      for (int g = 0; g < 3; g++) begin
        part_even[g] <= $signed(lift_desc.weight) * $signed({1'b0, prev_rd_data[4*g +: 4]});
        part_odd[g] <= $signed(lift_desc.weight) * $signed({1'b0, prev_rd_data[16 + 4*g +: 4]});
      end
    end
  end

  // Multiply stage 2, sum with the rounding constant and keep the integer part
  assign product_even = (28'(part_even[2]) <<< 8) + (28'(part_even[1]) <<< 4) + 28'(part_even[0]) + 28'sd8192;
  assign product_odd = (28'(part_odd[2]) <<< 8) + (28'(part_odd[1]) <<< 4) + 28'(part_odd[0]) + 28'sd8192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_even <= 14'sd0;
      scaled_odd <= 14'sd0;
    end else begin
      scaled_even <= 14'(product_even >>> 14);
      scaled_odd <= 14'(product_odd >>> 14);
    end
  end

  // Multiply stage 3, clamp the prediction to the sample range
  always_comb begin
    prediction_even = scaled_even[11:0];
    if (scaled_even[13]) begin
      prediction_even = 12'd0;
    end else if (scaled_even[12]) begin
      prediction_even = 12'd4095;
    end
    prediction_odd = scaled_odd[11:0];
    if (scaled_odd[13]) begin
      prediction_odd = 12'd0;
    end else if (scaled_odd[12]) begin
      prediction_odd = 12'd4095;
    end
  end

  // Form the residuals
  assign residual_even = $signed({4'd0, stage_even[HOLD-1]}) - $signed({4'd0, predict ? prediction_even : 12'd0});
  assign residual_odd = $signed({4'd0, stage_odd[HOLD-1]}) - $signed({4'd0, predict ? prediction_odd : 12'd0});

  // Write the residuals and the samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_wr_en <= 1'b0;
      work_wr_addr <= 9'd0;
      work_wr_data <= 32'd0;
      prev_wr_en <= 1'b0;
      prev_wr_addr <= 9'd0;
      prev_wr_data <= 32'd0;
    end else begin
      work_wr_en <= stage_valid[HOLD-1];
      work_wr_addr <= stage_index[HOLD-1];
      work_wr_data <= {residual_odd, residual_even};
      prev_wr_en <= stage_valid[HOLD-1];
      prev_wr_addr <= stage_index[HOLD-1];
      prev_wr_data <= {4'd0, stage_odd[HOLD-1], 4'd0, stage_even[HOLD-1]};
    end
  end

  // Start the lifting after the last write of a clean tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lift_start <= 1'b0;
      tile_active <= 1'b0;
    end else begin
      lift_start <= stage_end[DEPTH-1];
      if (hdr_valid) begin
        tile_active <= 1'b1;
      end else if (end_valid) begin
        tile_active <= 1'b0;
      end
    end
  end

  assign busy = tile_active | (|stage_valid) | (|stage_end) | lift_start;

  // Check that samples come only inside a tile
  sample_in_tile: assert property (@(posedge clk) disable iff (!rst_n) !(smp_valid & ~tile_active));

endmodule
