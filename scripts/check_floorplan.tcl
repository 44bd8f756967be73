# Floorplan and scan check

source flow/settings.tcl
set stage 5_spares
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_views
puts "check: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Outline
set die_dx [microns [$die dx]]
set die_dy [microns [$die dy]]
set ratio [expr {$die_dx / $die_dy}]
puts [format "check: die %.2f x %.2f um, ratio %.4f, area %.0f um2" $die_dx $die_dy $ratio [expr {$die_dx * $die_dy}]]
if {abs($ratio - 1.5) > 0.001} {
    fail [format "the die is %.4f wide for its height, not 3:2" $ratio]
}

# Outline of the settings
set outline [list die_width $die_width die_height $die_height core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1]
set measured [list die_width [$die dx] die_height [$die dy] core_x0 [$core xMin] core_y0 [$core yMin] core_x1 [$core xMax] core_y1 [$core yMax]]
foreach {name value} $measured {
    if {$value != round([dict get $outline $name] * $dbu)} {
        fail [format "%s is %.3f um, the settings give %.2f um" $name [microns $value] [dict get $outline $name]]
    }
}
puts [format "check: core (%.2f, %.2f) to (%.2f, %.2f) um" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

# Starting utilization from the synthesized netlist
set cell_area 0.0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\S+)\s} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "netlist cell $name has no abstract"
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: starting utilization %.2f%% of %s (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core)" \
    [expr {100 * $start}] $netlist $cell_area $macro_area $core_area]
if {$start_utilization ne "" && abs($start - $start_utilization) > 0.005} {
    fail [format "the starting utilization is %.2f%%, the settings derive the core for %.1f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
}

# Macro orientation by role
set found {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {prev_tile} $name]} {
        set role prev
    } elseif {[regexp {work_tile} $name]} {
        set role work
    } elseif {[regexp {lane\[([0-9]+)\].*u_(planes|state)} $name -> lane kind]} {
        set role $kind$lane
    } else {
        fail "macro $name has no role"
        continue
    }
    dict set found $role 1
    set expected [dict get $macro_orient $role]
    if {[$inst getOrient] ne $expected} {
        fail "macro $name ($role) is [$inst getOrient], the floorplan gives $expected"
    }
}
if {[dict size $found] != 8} {
    fail "[dict size $found] macro roles found, 8 expected"
}
puts "check: [llength $macros] macros in their orientations"

# Keep-outs
# No cell within the halo of a macro, and no gap from a macro to the core edge that is neither flush nor at
# least the settings' edge gap
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 10} { fail "[$inst getName] lies within the halo of [$macro getName]" }
            incr intruders
        }
    }
}
puts "check: $intruders cells within the $macro_halo um macro halos"
set gap_limit [expr {round($edge_gap * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && $gap < $gap_limit} {
            fail [format "%s is %.2f um from the core's %s edge, neither flush nor %.0f um" [$macro getName] [microns $gap] $side $edge_gap]
        }
    }
}

# Spare cells
# Each group is named spare_<group>_<kind>_<n>, holds the kinds below and stands within the reach of every
# logic cell; the spares make at least 1% of the placed cells
set spare_reach 150.0
set spare_share 0.01
set spare_kinds {
    nand2 {__nand2_[0-9]+$ 2} nor2 {__nor2_[0-9]+$ 2} inv {__inv_[0-9]+$ 2} mux2 {__mux2_[0-9]+$ 1}
    aoi_oai {__[ao][0-9]+[ao]i_[0-9]+$ 1} buf {__buf_[0-9]+$ 1} flop {__sdfrtp_1$ 1} tie {__conb_1$ 1}
}
set spare_groups {}
set spare_cells 0

# Spares that a metal-only change has taken, from its stage's report
# A used spare has every input on a net of the change and drives one; it keeps its group's place and counts
# for the group's contents and reach, since the reach is a property of the base layers
set used_spares {}
if {[info exists ::env(SPARES_USED)]} {
    set channel [open $::env(SPARES_USED)]
    foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
        set name [lindex $line 2]
        if {![regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} $name]} { error "check: $::env(SPARES_USED): no spare in: $line" }
        dict set used_spares $name 1
    }
    close $channel
    puts "check: [dict size $used_spares] spares in use, from $::env(SPARES_USED)"
}
set placed 0
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isFiller] || ![$inst isPlaced]} continue
    incr placed
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> group]} {
        dict lappend spare_groups $group [list $inst $x $y]
        incr spare_cells
    } else {
        lappend logic [list [$inst getName] $x $y]
    }
}

# Contents, ties and marks of each group
# Every input of a spare is tied to a tie cell's low output and every output is open. The gates and tie
# cells are dont_touch and the flops are not, since a dont_touch flop stops the tree builder.
set full_groups {}
set tie_faults 0
dict for {group members} $spare_groups {
    set counts {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
        lassign $member inst x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set master [[$inst getMaster] getName]
        set kind ""
        dict for {name rule} $spare_kinds {
            if {[regexp [lindex $rule 0] $master]} { set kind $name }
        }
        if {$kind eq ""} {
            fail "spare [$inst getName] is a $master, which no kind of the group takes"
            continue
        }
        dict incr counts $kind
        set problems {}
        if {[dict exists $used_spares [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set pin [[$iterm getMTerm] getName]
                if {$net eq "NULL"} {
                    lappend problems "is in use with $pin open"
                } elseif {[$iterm isInputSignal] && [string match spare_*_tie_low [$net getName]]} {
                    lappend problems "is in use with $pin still tied"
                } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
                    lappend problems "is in use with $pin driving nothing"
                }
            }
            if {[llength $problems]} { fail "spare [$inst getName] [join $problems {, }]" }
            continue
        }
        if {[$inst isDoNotTouch] != ($kind ne "flop")} {
            lappend problems [expr {$kind eq "flop" ? "is dont_touch" : "is not dont_touch"}]
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                if {$kind eq "tie" || $net eq "NULL"} continue
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} { lappend problems "drives $pin" }
                continue
            }
            set tied 0
            if {$net ne "NULL"} {
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [[$driver getMTerm] getName] eq "LO" &&
                        [regexp {__conb_1$} [[[$driver getInst] getMaster] getName]]} { set tied 1 }
                }
            }
            if {!$tied} { lappend problems "has $pin not tied low" }
        }
        if {[llength $problems]} {
            if {$tie_faults < 10} { fail "spare [$inst getName] [join $problems {, }]" }
            incr tie_faults
        }
    }
    set missing {}
    dict for {kind rule} $spare_kinds {
        set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$have < [lindex $rule 1]} { lappend missing "$kind $have of [lindex $rule 1]" }
    }
    if {[llength $missing]} {
        fail "spare group $group is short of [join $missing {, }]"
    } else {
        dict set full_groups $group [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
}
set share [expr {$placed ? double($spare_cells) / $placed : 0.0}]
puts [format "check: %d spare cells in %d groups, %d of them full, %.2f%% of %d placed cells, %d spares with a tie or mark fault" \
    $spare_cells [dict size $spare_groups] [dict size $full_groups] [expr {100 * $share}] $placed $tie_faults]
if {$share < $spare_share} {
    fail [format "the spares are %.2f%% of the placed cells, under %.0f%%" [expr {100 * $share}] [expr {100 * $spare_share}]]
}

# Regions of the floorplan
# Macros whose heights overlap form a row, lettered from the north. The channels between the rows must each
# hold a full group, and so must the south and north bands, the west block and the sides of each row when
# they hold 1% of the logic cells or more.
set macro_rows {}
foreach macro [lsort -real -index 0 [lmap inst $macros {
    set box [$inst getBBox]
    list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]]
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

set region_logic {}
foreach cell $logic { dict incr region_logic [region_of {*}[lrange $cell 1 2]] }
set region_spares {}
dict for {group members} $spare_groups {
    foreach member $members { dict incr region_spares [region_of {*}[lrange $member 1 2]] }
}
set region_full {}
dict for {group centre} $full_groups { dict incr region_full [region_of {*}$centre] }
set required {}
foreach lower [lrange $row_letters 0 end-1] upper [lrange $row_letters 1 end] { dict set required channel_$lower$upper 1 }
dict for {region count} $region_logic {
    if {$count >= 0.01 * [llength $logic]} { dict set required $region 1 }
}
foreach region [lsort [dict keys [dict merge $region_logic $required]]] {
    set cells [expr {[dict exists $region_logic $region] ? [dict get $region_logic $region] : 0}]
    set spares [expr {[dict exists $region_spares $region] ? [dict get $region_spares $region] : 0}]
    set full [expr {[dict exists $region_full $region] ? [dict get $region_full $region] : 0}]
    set need [dict exists $required $region]
    puts [format "check: region %-16s %6d logic cells, %5d spare cells, %3d full groups%s" $region $cells $spares $full \
        [expr {$need ? "" : ", none needed"}]]
    if {$need && $full == 0} { fail "region $region holds no full spare group" }
}

# Areas of the lanes
# A lane's area is every reach square of the core that holds ten or more of the lane's named cells
proc square_of {x y} {
    global core spare_reach
    list [expr {int(($x - [microns [$core xMin]]) / $spare_reach)}] [expr {int(($y - [microns [$core yMin]]) / $spare_reach)}]
}
set lane_counts {}
foreach cell $logic {
    lassign $cell name x y
    if {![regexp {^gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} continue
    dict incr lane_counts [list $lane [square_of $x $y]]
}
set lanes [lsort -integer -unique [lmap key [dict keys $lane_counts] { lindex $key 0 }]]
if {![llength $lanes]} { fail "no cell is named after a lane, gen_lane\[k\]" }
foreach lane $lanes {
    set area [dict filter $lane_counts script {key count} { expr {[lindex $key 0] == $lane && $count >= 10} }]
    set squares [lmap key [dict keys $area] { lindex $key 1 }]
    set full 0
    set spares 0
    dict for {group centre} $full_groups {
        if {[lsearch -exact $squares [square_of {*}$centre]] < 0} continue
        incr full
        incr spares [llength [dict get $spare_groups $group]]
    }
    puts [format "check: lane %s area of %d squares of %.0f um, %d named cells in them, %d spare cells, %d full groups" $lane \
        [llength $squares] $spare_reach [tcl::mathop::+ 0 {*}[dict values $area]] $spares $full]
    if {$full == 0} { fail "lane $lane's area holds no full spare group" }
}

# Reach of the groups
# Measure from each logic cell to the nearest full group's centre, along x and y
set centre_bins {}
dict for {group centre} $full_groups {
    lassign $centre x y
    dict lappend centre_bins [list [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]] $centre
}
set worst 0.0
set worst_cell ""
set beyond 0
if {![dict size $full_groups]} {
    fail "no full spare group serves the [llength $logic] logic cells"
} else {
    foreach cell $logic {
        lassign $cell name x y
        set bx [expr {int(floor($x / $spare_reach))}]
        set by [expr {int(floor($y / $spare_reach))}]
        set nearest ""
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {![dict exists $centre_bins $key]} continue
                foreach centre [dict get $centre_bins $key] {
                    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
                }
            }
        }
        if {$nearest eq "" || $nearest > $spare_reach} {
            set nearest [tcl::mathfunc::min {*}[lmap centre [dict values $full_groups] {
                expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
            }]]
            if {$beyond < 10} { fail [format "%s at (%.1f, %.1f) lies %.1f um from the nearest spare group" $name $x $y $nearest] }
            incr beyond
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_cell $name
        }
    }
    puts [format "check: %d logic cells, the farthest %.1f um from a full spare group (%s), %d beyond %.0f um" \
        [llength $logic] $worst $worst_cell $beyond $spare_reach]
}

# Capture registers at their macros
# Find the registers that a macro's read data reaches through buffers alone
proc data_registers {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [regexp {__se?df} $master]} {
            lappend found $inst
        } elseif {$depth < 4 && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[data_registers [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
set reach [expr {round(($macro_halo + $capture_depth + 5.0) * $dbu)}]
set captured 0
set apart 0
foreach macro $macros {
    set keep [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {dout*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach inst [data_registers [$iterm getNet] 0] {
            incr captured
            set box [$inst getBBox]
            set gap_x [expr {max([$keep xMin] - [$box xMax], [$box xMin] - [$keep xMax], 0)}]
            set gap_y [expr {max([$keep yMin] - [$box yMax], [$box yMin] - [$keep yMax], 0)}]
            if {$gap_x + $gap_y > $reach} {
                if {$apart < 10} { fail "capture register [$inst getName] lies [expr {($gap_x + $gap_y) / $dbu}] um from [$macro getName]" }
                incr apart
            }
        }
    }
}
puts "check: $captured capture registers, $apart of them away from their macro"

# Registers within the clock reach
set clock_pin [$block findBTerm core_clk]
set pin_box [$clock_pin getBBox]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set clock_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set farthest 0
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {__se?df} [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    if {[string match spare_* [$inst getName]] && ![dict exists $used_spares [$inst getName]]} continue
    incr registers
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $clock_x) + abs(([$box yMin] + [$box yMax]) / 2 - $clock_y)}]
    if {$distance > $farthest} { set farthest $distance }
}
puts [format "check: %d placed registers, the farthest %.0f um from the clock pin" $registers [microns $farthest]]
if {[microns $farthest] > $clock_reach} {
    fail [format "a register lies %.0f um from the clock pin, beyond the reach of %.0f um" [microns $farthest] $clock_reach]
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {s_axis_* west m_axis_* east apb_* south core_* south scan_* north test_mode north}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the floorplan"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
        fail "port $name is on the $side edge, the floorplan gives $expected"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met2 met3}} {
                fail "port $name has a pin on $layer"
            }
        }
    }
    incr pins
}
set clock_box [$clock_pin getBBox]
if {[microns [expr {[$clock_box xMin] - [$die xMin]}]] > 50.0} {
    fail [format "core_clk lies %.1f um from the south-west corner" [microns [expr {[$clock_box xMin] - [$die xMin]}]]]
}
puts "check: $pins signal ports on their edges and layers"

# Routing layers
if {$signal_layers ne "met1-met4"} {
    fail "the flow routes signals on $signal_layers, the specification gives met1-met4"
}
puts "check: signal layers $signal_layers, as the flow sets them; sign-off's routing check judges the wires"

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)[a-z]*_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Scan chains
# Follow each chain from scan_in through the scan inputs to scan_out, across buffers and inverters

# Next scan flop, or the scan output port, that a net reaches through buffers
proc next_on_chain {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    if {$depth >= 12} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set found [next_on_chain [$out getNet] $port [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

set lengths {}
set full_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set added 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $registers} {
        set found [next_on_chain $net $port 0]
        if {![llength $found]} break
        lassign $found kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set last $object
        incr length
        if {[dict exists $used_spares [$object getName]]} { incr added }
        dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm Q] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
        continue
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    set expected [expr {$chain < 7 ? "core_clk" : "apb_pclk"}]
    if {[dict keys $clocks] ne [list $expected]} {
        fail "chain $chain runs on [dict keys $clocks], not on $expected alone"
    }
    lappend lengths [expr {$length - $added}]
    lappend full_lengths $length
    if {$added} {
        puts "check: chain $chain has $length flops on [dict keys $clocks], $added of them spares of the change"
    } else {
        puts "check: chain $chain has $length flops on [dict keys $clocks]"
    }
}

# The stitch balances the core clock's chains, and a metal-only change adds its new registers to the chains that
# pass beside them, so the balance is judged without the change's spares
if {[llength $lengths] == 8} {
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        fail "the core clock's chains differ by $spread flops"
    }
    set total [tcl::mathop::+ {*}$full_lengths]
    if {$total != $registers} {
        fail "the chains hold $total flops of $registers registers"
    }
}

if {$failures > 0} {
    puts "check: FAIL, $failures floorplan and scan checks failed"
    exit 1
}
puts "check: PASS floorplan and scan"
