# Setup path classes

source flow/settings.tcl
set stage 6_place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set window 2.0
if {[info exists ::env(PATH_SLACK_MAX)]} { set window $::env(PATH_SLACK_MAX) }
if {![string is double -strict $window]} { error "path classes: PATH_SLACK_MAX is not a number: $window" }
set report $flow_out/reports/path_classes_$stage.txt
if {[info exists ::env(PATH_REPORT)]} { set report $::env(PATH_REPORT) }
set spef ""
if {[info exists ::env(PATH_SPEF)]} { set spef $::env(PATH_SPEF) }

# Read the stage
if {![regexp {^([0-9]+)_[a-z_]+$} $stage -> stage_number]} { error "path classes: $stage is not a stage name" }
if {![file exists $flow_out/$stage.odb]} { error "path classes: no database $flow_out/$stage.odb" }
read_stage $stage constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Read or estimate the parasitics
if {$spef ne ""} {
    if {!$routed} { error "path classes: $stage has no routed wires, so the parasitics of $spef do not apply" }
    if {![file exists $spef]} { error "path classes: no parasitics file $spef" }
    read_spef $spef
    set parasitics "read from $spef"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
    if {$routed} { set parasitics "estimated from the placement, routed wires not extracted" }
}

# Propagate the clocks of a built tree
# Stages from 7_cts on hold the tree. Read the constraints again once the tree is marked built, so that
# the port budgets count from this layout's mean clock arrival.
set clocks ideal
if {$stage_number >= 7} {
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set clocks propagated
}
puts "path classes: $stage, parasitics $parasitics, clocks $clocks"

# Name the unit of a pin
# A port is named without its bit index. An instance is named by the leading parts of its name that are
# module instances (u_name or gen_name[N]), so a register keeps its hierarchy and loses only its own name.
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[get_property $pin is_port]} { return "port [regsub {\[[0-9]+\]$} $name {}]" }
    set parts [split [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]] .]
    if {[llength $parts] == 1} { return "(top level)" }
    set unit {}
    foreach part [lrange $parts 0 end-1] {
        if {![regexp {^(u_[A-Za-z0-9_]+|gen_[A-Za-z0-9_]+\[[0-9]+\])$} $part]} break
        lappend unit $part
    }
    if {![llength $unit]} { error "path classes: no unit for $name" }
    return [join $unit .]
}

# Tell buffers and inverters from logic
# Count a cell as a buffer when the repairs named it so, or when its master is a buffer, an inverter or a delay
# cell of the library; such a cell adds delay but no logic.
proc is_buffer {name master} {
    if {[regexp {^(rebuffer|load_slew|split|input|output)[0-9]+$} $name]} { return 1 }
    return [regexp {__(buf|bufbuf|bufinv|inv|clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Find the setup paths within the window
# One path per endpoint, the worst, in every path group of the slow corner
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window -sort_by_slack]
if {![llength $ends]} { error "path classes: no setup path of $stage has a slack below $window ns" }
puts "path classes: [llength $ends] endpoints with a setup slack below $window ns"

# Measure each path
# The data path runs from the start pin (register output or input port) to the endpoint. A point on a cell
# output ends a cell arc; every other point after the first ends a net.
set paths {}
foreach end $ends {
    set group [$end path_group_name]
    set slack [get_property $end slack]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_name [string map {\\ ""} [get_full_name $start_pin]]
    set end_name [string map {\\ ""} [get_full_name $end_pin]]
    set points [get_property $end points]
    if {![llength $points]} { error "path classes: the path from $start_name to $end_name has no points" }
    set first [lindex $points 0]
    if {[get_full_name [get_property $first pin]] ne [get_full_name $start_pin]} {
        error "path classes: the path to $end_name begins at [get_full_name [get_property $first pin]], not at $start_name"
    }
    set start_unit [unit_of $start_pin]
    set end_unit [unit_of $end_pin]

    set rows {}
    set depth 0
    set logic_depth 0
    set net_delay 0.0
    set previous [get_property $first arrival]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![string is double -strict $arrival]} { error "path classes: no arrival at [get_full_name $pin] on the path to $end_name" }
        set increment [expr {$arrival - $previous}]
        set previous $arrival
        if {[get_property $pin is_port]} {
            set master port
            set direction port
        } else {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set direction [get_property $pin direction]
        }
        if {$point eq $first} { set direction start }
        switch $direction {
            start {}
            output {
                incr depth
                if {![is_buffer [get_full_name $cell] $master]} { incr logic_depth }
            }
            input -
            port { set net_delay [expr {$net_delay + $increment}] }
            default { error "path classes: [get_full_name $pin] on the path to $end_name has direction $direction" }
        }
        lappend rows [list [string map {\\ ""} [get_full_name $pin]] $master $arrival $increment]
    }
    set launch [get_property $first arrival]
    set data_arrival [get_property $end arrival]
    set data_delay [expr {$data_arrival - $launch}]
    if {$data_delay <= 0.0} { error "path classes: the path from $start_name to $end_name has no data path delay" }

    # Take the clock-to-output delay from the clock pin that launched the path
    # The clock pin follows the start pin in the path's pins, which run from the endpoint back to the clock
    # source, and the start of the data path is tagged with the launching clock and its edge
    set clock_to_output ""
    set clock_row {}
    lset rows 0 3 ""
    if {![get_property $start_pin is_port]} {
        set path [$end path]
        set trace [lmap pin [$path pins] { get_full_name $pin }]
        set index [lsearch -exact $trace [get_full_name $start_pin]]
        set clock_pin [get_pins -quiet [lindex $trace $index+1]]
        if {$index < 0 || $clock_pin eq "" || [get_full_name [get_cells -of_objects $clock_pin]] ne [get_full_name [get_cells -of_objects $start_pin]]} {
            error "path classes: no clock pin found for $start_name"
        }
        set tag [[$path start_path] tag]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock edge]} { error "path classes: no launching clock in the tag of $start_name: $tag" }
        with_output_to_variable text { report_arrival -scene slow -digits 6 $clock_pin }
        set label "($clock $edge) "
        set at [string first $label $text]
        if {$at < 0 || [scan [string range $text $at+[string length $label] end] "r %\[^:\]:%s f %\[^:\]:%s" rise_early rise_late fall_early fall_late] != 4} {
            error "path classes: no arrival of $clock $edge at [get_full_name $clock_pin]: $text"
        }
        set times [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
        if {[llength $times] != 1 || ![string is double -strict [lindex $times 0]]} {
            error "path classes: no single arrival of $clock $edge at [get_full_name $clock_pin]: $text"
        }
        set clock_arrival [lindex $times 0]
        set clock_to_output [expr {$launch - $clock_arrival}]
        if {$clock_to_output <= 0.0} { error "path classes: $start_name switches before its clock pin at $clock_arrival ns" }
        lset rows 0 3 $clock_to_output
        set clock_row [list [list [string map {\\ ""} [get_full_name $clock_pin]] [lindex $rows 0 1] $clock_arrival ""]]
    }

    set key "$start_unit -> $end_unit"
    set lane_key [regsub -all {gen_lane\[[0-9]+\]} $key {gen_lane[*]}]
    lappend paths [dict create group $group slack $slack start $start_name end $end_name key $key lane_key $lane_key \
        depth $depth logic_depth $logic_depth arrival $data_arrival data_delay $data_delay \
        wire_share [expr {$net_delay / $data_delay}] clock_to_output $clock_to_output \
        required [get_property $end required] rows [concat $clock_row $rows]]
}
set paths [lmap pair [lsort -real -index 0 [lmap path $paths { list [dict get $path slack] $path }]] { lindex $pair 1 }]

# Gather the classes
# Lanes share a class: gen_lane[N] becomes gen_lane[*] in the class key
set classes {}
foreach path $paths {
    set class [list [dict get $path group] [dict get $path lane_key]]
    dict lappend classes $class $path
}
set rows {}
dict for {class members} $classes {
    set worst [lindex $members 0]
    lappend rows [list [dict get $worst slack] $class [llength $members] \
        [median [lmap path $members { dict get $path depth }]] [tcl::mathfunc::max {*}[lmap path $members { dict get $path depth }]] \
        [median [lmap path $members { dict get $path logic_depth }]] [tcl::mathfunc::max {*}[lmap path $members { dict get $path logic_depth }]] \
        [median [lmap path $members { dict get $path wire_share }]] [dict get $worst start] [dict get $worst end]]
}
set rows [lsort -real -index 0 [lsort -index 1 $rows]]

# Write the report
file mkdir [file dirname $report]
set out [open $report w]
puts $out "Setup path classes of $stage"
puts $out ""
puts $out "Corner slow, functional mode, setup paths with a slack below $window ns, the worst path of each endpoint."
puts $out "Parasitics $parasitics, clocks $clocks."
puts $out "Depth counts the cell arcs after the start pin; logic depth leaves out the buffers, inverters and delay"
puts $out "cells. Wire share is the sum of the net delays over the data path delay from the start pin to the endpoint."
puts $out "Times are in ns."
puts $out ""
puts $out "Classes"
puts $out ""
puts $out [format "%-12s %6s %9s %6s %6s %6s %6s %6s  %s" group paths worst depth depth logic logic wire "start unit -> end unit"]
puts $out [format "%-12s %6s %9s %6s %6s %6s %6s %6s  %s" "" "" slack median max median max median "  worst path start -> end"]
foreach row $rows {
    lassign $row slack class count depth_median depth_max logic_median logic_max wire_median start end
    puts $out [format "%-12s %6d %9.3f %6.1f %6d %6.1f %6d %6.3f  %s" [lindex $class 0] $count $slack $depth_median $depth_max $logic_median $logic_max $wire_median [lindex $class 1]]
    puts $out [format "%-12s %6s %9s %6s %6s %6s %6s %6s    %s -> %s" "" "" "" "" "" "" "" "" $start $end]
}
puts $out ""
puts $out "Paths"
puts $out ""
puts $out [format "%-12s %9s %6s %6s %8s %8s %6s %8s  %s" group slack depth logic arrival data wire clk_to_q "start unit -> end unit"]
foreach path $paths {
    set clock_to_output [dict get $path clock_to_output]
    if {$clock_to_output ne ""} { set clock_to_output [format %.3f $clock_to_output] } else { set clock_to_output - }
    puts $out [format "%-12s %9.3f %6d %6d %8.3f %8.3f %6.3f %8s  %s" [dict get $path group] [dict get $path slack] \
        [dict get $path depth] [dict get $path logic_depth] [dict get $path arrival] [dict get $path data_delay] \
        [dict get $path wire_share] $clock_to_output [dict get $path key]]
}
puts $out ""
puts $out "Worst paths"
foreach path [lrange $paths 0 9] {
    puts $out ""
    puts $out "Startpoint: [dict get $path start]"
    puts $out "Endpoint:   [dict get $path end]"
    puts $out "Group:      [dict get $path group]"
    puts $out "Class:      [dict get $path lane_key]"
    puts $out ""
    puts $out [format "%9s %9s  %-34s %s" Incr Arrival Master Pin]
    foreach row [dict get $path rows] {
        lassign $row pin master arrival increment
        if {$increment ne ""} { set increment [format %.3f $increment] }
        puts $out [format "%9s %9.3f  %-34s %s" $increment $arrival $master $pin]
    }
    puts $out [format "%19.3f  data arrival time" [dict get $path arrival]]
    puts $out [format "%19.3f  data required time" [dict get $path required]]
    puts $out [format "%19.3f  slack" [dict get $path slack]]
}
close $out

# Print the summary
set counts {core_clk 0 apb_pclk 0}
set port_paths 0
foreach path $paths {
    dict incr counts [dict get $path group]
    if {[string match "port *" [dict get $path key]] || [string match "* -> port *" [dict get $path key]]} { incr port_paths }
}
puts "path classes: [llength $paths] paths ([join [lmap {group count} $counts { string cat "$group $count" }] {, }]), $port_paths from or to ports, [llength $rows] classes"
lassign [lindex $rows 0] slack class count depth_median depth_max logic_median logic_max wire_median
puts [format "path classes: worst class %s %s, %d paths, worst slack %.3f ns, depth %.1f median %d max, logic depth %.1f median %d max, wire share %.3f" \
    [lindex $class 0] [lindex $class 1] $count $slack $depth_median $depth_max $logic_median $logic_max $wire_median]
puts "path classes: wrote $report"
