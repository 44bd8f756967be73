rtl/hsc_pkg.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/cdc_handshake.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_1024x8.sv
rtl/stream_in.sv
rtl/spectral_predictor.sv
rtl/lifting_datapath.sv
rtl/lifting_engine.sv
rtl/plane_loader.sv
rtl/tile_scheduler.sv
rtl/mq_table.sv
rtl/mq_coder.sv
rtl/byte_fifo.sv
rtl/column_fetch.sv
rtl/context_modeler.sv
rtl/coding_lane.sv
rtl/packer.sv
rtl/apb_regs.sv
rtl/hsc.sv
