include = "signoff/hsc_compact.limits.toml"
design = "eco/cycles_max/design.json"
patience = 3

# TILE_CYCLES_MAX after an APB reset alone, a metal-only change on the spare cells of release 1.6's compact layout
[files]
synth = "build/cycles_max/synth/hsc.v"
def = "build/spare_change/cycles_max-compact/eco.def"
gds = "build/spare_change/cycles_max-compact/hsc.gds"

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

# APB address bits below the word and write data above the widest register field are unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-aligned and no register field lies above bit 2, so these APB bits are ignored, as the interface document states"

# clock-domain crossings, all in the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_busy_held", "u_regs.ctrl_enable", "u_regs.gen_event[*].u_crossing.acknowledge", "u_regs.gen_event[*].u_crossing.request", "u_regs.u_cycles_crossing.acknowledge", "u_regs.u_cycles_crossing.request"]
reason = "status and control levels, and the requests and acknowledges of the four-phase event handshakes, each into two flip-flops of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["cycles_delivered"]
reason = "the change's APB-side level, set once TILE_CYCLES_MAX has been delivered since the APB reset, into two flip-flops on the core clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
modes = ["func"]
reason = "the core reset port is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset.first_stage", "u_apb_reset.second_stage"]
modes = ["func"]
reason = "the APB reset port is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_ready"]
reason = "the synchronized core reset, read on the APB clock as STATUS.CORE_READY through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_cycles_crossing.held_data"]
to = ["u_regs.u_cycles_crossing.dst_data"]
reason = "TILE_CYCLES_MAX is held stable on the core side while its handshake request is high, and the APB side loads it when the synchronized request rises"

# Start of the change: release 1.6's compact routed DEF, checked against eco/cycles_max/start_hsc_compact.sha256 before the stage reads
# it. The change connects spare cells that the layout placed, so every cell keeps its master and place, fill and
# taps too; via4 and met5 carry the straps alone and are held (specification, section Metal-only changes on
# spare cells)
[frozen]
start = "build/flow-compact/12_eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
# Excepted, as the check prints it: the four spare scan flops that hold the change's new registers, each of
# whose clock pins moved from its group's tie cell to the nearest leaf net of its clock, so that the clock tree
# gains these four sinks and nothing else
# - spare_16_flop_1
# - spare_3_flop_1
# - spare_21_flop_1
# - spare_7_flop_1
except = ["spare_16_flop_1", "spare_3_flop_1", "spare_21_flop_1", "spare_7_flop_1"]
reason = "the change marks TILE_CYCLES_MAX for a new crossing after an APB reset alone in the metal layers, on release 1.6's compact layout's spare cells; the four spare flops that hold the new registers join leaf nets of their clocks"

# Goals of the compact derivative, which the changed layout keeps: no more power in all and in the clock group
# than release 1.4's sign-off estimates at 11.111 ns (run 033)
[[goal]]
figure = "power_mw"
max = 123.54

[[goal]]
figure = "clock_power_mw"
max = 18.88

# Targets of the change, from the first mapping before its first whole sign-off run (specification, section
# TILE_CYCLES_MAX after an APB reset): no cell added, removed, moved or resized; 55 touched nets at most, and as
# many neighbours again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
