# Ortanique-HSC timing ECO on the routed database

source flow/settings.tcl
read_stage 11_fill
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]
set reports $flow_out/reports
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set spef $reports/eco.spef

# Timing on the routed wires
proc read_routed_timing {} {
    global rules spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Misses of setup, hold and slew
# Count slew and load with test_mode free, since its case analysis hides its own net, which sign-off
# still holds to the limits
proc misses {} {
    global flow_sdc
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    unset_case_analysis [get_ports test_mode]
    set slews [sta::max_slew_violation_count]
    set capacitances [sta::max_capacitance_violation_count]
    read_sdc $flow_sdc
    puts [format "flow: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $setup $hold $slews $capacitances]
    expr {$setup < 0 || $hold < 0 || $slews > 0 || $capacitances > 0}
}

read_routed_timing
set missed [misses]

if {$missed} {
    # Remember every cell's master and place, and hold the placed cells, so that only new and resized
    # cells move and few wires are routed again
    set before {}
    set placed {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] 1 }
    }

    # Repair on the extracted wires
    # Take the fillers out, so that new and larger cells find room
    remove_fillers
    # Keep 15% of each slew and load limit in hand, for sign-off's extraction at the slow corner
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 15 -cap_margin 15
    read_sdc $flow_sdc
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin 0.05
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Free the wires of every net at a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "flow: [dict size $touched] nets routed again"

    # Route the touched nets and fill again
    global_route -end_incremental
    set_thread_count 8
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set_thread_count $threads
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    check_antennas -report_file $reports/antennas_eco.txt
    read_routed_timing
    misses
}

# Final views
write_stage 12_eco
write_verilog $flow_out/12_eco.v
puts "flow: wrote $flow_out/12_eco.v"
