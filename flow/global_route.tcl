# Ortanique-HSC global route with antenna repair

source flow/settings.tcl
read_stage 7_cts
set ::clock_tree_built 1
read_sdc $flow_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_out/reports
file mkdir $reports

# Layer capacity, as the settings give it
set_layer_adjustments

# Edges over their adjusted capacity
# The router writes its congestion report only when some edge is over, so take away the last one first
# and leave an empty report where it wrote none
proc crowded_edges {report} {
    if {![file exists $report]} { close [open $report w] }
    set file [open $report]
    set count [regexp -all {violation type:} [read $file]]
    close $file
    return $count
}

# Route
file delete -force $reports/congestion.rpt $reports/congestion_repaired.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "flow: [crowded_edges $reports/congestion.rpt] gcell edges over their adjusted capacity after global route"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing on the routes
# Repair what the routed wires took from setup and hold, then route the changed nets again
set setup_margin 0.0
set hold_margin 0.1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
puts "flow: [crowded_edges $reports/congestion_repaired.rpt] gcell edges over their adjusted capacity after timing repair"

# Antennas
# Keep 30% below each ratio, which also covers the gate area given to the SRAM inputs
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -ratio_margin 30
check_placement
check_antennas -report_file $reports/antennas_global.txt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_stage 8_global_route
