# Figures that judge a macro arrangement at global route
# Reads a stage's database (CHECK_STAGE, global route unless given) and that stage's log, and reports
#  - the gcell edges over their adjusted capacity after global route and after its repair (the stage's own lines),
#  - the worst setup and hold slack at the end of the stage (the stage's last slack lines, slow and fast views,
#    wires of the global route),
#  - the half-perimeter wire length of the signal nets,
#  - the repair buffers, the cells that the repair rebuilt, and the hold cells, by their names,
#  - the power estimate in all and in the clock group at the typical corner, with the wires estimated from the
#    placement and the default activity, as the clock power check reads a stage that is not routed.

source flow/settings.tcl
set stage 8_global_route
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set typical_lib $grade/sky130_fd_sc_hd__tt_025C_1v80.lib
set log $flow_out/logs/$stage.log
foreach file [list $flow_out/$stage.odb $log] {
    if {![file exists $file]} {
        puts "figures: FAIL $file does not exist"
        exit 1
    }
}

# The stage's own lines
set channel [open $log]
set text [read $channel]
close $channel
if {![regexp {flow: ([0-9]+) gcell edges over their adjusted capacity after global route} $text -> edges_route] ||
    ![regexp {flow: ([0-9]+) gcell edges over their adjusted capacity after timing repair} $text -> edges_repair]} {
    puts "figures: FAIL $log holds no count of the edges over capacity"
    exit 1
}
set setup [regexp -all -inline -line {^worst slack max (\S+)} $text]
set hold [regexp -all -inline -line {^worst slack min (\S+)} $text]
if {![llength $setup] || ![llength $hold]} {
    puts "figures: FAIL $log holds no slack lines"
    exit 1
}
set setup [lindex $setup end]
set hold [lindex $hold end]

# Database
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_liberty $typical_lib
foreach lib $macro_libs { read_liberty $lib }
read_db $flow_out/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_values
foreach clock [all_clocks] { set_propagated_clock $clock }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells by name
set counts {repair 0 rebuilt 0 hold 0 cells 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *TAPCELL* $name] || [string match spare_* $name]} continue
    dict incr counts cells
    if {[regexp {^(rebuffer|load_slew|split|wire|max_length|max_cap)[0-9]} $name]} {
        dict incr counts repair
    } elseif {[regexp {^remap[0-9]} $name]} {
        dict incr counts rebuilt
    } elseif {[regexp {^hold[0-9]} $name]} {
        dict incr counts hold
    }
}

# Half-perimeter wire length of the signal nets
set hpwl 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set x0 ""
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq ""} { set x0 $x; set x1 $x; set y0 $y; set y1 $y }
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x0 eq ""} { set x0 $x; set x1 $x; set y0 $y; set y1 $y }
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    if {$x0 eq ""} continue
    set hpwl [expr {$hpwl + double($x1 - $x0 + $y1 - $y0) / $dbu}]
}

# Power
estimate_parasitics -placement
with_output_to_variable report { report_power }
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> clock_power] ||
    ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total_power]} {
    puts "figures: FAIL no clock or total row in the power report"
    exit 1
}

puts [format "figures: %s %s seed %s: edges over %d after global route, %d after repair; setup %.3f ns, hold %.3f ns; half-perimeter wire %.0f um; %d repair buffers, %d rebuilt cells, %d hold cells of %d cells; power %.2f mW, clock %.2f mW" \
    [file tail $flow_out] $stage [expr {[info exists ::env(PLACE_SEED)] ? $::env(PLACE_SEED) : "?"}] \
    $edges_route $edges_repair $setup $hold $hpwl [dict get $counts repair] [dict get $counts rebuilt] \
    [dict get $counts hold] [dict get $counts cells] [expr {$total_power * 1e3}] [expr {$clock_power * 1e3}]]
