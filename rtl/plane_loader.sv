// Plane loader
module plane_loader (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  input  hsc_pkg::tile_desc_t        start_desc,
  output logic                       load_req,
  output hsc_pkg::tile_desc_t        req_desc,
  input  logic                       grant,
  input  logic [1:0]                 grant_lane,
  output logic                       rd_en,
  output logic [8:0]                 rd_addr,
  input  logic [31:0]                rd_data,
  output logic [hsc_pkg::LANES-1:0]  buf_wr_en,
  output logic [8:0]                 buf_wr_addr,
  output logic [31:0]                buf_wr_data,
  output logic                       tile_release,
  output logic                       load_done,
  output logic [3:0]                 load_planes,
  output logic                       busy
);

  logic gated_clk;

  // Read sequencer
  logic       reading;
  logic [8:0] read_index;
  logic [8:0] issue_index;
  logic [1:0] lane;

  // Read pipeline: index of the read in flight and of the word landed
  logic       wait_valid;
  logic [8:0] wait_index;
  logic       land_valid;
  logic [8:0] land_index;
  logic       in_valid;
  logic [8:0] in_index;
  logic [31:0] in_data;

  // Sign-magnitude of the two coefficients
  logic [15:0] coefficient_even;
  logic [15:0] coefficient_odd;
  logic [14:0] magnitude_even;
  logic [14:0] magnitude_odd;
  logic [15:0][1:0] element_in;
  logic [14:0] magnitude_any;

  // Transpose buffer: 16 reads by 16 planes of two bits, rows and columns swap roles every group
  logic [15:0][15:0][1:0] transpose;
  logic       orient_in;

  // Plane output
  logic       out_run;
  logic [8:0] out_index;
  logic       orient_out;
  logic [3:0] out_plane;
  logic [15:0][1:0] element_out;
  logic [31:0] plane_word;

  // Gate the transpose buffer's clock to the cycles that fill it
  // The gate is open during reset, so that gated registers take their reset at a clock edge.
  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (in_valid | !rst_n),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // Wait for a lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_req <= 1'b0;
      req_desc <= '0;
      lane <= 2'd0;
      busy <= 1'b0;
    end else begin
      if (start) begin
        load_req <= 1'b1;
        req_desc <= start_desc;
        busy <= 1'b1;
      end
      if (grant) begin
        load_req <= 1'b0;
        lane <= grant_lane;
      end
      if (load_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Read the tile one stripe and block at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 9'd0;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      issue_index <= 9'd0;
    end else begin
      rd_en <= 1'b0;
      if (grant & load_req) begin
        reading <= 1'b1;
        read_index <= 9'd0;
      end
      if (reading) begin
        rd_en <= 1'b1;
        rd_addr <= {read_index[8:6], read_index[3:2], read_index[5:4], read_index[1:0]};
        issue_index <= read_index;
        read_index <= read_index + 9'd1;
        if (read_index == 9'd511) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // Align the read index with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wait_index <= 9'd0;
      land_valid <= 1'b0;
      land_index <= 9'd0;
      in_valid <= 1'b0;
      in_index <= 9'd0;
      in_data <= 32'd0;
      tile_release <= 1'b0;
    end else begin
      wait_valid <= rd_en;
      wait_index <= issue_index;
      land_valid <= wait_valid;
      land_index <= wait_index;
      in_valid <= land_valid;
      in_index <= land_index;
      in_data <= rd_data;
      tile_release <= land_valid & (land_index == 9'd511);
    end
  end

  // Convert to sign and magnitude
  assign coefficient_even = in_data[15:0];
  assign coefficient_odd = in_data[31:16];
  assign magnitude_even = coefficient_even[15] ? 15'(-coefficient_even) : coefficient_even[14:0];
  assign magnitude_odd = coefficient_odd[15] ? 15'(-coefficient_odd) : coefficient_odd[14:0];

  // Split into plane elements, the sign as plane 15
  always_comb begin
    for (int p = 0; p < 15; p++) begin
      element_in[p] = {magnitude_odd[p], magnitude_even[p]};
    end
    element_in[15] = {coefficient_odd[15], coefficient_even[15]};
  end

  assign orient_in = in_index[4];

  // Fill a row or a column of the transpose buffer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      transpose <= '0;
    end else begin
      for (int row = 0; row < 16; row++) begin
        for (int column = 0; column < 16; column++) begin
          if (~orient_in & (in_index[3:0] == 4'(row))) begin
            transpose[row][column] <= element_in[column];
          end
          if (orient_in & (in_index[3:0] == 4'(column))) begin
            transpose[row][column] <= element_in[row];
          end
        end
      end
    end
  end

  // Accumulate the magnitudes for the top plane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_any <= 15'd0;
    end else begin
      if (grant & load_req) begin
        magnitude_any <= 15'd0;
      end else if (in_valid) begin
        magnitude_any <= magnitude_any | magnitude_even | magnitude_odd;
      end
    end
  end

  // Run the plane output one group behind the reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_run <= 1'b0;
      out_index <= 9'd0;
    end else begin
      if (in_valid & (in_index == 9'd15)) begin
        out_run <= 1'b1;
        out_index <= 9'd0;
      end else if (out_run) begin
        out_index <= out_index + 9'd1;
        if (out_index == 9'd511) begin
          out_run <= 1'b0;
        end
      end
    end
  end

  assign orient_out = out_index[4];
  assign out_plane = out_index[3:0];

  // Take the plane from a column or a row of the buffer
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      element_out[i] = orient_out ? transpose[out_plane][i] : transpose[i][out_plane];
    end
  end

  // Place read i = 4 row + pair at bits 8 pair + row (even column) and 8 pair + 4 + row (odd column)
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      plane_word[8 * (i % 4) + (i / 4)] = element_out[i][0];
      plane_word[8 * (i % 4) + 4 + (i / 4)] = element_out[i][1];
    end
  end

  // Write the lane buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_wr_en <= '0;
      buf_wr_addr <= 9'd0;
      buf_wr_data <= 32'd0;
      load_done <= 1'b0;
      load_planes <= 4'd0;
    end else begin
      buf_wr_en <= '0;
      if (out_run) begin
        buf_wr_en[lane] <= 1'b1;
        buf_wr_addr <= {out_plane, out_index[8:4]};
        buf_wr_data <= plane_word;
      end
      load_done <= (|buf_wr_en) & (buf_wr_addr == 9'd511);
      load_planes <= 4'd0;
      for (int p = 0; p < 15; p++) begin
        if (magnitude_any[p]) begin
          load_planes <= 4'(p + 1);
        end
      end
    end
  end

  // Check that a tile arrives only when the last one is loaded, and a grant only when requested
  start_idle: assert property (@(posedge clk) disable iff (!rst_n) !(start & busy));
  grant_requested: assert property (@(posedge clk) disable iff (!rst_n) !(grant & ~load_req));

  // Check that the plane output keeps step with the reads
  output_step: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid & out_run & (in_index[3:0] != out_index[3:0])));

endmodule
