{
 "top": "hsc",
 "files": [
  "rtl/hsc_pkg.sv",
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/cdc_handshake.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_1024x8.sv",
  "rtl/stream_in.sv",
  "rtl/spectral_predictor.sv",
  "rtl/lifting_datapath.sv",
  "rtl/lifting_engine.sv",
  "rtl/plane_loader.sv",
  "rtl/tile_scheduler.sv",
  "rtl/mq_table.sv",
  "rtl/mq_coder.sv",
  "rtl/byte_fifo.sv",
  "rtl/column_fetch.sv",
  "rtl/context_modeler.sv",
  "rtl/coding_lane.sv",
  "rtl/packer.sv",
  "rtl/apb_regs.sv",
  "rtl/hsc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.111,
   "target_ns": 11.111
  },
  {
   "port": "apb_pclk",
   "period_ns": 40,
   "target_ns": 40
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hsc_tb",
  "files": [
   "tb/hsc_tb_pkg.sv",
   "tb/hsc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=backpressure",
   "+test=paced",
   "+test=framing",
   "+test=core_reset",
   "+test=apb_reset",
   "+test=registers",
   "+test=worstcase",
   "+test=owner_idle",
   "+test=deadlock",
   "+test=lane_cycles"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/hsc_model.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8",
  "sky130_sram_1kbyte_1rw1r_8x1024_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tile_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A high speed bit plane coder for JPEG 2000 and its FPGA implementation (Sarawadekar and Banerjee)"
  ]
 }
}