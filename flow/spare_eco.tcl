# Ortanique-HSC metal-only change on the spare cells

source flow/settings.tcl
source flow/eco_procs.tcl
set eco_out $::env(ECO_OUT)
set mapped $::env(ECO_MAPPED)
set prefix $::env(ECO_PREFIX)
read_stage 12_eco
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]
set reports $eco_out/reports
file mkdir $reports
source $::env(ECO_TABLE)

# Remember every cell's master, place, orientation and status
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
puts "eco: [dict size $before] cells in the start database"

# Manhattan distance in microns
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Read the mapped change
# Every line must be a port, a wire or a cell pin of the synthesis's flat netlist; anything else stops the stage
set cells {}
set ports {}
set channel [open $mapped]
set current ""
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match /* $line] || [string match module* $line] || [string match endmodule* $line]} continue
    if {[regexp {^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction bus high low name]} {
        if {$bus eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit $low} {$bit <= $high} {incr bit} { dict set ports "$name\[$bit\]" $direction }
        }
        continue
    }
    if {[regexp {^wire\s+\w+;$} $line]} continue
    if {[regexp {^(sky130_fd_sc_hd__\w+)\s+(\S+)\s+\($} $line -> master name]} {
        set current $name
        dict set cells $name [dict create master $master pins {}]
        continue
    }
    if {$current ne "" && [regexp {^\.(\w+)\(([^)]+)\),?$} $line -> pin net]} {
        dict set cells $current pins $pin [string trim $net]
        continue
    }
    if {$current ne "" && $line eq ");"} {
        set current ""
        continue
    }
    if {$current eq "" && [regexp {^[\w\s,\[\]]+\)?;?$} $line]} continue
    error "eco: $mapped: line not understood: $line"
}
close $channel
puts "eco: [dict size $cells] mapped cells and [dict size $ports] ports from $mapped"

# New registers of the table, in its order
# A table gives one register as eco_register or several as eco_registers. A register's output and data input
# are ports of the mapped change or nets between new registers.
if {[info exists eco_registers]} {
    set registers $eco_registers
} else {
    set registers [list $eco_register]
}
set register_q [lmap register $registers { dict get $register q }]
set register_d [lmap register $registers { dict get $register d }]

# Check the ports against the connection table
dict for {port direction} $ports {
    if {$direction eq "input" && $port ni $register_q && ![dict exists $eco_inputs $port]} {
        error "eco: input $port of the mapped change has no net in the table"
    }
    if {$direction eq "output" && $port ni $register_d && ![dict exists $eco_outputs $port]} {
        error "eco: output $port of the mapped change has no register input in the table"
    }
}

# Nets and places of the table
# Resolve every input net before any pin moves, since an old register input is read as well as replaced
set leaf_nets {}
set leaf_places {}
dict for {port target} $eco_inputs {
    lassign $target name pin
    set inst [find_instance $name]
    set net [pin_net $inst $pin]
    dict set leaf_nets $port $net
    set driver [$net getFirstOutput]
    dict set leaf_places $port [centre [expr {$driver ne "NULL" ? [$driver getInst] : $inst}]]
}
set sink_places {}
dict for {port target} $eco_outputs {
    lassign $target name pin
    dict set sink_places $port [centre [find_instance $name]]
}

# Free spares by type
# A spare is free while every input is on its group's tie net
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind number]} continue
    if {$kind eq "tie"} continue
    set tie [$block findNet spare_${group}_tie_low]
    set unused 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { set unused 0 }
    }
    if {!$unused} continue
    set master [[$inst getMaster] getName]
    dict lappend free $master [list [$inst getName] [centre $inst]]
}
dict for {master list} $free {
    puts "eco: [llength $list] free spares of $master"
}

# Place of each net's known end
# Ports read from the layout sit at their driver, ports into registers at the register, internal nets at their
# mapped driver and loads once those have spares
proc net_places {net self} {
    global leaf_places sink_places cells chosen register_q register_d flop_places
    set places {}
    if {[dict exists $leaf_places $net]} { lappend places [dict get $leaf_places $net] }
    if {[dict exists $sink_places $net]} { lappend places [dict get $sink_places $net] }
    foreach q $register_q d $register_d place $flop_places {
        if {($net eq $q || $net eq $d) && $place ne ""} { lappend places $place }
    }
    dict for {name cell} $cells {
        if {$name eq $self || ![dict exists $chosen $name]} continue
        dict for {pin other} [dict get $cell pins] {
            if {$other eq $net} { lappend places [lindex [dict get $chosen $name] 1] }
        }
    }
    return $places
}

# Take the free spare of a master with the least sum of distances to the given places
proc take_spare {master places} {
    global free
    set best -1
    set best_cost 0
    set index 0
    foreach spare [dict get $free $master] {
        set cost 0.0
        foreach place $places { set cost [expr {$cost + [distance [lindex $spare 1] $place]}] }
        if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
        }
        incr index
    }
    if {$best < 0} { error "eco: no free spare of $master is left" }
    set spare [lindex [dict get $free $master] $best]
    dict set free $master [lreplace [dict get $free $master] $best $best]
    return $spare
}

proc give_back {master spare} {
    global free
    dict set free $master [lsort -index 0 [concat [dict get $free $master] [list $spare]]]
}

# Order the mapped cells from the inputs
set order {}
set known [dict keys $eco_inputs]
lappend known {*}$register_q
set waiting [lsort [dict keys $cells]]
while {[llength $waiting]} {
    set progress 0
    foreach name $waiting {
        set ready 1
        dict for {pin net} [dict get $cells $name pins] {
            if {$pin ni {X Y} && $net ni $known} { set ready 0 }
        }
        if {$ready} {
            lappend order $name
            dict for {pin net} [dict get $cells $name pins] {
                if {$pin in {X Y}} { lappend known $net }
            }
            set waiting [lsearch -all -inline -not -exact $waiting $name]
            set progress 1
        }
    }
    if {!$progress} { error "eco: the mapped change has a loop or an undriven net among [join $waiting]" }
}

# Choose the registers' spares first, at the middle of the registers that the change reads and drives
set flop_master sky130_fd_sc_hd__sdfrtp_1
set flop_places [lrepeat [llength $registers] ""]
set flop_spares {}
set chosen {}
set middle_places [concat [dict values $leaf_places] [dict values $sink_places]]
# A register that the table gives a start cell or an earlier new register after "near" takes the nearest free
# spare to that cell instead, in the table's order, and keeps it
set near_places {}
foreach register $registers {
    if {[dict exists $register near]} {
        set index [lsearch -exact [lmap entry $registers { dict get $entry name }] [dict get $register near]]
        if {$index >= 0 && $index < [llength $flop_spares]} {
            set near [list [lindex $flop_spares $index 1]]
        } else {
            set near [list [centre [find_instance [dict get $register near]]]]
        }
        lappend flop_spares [take_spare $flop_master $near]
    } else {
        set near {}
        lappend flop_spares [take_spare $flop_master $middle_places]
    }
    lappend near_places $near
}
set flop_places [lmap spare $flop_spares { lindex $spare 1 }]

# Choose each gate's spare from the inputs on, then again with every neighbour placed
foreach name $order {
    set places {}
    dict for {pin net} [dict get $cells $name pins] { lappend places {*}[net_places $net $name] }
    dict set chosen $name [take_spare [dict get $cells $name master] $places]
}
for {set round 1} {$round <= 2} {incr round} {
    for {set index 0} {$index < [llength $registers]} {incr index} {
        if {[llength [lindex $near_places $index]]} continue
        give_back $flop_master [lindex $flop_spares $index]
        lset flop_places $index ""
        set places [concat [net_places [lindex $register_d $index] ""] [net_places [lindex $register_q $index] ""]]
        lset flop_spares $index [take_spare $flop_master $places]
        lset flop_places $index [lindex $flop_spares $index 1]
    }
    foreach name $order {
        set master [dict get $cells $name master]
        give_back $master [dict get $chosen $name]
        dict unset chosen $name
        set places {}
        dict for {pin net} [dict get $cells $name pins] { lappend places {*}[net_places $net $name] }
        dict set chosen $name [take_spare $master $places]
    }
}

# Drive a far tap through a spare buffer
# A tapped net whose driver lies beyond a group's reach from a gate that reads it takes the nearest free spare
# buffer to its driver, which then drives the gates' inputs
set reach 150.0
set repeaters {}
dict for {port place} $leaf_places {
    set farthest 0.0
    dict for {name cell} $cells {
        dict for {pin net} [dict get $cell pins] {
            if {$net eq $port && $pin ni {X Y}} {
                set farthest [expr {max($farthest, [distance $place [lindex [dict get $chosen $name] 1]])}]
            }
        }
    }
    if {$farthest > $reach} {
        dict set repeaters $port [take_spare sky130_fd_sc_hd__buf_4 [list $place]]
        puts [format "eco: %s reaches %.1f um from its driver, so spare buffer %s drives it" $port $farthest \
            [lindex [dict get $repeaters $port] 0]]
    }
}

# Drive a new register's far loads through a spare buffer
# A new register whose output reaches beyond a group's reach from a gate or new register that reads it takes the
# nearest free spare buffer to its spare, which then drives those inputs. A register marked "unbuffered", a
# synchronizer's second stage, takes its data input straight from the first stage. Release 1.3's table gives
# its one register as eco_register, from before this rule, and keeps its layout.
foreach q $register_q place $flop_places {
    if {![info exists eco_registers]} break
    set farthest 0.0
    dict for {name cell} $cells {
        dict for {pin net} [dict get $cell pins] {
            if {$net eq $q && $pin ni {X Y}} {
                set farthest [expr {max($farthest, [distance $place [lindex [dict get $chosen $name] 1]])}]
            }
        }
    }
    foreach register $registers d $register_d other $flop_places {
        if {$d eq $q && ![dict exists $register unbuffered]} { set farthest [expr {max($farthest, [distance $place $other])}] }
    }
    if {$farthest > $reach} {
        dict set repeaters $q [take_spare sky130_fd_sc_hd__buf_4 [list $place]]
        puts [format "eco: register output %s reaches %.1f um, so spare buffer %s drives it" $q $farthest \
            [lindex [dict get $repeaters $q] 0]]
    }
}

# Report the choice
set choice [open $reports/spares_used.txt w]
puts $choice [format "%-10s %-26s %-22s %9s %9s" cell master spare x_um y_um]
foreach spare $flop_spares {
    puts $choice [format "%-10s %-26s %-22s %9.2f %9.2f" register $flop_master [lindex $spare 0] {*}[lindex $spare 1]]
}
foreach name $order {
    lassign [dict get $chosen $name] spare place
    puts $choice [format "%-10s %-26s %-22s %9.2f %9.2f" $name [dict get $cells $name master] $spare {*}$place]
}
dict for {port spare} $repeaters {
    puts $choice [format "%-10s %-26s %-22s %9.2f %9.2f" repeater sky130_fd_sc_hd__buf_4 [lindex $spare 0] {*}[lindex $spare 1]]
}
close $choice
puts "eco: spares chosen, listed in $reports/spares_used.txt"

# Start the incremental route before any change, with the global route's layers and capacity
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route -start_incremental

# Lift a mark for one connection
# The spares and their tie nets are dont_touch against the repairs, and the database refuses to move a pin
# of a marked cell or net
set touched {}
proc note_net {net} {
    global touched
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
}
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    set old [$iterm getNet]
    set old_held [expr {$old ne "NULL" && [$old isDoNotTouch]}]
    set net_held [$net isDoNotTouch]
    if {$inst_held} { $inst setDoNotTouch 0 }
    if {$old_held} { $old setDoNotTouch 0 }
    if {$net_held} { $net setDoNotTouch 0 }
    note_net $old
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    note_net $net
    if {$net_held} { $net setDoNotTouch 1 }
    if {$old_held} { $old setDoNotTouch 1 }
    if {$inst_held} { $inst setDoNotTouch 1 }
}

# Nets of the change
set nets {}
dict for {port net} $leaf_nets { dict set nets $port $net }
proc change_net {name} {
    global nets block prefix
    if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block ${prefix}_[string trim $name _]]
        if {$net eq "NULL"} { error "eco: net ${prefix}_$name could not be made" }
        dict set nets $name $net
    }
    return [dict get $nets $name]
}

# Whether a clock gate stands anywhere on a clock net's path from its port
proc clock_gated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} { return 1 }
        if {![regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)[a-z]*_[0-9]+$} $master]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Connect the registers' spares: clock, reset, scan enable and chain
# The clock is the nearest leaf net of the chain's clock with no clock gate on its path from the port, found
# among the registers of every chain on that clock. A register goes into its chain ahead of the nearest
# register of the register file that has a reset, or ahead of the register that the table names after "ahead",
# a new one or one of the start, and takes that register's reset and scan enable.
set chains_in [open $flow_out/scan_chains.txt]
set chain_lines {}
foreach line [split [string trim [read $chains_in]] "\n"] {
    if {![string match #* $line]} { lappend chain_lines $line }
}
close $chains_in
set flops {}
foreach register $registers spare $flop_spares q $register_q d $register_d {
    set chain [dict get $register chain]
    set line_index -1
    set members {}
    for {set index 0} {$index < [llength $chain_lines]} {incr index} {
        if {[lindex [lindex $chain_lines $index] 0] == $chain} {
            set line_index $index
            set members [lrange [lindex $chain_lines $index] 3 end]
        }
    }
    if {![llength $members]} { error "eco: scan chain $chain is not in $flow_out/scan_chains.txt" }
    set chain_clock [lindex [lindex $chain_lines $line_index] 1]
    set clock_members {}
    foreach line $chain_lines {
        if {[lindex $line 1] eq $chain_clock} { lappend clock_members {*}[lrange $line 3 end] }
    }
    set flop [find_instance [lindex $spare 0]]
    set flop_place [centre $flop]
    set nearest ""
    set nearest_distance 0
    set nearest_leaf ""
    set leaf_distance 0
    foreach member $clock_members {
        set inst [find_instance $member]
        set away [distance [centre $inst] $flop_place]
        set clock [pin_net $inst CLK]
        if {($nearest_leaf eq "" || $away < $leaf_distance) && ![clock_gated $clock]} {
            set nearest_leaf $clock
            set leaf_distance $away
        }
    }
    foreach member $members {
        set inst [find_instance $member]
        set away [distance [centre $inst] $flop_place]
        set has_reset [expr {[$inst findITerm RESET_B] ne "NULL"}]
        if {[string match u_regs.* $member] && $has_reset && ($nearest eq "" || $away < $nearest_distance)} {
            set nearest $inst
            set nearest_distance $away
        }
    }
    if {[dict exists $register ahead]} {
        set ahead [dict get $register ahead]
        if {[dict exists $flops $ahead]} {
            set nearest [dict get $flops $ahead]
        } else {
            set nearest [find_instance $ahead]
        }
        set nearest_distance [distance [centre $nearest] $flop_place]
        if {[lsearch -exact $members [string map {\\ ""} [$nearest getName]]] < 0} { error "eco: $ahead is not in chain $chain" }
    }
    if {$nearest eq "" || $nearest_leaf eq ""} { error "eco: chain $chain has no register file register or leaf clock net" }
    connect_pin [$flop findITerm CLK] $nearest_leaf
    connect_pin [$flop findITerm RESET_B] [pin_net $nearest RESET_B]
    connect_pin [$flop findITerm SCE] [pin_net $nearest SCE]
    set scan_in [pin_net $nearest SCD]
    connect_pin [$flop findITerm SCD] $scan_in
    connect_pin [$flop findITerm Q] [change_net $q]
    connect_pin [$nearest findITerm SCD] [change_net $q]
    connect_pin [$flop findITerm D] [change_net $d]
    dict set flops [dict get $register name] $flop
    puts [format "eco: register %s on %s, clock %s (%.1f um to its nearest sink), reset %s" [lindex $spare 0] \
        [dict get $register name] [$nearest_leaf getName] $leaf_distance [[pin_net $nearest RESET_B] getName]]
    puts [format "eco: scan chain %s takes it ahead of %s (%.1f um)" $chain [$nearest getName] $nearest_distance]

    # Put the new register into the chain's list
    set line [lindex $chain_lines $line_index]
    set chain_flops [lrange $line 3 end]
    set position [lsearch -exact $chain_flops [string map {\\ ""} [$nearest getName]]]
    if {$position < 0} { error "eco: [$nearest getName] is not in chain $chain" }
    set chain_flops [linsert $chain_flops $position [lindex $spare 0]]
    lset chain_lines $line_index [concat [lrange $line 0 1] [llength $chain_flops] $chain_flops]
}

# Write the chains with the new registers
set chains_out [open $eco_out/scan_chains.txt w]
puts $chains_out "# Generated by flow/scan_stitch.tcl and flow/spare_eco.tcl: chain, clock, length, then the flops from scan_in to scan_out"
puts $chains_out [join $chain_lines "\n"]
close $chains_out

# Connect the gates' spares
dict for {name cell} $cells {
    set inst [find_instance [lindex [dict get $chosen $name] 0]]
    dict for {pin net} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
        connect_pin $iterm [change_net $net]
    }
}

# Connect the repeaters, between each far tap or new register and the gates and registers that read it
dict for {port spare} $repeaters {
    set inst [find_instance [lindex $spare 0]]
    connect_pin [$inst findITerm A] [dict get $nets $port]
    set repeated [odb::dbNet_create $block ${prefix}_${port}_repeated]
    connect_pin [$inst findITerm X] $repeated
    dict for {name cell} $cells {
        dict for {pin net} [dict get $cell pins] {
            if {$net eq $port && $pin ni {X Y}} {
                connect_pin [[find_instance [lindex [dict get $chosen $name] 0]] findITerm $pin] $repeated
            }
        }
    }
    foreach register $registers d $register_d {
        if {$d eq $port && ![dict exists $register unbuffered]} {
            connect_pin [[dict get $flops [dict get $register name]] findITerm D] $repeated
        }
    }
}

# Move the changed pins to the new nets
dict for {port target} $eco_outputs {
    lassign $target name pin
    connect_pin [[find_instance $name] findITerm $pin] [change_net $port]
}

# Every input of a used spare must have left its tie net
set used [concat [dict values $flops] [lmap name [dict keys $cells] { find_instance [lindex [dict get $chosen $name] 0] }] \
    [lmap spare [dict values $repeaters] { find_instance [lindex $spare 0] }]]
foreach inst $used {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_tie_low [$net getName]]} {
            error "eco: [$inst getName]/[[$iterm getMTerm] getName] is still tied or open"
        }
    }
}

# Take off the wires of every net whose pins changed
set wired 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wired
    }
}
puts "eco: [dict size $touched] nets touched, $wired routed wires taken off"
set list [open $reports/touched_nets.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list

# Route the touched nets
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
set_thread_count 8
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
set_thread_count $threads
check_antennas -report_file $reports/antennas.txt

# Move one start cell by a site when asked, so that the check below is seen to stop the stage
if {[info exists ::env(ECO_PLANT_MOVE)]} {
    set planted [find_instance $::env(ECO_PLANT_MOVE)]
    lassign [$planted getLocation] x y
    $planted setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
    puts "eco: planted a move of [$planted getName] by one site"
}

# Stop on any start cell added, removed, moved, resized or turned
set differ 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        puts "eco: cell $name was added"
        incr differ
        continue
    }
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {$now ne [dict get $before $name]} {
        puts "eco: cell $name changed from [dict get $before $name] to $now"
        incr differ
    }
}
set count [llength [$block getInsts]]
if {$count != [dict size $before]} {
    puts "eco: [expr {[dict size $before] - $count}] start cells are missing"
    incr differ
}
if {$differ} { error "eco: $differ cells differ from the start database" }
puts "eco: every one of the $count start cells keeps its master, place, orientation and status"

# Final views
write_db $eco_out/eco.odb
write_def $eco_out/eco.def
write_verilog $eco_out/eco.v
puts "eco: wrote $eco_out/eco.odb, eco.def and eco.v"
