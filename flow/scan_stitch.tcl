# Scan chain stitch

source flow/settings.tcl
read_stage 4_global
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a net
# Walk back through buffers, inverters and clock gates to the clock port
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set input CLK
        } elseif {[regexp {__(clk)?(buf|inv)[a-z]*_[0-9]+$} $master]} {
            set input A
        } else {
            return ""
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Net of a pin, made if the pin has none
proc pin_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName].$pin.scan"]
        $iterm connect $net
    }
    return $net
}

# Synchronizer first stage
# The first stage samples another clock's register or a constant, and must not end a chain
proc first_stage {inst domain} {
    if {[string match *first_stage* [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {__conb_} $master]} { return 1 }
        if {[regexp {__se?df} $master]} {
            if {[clock_root [[$driver findITerm CLK] getNet]] ne $domain} { return 1 }
        }
    }
    return 0
}

# Scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__se?df} $master]} continue
    if {[regexp {__se?df[a-z]*n_} $master]} {
        error "flow: [$inst getName] is a falling-edge register, which a rising-edge chain cannot take"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set domain [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$domain ni {core_clk apb_pclk}} {
        error "flow: [$inst getName] is clocked from '$domain', not from a clock port"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops $domain [list $inst $x $y]
}
foreach domain {core_clk apb_pclk} {
    if {![dict exists $flops $domain]} {
        error "flow: no scan flop on $domain"
    }
    puts "flow: [llength [dict get $flops $domain]] scan flops on $domain"
}

# Order one chain by location
# Run down the west half of the strip and back up the east half, so both ends lie at its north end
proc order_strip {members} {
    set by_x [lsort -real -index 1 $members]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -real -increasing -index 2 [lrange $by_x $half end]]
    concat $west $east
}

# Cut the core clock's flops into seven strips of equal count from west to east
set core_chains 7
if {!$stitch_leaf_groups} {
    set members [lsort -real -index 1 [dict get $flops core_clk]]
    set count [llength $members]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [list core_clk [order_strip [lrange $members $first $last]]]
    }
} else {
    # Stitch the registers behind each leaf-level clock gate one after another
    # They share the gate's own leaf net, so a hop between them needs no hold buffer in the shift mode, where
    # hops between two such gates' registers took most of release 1.4's added hold buffers. Each gate's
    # registers form one unit at their centre, which the strips and their order take as a whole.
    set units {}
    set gated {}
    foreach member [dict get $flops core_clk] {
        set driver ""
        foreach iterm [[[[lindex $member 0] findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [regexp {__s?dlclkp_} [[$driver getMaster] getName]] && [leaf_gate $driver]} {
            dict lappend gated [$driver getName] $member
        } else {
            lappend units [list [list $member] [lindex $member 1] [lindex $member 2]]
        }
    }
    dict for {gate group} $gated {
        set x [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap member $group { lindex $member 2 }]] / [llength $group]}]
        lappend units [list [lsort -real -index 1 $group] $x $y]
    }
    puts "flow: [dict size $gated] leaf-level gates stitched as units of their registers"

    # Cut the units into strips of about equal register count from west to east
    set units [lsort -real -index 1 $units]
    set count [llength [dict get $flops core_clk]]
    set chains {}
    set strip {}
    set taken 0
    set chain 0
    # A unit that crosses a strip's bound is split there, so that the chains differ by one register at most;
    # only that unit's hop to the next chain's part leaves its gate
    foreach unit $units {
        lassign $unit members x y
        while {[llength $members]} {
            set last [expr {$chain == $core_chains - 1}]
            set bound [expr {$last ? $count : ($chain + 1) * $count / $core_chains}]
            set part [lrange $members 0 [expr {$bound - $taken - 1}]]
            set members [lrange $members [llength $part] end]
            lappend strip [list $part $x $y]
            incr taken [llength $part]
            if {!$last && $taken >= $bound} {
                lappend chains [list core_clk [concat {*}[lmap unit [order_strip $strip] { lindex $unit 0 }]]]
                set strip {}
                incr chain
            }
        }
    }
    lappend chains [list core_clk [concat {*}[lmap unit [order_strip $strip] { lindex $unit 0 }]]]
}
lappend chains [list apb_pclk [order_strip [dict get $flops apb_pclk]]]

# Move a synchronizer's first stage off the chain's end
set ordered {}
foreach entry $chains {
    lassign $entry domain members
    set tail [expr {[llength $members] - 1}]
    set moved 0
    while {[first_stage [lindex $members $tail 0] $domain]} {
        incr tail -1
        incr moved
        if {$tail < 0} {
            error "flow: every flop of a $domain chain is a synchronizer's first stage"
        }
    }
    if {$moved > 0} {
        set members [concat [lrange $members 0 [expr {$tail - 1}]] [lrange $members [expr {$tail + 1}] end] [list [lindex $members $tail]]]
    }
    lappend ordered [list $domain $members]
}

# Port buffer at a scan pin
proc port_buffer {name location} {
    global block db
    set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__buf_2] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Location inside the core next to a port
proc beside_port {bterm} {
    global block
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3000)}]
    list $x $y
}

# Remove a cell whose outputs drive nothing
proc drop_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
        }
    }
    odb::dbInst_destroy $inst
}

# Remove a constant net that nothing reads any more, with its tie cell
proc drop_constant {net} {
    set readers 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers > 0 || [llength [$net getBTerms]] > 0} return
    odb::dbNet_destroy $net
    foreach tie $ties { drop_unused $tie }
}

# Stitch each chain from scan_in to scan_out
set report [open $flow_out/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl: chain, clock, length, then the flops from scan_in to scan_out"
set index 0
foreach entry $ordered {
    lassign $entry domain members
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "flow: ports scan_in\[$index\] and scan_out\[$index\] are needed for chain $index"
    }

    # Start at the scan input
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous
    }

    # Chain the flops
    set names {}
    foreach member $members {
        set inst [lindex $member 0]
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [pin_net $inst Q]
        lappend names [string map {\\ ""} [$inst getName]]
    }

    # Drive the scan output from the last flop through its port buffer
    set out_net [$out_port getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
        $out_port connect $out_net
    }
    set out_buffer ""
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {__buf_[0-9]+$} [[$driver getMaster] getName]]} {
            set out_buffer $driver
        } else {
            $iterm disconnect
            drop_unused $driver
        }
    }
    if {$out_buffer eq ""} {
        set out_buffer [port_buffer "scan_out_buffer_$index" [beside_port $out_port]]
        [$out_buffer findITerm X] connect $out_net
    } else {
        set constant [[$out_buffer findITerm A] getNet]
        [$out_buffer findITerm A] disconnect
        if {$constant ne "NULL"} { drop_constant $constant }
    }
    [$out_buffer findITerm A] connect $previous

    puts $report "$index $domain [llength $names] [join $names { }]"
    puts "flow: chain $index on $domain, [llength $names] flops, ends at [lindex $names end]"
    incr index
}
close $report
global_connect

# Legalize
# Keep a site free beside each tie cell, which next to some cells breaks the kit's npc.2 rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

write_verilog -remove_cells [list $tap_cell] $flow_out/5_stitch.v
puts "flow: wrote $flow_out/5_stitch.v"
write_stage 5_stitch
