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

# Wire length after legalization
# Legalization and the repairs leave the cells where the global placement's density spread them. The
# placer's annealing then takes 6.9% off the half-perimeter wire length and 6.2% off the global route's
# (run 025), and keeps the rows legal with the padding above; an effort of 4 adds a last pass in which the
# timer judges the moves of cells on late paths. The spare groups keep the grid of the spare stage: they
# are locked while it runs.
set spares [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set inst
}]
set held [hold_placed $spares]
improve_placement -effort 4 -random_seed $place_seed
release_held $held
puts "flow: [llength $held] of [llength $spares] spare cells kept in place"
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 6_place
