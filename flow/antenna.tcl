# Ortanique-HSC antenna repair by buffers

source flow/settings.tcl
read_stage $::env(ANTENNA_FROM)
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_out/reports

# Gate pins that break an antenna rule
set channel [open $reports/antenna_pins.txt r]
set pins [split [string trim [read $channel]] "\n"]
close $channel
puts "flow: [llength $pins] gate pins to protect"

# Hold every placed cell, so that only the new buffers move
remove_fillers
set held [hold_placed [$block getInsts]]

# Buffer each pin
# A buffer next to the pin takes the long wire off the small gate, which one or more diodes cannot
# protect on met4 at the SRAM inputs
set buffer_cell sky130_fd_sc_hd__buf_4
global_route -start_incremental
set touched {}
foreach name $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "flow: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_net
    dict set touched [$net getName] $net
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
release_held $held
check_placement

# Route the changed nets again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set_thread_count 8
detailed_route -output_drc $reports/antenna_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count $threads

write_stage 10_antenna
