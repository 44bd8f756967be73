# Ortanique-HSC compact derivative sign-off limits, from the specification

kind = "block"
kit = "sky130hd"

# twice the planned 37,000 cells, since synthesis settings alone move the count by half
cells = 74000

# slow corner for setup, fast corner for hold
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2

# signals on met1 to met4, supply on met4 and met5
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power assumed for static drop
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0, sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0 }

[timing]
max_slew_ns = 0.75

# functional clocks: the core clock at the 90 MHz grade of release 1.4
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# stream input interface
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# stream output interface
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# APB3 interface
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# drive and load of every other port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# lane throughput on the 6-bit residual workload
[[goal]]
figure = "bench_tile_cycles"
max = 12000

[[goal]]
figure = "bench_samples_per_kcycle"
min = 250

# compact outline: a 3:2 die whose core holds release 1.4's synthesized cells and the eight macros at 60%
# starting utilization, about 2,469.6 um x 1,646.4 um
[[goal]]
figure = "die_area_um2"
min = 4050000
max = 4080000
