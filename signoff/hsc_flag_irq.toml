include = "signoff/hsc.limits.toml"
design = "eco/flag_irq/design.json"
patience = 3

# Release 1.1: the flagged-tile interrupt, patched into the routed release 1.0 database
[files]
synth = "build/flag_irq/synth/hsc.v"
def = "build/flag_irq/patch.def"
gds = "build/flag_irq/hsc.gds"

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

# Start of the change: the routed database of release 1.0
# Excepted, each for its reason below:
# - the old read logic of APB_PRDATA[2:0] and APB_IRQ and its repair buffers, removed once the new cones
#   replaced it (placement)
# - the three new registers on the APB register clock (clock_tree and logic)
# - APB_PRDATA[2:0] and APB_IRQ, whose next state the change redefines, and IRQ_ENABLE[0], whose scan input
#   is now the last new register (logic)
[frozen]
start = "build/flow/12_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = [
  "u_regs.irq_enable[2]$_DFFE_PP0P_", "u_regs.irq_status[2]$_DFF_PP0_", "u_regs.write_data[2]$_DFF_PP0_",
  "u_regs.apb_irq", "u_regs.apb_prdata[0]", "u_regs.apb_prdata[1]", "u_regs.apb_prdata[2]", "u_regs.irq_enable[0]",
  "_33072_", "_33073_", "_33076_", "_33077_", "_33081_", "_33086_",
  "_33087_", "_33088_", "_33090_", "_33093_", "_33094_", "_33095_",
  "_33096_", "_33098_", "_33099_", "_33103_", "_33107_", "_33110_",
  "_33111_", "_40835_", "load_slew10450", "load_slew10925", "load_slew10926", "rebuffer11541",
  "rebuffer11542", "rebuffer11587", "rebuffer11588", "rebuffer2676", "rebuffer4091", "rebuffer4092",
  "rebuffer4093", "rebuffer4094", "rebuffer4511", "rebuffer9485", "rebuffer9537", "remap12135",
]
reason = "release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 2 and the write data bit behind them as three new scan registers on the APB register clock, redefines the read data bits 0 to 2 (ID and the two IRQ registers) and the interrupt output, and removes the old read logic of those four registers with its repair buffers; the new registers join scan chain 7 ahead of IRQ_ENABLE[0]"

# Targets of the change, from the synthesis difference
# scripts/eco_cones.py prints them as CHANGE BOUNDS before the layout stage runs: the synthesized change
# (53 cells added, 57 cells in the old cones, 148 nets at the changed cells) scaled by the start layout's
# cells and nets per synthesized cell and net (1.386 and 1.375)
[[goal]]
figure = "cells_added"
max = 74

[[goal]]
figure = "cells_removed"
max = 79

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 204
