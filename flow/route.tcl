# Ortanique-HSC detailed route

source flow/settings.tcl
read_stage 8_global_route
set ::clock_tree_built 1
read_sdc $flow_sdc
set reports $flow_out/reports
file mkdir $reports

# Route on eight threads
# Signal nets stay on met1 to met4, below the met5 straps of the grid
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# Antennas with a margin
# The router's own cure leaves some long nets a few percent over the ratio as sign-off reads it, so repair
# the routed wires again 15% below each ratio and route the new diodes
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -ratio_margin 15
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
check_antennas -report_file $reports/antennas_route.txt

write_stage 9_route
