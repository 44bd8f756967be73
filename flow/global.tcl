# Ortanique-HSC global placement

source flow/settings.tcl
read_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spread the cells
# The logic area is large beside the macros, so a moderate density keeps each unit together
global_placement -timing_driven -density $place_density -random_seed 1

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 4_global
