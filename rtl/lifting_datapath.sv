// Lifting datapath
module lifting_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic               extend,
  input  logic signed [15:0] even_in,
  input  logic signed [15:0] odd_in,
  input  logic               predict_on,
  input  logic               first_d,
  input  logic               last_d_load,
  input  logic               update_on,
  output logic signed [15:0] low_out,
  output logic signed [15:0] high_out
);

  // Held pair, waiting for the next even sample
  logic signed [15:0] held_even;
  logic signed [15:0] held_odd;
  logic signed [15:0] next_even;

  // Predict stages
  logic signed [16:0] sum_1;
  logic signed [15:0] odd_1;
  logic signed [15:0] even_1;
  logic signed [15:0] detail_2;
  logic signed [15:0] even_2;

  // Update stages
  logic signed [15:0] detail_last;
  logic signed [15:0] detail_before;
  logic signed [16:0] total_3;
  logic signed [15:0] detail_3;
  logic signed [15:0] even_3;

  // Hold the new pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_even <= 16'sd0;
      held_odd <= 16'sd0;
    end else if (load) begin
      held_even <= even_in;
      held_odd <= odd_in;
    end
  end

  // Mirror the last even sample at the end of a sequence
  assign next_even = extend ? held_even : even_in;

  // Predict, first stage: sum of the even neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_1 <= 17'sd0;
      odd_1 <= 16'sd0;
      even_1 <= 16'sd0;
    end else begin
      sum_1 <= predict_on ? (17'(held_even) + 17'(next_even)) : 17'sd0;
      odd_1 <= held_odd;
      even_1 <= held_even;
    end
  end

  // Predict, second stage: detail coefficient with floor division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_2 <= 16'sd0;
      even_2 <= 16'sd0;
    end else begin
      detail_2 <= 16'(17'(odd_1) - (sum_1 >>> 1));
      even_2 <= even_1;
    end
  end

  // Keep the previous detail of the sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detail_last <= 16'sd0;
    end else if (last_d_load) begin
      detail_last <= detail_2;
    end
  end

  assign detail_before = first_d ? detail_2 : detail_last;

  // Update, first stage: sum of the neighbouring details
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_3 <= 17'sd0;
      detail_3 <= 16'sd0;
      even_3 <= 16'sd0;
    end else begin
      total_3 <= update_on ? (17'(detail_before) + 17'(detail_2) + 17'sd2) : 17'sd0;
      detail_3 <= detail_2;
      even_3 <= even_2;
    end
  end

  // Update, second stage: smooth coefficient with floor division
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_out <= 16'sd0;
      high_out <= 16'sd0;
    end else begin
      low_out <= 16'(17'(even_3) + (total_3 >>> 2));
      high_out <= detail_3;
    end
  end

endmodule
