# Scan enable and test mode trees

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells and bounds
# A leaf buffer drives at most 32 loads within 300 um and an upper buffer at most 8 buffers. Each is held to
# the load in pF that gives a 0.5 ns edge at the slow corner, which leaves a third of the 0.75 ns limit to
# the routed wires, since the repairs never touch the trees. A wire longer than 800 um gets repeaters, and a
# branch deeper than the settings' bound from the port stops the stage.
set tree_leaf_cell sky130_fd_sc_hd__buf_12
set tree_leaf_size 32
set tree_leaf_reach 300.0
set tree_leaf_load 0.28
set tree_upper_cell sky130_fd_sc_hd__buf_16
set tree_upper_size 8
set tree_upper_load 0.32
set tree_repeater_cell sky130_fd_sc_hd__inv_16
set tree_step 800.0
set tree_gate_cell sky130_fd_sc_hd__buf_8
# Price wire in pF per um as the placement estimate does, on met1
set tree_wire_cap 1.72e-4

# Input capacitance of a cell's pin at the slow corner
proc tree_pin_cap {master pin} {
    global tree_pin_caps
    if {![dict exists $tree_pin_caps $master/$pin]} {
        set lib_pins [get_lib_pins -quiet */$master/$pin]
        if {![llength $lib_pins]} { error "flow: no timing view of $master/$pin" }
        dict set tree_pin_caps $master/$pin [get_property [lindex $lib_pins 0] capacitance]
    }
    dict get $tree_pin_caps $master/$pin
}

# Centre of a pin's cell in microns
proc tree_location {iterm} {
    global dbu
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Steiner length of a net through the given points
# Take the half-perimeter of their box, widened with the number of points as a placed Steiner tree grows
proc tree_wire {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {$perimeter * (1.0 + 0.25 * sqrt(max(0, [llength $points] - 3)))}
}

# Member nearest to the centre of a group
# A buffer goes there rather than at the centre itself, which can fall on a macro or an empty corner
proc tree_centre {members} {
    set count [llength $members]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 0]}]
        set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set best ""
    foreach member $members {
        set distance [expr {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lrange $member 0 1]
            set best_distance $distance
        }
    }
    return $best
}

# Load on a driver at a location, the members' pins and the wire to them
proc tree_load {location members} {
    global tree_wire_cap
    set load [expr {$tree_wire_cap * [tree_wire [concat [list $location] $members]]}]
    foreach member $members { set load [expr {$load + [lindex $member 3]}] }
    return $load
}

# First stop on the way from a location to another
# This is the target itself, or the first of the repeaters that cut the way into equal steps.
proc tree_toward {from to} {
    global tree_step
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set repeaters [expr {max(0, int(ceil($length / $tree_step)) - 1)}]
    set share [expr {1.0 / ($repeaters + 1)}]
    list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}] $repeaters
}

# Cut the loads into regions
# Halve the longer side of a region at the member count that keeps the leaves full, until a region fits one
# leaf buffer. Members are {x y pin capacitance gate}, where gate marks a clock gate's buffer.
proc tree_regions {members} {
    global tree_leaf_size tree_leaf_load tree_leaf_reach
    set count [llength $members]
    set centre [tree_centre $members]
    set reach 0.0
    foreach member $members {
        set reach [expr {max($reach, abs([lindex $member 0] - [lindex $centre 0]) + abs([lindex $member 1] - [lindex $centre 1]))}]
    }
    if {$count == 1 || ($count <= $tree_leaf_size && $reach <= $tree_leaf_reach && [tree_load $centre $members] <= $tree_leaf_load)} {
        return [list leaf $centre $count $members]
    }
    set xs [lmap member $members { lindex $member 0 }]
    set ys [lmap member $members { lindex $member 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $members]
    set leaves [expr {($count + $tree_leaf_size - 1) / $tree_leaf_size}]
    set cut [expr {$leaves > 1 ? round($count * double($leaves / 2) / $leaves) : $count / 2}]
    set lower [tree_regions [lrange $sorted 0 [expr {$cut - 1}]]]
    set upper [tree_regions [lrange $sorted $cut end]]
    return [list node $centre $count [list $lower $upper]]
}

# Cell of a repeater in a row of them
# A row keeps its polarity. An even row is all inverters, which are faster than buffers over a long wire,
# and an odd row starts with a buffer.
proc tree_repeater_cell {count index} {
    global tree_upper_cell tree_repeater_cell
    expr {$count % 2 && $index == 1 ? $tree_upper_cell : $tree_repeater_cell}
}

# Load that a child region puts on its parent's net, at its buffer or at the first repeater on the way
proc tree_child_load {location child} {
    global tree_leaf_input tree_upper_input
    lassign [tree_toward $location [lindex $child 1]] x y repeaters
    if {$repeaters} {
        set input [tree_pin_cap [tree_repeater_cell $repeaters 1] A]
    } else {
        set input [expr {[lindex $child 0] eq "leaf" ? $tree_leaf_input : $tree_upper_input}]
    }
    list $x $y "" $input
}

# Regions that one upper buffer drives
# Open the regions below the buffer into their halves, the largest first, while the buffer keeps within its
# fanout and load, counting the given points on its net as well
proc tree_children {region points} {
    global tree_upper_size tree_upper_load
    set location [lindex $region 1]
    set children [lindex $region 3]
    set opened 1
    while {$opened} {
        set opened 0
        set order [lsort -integer -decreasing -index 1 [lmap child $children { list $child [lindex $child 2] }]]
        foreach entry $order {
            set child [lindex $entry 0]
            if {[lindex $child 0] ne "node"} continue
            set index [lsearch -exact $children $child]
            set trial [lreplace $children $index $index {*}[lindex $child 3]]
            if {[llength $trial] + [llength $points] > $tree_upper_size} break
            set loads [concat $points [lmap member $trial { tree_child_load $location $member }]]
            if {[tree_load $location $loads] > $tree_upper_load} continue
            set children $trial
            set opened 1
            break
        }
    }
    return $children
}

# Clock gate buffers of a region that no buffer above has taken
proc tree_gates {region} {
    global tree_taken
    if {[lindex $region 0] eq "node"} {
        return [concat {*}[lmap child [lindex $region 3] { tree_gates $child }]]
    }
    lmap member [lindex $region 3] {
        expr {[lindex $member 4] && ![dict exists $tree_taken [lindex $member 2]] ? $member : [continue]}
    }
}

# New buffer or inverter at a location, driving a new net
# The cell and, unless told otherwise, its net are listed to be kept from the repairs.
proc tree_buffer {master location name {keep_net 1}} {
    global block db dbu tree_kept
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [expr {[$inst findITerm X] eq "NULL" ? "Y" : "X"}]] connect $net
    lappend tree_kept $inst
    if {$keep_net} { lappend tree_kept $net }
    return $inst
}

# Next cell of a tree
proc tree_cell {master location} {
    global tree_name tree_count
    incr tree_count
    tree_buffer $master $location "${tree_name}_tree_$tree_count"
}

# Wire a net at a location to the input of a buffer at another, with repeaters where the way is longer than
# a step
proc tree_connect {net from to buffer} {
    global tree_repeaters
    set count [lindex [tree_toward $from $to] 2]
    for {set index 1} {$index <= $count} {incr index} {
        lassign [tree_toward $from $to] x y
        set repeater [tree_cell [tree_repeater_cell $count $index] [list $x $y]]
        [$repeater findITerm A] connect $net
        set net [[lindex [lmap iterm [$repeater getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
        set from [list $x $y]
        incr tree_repeaters
    }
    [$buffer findITerm A] connect $net
}

# Buffers of a region and every region below it at a level, returning the region's own buffer, or nothing
# where buffers above have taken every member
# An upper buffer takes the clock gate buffers within a step of it while its load allows, so that each gate
# hangs as high in the tree as it can.
proc tree_build {region level} {
    global tree_leaf_cell tree_upper_cell tree_upper_load tree_step tree_taken
    global tree_depth tree_gate_depth tree_fanout tree_buffers
    lassign $region kind location count below
    if {$kind eq "leaf"} {
        set members [lmap member $below { expr {[dict exists $tree_taken [lindex $member 2]] ? [continue] : $member} }]
        if {![llength $members]} { return "" }
        set buffer [tree_cell $tree_leaf_cell $location]
        set net [[$buffer findITerm X] getNet]
        foreach member $members {
            [lindex $member 2] connect $net
            if {[lindex $member 4] && $level + 1 > $tree_gate_depth} { set tree_gate_depth [expr {$level + 1}] }
        }
        incr tree_buffers
        if {$level > $tree_depth} { set tree_depth $level }
        if {[llength $members] > $tree_fanout} { set tree_fanout [llength $members] }
        return $buffer
    }

    # Take the nearest clock gate buffers
    set taken {}
    set points [lmap child $below { tree_child_load $location $child }]
    set gates [lmap gate [tree_gates $region] {
        list [expr {abs([lindex $gate 0] - [lindex $location 0]) + abs([lindex $gate 1] - [lindex $location 1])}] $gate
    }]
    foreach entry [lsort -real -index 0 $gates] {
        lassign $entry distance gate
        if {$distance > $tree_step} break
        lappend points $gate
        if {[tree_load $location $points] > $tree_upper_load} break
        lappend taken $gate
        dict set tree_taken [lindex $gate 2] 1
    }

    # Build the regions below, then this buffer
    set children [tree_children $region $taken]
    set built {}
    foreach child $children {
        set repeaters [lindex [tree_toward $location [lindex $child 1]] 2]
        set child_buffer [tree_build $child [expr {$level + 1 + $repeaters}]]
        if {$child_buffer ne ""} { lappend built [list [lindex $child 1] $child_buffer] }
    }
    if {![llength $built] && ![llength $taken]} { return "" }
    set buffer [tree_cell $tree_upper_cell $location]
    set net [[$buffer findITerm X] getNet]
    foreach entry $built { tree_connect $net $location {*}$entry }
    foreach gate $taken { [lindex $gate 2] connect $net }
    if {[llength $taken] && $level + 1 > $tree_gate_depth} { set tree_gate_depth [expr {$level + 1}] }
    incr tree_buffers
    set fanout [expr {[llength $built] + [llength $taken]}]
    if {$fanout > $tree_fanout} { set tree_fanout $fanout }
    return $buffer
}

set tree_pin_caps {}
set tree_leaf_input [tree_pin_cap $tree_leaf_cell A]
set tree_upper_input [tree_pin_cap $tree_upper_cell A]
set tree_gate_input [tree_pin_cap $tree_gate_cell A]
set tree_buffer_pattern {__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}

# Registers of the core clock, against which the test controls are timed
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] { dict set core_registers [get_full_name $cell] 1 }

foreach tree_name {scan_en test_mode} {
    puts "flow: planning the $tree_name tree"
    set port_net [[$block findBTerm $tree_name] getNet]

    # Port buffer
    # It is sized up below to drive the branches' first wires.
    set port_loads [$port_net getITerms]
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![regexp $tree_buffer_pattern [[$port_buffer getMaster] getName]]} {
        error "flow: $tree_name has no port buffer"
    }
    set root_net [[$port_buffer findITerm X] getNet]

    # Loads behind the buffers and inverters of the old tree
    set loads {}
    set old_cells {}
    set old_nets {}
    set queue [list $root_net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp $tree_buffer_pattern $master]} {
                lappend old_cells $inst
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    lappend old_nets [$output getNet]
                    lappend queue [$output getNet] [expr {[string match *inv* $master] ? !$inverted : $inverted}]
                }
            } elseif {$inverted} {
                error "flow: [$inst getName]/[[$iterm getMTerm] getName] takes $tree_name inverted"
            } else {
                lappend loads $iterm
            }
        }
    }

    # Take the old tree out
    foreach iterm $loads { $iterm disconnect }
    foreach inst $old_cells { odb::dbInst_destroy $inst }
    foreach net $old_nets { odb::dbNet_destroy $net }
    puts "flow: $tree_name has [llength $loads] loads, [llength $old_cells] old buffers removed"

    # Sort the loads into two branches
    # The flops of core_clk take the main branch. The loads of other clocks take an early branch of their
    # own, since their paths are bounded as crossings from the core_clk budget of the port.
    set tree_kept {}
    set main {}
    set early {}
    set gate_pins {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set member [list {*}[tree_location $iterm] $iterm [tree_pin_cap $master [[$iterm getMTerm] getName]] 0]
        if {[regexp {__s?dlclkp_} $master] && ![leaf_gate $inst]} {
            lappend gate_pins $iterm
        } elseif {[regexp {__s?dlclkp_} $master]} {
            lappend main $member
        } elseif {[dict exists $core_registers [string map {\\ {}} [$inst getName]]]} {
            lappend main $member
        } else {
            lappend early $member
        }
    }

    # Give each clock gate above the leaf level a buffer of its own in the nearer branch
    # A gate at the leaf level (settings), such as the byte FIFO's gate of each byte, stands among its
    # registers and is never copied, so its test enable is a leaf load of the main branch like theirs.
    # The clock tree stage copies every gate next to its registers onto the gate's enable net, so that net is
    # left to the repairs. The enable is checked against the early clock at the gate, so the branch hangs the
    # buffer as high as it can.
    set centres [lmap branch {main early} { expr {[llength [set $branch]] ? [tree_centre [set $branch]] : [continue]} }]
    foreach iterm $gate_pins {
        set location [tree_location $iterm]
        set name "[[$iterm getInst] getName]_${tree_name}_buffer"
        set buffer [tree_buffer $tree_gate_cell $location $name 0]
        $iterm connect [[$buffer findITerm X] getNet]
        set distances [lmap centre $centres {
            expr {abs([lindex $centre 0] - [lindex $location 0]) + abs([lindex $centre 1] - [lindex $location 1])}
        }]
        set branch [expr {[llength $early] && [lindex $distances end] < [lindex $distances 0] ? "early" : "main"}]
        lappend $branch [list {*}$location [$buffer findITerm A] $tree_gate_input 1]
    }

    # Build each branch by region from the port buffer
    $port_buffer swapMaster [$db findMaster $tree_upper_cell]
    lappend tree_kept $port_buffer $root_net
    set start [tree_location [$port_buffer findITerm A]]
    set tree_count 0
    foreach branch {main early} {
        set members [set $branch]
        if {![llength $members]} continue
        set tree_buffers 0
        set tree_repeaters 0
        set tree_depth 0
        set tree_gate_depth 0
        set tree_fanout 0
        set tree_taken {}
        set regions [tree_regions $members]
        set spine [lindex [tree_toward $start [lindex $regions 1]] 2]
        set root [tree_build $regions [expr {2 + $spine}]]
        tree_connect $root_net $start [lindex $regions 1] $root
        puts [format "flow: %s %s branch of %d loads, %d buffers and %d repeaters, %d cells from the port to a load, the port buffer included, fanout %d at most" \
            $tree_name $branch [llength $members] $tree_buffers $tree_repeaters $tree_depth $tree_fanout]
        if {$tree_gate_depth} {
            puts "flow: $tree_name $branch branch has each clock gate buffer within $tree_gate_depth cells of the port"
        }
        if {$tree_depth > $tree_levels_max} {
            error "flow: the $tree_name $branch branch is $tree_depth cells deep, over the bound of $tree_levels_max"
        }
    }

    # Keep the repairs off the tree
    # Mark its cells and nets dont_touch in the database, which every later stage reads with it
    foreach object $tree_kept { $object setDoNotTouch 1 }
    set nets [llength [lsearch -all -glob $tree_kept *dbNet*]]
    puts "flow: $tree_name tree of [expr {[llength $tree_kept] - $nets}] cells and $nets nets kept from the repairs"
}
global_connect
