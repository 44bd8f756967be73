include = "signoff/hsc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hsc.v"

# graded views of the long-life grade, written by make grade
[[corner]]
name = "ss_100C_1v60"
lib = "build/grade/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/grade/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/grade/sky130_fd_sc_hd__ff_n40C_1v95.lib"

# SRAMs: typical view only, graded; own simulation models without the kit model's read messages
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lib = { slow = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lib = { slow = "build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib", typical = "build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib", fast = "build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]
