# Clock layers of the routed design

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
set database $flow_out/$stage.odb
if {[info exists ::env(CLOCK_LAYERS_DB)]} { set database $::env(CLOCK_LAYERS_DB) }

# Keep the report beside the database, so that a damaged copy writes its own
set report_file [file join [file dirname $database] reports clock_layers.txt]
if {[info exists ::env(CLOCK_LAYERS_REPORT)]} { set report_file $::env(CLOCK_LAYERS_REPORT) }
file mkdir [file dirname $report_file]
set allowed {met3 met4}
# Pin access may leave the clock layers, or taper to single width, within two cell rows of a pin
set access_reach 6.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
puts "clock layers: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_reach * $dbu)}]
set failures 0
set faults {}

proc fail {text} {
    global failures faults
    if {$failures < 40} {
        puts "clock layers: FAIL $text"
        lappend faults $text
    }
    incr failures
}

# Clock network
# Walk each clock from its pin through buffers, inverters and clock gates; a net above the leaf level drives
# no register or macro clock pin
set upper {}
set leaves {}
set queue [lmap port {core_clk apb_pclk} { [$block findBTerm $port] getNet }]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set sink 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {__se?df} [$master getName]]} {
            set sink 1
        } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|clkdlybuf4s[0-9]+|s?dlclkp)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } else {
            fail "[$net getName] drives [$inst getName] ([$master getName]), which is neither a sink nor a tree cell"
        }
    }
    if {$sink} {
        lappend leaves $net
    } else {
        lappend upper $net
    }
}
puts "clock layers: [llength $upper] clock nets above the leaf level, [llength $leaves] leaf nets"
if {![llength $upper]} {
    fail "no clock net above the leaf level"
}
if {![llength $leaves]} {
    fail "no clock net at the leaf level"
}

# Driver of a net, as instance and cell or as port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
    }
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    return "none"
}

# Pin boxes of a net, widened by the access reach
proc pin_boxes {net} {
    global reach
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    return $boxes
}

proc inside {shape boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} { return 1 }
    }
    return 0
}

# Layers and widths of each upper net
set rows {}
set shape [odb::dbShape]
set access_length 0.0
foreach net $upper {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "$name has no routed wire"
        continue
    }
    set boxes [pin_boxes $net]
    set layers {}
    set length [dict create met3 0.0 met4 0.0]
    set total 0.0
    set narrowest ""
    set widest ""
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        set width [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
        set long [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
        dict set layers $layer_name 1
        set total [expr {$total + $long}]
        if {$layer_name in $allowed} {
            dict set length $layer_name [expr {[dict get $length $layer_name] + $long}]
            # Judge the width of wires, not of the ends that join a via; a taper into a pin is pin access
            set double [expr {2.0 * [$layer getWidth] / $dbu}]
            if {$long <= 2 * $width} continue
            if {[inside $shape $boxes] && $width < $double - 0.001} {
                set access_length [expr {$access_length + $long}]
                continue
            }
            if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
            if {$widest eq "" || $width > $widest} { set widest $width }
            if {$width < $double - 0.001} {
                fail [format "%s has a %.2f um wire on %s at (%.2f %.2f), narrower than %.2f um" $name $width $layer_name \
                    [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] $double]
            }
        } elseif {[inside $shape $boxes]} {
            set access_length [expr {$access_length + $long}]
        } else {
            fail [format "%s runs %.2f um on %s at (%.2f %.2f), away from its pins" $name $long $layer_name \
                [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}]]
        }
    }
    if {$narrowest eq ""} {
        set narrowest 0.0
        set widest 0.0
    }
    lappend rows [format "%-66s %-20s %9.1f %9.1f %9.1f %5.2f-%-5.2f %s" $name [join [lsort [dict keys $layers]] ,] \
        $total [dict get $length met3] [dict get $length met4] $narrowest $widest [driver $net]]
}
puts [format "clock layers: %.0f um of pin access below met3 or at single width, within %.0f um of the pins" $access_length $access_reach]

# Length of the leaf nets by layer
set leaf_length {}
foreach net $leaves {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        set layer_name [[$shape getTechLayer] getName]
        if {![dict exists $leaf_length $layer_name]} { dict set leaf_length $layer_name 0.0 }
        dict set leaf_length $layer_name [expr {[dict get $leaf_length $layer_name] + \
            double(max([$shape getDX], [$shape getDY])) / $dbu}]
    }
}

# Verdict
if {$failures > 0} {
    set result "clock layers: FAIL, $failures faults on the clock nets above the leaf level"
} else {
    set result "clock layers: PASS, every clock net above the leaf level is on [join $allowed { and }] at double width"
}

# Report
set report [open $report_file.new w]
puts $report "Clock layers of $database"
puts $report ""
puts $report "Every clock net above the leaf level (one that drives no register or SRAM clock pin) must run on"
puts $report "[join $allowed { and }] at twice the layer's minimum width. Pin access may leave these layers, or taper to"
puts $report "single width, within $access_reach um of a pin. Widths are those of the wires on [join $allowed { and }],"
puts $report "without via ends and pin access; lengths are drawn lengths."
puts $report ""
puts $report "[llength $upper] nets above the leaf level"
puts $report [format "%-66s %-20s %9s %9s %9s %-11s %s" net layers length_um met3_um met4_um width_um driver]
puts $report [join $rows \n]
puts $report ""
set leaf_total [tcl::mathop::+ 0.0 {*}[dict values $leaf_length]]
puts $report [format "%d nets at the leaf level, not held to the clock layers, %.0f um in all:" [llength $leaves] $leaf_total]
foreach layer [lsort [dict keys $leaf_length]] {
    puts $report [format "  %-5s %9.0f um" $layer [dict get $leaf_length $layer]]
}
puts $report ""
puts $report [format "%.0f um of pin access below met3 or at single width" $access_length]
if {[llength $faults]} {
    puts $report "Faults (the first [llength $faults] of $failures):"
    foreach fault $faults {
        puts $report "  $fault"
    }
}
puts $report $result
close $report
file rename -force $report_file.new $report_file
puts "clock layers: wrote $report_file"

puts $result
if {$failures > 0} {
    exit 1
}
