# Core clock duty cycle

source flow/settings.tcl
set started [clock seconds]

# Inputs and outputs
set db $flow_out/12_eco.odb
if {[info exists ::env(DUTY_DB)]} { set db $::env(DUTY_DB) }
set spef [file join [file dirname $db] reports eco.spef]
if {[info exists ::env(DUTY_SPEF)]} { set spef $::env(DUTY_SPEF) }
set sdc constraints/func.sdc
if {[info exists ::env(DUTY_SDC)]} { set sdc $::env(DUTY_SDC) }
set out build/duty/hsc
if {[info exists ::env(DUTY_OUT)]} { set out $::env(DUTY_OUT) }
# High phases that must pass, in % of the period; 50% is always timed first, as the reference of the bounds
set checked {45 55}
if {[info exists ::env(DUTY_HIGH)]} { set checked $::env(DUTY_HIGH) }
set clock_name core_clk
set corners {slow fast}
# Least difference between a measured slack and the one that the move of the edge predicts, in ns
set tolerance 0.002
# Pulse width checks read per corner, worst first
set pulse_count 500

# Stop with the verdict
proc fail {message} {
    puts "duty cycle: FAIL, $message"
    exit 1
}

# Check the inputs
foreach {what file} [list database $db parasitics $spef constraints $sdc] {
    if {![file readable $file]} { fail "no $what file $file" }
}
if {![llength $checked]} { fail "no high phase to check (DUTY_HIGH is empty)" }
foreach phase $checked {
    if {![string is double -strict $phase] || $phase <= 0 || $phase >= 100} {
        fail "high phase '$phase' is not a share of the period between 0 and 100%"
    }
}
set phases [list 50]
foreach phase $checked {
    if {$phase != 50 && $phase ni $phases} { lappend phases $phase }
}
# Remove the table of an earlier run, so that a run that stops leaves none
file mkdir $out
set table [file join $out duty_cycle.txt]
file delete $table

# Write a copy of the constraints for each phase
# Only core_clk's create_clock line changes: it gains a waveform with the falling edge at that share of the
# period, so the period, the ports and all that the constraints set on the clock stay as they are
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set found [lsearch -all -regexp $lines "^create_clock -name $clock_name .*-period \\S+"]
if {[llength $found] != 1} { fail "$sdc has [llength $found] create_clock lines for $clock_name, not one" }
set clock_line [lindex $lines [lindex $found 0]]
if {[string match {*-waveform*} $clock_line]} { fail "$sdc already gives $clock_name a waveform" }
regexp -- {-period (\S+)} $clock_line -> period_word
foreach phase $phases {
    set share [expr {$phase / 100.0}]
    set changed [string map [list "-period $period_word" \
        "-period $period_word -waveform \[list 0 \[expr {$share * $period_word}\]\]"] $clock_line]
    set copy($phase) [file join $out func_high$phase.sdc]
    set target [open $copy($phase) w]
    puts -nonewline $target [join [lreplace $lines [lindex $found 0] [lindex $found 0] $changed] \n]
    close $target
    puts "duty cycle: wrote $copy($phase)"
}

# Graded views of both corners
# Setup and hold are both timed at both corners, and each check takes the worst
set_thread_count $threads
define_corners {*}$corners
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach master $macro_masters {
    foreach corner $corners { read_liberty -corner $corner $grade/${master}_TT_1p8V_25C.lib }
}
puts "duty cycle: reading $db and $spef"
read_db $db
read_spef $spef

# Constraints as written, with the built tree
set ::clock_tree_built 1
puts "duty cycle: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
# Read the parasitics again, because the timer keeps the reduced nets of the first read, which the SDC's
# later set_load does not reach
read_spef $spef
set reference [file join $out timer_constraints.sdc]
write_sdc $reference
set clock [get_clocks $clock_name]
set period [sta::time_sta_ui [$clock period]]

# Registers on the falling edge
set macro_cells {}
foreach master $macro_masters {
    lappend macro_cells {*}[get_cells -hierarchical -filter "ref_name == $master"]
}
set macro_names [lmap cell $macro_cells { get_full_name $cell }]
set falling {}
foreach cell [all_registers -fall_clock $clock -edge_triggered -cells] {
    if {[get_full_name $cell] ni $macro_names} { lappend falling [get_full_name $cell] }
}
set latches [llength [all_registers -level_sensitive -cells]]
puts "duty cycle: [llength $macro_cells] SRAM macros, [llength $falling] other cells on the falling edge, $latches latches"
if {![llength $macro_cells]} { fail "no SRAM macro in $db" }

# SRAM pins
set sram_inputs {}
set sram_clocks {}
foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} {
            lappend sram_clocks $pin
        } else {
            lappend sram_inputs $pin
        }
    }
}

# Kind of a path's start or end
proc pin_kind {pin} {
    global macro_masters
    if {[$pin is_top_level_port]} { return port }
    set master [get_property [$pin instance] ref_name]
    set name [get_property $pin lib_pin_name]
    if {$master in $macro_masters} { return "$master [regsub {\[[0-9]+\]$} $name {}]" }
    if {$name in {GATE SCE}} { return "clock gate" }
    return register
}

# Move of an edge of the clock from the 50% waveform, in units of (high phase - 0.5) * period
proc edge_move {clock_name edge} {
    expr {$edge eq "$clock_name fall" ? 1 : 0}
}

# Paths of each class at one phase
# A half-cycle path is launched on one edge of core_clk and captured on the other. The paths into the SRAMs
# from the rising edge are timed too, as full-cycle paths beside them.
set queries [list \
    fall [list -fall_from $clock] \
    rise [list -rise_from $clock -fall_to $clock] \
    rise [list -rise_from $clock -to $sram_inputs]]
proc time_classes {phase} {
    global queries corners clock_name worst classes
    foreach corner $corners {
        foreach side {max min} {
            foreach {launch query} $queries {
                foreach path [find_timing_paths {*}$query -path_delay $side -scenes $corner \
                        -group_path_count 1000000 -endpoint_path_count 1] {
                    set start [get_property $path startpoint]
                    set end [get_property $path endpoint]
                    set edge [$path target_clk_edge]
                    set capture "[get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]"
                    set relation "$launch to [lindex $capture 1]"
                    if {[lindex $capture 0] ne $clock_name} { set relation "$clock_name $launch to $capture" }
                    set class "[pin_kind $start] -> [pin_kind $end] ($relation)"
                    set move [expr {[edge_move $clock_name $capture] - [edge_move $clock_name "$clock_name $launch"]}]
                    dict set classes $class move,max $move
                    dict set classes $class move,min [expr {-$move}]
                    dict set classes $class ends [get_full_name $end] 1
                    set slack [get_property $path slack]
                    set key [list $phase $corner $side $class]
                    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
                        set worst($key) [list $slack [get_full_name $start] [get_full_name $end]]
                    }
                }
            }
        }
    }
}

# Pulse width checks in a report, as {pin sense slack}
proc pulse_checks {text} {
    set checks {}
    foreach block [lrange [split [regsub -all -line {^Pin: } $text "\x01"] "\x01"] 1 end] {
        if {![regexp {^(\S+)} $block -> pin] ||
                ![regexp {required pulse width \((high|low)\)} $block -> sense] ||
                ![regexp -line {^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
            fail "pulse width check not read: [string range $block 0 200]"
        }
        lappend checks [list $pin $sense $slack]
    }
    return $checks
}

# Worst high and low pulse at the SRAM clock pins and at every clock pin, at one phase
# A listing of every clock pin holds only the worst checks, so a sense that it lacks is at least the last slack
# listed, which is marked as a bound
proc time_pulses {phase} {
    global corners sram_clocks pulse_count pulses
    foreach corner $corners {
        set listed {}
        set nets {}
        foreach pin $sram_clocks {
            set net [get_nets -of_objects $pin]
            if {[get_full_name $net] in $nets} continue
            lappend nets [get_full_name $net]
            with_output_to_variable text {
                report_check_types -min_pulse_width -verbose -net $net -max_count $pulse_count -scenes $corner -digits 4
            }
            lappend listed {*}[pulse_checks $text]
        }
        set names [lmap pin $sram_clocks { get_full_name $pin }]
        set sram {}
        foreach check $listed {
            if {[lindex $check 0] in $names} { lappend sram $check }
        }
        if {[llength $sram] != 2 * [llength $sram_clocks]} {
            fail "[llength $sram] pulse width checks at [llength $sram_clocks] SRAM clock pins at $corner, not two each"
        }
        with_output_to_variable text {
            report_check_types -min_pulse_width -verbose -max_count $pulse_count -scenes $corner -digits 4
        }
        set every [pulse_checks $text]
        if {![llength $every]} { fail "no pulse width check at $corner" }
        foreach {class checks} [list "SRAM clock pins" $sram "every clock pin" $every] {
            set last [tcl::mathfunc::max {*}[lmap check $checks { lindex $check 2 }]]
            foreach sense {high low} {
                set listed [lsort -real -index 2 [lsearch -all -inline -index 1 $checks $sense]]
                if {[llength $listed]} {
                    set pulses([list $phase $corner $sense $class]) [list [lindex $listed 0 2] [lindex $listed 0 0] exact]
                } else {
                    set pulses([list $phase $corner $sense $class]) [list $last - "at least"]
                }
            }
        }
    }
}

# Worst slack of each side and corner over every path
proc time_overall {phase} {
    global corners overall
    foreach corner $corners {
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} { fail "no timed path for $side at $corner" }
            set overall([list $phase $corner $side]) [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        }
    }
}

# Lines of a file
proc file_lines {name} {
    set channel [open $name]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    return $lines
}

# Time each phase
set classes {}
foreach phase $phases {
    puts "duty cycle: timing a high phase of $phase%"
    read_sdc $copy($phase)
    set_propagated_clock [all_clocks]

    # Hold the timer's constraints to the reference but for the clock's waveform
    set written [file join $out timer_high$phase.sdc]
    write_sdc $written
    set before [file_lines $reference]
    set after [file_lines $written]
    if {[llength $before] != [llength $after]} {
        fail "the timer holds [llength $after] constraint lines at $phase%, against [llength $before] as written"
    }
    foreach old $before new $after {
        if {$old ne $new && ![string match "create_clock -name $clock_name *" $new]} {
            fail "the constraints at $phase% differ beyond the clock: $new"
        }
    }
    set waveform [lmap time [$clock waveform] { sta::time_sta_ui $time }]
    set fall [expr {$phase / 100.0 * $period}]
    if {[llength $waveform] != 2 || [lindex $waveform 0] != 0 || abs([lindex $waveform 1] - $fall) > 1e-4} {
        fail "$clock_name has the waveform {$waveform} at $phase%, not {0 $fall}"
    }
    if {[sta::time_sta_ui [$clock period]] != $period || ![$clock is_propagated]} {
        fail "$clock_name lost its period or its propagated latency at $phase%"
    }

    time_overall $phase
    time_classes $phase
    time_pulses $phase
    puts [format "duty cycle: %s%% setup %.3f ns (slow), hold %.3f ns (fast)" $phase \
        $overall([list $phase slow max]) $overall([list $phase fast min])]
}

# Classes that move with the duty cycle
set moving {}
dict for {class facts} $classes {
    if {[dict get $facts move,max] != 0 || [dict get $facts move,min] != 0} { lappend moving $class }
}
set half_ends 0
foreach class $moving { incr half_ends [dict size [dict get $classes $class ends]] }
puts "duty cycle: [llength $moving] half-cycle path classes, $half_ends endpoints"

# Worst slack over the corners, with the corner last
proc worst_corner {table phase which class} {
    upvar #0 $table values
    global corners
    set best ""
    foreach corner $corners {
        set key [list $phase $corner $which $class]
        if {![info exists values($key)]} continue
        if {$best eq "" || [lindex $values($key) 0] < [lindex $best 0]} { set best [concat $values($key) $corner] }
    }
    return $best
}

# Check the slacks against the move of the falling edge
# Each slack must equal its 50% figure plus the class's move times (phase - 50%) of the period
set mismatches {}
foreach phase $phases {
    set shift [expr {($phase - 50) / 100.0 * $period}]
    foreach class [dict keys $classes] {
        foreach corner $corners {
            foreach side {max min} {
                set key [list $phase $corner $side $class]
                set base [list 50 $corner $side $class]
                if {![info exists worst($key)] || ![info exists worst($base)]} continue
                set predicted [expr {[lindex $worst($base) 0] + [dict get $classes $class move,$side] * $shift}]
                if {abs([lindex $worst($key) 0] - $predicted) > $tolerance} {
                    lappend mismatches [format "%s%% %s %s %s: %.4f ns, %.4f ns predicted" $phase $class $corner \
                        $side [lindex $worst($key) 0] $predicted]
                }
            }
        }
    }
    foreach name [array names pulses [list $phase *]] {
        lassign $name - corner sense class
        set base [list 50 $corner $sense $class]
        if {[lindex $pulses($name) 2] ne "exact" || [lindex $pulses($base) 2] ne "exact"} continue
        set predicted [expr {[lindex $pulses($base) 0] + ($sense eq "high" ? 1 : -1) * $shift}]
        if {abs([lindex $pulses($name) 0] - $predicted) > $tolerance} {
            lappend mismatches [format "%s%% %s %s pulse at %s: %.4f ns, %.4f ns predicted" $phase $class $sense \
                $corner [lindex $pulses($name) 0] $predicted]
        }
    }
    # A path outside the classes that moves shows as an overall slack below both the 50% figure and the classes
    foreach corner $corners {
        foreach side {max min} {
            set floor $overall([list 50 $corner $side])
            foreach class [dict keys $classes] {
                set key [list $phase $corner $side $class]
                if {[info exists worst($key)]} { set floor [expr {min($floor, [lindex $worst($key) 0])}] }
            }
            if {$overall([list $phase $corner $side]) < $floor - $tolerance} {
                lappend mismatches [format "%s%% %s %s: overall %.4f ns below %.4f ns, from a path outside the classes" \
                    $phase $corner $side $overall([list $phase $corner $side]) $floor]
            }
        }
    }
}

# Range of the high phase that each class allows, from its 50% slack
# A slack that grows with the high phase bounds it from below, one that shrinks bounds it from above
set ranges {}
proc allow {kind name side slack move} {
    global period ranges
    if {$move == 0} return
    set limit [expr {50.0 - $move * 100.0 * $slack / $period}]
    set bound [expr {$move > 0 ? "low" : "high"}]
    dict lappend ranges $bound [list $limit $name $side $slack $kind]
}
foreach class $moving {
    foreach side {max min} {
        set found [worst_corner worst 50 $side $class]
        if {$found eq ""} continue
        allow path $class [expr {$side eq "max" ? "setup" : "hold"}] [lindex $found 0] [dict get $classes $class move,$side]
    }
}
foreach class {"SRAM clock pins" "every clock pin"} {
    foreach sense {high low} {
        set found [worst_corner pulses 50 $sense $class]
        if {[lindex $found 2] ne "exact"} continue
        allow pulse "pulse width, $class" "$sense pulse" [lindex $found 0] [expr {$sense eq "high" ? 1 : -1}]
    }
}

# Tightest bounds, of the half-cycle paths alone and with the pulse widths
proc range_text {kinds} {
    global ranges
    set text {}
    foreach bound {low high} order {-decreasing -increasing} none {"no lower bound" "no upper bound"} {
        set entries {}
        if {[dict exists $ranges $bound]} {
            foreach entry [dict get $ranges $bound] {
                if {[lindex $entry 4] in $kinds} { lappend entries $entry }
            }
        }
        if {![llength $entries]} {
            lappend text $none
        } else {
            lappend text [format "%.2f%% (%s, %s)" {*}[lrange [lindex [lsort -real $order -index 0 $entries] 0] 0 2]]
        }
    }
    return "from [lindex $text 0] up to [lindex $text 1]"
}
set path_range [range_text path]
set full_range [range_text {path pulse}]

# Failures at the checked phases, worst first
set failures {}
foreach phase $phases {
    foreach class $moving {
        foreach side {max min} {
            set found [worst_corner worst $phase $side $class]
            if {$found ne "" && [lindex $found 0] < 0} {
                lappend failures [list [lindex $found 0] [format "%s%%: %s %s %.3f ns at %s" $phase $class \
                    [expr {$side eq "max" ? "setup" : "hold"}] [lindex $found 0] [lindex $found 3]]]
            }
        }
    }
    foreach name [lsort [array names pulses [list $phase *]]] {
        lassign $name - corner sense class
        lassign $pulses($name) slack pin kind
        # A bound from a listing that held no check of this sense says nothing of a failure
        if {$kind eq "exact" && $slack < 0} {
            lappend failures [list $slack [format "%s%%: pulse width, %s, %s pulse %.3f ns at %s (%s)" $phase $class \
                $sense $slack $corner $pin]]
        }
    }
}

set failures [lmap entry [lsort -real -index 0 $failures] { lindex $entry 1 }]

# Verdict
set names [join [lmap phase $checked { string cat $phase % }] " and "]
if {!$half_ends} {
    set verdict "FAIL, no half-cycle path found on $clock_name"
} elseif {[llength $mismatches]} {
    set verdict "FAIL, [llength $mismatches] slacks did not move as the falling edge predicts: [lindex $mismatches 0]"
} elseif {[llength $failures]} {
    set verdict "FAIL at [lindex $failures 0]"
    if {[llength $failures] > 1} { append verdict ", and [expr {[llength $failures] - 1}] more failing checks" }
} else {
    set verdict "PASS at $names"
}

# Write the table
set report [open $table.new w]
puts $report "Duty cycle of $clock_name, period $period ns"
puts $report "Database: $db"
puts $report "Parasitics: $spef"
puts $report "Constraints: $sdc, with the falling edge of $clock_name moved in a copy for each phase ([file join $out func_highN.sdc])"
puts $report "Cells: $slow_lib (slow) and $fast_lib (fast), with the constraints' derates"
puts $report "SRAMs: graded typical views with the constraints' derates at both corners, so every figure through them is an estimate"
puts $report "Clocks propagated through the routed tree"
puts $report "A half-cycle path's hold is checked against the rising edge before its launch; the SRAM read data's window after the next rising edge is the capture hold check's"
puts $report ""
puts $report "[llength $macro_cells] SRAM macros launch read data on the falling edge; [llength $falling] other cells use the falling edge, $latches latches"
puts $report ""
puts $report "Worst slack over every path (ns)"
puts $report [format "  %-6s %12s %12s %12s %12s" high "setup slow" "setup fast" "hold slow" "hold fast"]
foreach phase $phases {
    puts $report [format "  %-6s %12.4f %12.4f %12.4f %12.4f" $phase% \
        $overall([list $phase slow max]) $overall([list $phase fast max]) \
        $overall([list $phase slow min]) $overall([list $phase fast min])]
}
puts $report ""
puts $report "Path classes at the SRAMs and on the falling edge (worst slack in ns; full-cycle classes do not move)"
foreach class [lsort [dict keys $classes]] {
    set facts [dict get $classes $class]
    set kind [expr {$class in $moving ? "half cycle" : "full cycle"}]
    puts $report "  $class"
    puts $report "    $kind, [dict size [dict get $facts ends]] endpoints"
    puts $report [format "    %-6s %12s %12s %12s %12s" high "setup slow" "setup fast" "hold slow" "hold fast"]
    foreach phase $phases {
        set row {}
        foreach side {max min} {
            foreach corner $corners {
                set key [list $phase $corner $side $class]
                lappend row [expr {[info exists worst($key)] ? [format %.4f [lindex $worst($key) 0]] : "-"}]
            }
        }
        puts $report [format "    %-6s %12s %12s %12s %12s" $phase% {*}$row]
    }
    foreach side {max min} {
        set key [list 50 slow $side $class]
        if {[info exists worst($key)]} {
            puts $report "    worst [expr {$side eq "max" ? "setup" : "hold"}] at 50% slow: [lindex $worst($key) 1] -> [lindex $worst($key) 2]"
        }
    }
}
puts $report ""
puts $report "Pulse width (worst slack in ns and its pin; 'at least' where the listing held no check of that sense)"
foreach class {"SRAM clock pins" "every clock pin"} {
    puts $report "  $class"
    foreach phase $phases {
        foreach corner $corners {
            foreach sense {high low} {
                lassign $pulses([list $phase $corner $sense $class]) slack pin kind
                puts $report [format "    %-6s %-5s %-5s %9.4f  %s%s" $phase% $corner $sense $slack $pin \
                    [expr {$kind eq "exact" ? "" : " (at least)"}]]
            }
        }
    }
}
puts $report ""
puts $report "High phase that each check allows, from its worst slack at 50% over both corners (%)"
puts $report "A path from the falling edge to the rising one loses (high phase - 50%) of the period in setup and gains it in hold"
foreach bound {low high} {
    if {![dict exists $ranges $bound]} continue
    foreach entry [lsort -real -index 0 [dict get $ranges $bound]] {
        lassign $entry limit name side slack kind
        puts $report [format "  %-5s %7.2f  %s, %s (%.4f ns at 50%%)" [expr {$bound eq "low" ? "from" : "up to"}] \
            $limit $name $side $slack]
    }
}
puts $report "  Half-cycle paths: $path_range"
puts $report "  With the pulse widths: $full_range"
puts $report ""
if {[llength $mismatches]} {
    puts $report "Slacks that did not move as the falling edge predicts"
    foreach line $mismatches { puts $report "  $line" }
    puts $report ""
}
if {[llength $failures]} {
    puts $report "Failing checks"
    foreach line $failures { puts $report "  $line" }
    puts $report ""
}
puts $report "duty cycle: $verdict"
close $report
file rename -force $table.new $table
puts "duty cycle: wrote $table"
puts "duty cycle: half-cycle paths allow a high phase $path_range"
puts "duty cycle: with the pulse widths, $full_range"
foreach line $failures { puts "duty cycle: failing $line" }
puts "duty cycle: done in [expr {[clock seconds] - $started}] s"
puts "duty cycle: $verdict"
if {![string match PASS* $verdict]} { exit 1 }
