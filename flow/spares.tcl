# Ortanique-HSC spare cells

source flow/settings.tcl
read_stage 5_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Group contents
# Kind, cell and count. The gates take the _2 size and the buffer the _4, so that a gate of a metal-only
# fix can drive a new net across the reach of its group and a few loads at the end of it.
set spare_cells {
    nand2 {sky130_fd_sc_hd__nand2_2 2}
    nor2 {sky130_fd_sc_hd__nor2_2 2}
    inv {sky130_fd_sc_hd__inv_2 2}
    mux2 {sky130_fd_sc_hd__mux2_2 1}
    a21oi {sky130_fd_sc_hd__a21oi_2 1}
    o21ai {sky130_fd_sc_hd__o21ai_2 1}
    buf {sky130_fd_sc_hd__buf_4 1}
    flop {sky130_fd_sc_hd__sdfrtp_1 1}
    tie {sky130_fd_sc_hd__conb_1 1}
}

# Reach of a group
# Every logic cell must lie within 150 um of a group's centre, counted along x and y as a wire runs. The
# groups are laid out for 140 um, which leaves 10 um for legalization and the spread of a group's cells.
set spare_reach 140.0

# Footprint of a group
# The flop, the multiplexer, the buffer and the tie cell take the lower row, the other gates the upper
# one. A free site on each side of the tie cell keeps its padding.
set row_site [[lindex [$block getRows] 0] getSite]
set site_dbu [$row_site getWidth]
set row_dbu [$row_site getHeight]
set layout {lower {flop mux2 buf tie} upper {nand2 nor2 inv a21oi o21ai}}
set footprint 0
foreach {row kinds} $layout {
    set width 0
    foreach kind $kinds {
        lassign [dict get $spare_cells $kind] master count
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} { error "flow: no abstract of $master" }
        set width [expr {$width + $count * [$cell getWidth] + ($kind eq "tie" ? 2 * $site_dbu : 0)}]
    }
    set footprint [expr {max($footprint, $width)}]
}
puts [format "flow: a spare group takes %.2f x %.2f um" [expr {double($footprint) / $dbu}] [expr {2.0 * $row_dbu / $dbu}]]

# Free row spans
# Cut every row at the macros with their halo and at the capture regions beside them; rows beyond the clock
# reach are already cut. The soft blockages between macros keep their gaps for the macros' side pins and
# the wires that pass, so a group goes there only for places that no other spot can serve.
set halo [expr {round($macro_halo * $dbu)}]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set regions {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set gaps {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend gaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row spans free of some boxes, by the height of the row
proc free_spans {boxes} {
    global block
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach obstacle $boxes {
            lassign $obstacle ox0 oy0 ox1 oy1
            if {$oy0 >= [$box yMax] || $oy1 <= [$box yMin]} continue
            set cut {}
            foreach span $free {
                lassign $span x0 x1
                if {$ox0 > $x0} { lappend cut [list $x0 [expr {min($x1, $ox0)}]] }
                if {$ox1 < $x1} { lappend cut [list [expr {max($x0, $ox1)}] $x1] }
            }
            set free [lmap span $cut { expr {[lindex $span 1] > [lindex $span 0] ? $span : [continue]} }]
        }
        dict lappend spans [$box yMin] {*}$free
    }
    return $spans
}
set spans [free_spans [concat $halos $regions $gaps]]
set gap_spans [free_spans [concat $halos $regions]]
set cell_spans [free_spans $halos]
set row_orients {}
foreach row [$block getRows] { dict set row_orients [[$row getBBox] yMin] [$row getOrient] }
set row_keys [lsort -integer [dict keys $cell_spans]]
puts "flow: [llength [$block getRows]] rows on [llength $row_keys] heights, [llength $halos] macros, [llength $regions] capture regions and [llength $gaps] gaps"

# Nearest spot for a group
# A group stands on two rows whose free spans both hold the footprint. Returns the lower left corner in
# database units and the distance of the group's centre from the point, or nothing within the limit.
proc group_spot {x y limit {table spans}} {
    global $table row_dbu footprint dbu site_dbu core
    set spans [set $table]
    set best {}
    set target_x [expr {round($x * $dbu) - $footprint / 2}]
    set first [expr {max(0, int(ceil((($y - $limit) * $dbu - $row_dbu - [$core yMin]) / double($row_dbu))))}]
    set last [expr {int(floor((($y + $limit) * $dbu - $row_dbu - [$core yMin]) / double($row_dbu)))}]
    for {set row $first} {$row <= $last} {incr row} {
        set key [expr {[$core yMin] + $row * $row_dbu}]
        if {![dict exists $spans $key] || ![dict exists $spans [expr {$key + $row_dbu}]]} continue
        set distance_y [expr {abs(double($key + $row_dbu) / $dbu - $y)}]
        foreach lower [dict get $spans $key] {
            foreach upper [dict get $spans [expr {$key + $row_dbu}]] {
                set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
                set x0 [expr {[$core xMin] + (($x0 - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
                if {$x1 - $x0 < $footprint} continue
                set left [expr {min(max($target_x, $x0), $x1 - $footprint)}]
                set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_dbu) * $site_dbu}]
                set distance [expr {abs(double($left + $footprint / 2) / $dbu - $x) + $distance_y}]
                if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 2])} {
                    set best [list $left $key $distance]
                }
            }
        }
    }
    return $best
}

# Centre of a group at a spot, in microns
proc spot_centre {spot} {
    global footprint row_dbu dbu
    lassign $spot left key
    list [expr {double($left + $footprint / 2) / $dbu}] [expr {double($key + $row_dbu) / $dbu}]
}

# Places to serve
# Any cell that a later stage places, a repair buffer or a clock cell, stands on a row, so the groups serve
# every row outside the macro halos, at both ends of each span and every 5 um along it, on every second row
set sample_step [expr {round(5.0 * $dbu)}]
set points {}
foreach key $row_keys {
    if {(($key - [$core yMin]) / $row_dbu) % 2} continue
    set y [expr {double($key + $row_dbu / 2) / $dbu}]
    foreach span [dict get $cell_spans $key] {
        lassign $span x0 x1
        for {set x $x0} {$x < $x1} {incr x $sample_step} { lappend points [list [expr {double($x) / $dbu}] $y] }
        lappend points [list [expr {double($x1) / $dbu}] $y]
    }
}
puts "flow: [llength $points] places on the rows to serve"

# Bin of a place, one reach square
proc bin_of {x y} {
    global spare_reach
    list [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]
}

# Whether a group centre in the bins lies within the reach of a place
proc served {x y centres} {
    global spare_reach
    lassign [bin_of $x $y] bx by
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {![dict exists $centres $key]} continue
            foreach centre [dict get $centres $key] {
                if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) <= $spare_reach} { return 1 }
            }
        }
    }
    return 0
}

set point_bins {}
foreach point $points { dict lappend point_bins [bin_of {*}$point] $point }

# Lattice
# Diamonds of the reach tile the core where the groups stand in rows one reach apart, each row's groups two
# reaches apart and every second row shifted by one reach. A lattice point on a macro, its halo, a blockage
# or the cut corner moves to the nearest spot within half a reach, or is dropped, as is a group that serves
# no place.
set lattice_snap [expr {$spare_reach / 2}]
set groups {}
set group_bins {}
set dropped 0
for {set j 0} {$core_y0 + ($j + 0.5) * $spare_reach < $core_y1} {incr j} {
    set y [expr {$core_y0 + ($j + 0.5) * $spare_reach}]
    for {set x [expr {$core_x0 + ($j % 2 + 0.5) * $spare_reach}]} {$x < $core_x1} {set x [expr {$x + 2 * $spare_reach}]} {
        set spot [group_spot $x $y $lattice_snap]
        if {$spot eq ""} {
            incr dropped
            continue
        }
        set centre [spot_centre $spot]
        if {![served {*}$centre $point_bins]} {
            incr dropped
            continue
        }
        lappend groups $spot
        dict lappend group_bins [bin_of {*}$centre] $centre
    }
}
puts "flow: [llength $groups] groups on the lattice of [expr {2 * $spare_reach}] x $spare_reach um, $dropped points dropped"

# Groups for places the lattice misses
# Beside the macros and the core edges a place can lie beyond the reach of every lattice group. Take the
# southernmost such place and try spots around it, half a reach apart, that still serve it; the group goes
# to the spot that serves the most unserved places, in a gap between macros only where no other spot serves.
set unserved [lsort -real -index 1 [lmap point $points { expr {[served {*}$point $group_bins] ? [continue] : $point} }]]
puts "flow: [llength $unserved] places beyond the reach of the lattice"
set try_step [expr {$spare_reach / 2}]
set added 0
set stranded {}
while {[llength $unserved]} {
    lassign [lindex $unserved 0] seed_x seed_y
    set local [lmap point $unserved {
        expr {abs([lindex $point 0] - $seed_x) + abs([lindex $point 1] - $seed_y) <= 2 * $spare_reach ? $point : [continue]}
    }]
    set spot ""
    set best 0
    foreach table {spans gap_spans} {
        for {set dx -$spare_reach} {$dx <= $spare_reach} {set dx [expr {$dx + $try_step}]} {
            for {set dy [expr {abs($dx) - $spare_reach}]} {$dy <= $spare_reach - abs($dx)} {set dy [expr {$dy + $try_step}]} {
                set candidate [group_spot [expr {$seed_x + $dx}] [expr {$seed_y + $dy}] $try_step $table]
                if {$candidate eq ""} continue
                lassign [spot_centre $candidate] x y
                if {abs($x - $seed_x) + abs($y - $seed_y) > $spare_reach} continue
                set count 0
                foreach point $local {
                    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $spare_reach} { incr count }
                }
                if {$count > $best} {
                    set best $count
                    set spot $candidate
                }
            }
        }
        if {$spot ne ""} break
    }
    if {$spot eq ""} { set spot [group_spot $seed_x $seed_y $spare_reach gap_spans] }
    if {$spot eq ""} {
        lappend stranded [lindex $unserved 0]
        set unserved [lrange $unserved 1 end]
        continue
    }
    lassign [spot_centre $spot] centre_x centre_y
    lappend groups $spot
    dict lappend group_bins [bin_of $centre_x $centre_y] [list $centre_x $centre_y]
    incr added
    set unserved [lmap point $unserved {
        expr {abs([lindex $point 0] - $centre_x) + abs([lindex $point 1] - $centre_y) <= $spare_reach ? [continue] : $point}
    }]
}
puts "flow: $added groups added for the places that the lattice misses"
foreach point [lrange $stranded 0 9] {
    puts [format "flow: warning, no spot for a spare group within %.0f um of %.1f %.1f" $spare_reach {*}$point]
}
if {[llength $stranded]} { puts "flow: warning, [llength $stranded] places have no spare group within the reach" }

# Drop the groups that others cover
# An added group can serve all that a lattice group served, so take out, from the first, each group whose
# places all lie within the reach of another
set kept {}
foreach spot $groups {
    lassign [spot_centre $spot] centre_x centre_y
    set key [bin_of $centre_x $centre_y]
    set others [lsearch -all -inline -not -exact [dict get $group_bins $key] [list $centre_x $centre_y]]
    dict set group_bins $key $others
    set needed 0
    lassign $key bx by
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set near [list [expr {$bx + $dx}] [expr {$by + $dy}]]
            if {$needed || ![dict exists $point_bins $near]} continue
            foreach point [dict get $point_bins $near] {
                lassign $point x y
                if {abs($x - $centre_x) + abs($y - $centre_y) > $spare_reach} continue
                if {![served $x $y $group_bins]} {
                    set needed 1
                    break
                }
            }
        }
    }
    if {$needed} {
        dict lappend group_bins $key [list $centre_x $centre_y]
        lappend kept $spot
    }
}
puts "flow: [expr {[llength $groups] - [llength $kept]}] groups dropped that others cover, [llength $kept] kept"
set groups $kept

# Macro rows and the regions between them
# Macros whose heights overlap form one row; rows are lettered from the north, as the floorplan names them
set macro_spans {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_spans [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
set macro_rows {}
foreach span [lsort -real -index 0 $macro_spans] {
    lassign $span y0 y1 x0 x1
    if {[llength $macro_rows] && $y0 < [lindex $macro_rows end 1]} {
        lassign [lindex $macro_rows end] row_y0 row_y1 row_x0 row_x1
        lset macro_rows end [list $row_y0 [expr {max($row_y1, $y1)}] [expr {min($row_x0, $x0)}] [expr {max($row_x1, $x1)}]]
    } else {
        lappend macro_rows $span
    }
}
set row_letters [lreverse [lrange {a b c d e f g h} 0 [expr {[llength $macro_rows] - 1}]]]

# Region of a place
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

# Spare cells
# Groups are numbered from the south-west, row by row. Every input is tied to the low output of the
# group's tie cell and every output is left open. The gates, the tie cell and its net are dont_touch; the
# flop is not, because a dont_touch flop stops the tree builder, and with its clock and scan inputs tied
# it stays off the clock trees and the scan chains.
set groups [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 1] - [lindex $b 1]}]
    if {$order == 0} { set order [expr {[lindex $a 0] - [lindex $b 0]}] }
    return $order
}}} $groups]
set number 0
set created {}
foreach spot $groups {
    incr number
    lassign $spot left key
    set tie_net [odb::dbNet_create $block spare_${number}_tie_low]
    set members {}
    set row_index 0
    foreach {row kinds} $layout {
        set y [expr {$key + $row_index * $row_dbu}]
        set x $left
        foreach kind $kinds {
            lassign [dict get $spare_cells $kind] master count
            for {set n 1} {$n <= $count} {incr n} {
                set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_${kind}_$n]
                if {$kind eq "tie"} { incr x $site_dbu }
                $inst setOrient [dict get $row_orients $y]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [[$inst getMaster] getWidth] + ($kind eq "tie" ? $site_dbu : 0)}]
                lappend members [list $kind $inst]
            }
        }
        incr row_index
    }
    foreach member $members {
        lassign $member kind inst
        if {$kind eq "tie"} {
            [$inst findITerm LO] connect $tie_net
            $inst setDoNotTouch 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        if {$kind ne "flop"} { $inst setDoNotTouch 1 }
    }
    $tie_net setDoNotTouch 1
    dict set created $number [lmap member $members { lindex $member 1 }]
}
global_connect
set spare_count [tcl::mathop::+ {*}[lmap {kind cell} $spare_cells { lindex $cell 1 }]]
puts "flow: [llength $groups] spare groups of $spare_count cells created"

# Legalize
# Keep a site free beside each tie cell, which next to some cells breaks the kit's npc.2 rule
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement

# Report the groups
set reports $flow_out/reports
file mkdir $reports
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    incr placed
}
set channel [open $reports/spares.txt w]
puts $channel [format "%-10s %10s %10s  %-16s %5s %10s" group x_um y_um region cells moved_um]
set region_counts {}
set farthest_move 0.0
dict for {number insts} $created {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set sum_y [expr {$sum_y + double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    set x [expr {$sum_x / [llength $insts]}]
    set y [expr {$sum_y / [llength $insts]}]
    lassign [spot_centre [lindex $groups [expr {$number - 1}]]] planned_x planned_y
    set moved [expr {abs($x - $planned_x) + abs($y - $planned_y)}]
    set farthest_move [expr {max($farthest_move, $moved)}]
    set region [region_of $x $y]
    dict incr region_counts $region
    puts $channel [format "%-10s %10.2f %10.2f  %-16s %5d %10.2f" spare_$number $x $y $region [llength $insts] $moved]
}
set total [expr {[llength $groups] * $spare_count}]
set share [expr {100.0 * $total / $placed}]
puts $channel ""
dict for {region count} [lsort -stride 2 -index 0 $region_counts] {
    puts $channel [format "region %-16s %4d groups" $region $count]
}
puts $channel [format "total %d groups, %d spare cells of %d placed cells (%.2f%%), reach %.0f um, lattice %.0f x %.0f um" \
    [llength $groups] $total $placed $share $spare_reach [expr {2 * $spare_reach}] $spare_reach]
close $channel
puts [format "flow: %d spare cells in %d groups, %.2f%% of the %d placed cells, centres moved %.1f um at most in legalization" \
    $total [llength $groups] $share $placed $farthest_move]
puts "flow: wrote $reports/spares.txt"

write_stage 5_spares
