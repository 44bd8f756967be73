# Floorplan budget: the figures that a macro arrangement is planned from
# Reads a stage's database (CHECK_STAGE, the floorplan stage unless given) and reports
#  - the synthesized cell area of each unit, by the cell's name or else the name of the net that it drives,
#  - the free row area of each region of the floorplan (rows outside the macros and their halos, cut at the
#    clock reach), regions named as in the floorplan check: macros whose heights overlap form a row,
#  - the centre of each macro port's signal pins, and its distance from the clock pin (x + y).
# The report goes to BUDGET_OUT, or to standard output.

source flow/settings.tcl
set stage 1_floorplan
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
if {![file exists $flow_out/$stage.odb]} {
    puts "budget: FAIL $flow_out/$stage.odb does not exist"
    exit 1
}
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {double($value) / $dbu} }
set out stdout
if {[info exists ::env(BUDGET_OUT)]} { set out [open $::env(BUDGET_OUT) w] }

# Cell area by unit
# A cell takes its unit from its own name, or else from the name of a net on its pins; the cells that neither
# names (synthesis numbers the combinational cells) take the unit that most of the cells on their nets have,
# over up to eight passes
proc unit_of_name {name} {
    if {[regexp {^\\?(gen_lane\[[0-9]+\]\.u_lane|u_[a-z_]+)\.} [string map {\\ ""} $name] -> unit]} { return $unit }
    return ""
}
set unit_of {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macros $inst; continue }
    lappend cells $inst
    set unit [unit_of_name [$inst getName]]
    if {$unit eq ""} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set unit [unit_of_name [$net getName]]
            if {$unit ne ""} break
        }
    }
    if {$unit ne ""} { dict set unit_of [$inst getName] $unit }
}
for {set pass 0} {$pass < 8} {incr pass} {
    set found {}
    foreach inst $cells {
        if {[dict exists $unit_of [$inst getName]]} continue
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[dict exists $unit_of $name]} { dict incr votes [dict get $unit_of $name] }
            }
        }
        if {[dict size $votes]} {
            dict set found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
    }
    if {![dict size $found]} break
    set unit_of [dict merge $unit_of $found]
}
set units {}
foreach inst $cells {
    set master [$inst getMaster]
    set unit [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "none"}]
    if {![dict exists $units $unit]} { dict set units $unit 0.0 }
    dict set units $unit [expr {[dict get $units $unit] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {[llength $macros] != 8} {
    puts "budget: FAIL [llength $macros] macros, 8 expected"
    exit 1
}
set total 0.0
puts $out "unit                         cell area (um2)"
foreach unit [lsort [dict keys $units]] {
    puts $out [format "%-28s %10.0f" $unit [dict get $units $unit]]
    set total [expr {$total + [dict get $units $unit]}]
}
puts $out [format "%-28s %10.0f" total $total]

# Macro rows by overlapping heights, lettered from the north, as the floorplan check names them
set macro_rows {}
foreach macro [lsort -real -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    list [um [$box yMin]] [um [$box yMax]] [um [$box xMin]] [um [$box xMax]]
}]] {
    lassign $macro y0 y1 x0 x1
    if {[llength $macro_rows] && $y0 < [lindex $macro_rows end 1]} {
        lassign [lindex $macro_rows end] row_y0 row_y1 row_x0 row_x1
        lset macro_rows end [list $row_y0 [expr {max($row_y1, $y1)}] [expr {min($row_x0, $x0)}] [expr {max($row_x1, $x1)}]]
    } else {
        lappend macro_rows $macro
    }
}
set row_letters [lreverse [lrange {a b c d e f g h} 0 [expr {[llength $macro_rows] - 1}]]]
proc region_of {x y} {
    global macro_rows row_letters
    set previous ""
    foreach row $macro_rows letter $row_letters {
        lassign $row y0 y1 x0 x1
        if {$y < $y0} { return [expr {$previous eq "" ? "south_band" : "channel_$previous$letter"}] }
        if {$y < $y1} {
            if {$x < $x0} { return [expr {$previous eq "" ? "west_block" : "row_${letter}_west"}] }
            if {$x > $x1} { return row_${letter}_east }
            return row_${letter}_between
        }
        set previous $letter
    }
    return north_band
}

# Free row area by region, on a 5 um grid
set step 5.0
set keep_out {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_out [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
set free {}
set free_total 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set height [expr {[um [$box yMax]] - [um [$box yMin]]}]
    for {set x [expr {[um [$box xMin]] + $step / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $step}]} {
        set blocked 0
        foreach k $keep_out {
            lassign $k kx0 ky0 kx1 ky1
            if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} { set blocked 1; break }
        }
        if {$blocked} continue
        set region [region_of $x $y]
        if {![dict exists $free $region]} { dict set free $region 0.0 }
        dict set free $region [expr {[dict get $free $region] + $step * $height}]
        set free_total [expr {$free_total + $step * $height}]
    }
}
puts $out ""
puts $out "region                       free row area (um2)"
foreach region [lsort [dict keys $free]] {
    puts $out [format "%-28s %10.0f" $region [dict get $free $region]]
}
puts $out [format "%-28s %10.0f" total $free_total]
puts $out [format "cell area over free row area: %.3f" [expr {$total / $free_total}]]

# Macro ports: centre of the signal pins of each port, and the clock pin's distance from the die's corner
puts $out ""
puts $out "macro                                          port  centre x   centre y   pins  clock x + y"
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
    foreach port {0 1} {
        set sx 0.0
        set sy 0.0
        set count 0
        set clock ""
        foreach iterm [$macro getITerms] {
            set mterm [$iterm getMTerm]
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {![regexp "^\[a-z\]+${port}(\\\[\[0-9\]+\\\])?\$" $pin]} continue
            set box [$iterm getBBox]
            set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
            set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
            if {$pin eq "clk$port"} { set clock [expr {$cx + $cy}] }
            set sx [expr {$sx + $cx}]
            set sy [expr {$sy + $cy}]
            incr count
        }
        if {$count == 0 || $clock eq ""} {
            puts "budget: FAIL no pins of port $port found on [$macro getName]"
            exit 1
        }
        puts $out [format "%-46s %4d %9.1f %9.1f %6d %9.1f" [string map {\\ ""} [$macro getName]] $port \
            [expr {$sx / $count}] [expr {$sy / $count}] $count $clock]
    }
}
if {$out ne "stdout"} { close $out }
