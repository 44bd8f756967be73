# Ortanique-HSC placement with timing repair

source flow/settings.tcl
read_stage 5_spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
buffer_ports -inputs -outputs
# Buffer test_mode by hand, as the port buffers pass over a port under case analysis
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# Test control trees
# Plan the scan_en and test_mode trees by region ahead of the repairs. Their cells and nets are marked
# dont_touch, so that every later repair leaves them as they are.
source flow/scan_tree.tcl

# Tie cells
# Keep a site free beside each tie cell and the other cells of the padded list, which next to some cells
# break the kit's npc.2 rule
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# Design rules
estimate_parasitics -placement
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 6_place
