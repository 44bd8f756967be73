# Placed timing in the functional mode

source flow/settings.tcl
read_stage 6_place constraints/func.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $flow_out/reports
file mkdir $reports
estimate_parasitics -placement

# Summary
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set summary [open $reports/summary.txt w]
foreach {label value} [list setup_wns_ns $setup_wns setup_tns_ns $setup_tns hold_wns_ns $hold_wns cell_area_um2 $cell_area] {
    puts $summary [format "%-16s %12.3f" $label $value]
    puts [format "report: %-16s %12.3f" $label $value]
}
close $summary

# Insertion delay from the placement
# Estimate each register's clock arrival from its distance to the clock pin along the trunk: 0.45 ns a
# millimetre of double-width trunk, 0.7 ns for a clock gate in front of it and 1.1 ns for two leaf levels
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set latest 0.0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {__se?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $clock_x) + abs(([$box yMin] + [$box yMax]) / 2 - $clock_y)) / double($dbu)}]
    set gated 0
    set clock_net [[$inst findITerm CLK] getNet]
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} { set gated 1 }
    }
    set arrival [expr {0.45 * $distance / 1000.0 + 0.7 * $gated + 1.1}]
    set farthest [expr {max($farthest, $distance)}]
    set latest [expr {max($latest, $arrival)}]
}
set summary [open $reports/summary.txt a]
puts $summary [format "%-16s %12.3f" farthest_register_um $farthest]
puts $summary [format "%-16s %12.3f" insertion_estimate_ns $latest]
close $summary
puts [format "report: farthest register %.0f um from the clock pin, insertion delay estimate %.2f ns" $farthest $latest]

# Worst paths of each clock
report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 10 -format full -fields {fanout cap slew} -digits 3 > $reports/worst_paths.txt
report_checks -path_delay max -corner slow -path_group apb_pclk -group_path_count 3 -format full -fields {fanout cap slew} -digits 3 >> $reports/worst_paths.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format end -digits 3 >> $reports/worst_paths.txt

# Worst endpoints by unit, all within 2 ns of failing
with_output_to_variable text { report_checks -path_delay max -corner slow -path_group core_clk -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0 -format end }
set units {}
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\s(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> endpoint slack]} continue
    set name [string map {\\ ""} $endpoint]
    if {![regexp {^(gen_lane\[[0-9]+\]\.u_lane|[^./]+)} $name -> unit]} { set unit "(top level)" }
    if {![dict exists $units $unit]} { dict set units $unit [list 0 0 $slack 0.0] }
    lassign [dict get $units $unit] count failing worst total
    incr count
    if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
    }
    dict set units $unit [list $count $failing [expr {min($worst, $slack)}] $total]
}
set by_unit [open $reports/units.txt w]
puts $by_unit [format "%-24s %12s %10s %10s %10s" unit within_2ns failing worst_ns tns_ns]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count failing worst total
    puts $by_unit [format "%-24s %12d %10d %10.3f %10.3f" $unit $count $failing $worst $total]
}
close $by_unit
puts "report: [dict size $units] units with endpoints within 2 ns, see $reports/units.txt"

# MQ coder loop of each lane
set mq [open $reports/mq_loop.txt w]
close $mq
for {set lane 0} {$lane < 3} {incr lane} {
    set cells [get_cells "*lane*${lane}*.u_lane.u_mq.*"]
    report_checks -path_delay max -corner slow -from $cells -to [get_cells "*lane*${lane}*.u_lane.u_mq.interval*"] -group_path_count 2 -format full -digits 3 >> $reports/mq_loop.txt
    report_checks -path_delay max -corner slow -from $cells -to [get_cells "*lane*${lane}*.u_lane.u_mq.decision*"] -group_path_count 2 -format full -digits 3 >> $reports/mq_loop.txt
}

# SRAM reads
report_checks -path_delay max -corner slow -from [get_cells *u_macro] -group_path_count 8 -format full -fields {cap slew} -digits 3 > $reports/sram_reads.txt
report_checks -path_delay max -corner slow -from [get_cells {*dout0* *dout1*}] -group_path_count 8 -format full -digits 3 >> $reports/sram_reads.txt

# Stream output ports
report_checks -path_delay max -corner slow -to [get_ports {m_axis_*}] -group_path_count 3 -format full -fields {cap slew} -digits 3 > $reports/output_ports.txt

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Congestion of a trial global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
puts "report: wrote $reports"
