{
 "top": "hsc",
 "files": [
  "build/cycles_max/src/rtl/hsc_pkg.sv",
  "build/cycles_max/src/rtl/sync_bit.sv",
  "build/cycles_max/src/rtl/reset_sync.sv",
  "build/cycles_max/src/rtl/cdc_handshake.sv",
  "build/cycles_max/src/rtl/clock_gate.sv",
  "build/cycles_max/src/rtl/sram_512x32.sv",
  "build/cycles_max/src/rtl/sram_1024x8.sv",
  "build/cycles_max/src/rtl/stream_in.sv",
  "build/cycles_max/src/rtl/spectral_predictor.sv",
  "build/cycles_max/src/rtl/lifting_datapath.sv",
  "build/cycles_max/src/rtl/lifting_engine.sv",
  "build/cycles_max/src/rtl/plane_loader.sv",
  "build/cycles_max/src/rtl/tile_scheduler.sv",
  "build/cycles_max/src/rtl/mq_table.sv",
  "build/cycles_max/src/rtl/mq_coder.sv",
  "build/cycles_max/src/rtl/byte_fifo.sv",
  "build/cycles_max/src/rtl/column_fetch.sv",
  "build/cycles_max/src/rtl/context_modeler.sv",
  "build/cycles_max/src/rtl/coding_lane.sv",
  "build/cycles_max/src/rtl/packer.sv",
  "build/cycles_max/src/rtl/apb_regs.sv",
  "build/cycles_max/src/rtl/hsc.sv"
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
   "build/cycles_max/src/tb/hsc_tb_pkg.sv",
   "build/cycles_max/src/tb/hsc_tb.sv"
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