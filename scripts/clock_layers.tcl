# Clock layers of the routed design

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }

# Keep the reports beside the database, so that a damaged copy writes its own
set reports [file join [file dirname $flow_out/$stage] reports]
file mkdir $reports
set allowed {met3 met4}
# Pin access may leave the clock layers, or taper to single width, within two cell rows of a pin
set access_reach 6.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
puts "clock layers: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($access_reach * $dbu)}]
set failures 0

proc fail {text} {
    global failures
    if {$failures < 40} { puts "clock layers: FAIL $text" }
    incr failures
}

# Clock network
# Walk each clock from its pin through buffers, inverters and clock gates; a net above the leaf level drives
# no register or macro clock pin
set upper {}
set leaves 0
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
        } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|s?dlclkp)_} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        } else {
            fail "[$net getName] drives [$inst getName] ([$master getName]), which is neither a sink nor a tree cell"
        }
    }
    if {$sink} {
        incr leaves
    } else {
        lappend upper $net
    }
}
puts "clock layers: [llength $upper] clock nets above the leaf level, $leaves leaf nets"
if {![llength $upper]} {
    fail "no clock net above the leaf level"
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
set report [open $reports/clock_layers.txt w]
puts $report [format "%-48s %-12s %10s %10s %s" net layers met3_um met4_um narrowest_um]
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
    set narrowest ""
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        set layer [$shape getTechLayer]
        set layer_name [$layer getName]
        set width [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
        set long [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
        dict set layers $layer_name 1
        if {$layer_name in $allowed} {
            dict set length $layer_name [expr {[dict get $length $layer_name] + $long}]
            # Judge the width of wires, not of the ends that join a via; a taper into a pin is pin access
            set double [expr {2.0 * [$layer getWidth] / $dbu}]
            if {$long <= 2 * $width} continue
            if {$width >= $double - 0.001} {
                if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
            } elseif {[inside $shape $boxes]} {
                set access_length [expr {$access_length + $long}]
            } else {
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
    if {$narrowest eq ""} { set narrowest 0.0 }
    puts $report [format "%-48s %-12s %10.1f %10.1f %.2f" $name [join [lsort [dict keys $layers]] ,] \
        [dict get $length met3] [dict get $length met4] $narrowest]
}
close $report
puts [format "clock layers: %.0f um of pin access below met3 or at single width, within %.0f um of the pins" $access_length $access_reach]
puts "clock layers: wrote $reports/clock_layers.txt"

if {$failures > 0} {
    puts "clock layers: FAIL, $failures faults on the clock nets above the leaf level"
    exit 1
}
puts "clock layers: PASS, every clock net above the leaf level is on [join $allowed { and }] at double width"
