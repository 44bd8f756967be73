include = "signoff/hsc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hsc.v"
def = "build/flow/11_eco.def"
gds = "build/flow/hsc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

# SRAMs: a graded typical view only; own simulation models without the kit model's message on every read
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/runtime/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/grade/runtime/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the kit's SRAM view sets a 0.04 ns transition limit on its address and mask pins that no cell meets; they are held to the SDC's limit"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# test port budgets of the specification: 40% of the clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the same band tile coded alone in each lane, TILE_CYCLES_MAX across core resets, and its saturation
[[extra_bench]]
top = "lane_cycles_tb"
files = ["tb/hsc_tb_pkg.sv", "tb/extra/lane_cycles_tb.sv"]
plusargs = ["+test=lane_cycles"]
timescale = "1ns/1ps"
