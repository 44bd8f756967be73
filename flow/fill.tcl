# Ortanique-HSC filler cells

source flow/settings.tcl
read_stage 10_antenna

# Fill every gap in the rows
# Plain fill cells carry only the rails, so they cannot break spacing to the routed wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_stage 11_fill
