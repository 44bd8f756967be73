# Test control trees

# Levels, insertion and slew of scan_en and test_mode at one corner, with their case analysis lifted
source flow/settings.tcl
set corner $::env(CORNER)
set_thread_count 4
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
define_corners $corner
read_liberty -corner $corner [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
foreach lib $macro_libs { read_liberty -corner $corner $lib }
read_db $::env(DB)
if {[info exists ::env(TREE)]} { set ::clock_tree_built 1 }
read_sdc $::env(SDC)
set_wire_values
set wires $::env(WIRES)
# Estimate or read the wires again after each change of the case analysis, since constant nets get no estimate
proc wires {} {
    global wires
    if {$wires eq "placement" || $wires eq "global_routing"} {
        estimate_parasitics -$wires
    } else {
        read_spef $wires
    }
}
if {$wires eq "global_routing"} { global_route -start_incremental; global_route -end_incremental }
wires
set tag "report [file tail $::env(DB)] $corner [file tail $::env(SDC)] $wires"
puts "$tag: worst setup slack [format %.3f [sta::worst_slack -max]] ns, worst hold slack [format %.3f [sta::worst_slack -min]] ns"

# Free the controls, so that their nets are timed
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
wires
set block [ord::get_db_block]

# Latest and earliest arrival and the worst setup and hold slack over a list of pins
proc pin_extremes {names} {
    set late 0.0
    set early ""
    set setup ""
    set hold ""
    foreach name $names {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max]
        if {$arrival > $late} { set late $arrival }
        set arrival [get_property $pin arrival_min]
        if {$early eq "" || $arrival < $early} { set early $arrival }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && ($setup eq "" || $slack < $setup)} { set setup $slack }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold)} { set hold $slack }
    }
    list $late $early $setup $hold
}
set pattern {__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
foreach port {scan_en test_mode} {
    set net [[$block findBTerm $port] getNet]
    set queue [list $net 0]
    set loads {}
    set gate_loads {}
    set flop_loads {}
    set gate_depth 0
    set flop_depth 0
    set tree_pins {}
    set depth 0
    set buffers 0
    set fanout 0
    while {[llength $queue]} {
        set queue [lassign $queue net level]
        set count 0
        foreach iterm [$net getITerms] {
            set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
            lappend tree_pins $name
            if {[$iterm isOutputSignal]} continue
            incr count
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp $pattern $master]} {
                incr buffers
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] [expr {$level + 1}] }
                }
            } elseif {![string match *diode* $master]} {
                lappend loads $name
                if {[regexp {dlclkp} $master]} {
                    lappend gate_loads $name
                    if {$level > $gate_depth} { set gate_depth $level }
                } else {
                    lappend flop_loads $name
                    if {$level > $flop_depth} { set flop_depth $level }
                }
                if {$level > $depth} { set depth $level }
            }
        }
        if {$count > $fanout} { set fanout $count }
    }
    # Port buffer input
    set first [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] 0]
    set start_late [get_property $first arrival_max]
    set start_early [get_property $first arrival_min]
    lassign [pin_extremes $loads] late early setup hold
    lassign [pin_extremes $gate_loads] gate_late - gate_setup -
    lassign [pin_extremes $flop_loads] flop_late flop_early - -
    set slew 0.0
    set slew_pin ""
    set over 0
    puts [format "%s: %s %d other loads, %d cells from the port, insertion %.3f to %.3f ns" $tag $port [llength $flop_loads] $flop_depth \
        [expr {$flop_early - $start_early}] [expr {$flop_late - $start_late}]]
    if {[llength $gate_loads]} {
        puts [format "%s: %s %d clock gate loads, %d cells from the port" $tag $port [llength $gate_loads] $gate_depth]
        puts [format "%s: %s %d clock gate loads, latest insertion %.3f ns, setup slack %s ns" $tag $port [llength $gate_loads] [expr {$gate_late - $start_late}] $gate_setup]
    }
    foreach name [lsort -unique $tree_pins] {
        set value [get_property [get_pins $name] slew_max]
        if {$value > $slew} { set slew $value; set slew_pin $name }
        if {$value > 0.75} { incr over }
    }
    puts [format "%s: %s %d loads, %d buffers, %d levels, fanout %d, insertion %.3f to %.3f ns, slew %.3f ns at %s, %d pins over 0.75 ns, load setup slack %s ns, hold slack %s ns" \
        $tag $port [llength $loads] $buffers $depth $fanout [expr {$early - $start_early}] [expr {$late - $start_late}] $slew $slew_pin $over $setup $hold]
}
