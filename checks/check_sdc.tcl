# SDC target check

# Settings from the make target
foreach name {SDC_CHECK_MODE SDC_CHECK_ROOT SDC_CHECK_NETLIST SDC_CHECK_LIMITS SDC_CHECK_LIBERTY} {
    if {![info exists ::env($name)]} {
        puts "check-sdc: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(SDC_CHECK_MODE)
set root [file normalize $::env(SDC_CHECK_ROOT)]
set netlist [file normalize $::env(SDC_CHECK_NETLIST)]
set limits_file [file normalize $::env(SDC_CHECK_LIMITS)]
set libraries [lmap path $::env(SDC_CHECK_LIBERTY) { file normalize $path }]
set failures 0

# Targets of the specification
# The SRAMs take 10% more than the cells each way, since they have a typical view only.
set cell_late_min 1.12
set cell_early_max 0.95
set sram_late_min 1.22
set sram_early_max 0.85
set data_slew_max 0.75
set clock_slew_max 0.5
set tolerance 0.0005

proc note {text} {
    global mode
    puts "check-sdc $mode: $text"
}

proc fail {text} {
    global failures
    note "FAIL $text"
    incr failures
}

proc stop {text} {
    note "FAIL $text"
    note "FAIL"
    exit 1
}

# Clock entries of the limits file
# Read only the [[timing.clock]] tables. A line in them that does not parse stops the check.
proc read_clock_limits {path} {
    if {![file readable $path]} { stop "no limits file $path" }
    set channel [open $path r]
    set entries {}
    set inside 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set line [string trim [regsub {#.*$} $line ""]]
        if {$line eq ""} continue
        if {[string index $line 0] eq "\["} {
            if {$inside} { lappend entries $entry }
            set inside [expr {$line eq {[[timing.clock]]}}]
            set entry {}
            continue
        }
        if {!$inside} continue
        if {![regexp {^([A-Za-z_]+)\s*=\s*(.+)$} $line -> key value]} {
            stop "limits line $number does not parse: $line"
        }
        if {[regexp {^"([^"]*)"$} $value -> text]} {
            dict set entry $key $text
        } elseif {[regexp {^\[(.*)\]$} $value -> items]} {
            dict set entry $key [lmap item [split $items ,] { string trim [string trim $item] \" }]
        } elseif {[string is double -strict $value]} {
            dict set entry $key $value
        } else {
            stop "limits line $number has a value that does not parse: $value"
        }
    }
    if {$inside} { lappend entries $entry }
    close $channel
    if {[llength $entries] == 0} { stop "no \[\[timing.clock\]\] table in $path" }
    return $entries
}

# Value of a key for a clock in this mode: the first entry that matches binds
proc clock_limit {entries clock key} {
    global mode
    foreach entry $entries {
        if {![dict exists $entry name] || ![string match [dict get $entry name] $clock]} continue
        if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
        if {[dict exists $entry $key]} { return [dict get $entry $key] }
    }
    return ""
}

# Record the derates and slew limits that the SDC sets
# Each user command ends in these inner commands with its options resolved, so the record sees every
# object and flag exactly as the timer stores them.
set derates {global {} cell {} instance {}}
set slew_limits {design {} clock {}}

proc record_derate {scope object type path edges corners value} {
    global derates
    if {$type ne "cell_delay"} return
    set edges [expr {$edges eq "rise_fall" ? {rise fall} : $edges}]
    set corners [expr {$corners eq "min_max" ? {min max} : $corners}]
    foreach edge $edges {
        foreach corner $corners {
            dict set derates $scope $object [list $path $edge $corner] $value
        }
    }
}

set recorded {set_timing_derate_cmd set_timing_derate_cell_cmd set_timing_derate_inst_cmd unset_timing_derate_cmd
    set_slew_limit_cell set_slew_limit_clk}
foreach command $recorded {
    rename ::sta::$command ::sta::${command}_recorded
}

proc ::sta::set_timing_derate_cmd {type path edges corners value} {
    record_derate global all $type $path $edges $corners $value
    ::sta::set_timing_derate_cmd_recorded $type $path $edges $corners $value
}

proc ::sta::set_timing_derate_cell_cmd {cell type path edges corners value} {
    record_derate cell [get_full_name $cell] $type $path $edges $corners $value
    ::sta::set_timing_derate_cell_cmd_recorded $cell $type $path $edges $corners $value
}

proc ::sta::set_timing_derate_inst_cmd {inst type path edges corners value} {
    record_derate instance [get_full_name $inst] $type $path $edges $corners $value
    ::sta::set_timing_derate_inst_cmd_recorded $inst $type $path $edges $corners $value
}

proc ::sta::unset_timing_derate_cmd {} {
    global derates
    set derates {global {} cell {} instance {}}
    ::sta::unset_timing_derate_cmd_recorded
}

proc ::sta::set_slew_limit_cell {cell corner value} {
    global slew_limits
    if {$corner eq "max"} { dict set slew_limits design [sta::time_sta_ui $value] }
    ::sta::set_slew_limit_cell_recorded $cell $corner $value
}

proc ::sta::set_slew_limit_clk {clock edges path corner value} {
    global slew_limits
    if {$corner eq "max" && $path eq "clk"} {
        foreach edge [expr {$edges eq "rise_fall" ? {rise fall} : $edges}] {
            dict set slew_limits clock [get_name $clock] $edge [sta::time_sta_ui $value]
        }
    }
    ::sta::set_slew_limit_clk_recorded $clock $edges $path $corner $value
}

# Derate of one instance for one key: instance, then library cell, then design, as the timer looks it up
proc derate_of {instance cell key} {
    global derates
    foreach {scope object} [list instance $instance cell $cell global all] {
        if {[dict exists $derates $scope $object $key]} { return [dict get $derates $scope $object $key] }
    }
    return 1.0
}

# Delay and edges of one arc on the worst path through it, as the path report gives them
# Given the edges, time the same transition again, since a derate applies to the edge that enters the arc.
proc arc_delay {from to corner {edges {}}} {
    set through [list -through $from -through $to]
    if {$edges ne ""} {
        set through [list -[lindex $edges 0]_through $from -[lindex $edges 1]_through $to]
    }
    with_output_to_variable text [list report_checks -path_delay $corner {*}$through -fields {input_pins} \
        -format full -digits 6]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+([\^v])\s+(\S+)\s} $line -> delay edge pin]} continue
        set edge [expr {$edge eq "^" ? "rise" : "fall"}]
        if {$pin eq [get_full_name $from]} { dict set found from $edge }
        if {$pin eq [get_full_name $to] && [dict exists $found from]} {
            return [list $delay [dict get $found from] $edge]
        }
    }
    return ""
}

# Load the design and read the mode's SDC
foreach path [concat $libraries [list $netlist $limits_file]] {
    if {![file readable $path]} { stop "missing $path" }
}
set sdc_file $root/constraints/$mode.sdc
if {![file readable $sdc_file]} { stop "missing $sdc_file" }
note "reading [llength $libraries] Liberty views and $netlist"
foreach path $libraries { read_liberty $path }
read_verilog $netlist
link_design hsc
set clock_entries [read_clock_limits $limits_file]
cd $root
note "reading $sdc_file"
read_sdc constraints/$mode.sdc

# Clock periods
# A period may be no longer than the limits state. Where the release sets a shorter target for a clock in this
# mode (SDC_CHECK_TARGETS, pairs of mode:clock and period), the period must equal that target.
set targets {}
if {[info exists ::env(SDC_CHECK_TARGETS)]} { set targets $::env(SDC_CHECK_TARGETS) }
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set limit [clock_limit $clock_entries $clock period_ns]
    if {$limit eq ""} {
        fail "clock $clock has no period in the limits"
    } elseif {[dict exists $targets $mode:$clock]} {
        set target [dict get $targets $mode:$clock]
        if {$target > $limit + $tolerance} {
            fail [format "clock %s target %.3f ns is longer than the limits' %.3f ns" $clock $target $limit]
        } elseif {abs($period - $target) > $tolerance} {
            fail [format "clock %s period %.3f ns, the release's target is %.3f ns" $clock $period $target]
        } else {
            note [format "clock %s period %.3f ns, the release's target, within the limits' %.3f ns" $clock $period $limit]
        }
    } elseif {abs($period - $limit) > $tolerance} {
        fail [format "clock %s period %.3f ns, the limits state %.3f ns" $clock $period $limit]
    } else {
        note [format "clock %s period %.3f ns, as the limits state" $clock $period]
    }
}
foreach entry $clock_entries {
    set name [dict get $entry name]
    if {[dict exists $entry modes] && $mode ni [dict get $entry modes]} continue
    if {[string first * $name] < 0 && $name ni $clocks} {
        fail "the limits name clock $name, which the SDC does not create"
    }
}

# Clock uncertainty, read from a path inside each clock
foreach clock $clocks {
    set limit [clock_limit $clock_entries $clock uncertainty_ns]
    if {[llength $limit] != 2} {
        fail "clock $clock has no hold and setup uncertainty in the limits"
        continue
    }
    foreach corner {min max} check {hold setup} bound $limit {
        set inside [get_clocks $clock]
        with_output_to_variable text [list report_checks -path_delay $corner -from $inside -to $inside \
            -format full -digits 6]
        set found [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text]
        if {[llength $found] == 0} {
            if {[string match "*No paths found*" $text]} {
                fail "no $check path inside $clock to read its uncertainty from"
                continue
            }
            set value 0.0
        } else {
            set value [tcl::mathfunc::min {*}[lmap {match number} $found { expr {abs($number)} }]]
        }
        if {$value < $bound - $tolerance} {
            fail [format "clock %s %s uncertainty %.3f ns, below the limit %.3f ns" $clock $check $value $bound]
        } else {
            note [format "clock %s %s uncertainty %.3f ns, limit %.3f ns" $clock $check $value $bound]
        }
    }
}

# Cell derates of every instance
set counts {cell 0 sram 0}
set worst {cell {late 99 early 0} sram {late 99 early 0}}
set offenders 0
set keys {{clk rise} {clk fall} {data rise} {data fall}}
foreach instance [get_cells -hierarchical *] {
    set cell [get_property $instance liberty_cell]
    if {$cell eq ""} continue
    set name [get_full_name $instance]
    set cell_name [get_full_name $cell]
    set class [expr {[string match *sky130_sram_* $cell_name] ? "sram" : "cell"}]
    dict incr counts $class
    set late_min [expr {$class eq "sram" ? $sram_late_min : $cell_late_min}]
    set early_max [expr {$class eq "sram" ? $sram_early_max : $cell_early_max}]
    set late [tcl::mathfunc::min {*}[lmap key $keys { derate_of $name $cell_name [list {*}$key max] }]]
    set early [tcl::mathfunc::max {*}[lmap key $keys { derate_of $name $cell_name [list {*}$key min] }]]
    dict set worst $class late [expr {min([dict get $worst $class late], $late)}]
    dict set worst $class early [expr {max([dict get $worst $class early], $early)}]
    if {$late < $late_min - $tolerance || $early > $early_max + $tolerance} {
        incr offenders
        if {$offenders <= 10} {
            fail "$name ($cell_name): lowest late derate $late, highest early $early"
        }
    }
}
foreach class {cell sram} {
    set late_min [expr {$class eq "sram" ? $sram_late_min : $cell_late_min}]
    set early_max [expr {$class eq "sram" ? $sram_early_max : $cell_early_max}]
    note [format "%d %s instances: lowest late derate %.3f (at least %.2f), highest early %.3f (at most %.2f)" \
        [dict get $counts $class] [expr {$class eq "sram" ? "SRAM" : "standard cell"}] \
        [dict get $worst $class late] $late_min [dict get $worst $class early] $early_max]
}
if {[dict get $counts sram] != 8} {
    fail "[dict get $counts sram] SRAM instances, not 8"
}
if {$offenders > 0} {
    fail "$offenders instances have derates outside the targets"
}

# Slew limits as the SDC states them
if {![dict exists $slew_limits design]} {
    fail "the SDC sets no max transition on the design"
} elseif {[dict get $slew_limits design] > $data_slew_max + $tolerance} {
    fail [format "design max transition %.3f ns, above %.2f ns" [dict get $slew_limits design] $data_slew_max]
} else {
    note [format "design max transition %.3f ns, at most %.2f ns" [dict get $slew_limits design] $data_slew_max]
}
foreach clock $clocks {
    foreach edge {rise fall} {
        if {![dict exists $slew_limits clock $clock $edge]} {
            fail "the SDC sets no $edge max transition on the clock path of $clock"
            continue
        }
        set value [dict get $slew_limits clock $clock $edge]
        if {$value > $clock_slew_max + $tolerance} {
            fail [format "%s clock path %s max transition %.3f ns, above %.2f ns" $clock $edge $value \
                $clock_slew_max]
        } else {
            note [format "%s clock path %s max transition %.3f ns, at most %.2f ns" $clock $edge $value \
                $clock_slew_max]
        }
    }
}

# Slew limit of every checked pin, as the timer applies it
# The timer leaves ideal clock pins out of this check and gives propagated ones the data limit, so only the
# data limit can be seen here.
with_output_to_variable text { report_check_types -max_slew -max_count 10000000 -verbose }
set pins 0
set loose 0
foreach {match pin limit} [regexp -all -inline -line {^Pin (\S+) .*\n^max slew\s+([0-9.]+)} $text] {
    incr pins
    if {$limit > $data_slew_max + $tolerance} {
        incr loose
        if {$loose <= 10} { fail "pin $pin has a max transition of $limit ns" }
    }
}
if {$pins == 0} {
    fail "the timer reported no slew limit"
} else {
    note "$pins pins checked for max transition, $loose above $data_slew_max ns"
}

# Derates as the timer applies them
# Time one arc of each SRAM type and of one standard cell with the SDC's derates, then again with the
# instance's derate set to 1, and compare the ratio with the record above.
set timed {}
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    set instance [lindex [get_cells -hierarchical * -filter "ref_name == $macro"] 0]
    if {$instance eq ""} continue
    set from [get_pins [get_full_name $instance]/clk1]
    set to [get_pins [get_full_name $instance]/dout1[0]]
    dict set timed $instance [list $from $to [arc_delay $from $to max] [arc_delay $from $to min]]
}

# Pin pairs of the combinational arcs on some paths
# Read them before any further timing command, which frees the path objects.
proc arc_candidates {path_ends} {
    set pairs {}
    foreach path_end $path_ends {
        set pins [lreverse [[$path_end path] pins]]
        for {set index 1} {$index < [llength $pins] - 1} {incr index} {
            set from [lindex $pins $index]
            set to [lindex $pins $index+1]
            set instance [$from instance]
            if {$instance ne [$to instance] || [sta::is_clock $from]} continue
            if {[string match *sky130_sram_* [get_property $instance ref_name]]} continue
            lappend pairs [list [get_full_name $from] [get_full_name $to]]
        }
    }
    return $pairs
}

# Take the arcs from hold paths between registers, then to outputs, since a hold-only false path removes
# others and shift mode leaves mostly the chains and the ports timed
set launch [all_registers -edge_triggered -clock_pins]
set capture [all_registers -edge_triggered -data_pins]
set candidates [arc_candidates [find_timing_paths -path_delay min -from $launch -to $capture \
    -group_path_count 20 -endpoint_path_count 1]]
lappend candidates {*}[arc_candidates [find_timing_paths -path_delay min -to [all_outputs] \
    -group_path_count 20 -endpoint_path_count 1]]
foreach candidate [lrange $candidates 0 29] {
    set from [get_pins [lindex $candidate 0]]
    set to [get_pins [lindex $candidate 1]]
    set late [arc_delay $from $to max]
    set early [arc_delay $from $to min]
    if {$late eq "" || $early eq ""} continue
    dict set timed [$from instance] [list $from $to $late $early]
    break
}
if {[dict size $timed] != 3} {
    fail "found [dict size $timed] of the 3 arcs to time the derates on"
}
foreach instance [dict keys $timed] {
    foreach corner {max min} {
        foreach path {clk data} {
            ::sta::set_timing_derate_inst_cmd_recorded $instance cell_delay $path rise_fall $corner 1.0
        }
    }
}
dict for {instance probe} $timed {
    lassign $probe from to late early
    set name [get_full_name $instance]
    set cell_name [get_full_name [get_property $instance liberty_cell]]
    set arc "[get_property $instance ref_name] [get_full_name $from] to [get_full_name $to]"
    foreach corner {max min} derated [list $late $early] {
        if {[llength $derated] != 3} {
            fail "no path times $arc at $corner"
            continue
        }
        lassign $derated value edge_in edge_out
        set plain [lindex [arc_delay $from $to $corner [list $edge_in $edge_out]] 0]
        if {$plain eq "" || $plain <= 0.0} {
            fail "no underated delay of $arc at $corner"
            continue
        }
        set ratio [expr {$value / $plain}]
        set expected [lsort -unique -real [lmap path {clk data} {
            derate_of $name $cell_name [list $path $edge_in $corner]
        }]]
        set matched 0
        foreach candidate $expected {
            if {abs($ratio - $candidate) < 0.002} { set matched 1 }
        }
        if {$matched} {
            note [format "%s: timed derate %.4f at %s, as recorded" $arc $ratio $corner]
        } else {
            fail [format "%s: timed derate %.4f at %s, recorded %s" $arc $ratio $corner $expected]
        }
    }
}

if {$failures == 0} {
    note "PASS"
    exit 0
}
note "FAIL: $failures findings"
exit 1
