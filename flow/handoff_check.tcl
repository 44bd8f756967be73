# Ortanique-HSC abstract and timing view check

source flow/settings.tcl
set views $::env(HANDOFF_VIEWS)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

# Report a failed item and go on
proc fail {message} {
    global failures
    incr failures
    puts "handoff check: FAIL $message"
}

# Abstract
read_lef $tech_lef
read_lef $views/hsc.lef
set master [[ord::get_db] findMaster hsc]
if {$master eq "NULL"} {
    fail "the abstract has no macro hsc"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "handoff check: abstract of class %s, %.2f x %.2f um" [$master getType] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
if {[$master getType] ne "BLOCK"} {
    fail "the abstract is of class [$master getType], not BLOCK"
}

# Outline of the product's settings
puts [format "handoff check: the settings of %s give a die of %.2f x %.2f um" $product $die_width $die_height]
if {$width != round($die_width * $dbu) || $height != round($die_height * $dbu)} {
    fail [format "the abstract is %.2f x %.2f um, not the die of the settings" \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# Pins of the abstract by layer
# Signal pins must lie on met1 to met4, supply pins on met5 at the west or east edge
set signal_layers {met1 met2 met3 met4}
set lef_pins {}
set supply_pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set edge_shapes 0
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict incr layers [[$box getTechLayer] getName]
            incr shapes
            if {[$box xMin] == 0 || [$box xMax] == $width} { incr edge_shapes }
        }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pins
        puts "handoff check: supply pin $name with $shapes shapes on [dict keys $layers]"
        if {[dict keys $layers] ne "met5" || $edge_shapes != $shapes} {
            fail "supply pin $name has shapes off met5 or away from the west and east edges"
        }
    } else {
        dict set lef_pins $name [string tolower [$mterm getIoType]]
        foreach layer [dict keys $layers] {
            if {$layer ni $signal_layers} { fail "signal pin $name has a shape on $layer" }
        }
        if {$shapes == 0} { fail "signal pin $name has no shape" }
    }
}
puts "handoff check: abstract has [dict size $lef_pins] signal pins and $supply_pins supply pins"
if {$supply_pins != 2} {
    fail "the abstract has $supply_pins supply pins, not VPWR and VGND"
}

# Obstructions of the abstract by layer
set obstructions {}
foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
}
dict for {layer count} $obstructions {
    puts "handoff check: $count obstructions on $layer"
}
foreach layer $signal_layers {
    if {![dict exists $obstructions $layer]} { fail "the abstract has no obstruction on $layer" }
}

# Timing views of the three corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views/hsc_$corner.lib
}

# Pins of each timing view against the abstract
foreach corner $corners {
    set cell [get_lib_cells hsc_$corner/hsc]
    if {![llength $cell]} {
        fail "the timing view of $corner has no cell hsc"
        continue
    }
    set lib_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                dict set lib_pins [$member bus_name] [get_property $member direction]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            dict set lib_pins [$port bus_name] [get_property $port direction]
        }
    }
    $iterator finish
    puts "handoff check: timing view of $corner has [dict size $lib_pins] signal pins"
    dict for {name direction} $lef_pins {
        if {![dict exists $lib_pins $name]} {
            fail "$name of the abstract is missing from the timing view of $corner"
        } elseif {[dict get $lib_pins $name] ne $direction} {
            fail "$name is $direction in the abstract and [dict get $lib_pins $name] in the timing view of $corner"
        }
    }
    dict for {name direction} $lib_pins {
        if {![dict exists $lef_pins $name]} { fail "$name of the timing view of $corner is missing from the abstract" }
    }
}

# Top with one instance of the block
# Connect every pin of the abstract to a port of the same name, whole buses at once
set buses {}
set scalars {}
dict for {name direction} $lef_pins {
    if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base index]} {
        set high [expr {[dict exists $buses $base] ? max([lindex [dict get $buses $base] 1], $index) : $index}]
        dict set buses $base [list $direction $high]
    } else {
        dict set scalars $name $direction
    }
}
set wrapper_file $views/check/handoff_top.v
file mkdir [file dirname $wrapper_file]
set wrapper [open $wrapper_file w]
puts $wrapper "module handoff_top ([join [concat [dict keys $scalars] [dict keys $buses]] {, }]);"
dict for {name direction} $scalars {
    puts $wrapper "  $direction $name;"
}
dict for {name entry} $buses {
    lassign $entry direction high
    puts $wrapper "  $direction \[$high:0\] $name;"
}
set connections [lmap name [concat [dict keys $scalars] [dict keys $buses]] { format ".%s(%s)" $name $name }]
puts $wrapper "  hsc u_hsc ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
link_design handoff_top

# Clocks at the block's pins
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
set_input_delay -clock core_clk 0.0 [get_ports {s_axis_tdata[0]}]
set_input_delay -clock apb_pclk 0.0 [get_ports {apb_psel}]
set_output_delay -clock core_clk 0.0 [get_ports {m_axis_tdata[0]}]
set_output_delay -clock apb_pclk 0.0 [get_ports {apb_prdata[0]}]
set_load 0.020 [all_outputs]

# Arrival at the end of a path
proc arrival {path} {
    get_property [lindex [get_property $path points] end] arrival
}

# A few arcs at each corner
# With the clocks at 0 ns and no port delay, a setup or hold slack gives the view's check at once
foreach corner $corners {
    set results {}
    foreach {label side from to} {
        core_clk_to_m_axis_tdata[0] max core_clk m_axis_tdata[0]
        apb_pclk_to_apb_prdata[0] max apb_pclk apb_prdata[0]
        s_axis_tdata[0]_setup max s_axis_tdata[0] {}
        s_axis_tdata[0]_hold min s_axis_tdata[0] {}
        apb_psel_setup max apb_psel {}
    } {
        set arguments [list -corner $corner -path_delay $side]
        if {$to eq ""} {
            lappend arguments -from [get_ports $from]
        } else {
            lappend arguments -to [get_ports $to]
        }
        set path [lindex [find_timing_paths {*}$arguments] 0]
        if {$path eq ""} {
            fail "$corner has no arc for $label"
            continue
        }
        set clock_period [expr {[string match apb* $from] ? 40.0 : 13.333}]
        switch -glob $label {
            *_setup { set value [expr {$clock_period - [get_property $path slack]}] }
            *_hold { set value [expr {-[get_property $path slack]}] }
            default { set value [arrival $path] }
        }
        lappend results [format "%s %.3f" $label $value]
    }
    puts "handoff check: $corner [join $results {, }] ns"
}
report_checks -corner ss_100C_1v60 -to [get_ports {m_axis_tdata[0]}] -format full_clock_expanded -digits 3
report_checks -corner ff_n40C_1v95 -path_delay min -from [get_ports {s_axis_tdata[0]}] -format full_clock_expanded -digits 3

# Verdict
if {$failures} {
    puts "handoff check: FAIL, $failures items"
    exit 1
}
puts "handoff check: PASS"
