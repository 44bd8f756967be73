# Damaged copies of the final layout

source flow/settings.tcl
set kind $::env(DAMAGE)
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $flow_out/12_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Put three delay cells in front of one register's clock pin
# Place and route them, so that the damaged copy extracts like the original
proc delay_clock {register} {
    global block db
    remove_fillers
    global_route -start_incremental
    set inst [$block findInst $register]
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    odb::dbWire_destroy [$net getWire]
    set master [$db findMaster sky130_fd_sc_hd__dlygate4sd3_1]
    lassign [$inst getLocation] x y
    $clock_pin disconnect
    for {set index 0} {$index < 3} {incr index} {
        set delay [odb::dbInst_create $block $master "damage_delay$index"]
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        [$delay findITerm A] connect $net
        set net [odb::dbNet_create $block "damage_net$index"]
        [$delay findITerm X] connect $net
    }
    $clock_pin connect $net
    global_connect
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
    puts "damage: three delay cells in front of $register/CLK"
}

switch $kind {
    clock_tree {
        # A register far behind the rest of the tree
        delay_clock {u_stream_in.hdr_weight[5]$_DFFE_PP0P_}
    }
    clock_layers {
        # Replace the wire of one upper clock net with a single-width run on met2 and one on met3
        # Take the net that the first cell behind the clock pin drives, whatever the tree names it
        set root ""
        foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
            if {[$iterm isInputSignal]} { set root [$iterm getInst] }
        }
        if {$root eq ""} { error "damage: nothing behind the core_clk pin" }
        set net ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { error "damage: [$root getName] drives no net" }
        odb::dbWire_destroy [$net getWire]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        set tech [ord::get_db_tech]
        $encoder newPath [$tech findLayer met2] ROUTED
        $encoder addPoint 200000 100000
        $encoder addPoint 200000 300000
        $encoder newPath [$tech findLayer met3] ROUTED
        $encoder addPoint 200000 300000
        $encoder addPoint 400000 300000
        $encoder end
        puts "damage: [$net getName] runs 200 um on met2 and 200 um on met3 at single width"
    }
    capture_hold {
        # A capture register clocked far after its macro
        delay_clock {u_prev_tile.dout1[3]$_DFF_P_}
    }
    utilization {
        # Make the core a tenth lower, as a floorplan for a smaller netlist would
        set core [$block getCoreArea]
        set top [expr {[$core yMax] - [$core dy] / 10}]
        $block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $top]
        puts "damage: the core ends a tenth lower, at [expr {double($top) / $dbu}] um"
    }
    default {
        error "damage: unknown kind $kind"
    }
}

file mkdir $flow_out/faults
write_db $flow_out/faults/$kind.odb
puts "damage: wrote $flow_out/faults/$kind.odb"
