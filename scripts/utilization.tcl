# Core utilization

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }

# Keep the reports beside the database, so that a damaged copy writes its own
set reports [file join [file dirname $flow_out/$stage] reports]
file mkdir $reports
set tolerance 0.005

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
puts "utilization: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc area {width height} {
    global dbu
    expr {double($width) * $height / $dbu / $dbu}
}

# Core and macros
set core [$block getCoreArea]
set core_area [area [$core dx] [$core dy]]
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {$macro_area + [area [$master getWidth] [$master getHeight]]}]
    incr macro_count
}
if {$macro_count != 8} {
    puts "utilization: FAIL $macro_count macros in the layout, 8 expected"
    incr failures
}

# Starting utilization of the synthesized netlist
set start_area 0.0
set start_cells 0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\S+)\s} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        puts "utilization: FAIL netlist cell $name has no abstract"
        incr failures
        continue
    }
    set start_area [expr {$start_area + [area [$master getWidth] [$master getHeight]]}]
    incr start_cells
}
close $channel
if {$start_cells == 0} {
    puts "utilization: FAIL no cell read from $netlist"
    incr failures
}
set start [expr {($start_area + $macro_area) / $core_area}]

# Final utilization of the layout
# Count cells, taps and macros over the core, without fillers, as sign-off gives it
set final_area 0.0
set tap_area 0.0
set final_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set cell_area [area [$master getWidth] [$master getHeight]]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $cell_area}]
    } else {
        set final_area [expr {$final_area + $cell_area}]
        incr final_cells
    }
}
set final [expr {($final_area + $tap_area + $macro_area) / $core_area}]

set report [open $reports/utilization.txt w]
foreach line [list \
    [format "core %.0f um2, macros %.0f um2 in %d" $core_area $macro_area $macro_count] \
    [format "start: %d cells, %.0f um2, utilization %.2f%% (target %.0f%%)" $start_cells $start_area [expr {100 * $start}] [expr {100 * $utilization}]] \
    [format "final: %d cells, %.0f um2, taps %.0f um2, utilization %.2f%%" $final_cells $final_area $tap_area [expr {100 * $final}]]] {
    puts "utilization: $line"
    puts $report $line
}
close $report

if {abs($start - $utilization) > $tolerance} {
    puts [format "utilization: FAIL starting utilization %.2f%% is not %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
    incr failures
}
if {$failures > 0} {
    puts "utilization: FAIL, $failures faults"
    exit 1
}
puts "utilization: PASS"
