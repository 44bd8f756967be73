# Ortanique-HSC floorplan

source flow/settings.tcl
read_views
puts "flow: reading $netlist"
read_verilog $netlist
link_design hsc
read_sdc $flow_sdc
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "flow: %.0f um2 of cells and %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]

# Die and core
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width 0.46
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
make_tracks

# Macros by role
# Find each macro by its master and the unit in its instance name
set roles {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {prev_tile} $name]} {
        set role prev
    } elseif {[regexp {work_tile} $name]} {
        set role work
    } elseif {[regexp {lane[^0-9]*([0-9]+)[^a-z]*.*planes} $name -> lane]} {
        set role planes$lane
    } elseif {[regexp {lane[^0-9]*([0-9]+)[^a-z]*.*state} $name -> lane]} {
        set role state$lane
    } else {
        error "flow: macro $name has no role in the floorplan"
    }
    set expected [expr {[string match state* $role] ? "sky130_sram_1kbyte_1rw1r_8x1024_8" : "sky130_sram_2kbyte_1rw1r_32x512_8"}]
    if {$master ne $expected} {
        error "flow: macro $name is a $master, the floorplan expects a $expected"
    }
    if {[dict exists $roles $role]} {
        error "flow: macros [[dict get $roles $role] getName] and $name both take the role $role"
    }
    dict set roles $role $inst
}
foreach role {prev work planes0 planes1 planes2 state0 state1 state2} {
    if {![dict exists $roles $role]} {
        error "flow: no macro takes the role $role"
    }
}

# Macro size in microns
proc macro_size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Place a macro by its lower left corner, on the manufacturing grid
proc put_macro {role x y} {
    global roles macro_orient
    set inst [dict get $roles $role]
    set orient [dict get $macro_orient $role]
    set x [expr {round($x * 200) / 200.0}]
    set y [expr {round($y * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lassign [macro_size $inst] width height
    puts [format "flow: %-8s %-45s at %8.2f %8.2f %s" $role [$inst getName] $x $y $orient]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

lassign [macro_size [dict get $roles state0]] state_width row_height_macro
lassign [macro_size [dict get $roles planes0]] planes_width planes_height
if {[llength $macro_places]} {
    # Macros at the places that the settings give
    # Each entry gives a role and the lower left corner of its macro in microns; the orientation is the role's
    foreach {role x y} $macro_places {
        put_macro $role $x $y
    }
} else {
    # Three macro rows
    # Rows a, b and c run from the north-west to the south-east, so that every macro pin lies within the
    # clock reach. Logic fills the channels between the rows, the west block and the south band.
    set row_a_top [expr {$core_y1 - $macro_channel}]
    set row_c_bottom [expr {$core_y0 + $south_band}]
    if {$channel_bc eq ""} {
        set row_channel [expr {($row_a_top - $row_c_bottom - 3 * $row_height_macro) / 2.0}]
        set row_b_bottom [expr {$row_c_bottom + $row_height_macro + $row_channel}]
        puts [format "flow: macro rows with %.1f um channels between them" $row_channel]
    } else {
        set row_b_bottom [expr {$row_c_bottom + $row_height_macro + $channel_bc}]
        puts [format "flow: macro rows with channels of %.1f um between rows a and b and %.1f um between rows b and c" \
            [expr {$row_a_top - $row_b_bottom - 2 * $row_height_macro}] $channel_bc]
    }

    # Row a: the previous-band tile turns its read port down to the predictor,
    # lane 0's state its own port down to lane 0
    set box [put_macro prev [expr {$core_x0 + $west_channel}] [expr {$row_a_top - $planes_height}]]
    set box [put_macro state0 [expr {[lindex $box 2] + $row_a_gap}] [expr {$row_a_top - $row_height_macro}]]
    set row_a_east [lindex $box 2]

    # Row b: the working tile turns its write port up to the predictor,
    # lane 0's buffer its read port up to lane 0, lane 1's state its own port down to lane 1
    set box [put_macro work [expr {$core_x0 + $west_channel}] $row_b_bottom]
    set box [put_macro planes0 [expr {[lindex $box 2] + $macro_gap}] $row_b_bottom]
    set box [put_macro state1 [expr {[lindex $box 2] + $macro_gap}] $row_b_bottom]

    # Row c from the east: lane 2's state turns its own port up to lane 2,
    # the buffers of lanes 1 and 2 their read ports up to their lanes
    set x [expr {$core_x1 - $east_channel}]
    foreach role $row_c_order {
        lassign [macro_size [dict get $roles $role]] width
        set box [put_macro $role [expr {$x - $width}] $row_c_bottom]
        set x [expr {[lindex $box 0] - $macro_gap}]
    }
    set row_c_west [lindex $box 0]
}

# Rows beyond the clock reach
# Cut each row where its far corner passes the clock reach from the clock pin at the die's south-west corner
set site_dbu [expr {round($site_width * $dbu)}]
set cut 0
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set top [expr {double([$box yMax]) / $dbu}]
    set x_limit [expr {$clock_reach - $top}]
    set x_start [expr {double([$box xMin]) / $dbu}]
    set keep [expr {int(floor(($x_limit - $x_start) / $site_width))}]
    if {$keep >= [$row getSiteCount]} continue
    set name [$row getName]
    set site_object [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$keep < 20} {
        incr removed
        continue
    }
    odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep $site_dbu
    incr cut
}
puts "flow: $cut rows cut at the clock reach of $clock_reach um, $removed removed"

# Soft blockages between macros of a row
# Keep the gaps between neighbouring macros for their side pins and the wires that pass
if {[llength $macro_places]} {
    # Two macros are neighbours where their heights overlap, no other macro stands between them and the gap is
    # at most twice the macro gap
    set neighbours {}
    foreach {left lx ly} $macro_places {
        set a [[dict get $roles $left] getBBox]
        set best ""
        foreach {right rx ry} $macro_places {
            set b [[dict get $roles $right] getBBox]
            if {[$b xMin] < [$a xMax] || [$b yMin] >= [$a yMax] || [$b yMax] <= [$a yMin]} continue
            if {[$b xMin] - [$a xMax] > 2 * $macro_gap * $dbu} continue
            if {$best eq "" || [$b xMin] < [[[dict get $roles $best] getBBox] xMin]} { set best $right }
        }
        if {$best ne ""} { lappend neighbours $left $best }
    }
} else {
    set neighbours {prev state0 work planes0 planes0 state1}
    set row_c_west_east [lreverse $row_c_order]
    foreach left [lrange $row_c_west_east 0 end-1] right [lrange $row_c_west_east 1 end] {
        lappend neighbours $left $right
    }
}
foreach {left right} $neighbours {
    set a [[dict get $roles $left] getBBox]
    set b [[dict get $roles $right] getBBox]
    set x0 [expr {double([$a xMax]) / $dbu}]
    set x1 [expr {double([$b xMin]) / $dbu}]
    set y0 [expr {double(max([$a yMin], [$b yMin])) / $dbu}]
    set y1 [expr {double(min([$a yMax], [$b yMax])) / $dbu}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
}

# Pins
# Every signal pin keeps the edge, offset along it, layer and shape that release 1.0 gave it, so that the
# payload top's routing to the block changes least; on a smaller die the pins of the north and east edges
# move with their edge
set pin_dx [expr {round(($die_width - [lindex $pin_outline 0]) * $dbu)}]
set pin_dy [expr {round(($die_height - [lindex $pin_outline 1]) * $dbu)}]
set pin_east [expr {round([lindex $pin_outline 0] * $dbu)}]
set pin_north [expr {round([lindex $pin_outline 1] * $dbu)}]
set placed 0
set channel [open $pin_file r]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer_name x0 y0 x1 y1 status
    if {$x1 == $pin_east} {
        set x0 [expr {$x0 + $pin_dx}]
        set x1 [expr {$x1 + $pin_dx}]
    } elseif {$y1 == $pin_north} {
        set y0 [expr {$y0 + $pin_dy}]
        set y1 [expr {$y1 + $pin_dy}]
    }
    # A pin may move along its edge where the settings say so
    foreach {pattern dx dy} $pin_moves {
        if {[string match $pattern $name]} {
            set x0 [expr {$x0 + round($dx * $dbu)}]
            set x1 [expr {$x1 + round($dx * $dbu)}]
            set y0 [expr {$y0 + round($dy * $dbu)}]
            set y1 [expr {$y1 + round($dy * $dbu)}]
            break
        }
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "flow: $pin_file names $name, which is no port of the netlist" }
    set layer [[$block getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "flow: $pin_file gives $name the unknown layer $layer_name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    # A DEF's FIXED pin is a FIRM one in the database
    $bpin setPlacementStatus [string map {FIXED FIRM} $status]
    incr placed
}
close $channel
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { error "flow: port [$bterm getName] has no pin in $pin_file" }
}
puts "flow: $placed pins placed from $pin_file"

write_stage 1_floorplan
