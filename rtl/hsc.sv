// Ortanique-HSC top

module hsc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        m_axis_tuser,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LANES = hsc_pkg::LANES;

  // Resets
  logic                               core_reset_n;
  logic                               apb_reset_n;

  // Stream input to predictor
  logic                               core_enable;
  logic                               hdr_valid;
  logic [7:0]                         hdr_tile;
  logic [7:0]                         hdr_band;
  logic [15:0]                        hdr_weight;
  logic                               hdr_predict;
  logic                               hdr_flag;
  logic                               smp_valid;
  logic [8:0]                         smp_index;
  logic [11:0]                        smp_even;
  logic [11:0]                        smp_odd;
  logic                               end_valid;
  logic                               end_clean;
  logic                               ev_accepted;
  logic                               ev_error;
  logic                               ev_flagged;
  logic                               input_busy;

  // Previous-band tile
  logic                               prev_wr_en;
  logic [8:0]                         prev_wr_addr;
  logic [31:0]                        prev_wr_data;
  logic                               prev_rd_en;
  logic [8:0]                         prev_rd_addr;
  logic [31:0]                        prev_rd_data;

  // Working tile
  logic                               predictor_wr_en;
  logic [8:0]                         predictor_wr_addr;
  logic [31:0]                        predictor_wr_data;
  logic                               predictor_busy;
  logic                               lift_start;
  hsc_pkg::tile_desc_t                lift_desc;
  logic                               lifting_busy;
  logic                               lifting_wr_en;
  logic [8:0]                         lifting_wr_addr;
  logic [31:0]                        lifting_wr_data;
  logic                               lifting_rd_en;
  logic [8:0]                         lifting_rd_addr;
  logic                               lifting_done;
  hsc_pkg::tile_desc_t                lifting_done_desc;
  logic                               loader_rd_en;
  logic [8:0]                         loader_rd_addr;
  logic                               work_wr_en;
  logic [8:0]                         work_wr_addr;
  logic [31:0]                        work_wr_data;
  logic                               work_rd_en;
  logic [8:0]                         work_rd_addr;
  logic [31:0]                        work_rd_data;

  // Loader and scheduler
  logic                               load_req;
  hsc_pkg::tile_desc_t                req_desc;
  logic                               grant;
  logic [1:0]                         grant_lane;
  logic [LANES-1:0]                   buf_wr_en;
  logic [8:0]                         buf_wr_addr;
  logic [31:0]                        buf_wr_data;
  logic                               tile_release;
  logic                               load_done;
  logic [3:0]                         load_planes;
  logic                               loader_busy;
  logic [LANES-1:0]                   lane_assign;
  logic [LANES-1:0]                   lane_start;
  hsc_pkg::tile_desc_t                lane_desc;
  logic [LANES-1:0]                   lane_idle;
  logic [LANES-1:0]                   lane_done;

  // Lanes
  logic [LANES-1:0]                   lane_clk;
  logic [LANES-1:0]                   state_rd_en;
  logic [LANES-1:0][9:0]              state_rd_addr;
  logic [LANES-1:0][7:0]              state_rd_data;
  logic [LANES-1:0][1:0][3:0]         progress;
  logic [LANES-1:0][31:0]             out_bytes;
  logic [LANES-1:0][6:0]              out_count;
  logic [LANES-1:0]                   out_end;
  hsc_pkg::tile_desc_t [LANES-1:0]    out_desc;
  logic [LANES-1:0][2:0]              out_pop;
  logic [LANES-1:0]                   cycles_valid;
  logic [LANES-1:0][15:0]             cycles_value;

  // Packer
  logic                               ev_tile_done;
  logic                               packer_busy;
  logic                               core_busy;

  // Release each reset in its own domain
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_reset_n)
  );

  // Front end
  stream_in u_stream_in (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .enable        (core_enable),
    .tile_release  (tile_release),
    .hdr_valid     (hdr_valid),
    .hdr_tile      (hdr_tile),
    .hdr_band      (hdr_band),
    .hdr_weight    (hdr_weight),
    .hdr_predict   (hdr_predict),
    .hdr_flag      (hdr_flag),
    .smp_valid     (smp_valid),
    .smp_index     (smp_index),
    .smp_even      (smp_even),
    .smp_odd       (smp_odd),
    .end_valid     (end_valid),
    .end_clean     (end_clean),
    .ev_accepted   (ev_accepted),
    .ev_error      (ev_error),
    .ev_flagged    (ev_flagged),
    .busy          (input_busy)
  );

  spectral_predictor u_predictor (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .hdr_valid    (hdr_valid),
    .hdr_tile     (hdr_tile),
    .hdr_band     (hdr_band),
    .hdr_weight   (hdr_weight),
    .hdr_predict  (hdr_predict),
    .hdr_flag     (hdr_flag),
    .smp_valid    (smp_valid),
    .smp_index    (smp_index),
    .smp_even     (smp_even),
    .smp_odd      (smp_odd),
    .end_valid    (end_valid),
    .end_clean    (end_clean),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_addr (prev_wr_addr),
    .prev_wr_data (prev_wr_data),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_addr (prev_rd_addr),
    .prev_rd_data (prev_rd_data),
    .work_wr_en   (predictor_wr_en),
    .work_wr_addr (predictor_wr_addr),
    .work_wr_data (predictor_wr_data),
    .lift_start   (lift_start),
    .lift_desc    (lift_desc),
    .busy         (predictor_busy)
  );

  // Previous-band tile: port 0 writes, port 1 reads
  sram_512x32 u_prev_tile (
    .clk0   (core_clk),
    .en0    (prev_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (prev_wr_addr),
    .din0   (prev_wr_data),
    .dout0  (),
    .clk1   (core_clk),
    .en1    (prev_rd_en),
    .addr1  (prev_rd_addr),
    .dout1  (prev_rd_data)
  );

  lifting_engine u_lifting (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .start      (lift_start),
    .start_desc (lift_desc),
    .busy       (lifting_busy),
    .wr_en      (lifting_wr_en),
    .wr_addr    (lifting_wr_addr),
    .wr_data    (lifting_wr_data),
    .rd_en      (lifting_rd_en),
    .rd_addr    (lifting_rd_addr),
    .rd_data    (work_rd_data),
    .done       (lifting_done),
    .done_desc  (lifting_done_desc)
  );

  // Give both working-tile ports to the lifting engine while it runs
  assign work_wr_en = lifting_busy ? lifting_wr_en : predictor_wr_en;
  assign work_wr_addr = lifting_busy ? lifting_wr_addr : predictor_wr_addr;
  assign work_wr_data = lifting_busy ? lifting_wr_data : predictor_wr_data;
  assign work_rd_en = lifting_busy ? lifting_rd_en : loader_rd_en;
  assign work_rd_addr = lifting_busy ? lifting_rd_addr : loader_rd_addr;

  // Working tile: port 0 writes, port 1 reads
  sram_512x32 u_work_tile (
    .clk0   (core_clk),
    .en0    (work_wr_en),
    .we0    (1'b1),
    .wmask0 (4'hF),
    .addr0  (work_wr_addr),
    .din0   (work_wr_data),
    .dout0  (),
    .clk1   (core_clk),
    .en1    (work_rd_en),
    .addr1  (work_rd_addr),
    .dout1  (work_rd_data)
  );

  plane_loader u_loader (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .start        (lifting_done),
    .start_desc   (lifting_done_desc),
    .load_req     (load_req),
    .req_desc     (req_desc),
    .grant        (grant),
    .grant_lane   (grant_lane),
    .rd_en        (loader_rd_en),
    .rd_addr      (loader_rd_addr),
    .rd_data      (work_rd_data),
    .buf_wr_en    (buf_wr_en),
    .buf_wr_addr  (buf_wr_addr),
    .buf_wr_data  (buf_wr_data),
    .tile_release (tile_release),
    .load_done    (load_done),
    .load_planes  (load_planes),
    .busy         (loader_busy)
  );

  tile_scheduler u_scheduler (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .load_req    (load_req),
    .req_desc    (req_desc),
    .grant       (grant),
    .grant_lane  (grant_lane),
    .load_done   (load_done),
    .load_planes (load_planes),
    .lane_assign (lane_assign),
    .lane_start  (lane_start),
    .lane_desc   (lane_desc),
    .lane_idle   (lane_idle),
    .lane_done   (lane_done)
  );

  // Coding lanes in a ring
  // Lane k reads the state macro of lane k-1 through its port 1, which runs on lane k's clock.
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    localparam int PREVIOUS = (k + LANES - 1) % LANES;
    localparam int NEXT = (k + 1) % LANES;

    coding_lane u_lane (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .scan_en       (scan_en),
      .lane_clk      (lane_clk[k]),
      .next_lane_clk (lane_clk[NEXT]),
      .assign_valid  (lane_assign[k]),
      .start_valid   (lane_start[k]),
      .desc          (lane_desc),
      .idle          (lane_idle[k]),
      .done          (lane_done[k]),
      .buf_wr_en     (buf_wr_en[k]),
      .buf_wr_addr   (buf_wr_addr),
      .buf_wr_data   (buf_wr_data),
      .nb_rd_en      (state_rd_en[k]),
      .nb_rd_addr    (state_rd_addr[k]),
      .nb_rd_data    (state_rd_data[PREVIOUS]),
      .nb_progress   (progress[PREVIOUS]),
      .next_rd_en    (state_rd_en[NEXT]),
      .next_rd_addr  (state_rd_addr[NEXT]),
      .next_rd_data  (state_rd_data[k]),
      .progress      (progress[k]),
      .out_bytes     (out_bytes[k]),
      .out_count     (out_count[k]),
      .out_end       (out_end[k]),
      .out_desc      (out_desc[k]),
      .out_pop       (out_pop[k]),
      .cycles_valid  (cycles_valid[k]),
      .cycles_value  (cycles_value[k])
    );
  end

  packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .lane_bytes    (out_bytes),
    .lane_count    (out_count),
    .lane_end      (out_end),
    .lane_desc     (out_desc),
    .lane_pop      (out_pop),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ev_tile_done  (ev_tile_done),
    .busy          (packer_busy)
  );

  // Tell the register file whether any tile is in flight
  assign core_busy = input_busy || predictor_busy || lifting_busy || loader_busy || !(&lane_idle) || packer_busy;

  apb_regs u_regs (
    .apb_pclk     (apb_pclk),
    .apb_rst_n    (apb_reset_n),
    .scan_en      (scan_en),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .ev_accepted  (ev_accepted),
    .ev_error     (ev_error),
    .ev_flagged   (ev_flagged),
    .ev_tile_done (ev_tile_done),
    .cycles_valid (cycles_valid),
    .cycles_value (cycles_value),
    .core_busy    (core_busy),
    .core_enable  (core_enable)
  );

  // Leave the scan outputs low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
