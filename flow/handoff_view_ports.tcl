# Ortanique-HSC slow timing view against the flat timing at the ports

source flow/settings.tcl
set views $::env(HANDOFF_OUT)
set flat $::env(HANDOFF_FIGURES)
set flat_sdc [file rootname $flat].sdc
set result $::env(HANDOFF_VIEW_PORTS)
set corner ss_100C_1v60

# Abstract and slow timing view of the block, and the cells that drive its clock pins
read_lef $tech_lef
read_lef $views/hsc.lef
read_liberty $views/hsc_$corner.lib
read_liberty $grade/sky130_fd_sc_hd__$corner.lib

# Top with one instance of the block, every pin on a port of the same name
set master [[ord::get_db] findMaster hsc]
set buses {}
set scalars {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base index]} {
        set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
        dict set buses $base [list $direction $high]
    } else {
        dict set scalars $name $direction
    }
}
set names [concat [dict keys $scalars] [dict keys $buses]]
set wrapper_file $views/compare/view_top.v
file mkdir [file dirname $wrapper_file]
set wrapper [open $wrapper_file w]
puts $wrapper "module view_top ([join $names {, }]);"
dict for {name direction} $scalars {
    puts $wrapper "  $direction $name;"
}
dict for {name entry} $buses {
    lassign $entry direction high
    puts $wrapper "  $direction \[$high:0\] $name;"
}
puts $wrapper "  hsc u_hsc ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design view_top

# Clocks, uncertainty, loads and the clock pins' driving cell as the flat run held them
# The flat run's times count from the clock at the driving cell's input, so its clock pins keep that cell here.
# Propagate the clocks, as a top does after its tree, because the view gives its tree's delay as clock-tree
# arcs of the clock pins, which an ideal clock takes the wrong way round
set source [open $flat_sdc]
set applied 0
while {[gets $source line] >= 0} {
    if {[regexp {^(create_clock|set_clock_uncertainty|set_load) } $line]
            || [regexp {^set_driving_cell .*\[get_ports \{(core_clk|apb_pclk)\}\]$} $line]} {
        eval $line
        incr applied
    }
}
close $source
set_propagated_clock [all_clocks]

# Cell derates of the block's constraints on the instance, as the integration notes ask of the top
set source [open constraints/common.sdc]
while {[gets $source line] >= 0} {
    if {[regexp {^set_timing_derate -(late|early) -cell_delay [0-9.]+$} $line]} {
        eval $line
        incr applied
    }
}
close $source
puts "view ports: $applied constraint lines applied"
if {[llength [all_clocks]] != 2} {
    error "view ports: [llength [all_clocks]] clocks from $flat_sdc, not core_clk and apb_pclk"
}

# Flat times at the stream and APB ports
# An input arrives as it does in the flat run, with its slew there; an output is compared with the flat run's
# required time
set flat_rows {}
set source [open $flat]
while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "port"} continue
    if {[llength $fields] != 8} {
        error "view ports: unparsed line in $flat: $line"
    }
    lassign $fields kind port direction side slack at slew clock
    # Leave out apb_presetn, whose bound is a set_max_delay that the view does not hold
    if {![regexp {^(s_axis|m_axis|apb)_} $port] || $port eq "apb_presetn"} continue
    lappend flat_rows [list $port $direction $side $slack $at $slew $clock]
    if {$direction eq "input"} {
        set_input_delay -clock $clock -$side -add_delay $at [get_ports $port]
        set_input_transition -$side $slew [get_ports $port]
    } else {
        set_output_delay -clock $clock -$side -add_delay 0.0 [get_ports $port]
    }
}
close $source
puts "view ports: [llength $flat_rows] port times from $flat"
if {![llength $flat_rows]} {
    error "view ports: no stream or APB port in $flat"
}

# Slack of each port by the view
set target [open $result.new w]
puts $target [join {port direction side flat_slack view_slack} \t]
foreach row $flat_rows {
    lassign $row port direction side slack at slew clock
    set anchor [expr {$direction eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $anchor [get_ports $port] -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        error "view ports: the view has no $side arc at $port"
    }
    if {$direction eq "input"} {
        set view_slack [get_property $path slack]
    } else {
        set arrival [sta::time_sta_ui [$path data_arrival_time]]
        set view_slack [expr {$side eq "max" ? $at - $arrival : $arrival - $at}]
    }
    puts $target [join [list $port $direction $side $slack [format %.4f $view_slack]] \t]
}
close $target
file rename -force $result.new $result
puts "view ports: wrote $result"
