# Clock insertion delay and skew

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }

# Keep the reports beside the database, so that a damaged copy writes its own
set reports [file join [file dirname $flow_out/$stage] reports]
file mkdir $reports
set insertion_limit 3.5
set skew_limit 0.6
# Extract with the kit's maximum RC, which goes with the slow corner
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

read_views
puts "clock tree: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set block [ord::get_db_block]

# Parasitics
# Extract a routed database, estimate a placed one
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef $reports/clock_tree.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
    puts "clock tree: extracted parasitics of the routed wires with maximum RC"
} else {
    estimate_parasitics -placement
    puts "clock tree: parasitics estimated from the placement"
}

# Rising-edge arrival of every sink at the slow corner
# A sink is a register or macro clock pin, so the SRAM clock pins count; each value is {early late}
proc arrivals {clock} {
    set found {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock tree: no rising arrival of $clock at [get_full_name $pin]: $text"
        }
        dict set found [get_full_name $pin] [list $early $late]
    }
    return $found
}

# Rising arrival at the clock pin itself
# The constraints drive every input port through a cell outside the block; the tree's own delays start at
# the pin, so take the arrival at the pin's first load, right behind it, as the start
proc pin_arrival {clock} {
    set start ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
        with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock tree: no rising arrival of $clock at [get_full_name $pin]: $text"
        }
        if {$start eq "" || $late < $start} { set start $late }
    }
    if {$start eq ""} {
        error "clock tree: the pin $clock drives nothing"
    }
    return $start
}

# Latest and earliest sink of a clock
proc extremes {found} {
    set latest ""
    set earliest ""
    dict for {pin times} $found {
        lassign $times early late
        if {$latest eq "" || $late > [lindex $latest 1]} { set latest [list $pin $late] }
        if {$earliest eq "" || $early < [lindex $earliest 1]} { set earliest [list $pin $early] }
    }
    list $earliest $latest
}

# Figures of both readings
# The tree's own delays come without the OCV and ageing derates, the derated figures with them
set failures 0
set report [open $reports/clock_tree.txt w]
foreach clock {core_clk apb_pclk} {
    unset_timing_derate
    set start [pin_arrival $clock]
    set plain [arrivals $clock]
    read_sdc constraints/func.sdc
    set derated_start [pin_arrival $clock]
    set derated [arrivals $clock]

    set macro_pins 0
    foreach pin [dict keys $plain] {
        if {[string match sky130_sram_* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} { incr macro_pins }
    }
    lassign [extremes $plain] earliest latest
    lassign [extremes $derated] derated_earliest derated_latest
    set insertion [expr {[lindex $latest 1] - $start}]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    set derated_insertion [expr {[lindex $derated_latest 1] - $derated_start}]
    set derated_skew [expr {[lindex $derated_latest 1] - [lindex $derated_earliest 1]}]

    set lines [list \
        [format "%s: %d sinks, %d of them SRAM clock pins" $clock [dict size $plain] $macro_pins] \
        [format "%s: %.3f ns at the pin, from the driver outside it" $clock $start] \
        [format "%s: earliest %.3f ns at %s" $clock [lindex $earliest 1] [lindex $earliest 0]] \
        [format "%s: latest %.3f ns at %s" $clock [lindex $latest 1] [lindex $latest 0]] \
        [format "%s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $clock $insertion $insertion_limit $skew $skew_limit] \
        [format "%s: derated insertion %.3f ns, derated skew %.3f ns (late against early, not judged)" $clock $derated_insertion $derated_skew]]
    foreach line $lines {
        puts "clock tree: $line"
        puts $report $line
    }
    if {$insertion > $insertion_limit} {
        puts "clock tree: FAIL $clock insertion delay [format %.3f $insertion] ns is over $insertion_limit ns"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "clock tree: FAIL $clock skew [format %.3f $skew] ns is over $skew_limit ns"
        incr failures
    }
}
close $report

if {$failures > 0} {
    puts "clock tree: FAIL, $failures figures over their limits"
    exit 1
}
puts "clock tree: PASS"
