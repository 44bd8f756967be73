# Ortanique-HSC clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Middle of a box in microns
proc box_middle {box} {
    global dbu
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# Bands between the macro rows
# Macros whose heights overlap form one row. The free bands between the rows, and between the rows and the
# core edges, carry the lines of the trunk along their middle.
set spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set rows {}
foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $rows] && $y0 < [lindex $rows end 1]} {
        lset rows end 1 [expr {max([lindex $rows end 1], $y1)}]
    } else {
        lappend rows $span
    }
}
set bands {}
set bottom $core_y0
foreach row $rows {
    lassign $row y0 y1
    if {$y0 > $bottom} { lappend bands [expr {($bottom + $y0) / 2.0}] }
    set bottom $y1
}
if {$core_y1 > $bottom} { lappend bands [expr {($bottom + $core_y1) / 2.0}] }
puts "flow: [llength $rows] macro rows, bands at [join [lmap y $bands { format %.1f $y }] {, }] um"

# Sinks of the core clock
# Every register, clock gate and SRAM clock pin still on the port's net is a sink of the trunk; an SRAM
# counts at its clock pin
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set macro [[$inst getMaster] isBlock]
    lappend sinks [list $iterm {*}[box_middle [expr {$macro ? [$iterm getBBox] : [$inst getBBox]}]] $macro]
}

# Nearest band in height of a place
proc nearest_band {y bands} {
    set best 0
    for {set i 1} {$i < [llength $bands]} {incr i} {
        if {abs($y - [lindex $bands $i]) < abs($y - [lindex $bands $best])} { set best $i }
    }
    return $best
}

# Drop the bands with few sinks, which their neighbours serve
set min_band_sinks 8
set counts [lrepeat [llength $bands] 0]
foreach sink $sinks {
    set band [nearest_band [lindex $sink 2] $bands]
    lset counts $band [expr {[lindex $counts $band] + 1}]
}
set kept {}
foreach y $bands count $counts {
    if {$count >= $min_band_sinks} { lappend kept $y }
}
set bands $kept

# Sink nearest the middle of a group, where a cell lands among cells and not on a macro
proc centre_spot {members} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $members {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set spot [list $centre_x $centre_y]
    set nearest ""
    foreach sink $members {
        lassign $sink iterm x y macro
        if {$macro} continue
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set spot [list $x $y]
        }
    }
    return $spot
}

# Taps
# Group the sinks in squares of the tap size; each group has a tap on the nearest band, below or above the
# middle of the group
set groups {}
foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend groups [list [expr {int(($x - $core_x0) / $tap_size)}] [expr {int(($y - $core_y0) / $tap_size)}]] $sink
}
set taps {}
dict for {key members} $groups {
    lassign [centre_spot $members] x y
    lappend taps [list [nearest_band $y $bands] $x $members]
}
set taps [lsort -real -index 1 $taps]
puts "flow: [llength $sinks] core clock sinks in [llength $taps] taps"

# Lines of each band
# Split the taps of each band, from west to east, into lines of at most the line span. Every line starts
# at the spine with its own junction and runs bare to its first tap, so that the far taps share no stage
# and no load with the near ones.
set lines {}
set band_index 0
foreach y $bands {
    set line {}
    foreach tap [lsearch -all -inline -index 0 -integer $taps $band_index] {
        if {[llength $line] && [lindex $tap 1] - [lindex $line 0 1] > $line_span} {
            lappend lines [list $band_index $y $line]
            set line {}
        }
        lappend line $tap
    }
    if {[llength $line]} { lappend lines [list $band_index $y $line] }
    incr band_index
}

# New cell at a place in microns
set trunk_cells 0
proc add_cell {name master x y} {
    global block dbu trunk_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr trunk_cells
    return $inst
}

# New clock net driven by a cell's output
proc add_net {name driver} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $net
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
}

# Input capacitance of a library cell, in pF
proc input_cap {master} {
    set pin [lindex [get_lib_pins -quiet */$master/A] 0]
    if {$pin eq ""} { error "flow: no input A on $master" }
    get_property $pin capacitance
}

# Trunk stages
# A stage drives at most the trunk load, which keeps its edge near 0.3 ns at the slow corner and under
# 0.5 ns once routed. The double-width wire on met3 and met4 comes to 0.19 fF a micron in the placement
# estimate, so a bare stage of the trunk inverter reaches about 1.5 mm.
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_load 0.32
set wire_cap 0.00019

# Line of repeaters
# Lay a line from a driver, east along x or north along y. Each stage drives the wire and the loads up to
# the next repeater, which stands at the last load before the stage would pass the trunk load, or as far
# out as the load allows on bare wire. Each load is given as its distance along the line and its input
# capacitance; returns the net and its count of inversions for each load.
proc lay_line {name driver parity x y axis loads} {
    global trunk_cell trunk_load wire_cap
    set repeater_cap [input_cap $trunk_cell]
    set bare [expr {($trunk_load - $repeater_cap) / $wire_cap}]
    set order [lsort -real -index 1 [lmap load $loads { list [incr index] {*}$load }]]
    set net [add_net ${name}_0 $driver]
    set start 0.0
    set last 0.0
    set pins 0.0
    set count 0
    set result {}

    # Repeater at the distance in at, which starts the next stage
    set repeat {
        set repeater [add_cell ${name}_repeater_[incr count] $trunk_cell \
            [expr {$axis eq "x" ? $x + $at : $x}] [expr {$axis eq "y" ? $y + $at : $y}]]
        [input_of $repeater] connect $net
        set parity [expr {1 - $parity}]
        set net [add_net ${name}_$count $repeater]
        set start $at
        set pins 0.0
    }
    foreach load $order {
        lassign $load index distance cap
        while {$distance - $start > $bare} {
            set at [expr {$last > $start ? $last : $start + $bare}]
            eval $repeat
        }
        if {$pins > 0 && $wire_cap * ($distance - $start) + $pins + $cap + $repeater_cap > $trunk_load} {
            set at $last
            eval $repeat
        }
        set pins [expr {$pins + $cap}]
        set last $distance
        dict set result $index [list $net $parity]
    }
    lmap index [lsort -integer [dict keys $result]] { dict get $result $index }
}

# Tap cells
# A tap on an inverted line inverts; one on a true line is a buffer. An inverting tap whose own net comes
# to more than the large load, in pF, takes the large inverter, which keeps that net's edge under 0.5 ns
# once routed; a clock pin counts as the sink load.
set tap_inverter sky130_fd_sc_hd__clkinv_8
set tap_large_inverter sky130_fd_sc_hd__clkinv_16
set tap_buffer sky130_fd_sc_hd__buf_16
set tap_register_buffer sky130_fd_sc_hd__clkbuf_8
set tap_large_load 0.2
set sink_cap 0.005

# Estimated load of a tap's own net, from its place on the line to its sinks
proc tap_load {y members} {
    global wire_cap sink_cap
    set xs [lmap sink $members { lindex $sink 1 }]
    set ys [lmap sink $members { lindex $sink 2 }]
    lappend ys $y
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {$wire_cap * 1.2 * $span + $sink_cap * [llength $members]}
}

# Tap
# A tap stands on its line, so that the line sees its input alone and the tap drives the way to its sinks.
# Clock gates take the tap itself, registers a tree behind a buffer, which matches the gate's stage on the
# way to the gated registers, and each SRAM clock pin a buffer of its own beside the pin, so that the
# balance below can set its time apart from the registers'. Returns the tap's own net and the register net,
# if any.
proc add_tap {name master x y parent members} {
    global tap_register_buffer
    set driver [add_cell $name $master $x $y]
    [input_of $driver] connect $parent
    set local_net [add_net ${name}_clock $driver]
    set registers {}
    foreach sink $members {
        lassign $sink iterm sink_x sink_y macro
        if {$macro} {
            set buffer [add_cell ${name}_sram[incr srams] $tap_register_buffer $sink_x $sink_y]
            [input_of $buffer] connect $local_net
            $iterm disconnect
            $iterm connect [add_net ${name}_sram${srams}_clock $buffer]
        } elseif {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $local_net
        } else {
            lappend registers $sink
        }
    }
    if {![llength $registers]} { return [list [$local_net getName] ""] }
    set buffer [add_cell ${name}_registers $tap_register_buffer {*}[centre_spot $registers]]
    [input_of $buffer] connect $local_net
    set register_net [add_net ${name}_registers_clock $buffer]
    foreach sink $registers {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $register_net
    }
    list [$local_net getName] [$register_net getName]
}

# Root at the clock pin
# The root is a buffer, whose small input keeps the edge at the pin as the driver outside gives it
set spine_x [expr {max($core_x0, [lindex [box_middle [$clock_port getBBox]] 0]) + 20.0}]
set root_y [expr {max($core_y0, [lindex [box_middle [$clock_port getBBox]] 1])}]
set root [add_cell clock_trunk_root sky130_fd_sc_hd__buf_16 $spine_x $root_y]
[input_of $root] connect $clock_net

# Spine along the west edge with a junction for each line
set junction_loads [lmap line $lines { list [expr {[lindex $line 1] - $root_y}] [input_cap $trunk_cell] }]
set attach [lay_line clock_trunk_spine $root 0 $spine_x $root_y y $junction_loads]
set tree_nets {}
set clock_taps {}
set line_index 0
foreach line $lines point $attach {
    lassign $line band_index y line_taps
    lassign $point spine_net parity
    set junction [add_cell clock_trunk_line$line_index $trunk_cell $spine_x $y]
    [input_of $junction] connect $spine_net
    set parity [expr {1 - $parity}]

    # Line along the band
    # The line is planned with the inverter of each tap, the larger input of the two
    set xs [lmap tap $line_taps { lindex $tap 1 }]
    set inverters [lmap tap $line_taps {
        expr {[tap_load $y [lindex $tap 2]] > $tap_large_load ? $tap_large_inverter : $tap_inverter}
    }]
    set tap_loads [lmap x $xs inverter $inverters { list [expr {$x - $spine_x}] [input_cap $inverter] }]
    set points [lay_line clock_trunk_rib$line_index $junction $parity $spine_x $y x $tap_loads]

    # Taps on the line
    foreach tap $line_taps point $points inverter $inverters {
        lassign $tap band x members
        lassign $point line_net line_parity
        set name "clock_tap_${band_index}_[incr tap_count($band_index)]"
        lassign [add_tap $name [expr {$line_parity ? $inverter : $tap_buffer}] $x $y $line_net $members] \
            local_net register_net
        dict lappend clock_taps clock_trunk_line$line_index/A $local_net
        if {$register_net ne ""} { lappend tree_nets $register_net }
    }
    puts [format "flow: line %d on band %d at %.1f um, %d taps from %.0f to %.0f um" $line_index $band_index $y \
        [llength $line_taps] [lindex $xs 0] [lindex $xs end]]
    incr line_index
}

# APB clock
# The APB clock serves one corner of the south band, so its root at the pin is a single tap
set apb_port [$block findBTerm apb_pclk]
set apb_net [$apb_port getNet]
set apb_sinks {}
foreach iterm [$apb_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend apb_sinks [list $iterm {*}[box_middle [[$iterm getInst] getBBox]] 0]
}
lassign [box_middle [$apb_port getBBox]] apb_x apb_y
lassign [add_tap clock_apb_root $tap_buffer $apb_x [expr {max($core_y0, $apb_y)}] $apb_net $apb_sinks] \
    apb_local apb_registers
set clock_apb_taps [dict create "" [list $apb_local]]
if {$apb_registers ne ""} { lappend tree_nets $apb_registers }

# Register nets for the tree builder
# The trunk's own nets and the taps' nets stay as laid
set clock_tree_nets $tree_nets
global_connect
puts "flow: clock trunk of $trunk_cells cells, [llength $clock_tree_nets] register trees below it"

# Balance below the trunk
# The tree builder balances each tree below a tap on its own, so a gate with few registers ends sooner than
# one with many, and a near line or tap sooner than a far one. Routing then moves single branches by -0.12
# to +0.25 ns against the placement estimate (run 015), so the placed arrivals may spread by the 0.6 ns skew
# limit less those 0.37 ns. Delay a line at its junction, a tap or a branch below a tap at its input only
# where its earliest sink would otherwise end more than that target before the latest sink of the clock,
# lines first, then taps, then branches. Each delay is the slow corner's for the load in front of that level
# (a trunk inverter at a line, a tap cell at a tap, a clock gate or register buffer at a branch); the
# smallest cell that meets the target is taken, and none that would make its point later than the latest.
set skew_target 0.23
set pad_cells {
    lines {sky130_fd_sc_hd__clkbuf_2 0.48 sky130_fd_sc_hd__clkdlybuf4s18_2 0.61 sky130_fd_sc_hd__clkdlybuf4s25_2 0.80
        sky130_fd_sc_hd__clkdlybuf4s50_2 1.20}
    taps {sky130_fd_sc_hd__clkbuf_2 0.37 sky130_fd_sc_hd__clkdlybuf4s18_2 0.53 sky130_fd_sc_hd__clkdlybuf4s25_2 0.70
        sky130_fd_sc_hd__clkdlybuf4s50_2 1.10}
    branches {sky130_fd_sc_hd__clkbuf_2 0.28 sky130_fd_sc_hd__clkdlybuf4s18_2 0.44 sky130_fd_sc_hd__clkdlybuf4s25_2 0.60
        sky130_fd_sc_hd__clkdlybuf4s50_2 0.96}
}

# Late rising arrival of a clock at every sink, at the slow corner
proc sink_arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r -?\[0-9.\]+:(-?\[0-9.\]+)" $text -> late]} {
            error "flow: no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set found [string map {\\ ""} [get_full_name $pin]] $late
    }
    return $found
}

# Clock pins of the registers and SRAMs below a cell
proc sinks_below {inst} {
    set found {}
    set queue {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set cell [$iterm getInst]
            set master [$cell getMaster]
            if {[$master isBlock] || [regexp {__se?df} [$master getName]]} {
                lappend found [string map {\\ ""} "[$cell getName]/[[$iterm getMTerm] getName]"]
            } else {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

# Earliest and latest arrival of some sinks
proc spread_of {arrivals pins} {
    set values [lmap pin $pins { dict get $arrivals $pin }]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# One round of delay cells
# Put the smallest cell that brings each early point's earliest sink within the target in front of its
# input pin, or the largest that fits below the latest if none does, and legalize the new cells before the
# next reading
proc pad_round {clock level points} {
    global block dbu pad_cells skew_target padded_cells
    set arrivals [sink_arrivals $clock]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set added 0
    dict for {point pins} $points {
        lassign [spread_of $arrivals $pins] early late
        set need [expr {$latest - $skew_target - $early}]
        set room [expr {$latest - $late}]
        if {$need <= 0.0} continue
        set chosen ""
        foreach {cell delay} [dict get $pad_cells $level] {
            if {$delay > $room} break
            set chosen $cell
            if {$delay >= $need} break
        }
        if {$chosen eq ""} continue
        set inst [$block findInst [lindex [split $point /] 0]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $chosen -load_pins [get_pins $point] -buffer_name clock_pad -net_name clock_pad \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    estimate_parasitics -placement
    return $added
}

# Balance a clock
# The taps are given by their own nets, in groups by the junction pin of their line, or by an empty name
proc balance_clock {clock groups} {
    global block skew_target
    estimate_parasitics -placement
    unset_timing_derate

    # Branches on each tap's own net, taps and lines, each with the pins of its sinks
    set branches {}
    set taps {}
    set lines {}
    dict for {junction nets} $groups {
        set line_sinks {}
        foreach name $nets {
            set tap_sinks {}
            foreach iterm [[$block findNet $name] getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal]} {
                    set driver [$inst getName]
                    continue
                }
                set below [sinks_below $inst]
                if {![llength $below]} continue
                dict set branches "[$inst getName]/[[$iterm getMTerm] getName]" $below
                lappend tap_sinks {*}$below
            }
            if {![llength $tap_sinks]} continue
            dict set taps $driver/A $tap_sinks
            lappend line_sinks {*}$tap_sinks
        }
        if {$junction ne "" && [llength $line_sinks]} { dict set lines $junction $line_sinks }
    }
    lassign [spread_of [sink_arrivals $clock] [concat {*}[dict values $branches]]] early late
    puts [format "flow: %s, %d lines, %d taps and %d branches, sinks from %.3f to %.3f ns" $clock [dict size $lines] \
        [dict size $taps] [dict size $branches] $early $late]

    # Lines first, then taps, then the branches within each tap
    set pads 0
    foreach {level points} [list lines $lines taps $taps branches $branches] {
        for {set round 1} {$round <= 10} {incr round} {
            set added [pad_round $clock $level $points]
            if {$added == 0} break
            incr pads $added
        }
        lassign [spread_of [sink_arrivals $clock] [concat {*}[dict values $branches]]] early late
        puts [format "flow: %s, after the %s, sinks from %.3f to %.3f ns, %.3f ns apart against a target of %.2f ns" \
            $clock $level $early $late [expr {$late - $early}] $skew_target]
    }
    puts "flow: $pads delay cells balance $clock"
}
