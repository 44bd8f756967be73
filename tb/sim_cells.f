-DFUNCTIONAL
-DUNIT_DELAY=
--timescale 1ns/1ps
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
-v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
-v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
