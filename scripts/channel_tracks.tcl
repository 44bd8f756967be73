# Routing tracks through the floorplan's channels

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set out $::env(CHANNEL_OUT)
set database $flow_out/$stage.odb
if {![file exists $database]} { error "channel tracks: no database $database" }
puts "channel tracks: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Layers and their adjustments
# Read the adjustments from the settings' own procedure, which the global route stage calls
set adjustment {}
foreach {match layer value} [regexp -all -inline {set_global_routing_layer_adjustment\s+(\S+)\s+([0-9.]+)} [info body set_layer_adjustments]] {
    dict set adjustment $layer $value
}
set layers {met1 met2 met3 met4}
foreach layer $layers {
    if {![dict exists $adjustment $layer]} { error "channel tracks: the settings give no adjustment for $layer" }
    set object [$tech findLayer $layer]
    set direction($layer) [string tolower [$object getDirection]]
}
puts "channel tracks: adjustments $adjustment"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {![llength $macros]} { error "channel tracks: $stage holds no macro" }

# Name a macro by its unit
proc macro_label {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {lane\[([0-9]+)\]\.u_lane\.u_planes} $name -> lane]} { return "lane $lane buffer" }
    if {[regexp {lane\[([0-9]+)\]\.u_lane\.u_state} $name -> lane]} { return "lane $lane state" }
    if {[string match u_prev_tile* $name]} { return "previous tile" }
    if {[string match u_work_tile* $name]} { return "working tile" }
    return [regsub {\.u_macro$} $name {}]
}

set narrowest {}
foreach inst $macros {
    set box [$inst getBBox]
    set macro_box($inst) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set label($inst) [macro_label $inst]
    lappend narrowest [expr {min([$box dx], [$box dy])}]
}
# A space narrower than the narrowest macro side is a channel, a wider one an open area of logic
set channel_limit [tcl::mathfunc::min {*}$narrowest]
puts [format "channel tracks: %d macros, spaces under %.1f um count as channels" [llength $macros] [microns $channel_limit]]

# Macro rows
# Join macros whose heights overlap into one row, and name the rows a, b, c from the top
set rows {}
foreach inst [lsort -command {apply {{a b} {
    global macro_box
    expr {[lindex $macro_box($a) 1] - [lindex $macro_box($b) 1]}
}}} $macros] {
    lassign $macro_box($inst) x0 y0 x1 y1
    if {[llength $rows] && $y0 < [lindex $rows end 2]} {
        lassign [lindex $rows end] members low high
        lset rows end [list [concat $members $inst] $low [expr {max($high, $y1)}]]
    } else {
        lappend rows [list [list $inst] $y0 $y1]
    }
}
set row_count [llength $rows]
set levels [list [list south {} [lindex $core_box 0] [lindex $core_box 2]]]
set index 0
foreach row $rows {
    set members [lindex $row 0]
    set name [format %c [expr {96 + $row_count - $index}]]
    incr index
    set x_low [tcl::mathfunc::min {*}[lmap inst $members { lindex $macro_box($inst) 0 }]]
    set x_high [tcl::mathfunc::max {*}[lmap inst $members { lindex $macro_box($inst) 2 }]]
    lappend levels [list $name $members $x_low $x_high]
    puts "channel tracks: row $name: [join [lmap inst $members { set label($inst) }] {, }]"
}
lappend levels [list top {} [lindex $core_box 0] [lindex $core_box 2]]

# Channel pieces
# A piece is a rectangle of a channel with the macro sides that bound it. A junction, where one side opens
# into a gap or an open area, takes no cuts but keeps its macro side for the pins.
set channels {}
proc add_piece {name kind box bounds junction} {
    global channels
    if {![dict exists $channels $name]} {
        dict set channels $name [dict create kind $kind pieces {} sides {}]
    }
    if {!$junction} { dict set channels $name pieces [linsert [dict get $channels $name pieces] end $box] }
    dict set channels $name sides [concat [dict get $channels $name sides] $bounds]
}

# Macro of a level over a position
proc covering {members x} {
    global macro_box
    foreach inst $members {
        lassign $macro_box($inst) x0 y0 x1 y1
        if {$x0 < $x && $x < $x1} { return $inst }
    }
    return ""
}

# Find horizontal channels
# Take each pair of neighbouring levels (core edge, rows, core edge) over the width that both span
set open_areas {}
for {set index 0} {$index < [llength $levels] - 1} {incr index} {
    lassign [lindex $levels $index] lower_name lower_members lower_x0 lower_x1
    lassign [lindex $levels [expr {$index + 1}]] upper_name upper_members upper_x0 upper_x1
    set x0 [expr {max($lower_x0, $upper_x0)}]
    set x1 [expr {min($lower_x1, $upper_x1)}]
    if {$x1 <= $x0} continue
    if {$lower_name eq "south"} {
        set name south
    } elseif {$upper_name eq "top"} {
        set name top
    } else {
        set name $upper_name$lower_name
    }
    set breaks [list $x0 $x1]
    foreach inst [concat $lower_members $upper_members] {
        foreach x [list [lindex $macro_box($inst) 0] [lindex $macro_box($inst) 2]] {
            if {$x > $x0 && $x < $x1} { lappend breaks $x }
        }
    }
    set breaks [lsort -integer -unique $breaks]
    set pieces {}
    set widths {}
    for {set k 0} {$k < [llength $breaks] - 1} {incr k} {
        set p [lindex $breaks $k]
        set q [lindex $breaks [expr {$k + 1}]]
        set middle [expr {($p + $q) / 2.0}]
        set below [expr {$lower_name eq "south" ? "core" : [covering $lower_members $middle]}]
        set above [expr {$upper_name eq "top" ? "core" : [covering $upper_members $middle]}]
        set low [expr {$below eq "core" ? [lindex $core_box 1] : ($below eq "" ? "" : [lindex $macro_box($below) 3])}]
        set high [expr {$above eq "core" ? [lindex $core_box 3] : ($above eq "" ? "" : [lindex $macro_box($above) 1])}]
        set sides {}
        if {$below ni {core ""}} { lappend sides [list $below top $p $q] }
        if {$above ni {core ""}} { lappend sides [list $above bottom $p $q] }
        if {$low ne "" && $high ne ""} {
            lappend pieces [list $p $low $q $high] $sides 0
            lappend widths [expr {$high - $low}]
        } else {
            lappend pieces [list $p $low $q $high] $sides 1
        }
    }
    if {![llength $widths]} continue
    set typical [lindex [lsort -integer $widths] [expr {[llength $widths] / 2}]]
    if {$typical >= $channel_limit} {
        lappend open_areas [format "%s, between %s and %s, %.1f um high" $name $lower_name $upper_name [microns $typical]]
        continue
    }
    foreach {box sides junction} $pieces { add_piece $name horizontal $box $sides $junction }
}

# Find vertical channels
# West and east of each row, and the gaps between the macros of a row
foreach level [lrange $levels 1 end-1] {
    lassign $level row members
    set ordered [lsort -command {apply {{a b} {
        global macro_box
        expr {[lindex $macro_box($a) 0] - [lindex $macro_box($b) 0]}
    }}} $members]
    set first [lindex $ordered 0]
    set last [lindex $ordered end]
    lassign $macro_box($first) x0 y0 x1 y1
    set space [expr {$x0 - [lindex $core_box 0]}]
    if {$space > 0 && $space < $channel_limit} {
        add_piece west vertical [list [lindex $core_box 0] $y0 $x0 $y1] [list [list $first left $y0 $y1]] 0
    } elseif {$space > 0} {
        lappend open_areas [format "west of row %s, %.1f um wide" $row [microns $space]]
    }
    lassign $macro_box($last) x0 y0 x1 y1
    set space [expr {[lindex $core_box 2] - $x1}]
    if {$space > 0 && $space < $channel_limit} {
        add_piece east vertical [list $x1 $y0 [lindex $core_box 2] $y1] [list [list $last right $y0 $y1]] 0
    } elseif {$space > 0} {
        lappend open_areas [format "east of row %s, %.1f um wide" $row [microns $space]]
    }
    for {set k 0} {$k < [llength $ordered] - 1} {incr k} {
        set left [lindex $ordered $k]
        set right [lindex $ordered [expr {$k + 1}]]
        set x0 [lindex $macro_box($left) 2]
        set x1 [lindex $macro_box($right) 0]
        set y0 [expr {max([lindex $macro_box($left) 1], [lindex $macro_box($right) 1])}]
        set y1 [expr {min([lindex $macro_box($left) 3], [lindex $macro_box($right) 3])}]
        if {$x1 <= $x0 || $y1 <= $y0 || $x1 - $x0 >= $channel_limit} continue
        set name "gap $row[expr {$k + 1}]"
        set gap_between($name) "$label($left) | $label($right)"
        add_piece $name vertical [list $x0 $y0 $x1 $y1] [list [list $left right $y0 $y1] [list $right left $y0 $y1]] 0
    }
}
if {![dict size $channels]} { error "channel tracks: no channel found between the macros of $stage" }
puts "channel tracks: [dict size $channels] channels: [join [dict keys $channels] {, }]"
foreach area $open_areas { puts "channel tracks: open area, not a channel: $area" }

# Gcell grid
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "channel tracks: $stage has no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set grid_rows [llength $grid_y]
if {$columns < 2 || $grid_rows < 2} { error "channel tracks: the gcell grid of $stage is empty" }
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

# Gcells that overlap a span
proc cells_over {lines low high} {
    set cells {}
    for {set k 0} {$k < [llength $lines] - 1} {incr k} {
        if {[lindex $lines $k] < $high && [lindex $lines [expr {$k + 1}]] > $low} { lappend cells $k }
    }
    return $cells
}

# Cuts across each channel
# A cut is a gcell boundary across a piece; its edges carry the wires that run along the channel
set cut_count 0
dict for {name channel} $channels {
    set kind [dict get $channel kind]
    set along {}
    set across {}
    foreach layer $layers {
        if {$direction($layer) eq $kind} { lappend along $layer } else { lappend across $layer }
    }
    dict set channels $name along $along
    dict set channels $name across $across
    set cuts {}
    foreach box [dict get $channel pieces] {
        lassign $box x0 y0 x1 y1
        if {$kind eq "horizontal"} {
            set rows_over [cells_over $grid_y $y0 $y1]
            for {set k 1} {$k < $columns} {incr k} {
                set x [lindex $grid_x $k]
                if {$x <= $x0 || $x >= $x1} continue
                set edges [lmap row $rows_over { list [expr {$k - 1}] $row }]
                lappend cuts [dict create position $x width [expr {$y1 - $y0}] low $y0 high $y1 edges $edges]
            }
        } else {
            set columns_over [cells_over $grid_x $x0 $x1]
            for {set k 1} {$k < $grid_rows} {incr k} {
                set y [lindex $grid_y $k]
                if {$y <= $y0 || $y >= $y1} continue
                set edges [lmap column $columns_over { list $column [expr {$k - 1}] }]
                lappend cuts [dict create position $y width [expr {$x1 - $x0}] low $x0 high $x1 edges $edges]
            }
        }
    }
    if {![llength $cuts]} { error "channel tracks: channel $name has no gcell boundary across it" }
    dict set channels $name cuts $cuts
    set index 0
    foreach cut $cuts {
        foreach layer $along {
            foreach edge [dict get $cut edges] { lappend cut_of($layer,[join $edge ,]) [list $name $index] }
        }
        incr index
    }
    incr cut_count [llength $cuts]
}
puts "channel tracks: $cut_count cuts across the channels"

# Index of a gcell line at or below a value
proc line_index {lines value} {
    set low 0
    set high [expr {[llength $lines] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $lines $middle] <= $value} { set low $middle } else { set high $middle }
    }
    return $low
}

# Gcell edges that a net's guides cross along their layer's direction
proc crossed_edges {net} {
    global grid_x grid_y direction
    set edges {}
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![info exists direction($layer)]} continue
        set box [$guide getBox]
        set c0 [line_index $grid_x [$box xMin]]
        set c1 [line_index $grid_x [expr {[$box xMax] - 1}]]
        set r0 [line_index $grid_y [$box yMin]]
        set r1 [line_index $grid_y [expr {[$box yMax] - 1}]]
        if {$direction($layer) eq "horizontal"} {
            for {set r $r0} {$r <= $r1} {incr r} {
                for {set c $c0} {$c < $c1} {incr c} { dict set edges $layer,$c,$r 1 }
            }
        } else {
            for {set r $r0} {$r < $r1} {incr r} {
                for {set c $c0} {$c <= $c1} {incr c} { dict set edges $layer,$c,$r 1 }
            }
        }
    }
    dict keys $edges
}

# Wires of the saved route
# Count each net once on each edge that its guides cross, and note the nets at every cut
puts "channel tracks: reading the guides of the global route"
set guide_nets 0
set crossings 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set edges [crossed_edges $net]
    if {![llength $edges]} continue
    incr guide_nets
    set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
    foreach key $edges {
        incr wires($key)
        if {$wide} { incr wide_wires($key) }
        incr crossings
        if {![info exists cut_of($key)]} continue
        foreach place $cut_of($key) { dict incr cut_nets($place) $net }
    }
}
if {$crossings == 0} { error "channel tracks: $stage holds no routing guides" }
puts "channel tracks: $guide_nets nets cross $crossings gcell edges"

# Unit of an instance
# Registers, macros and named cells keep their unit in their names; synthesis and repair cells do not
proc instance_unit {inst} {
    global label
    if {[info exists label($inst)]} { return "$label($inst) SRAM" }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^gen_lane\[([0-9]+)\]\.} $name -> lane]} { return "lane $lane" }
    if {[regexp {^u_([a-z_]+)\.} $name -> unit]} {
        set names {regs "register file" stream_in "stream input" work_tile "working tile" prev_tile "previous tile"}
        return [expr {[dict exists $names $unit] ? [dict get $names $unit] : [string map {_ " "} $unit]}]
    }
    if {[regexp {^(clkbuf|clknet|clock_)|_copy[0-9]+$} $name]} { return clock }
    if {[string match scan_en_tree* $name]} { return "scan enable tree" }
    if {[string match spare_* $name]} { return spares }
    return ""
}

# Units at the ends of a net
# Look through up to two unnamed cells on each side, and not through nets of more than 40 pins
proc net_units {net} {
    if {[$net getSigType] eq "CLOCK"} { return clock }
    set units {}
    set visited [dict create $net 1]
    set frontier [list $net]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach current $frontier {
            if {[llength [$current getBTerms]]} { dict set units ports 1 }
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set unit [instance_unit $inst]
                if {$unit ne ""} {
                    dict set units $unit 1
                    continue
                }
                if {$depth == 2} continue
                foreach other [$inst getITerms] {
                    set other_net [$other getNet]
                    if {$other_net eq "NULL" || [dict exists $visited $other_net]} continue
                    if {[$other_net isSpecial] || [$other_net getITermCount] > 40} continue
                    dict set visited $other_net 1
                    lappend next $other_net
                }
            }
        }
        set frontier $next
    }
    if {![dict size $units]} { return [list "unnamed logic"] }
    lsort [dict keys $units]
}

# Unit of every net at a cut
foreach place [array names cut_nets] {
    foreach net [dict keys $cut_nets($place)] {
        if {![info exists units_of($net)]} { set units_of($net) [net_units $net] }
    }
}
puts "channel tracks: units of [array size units_of] nets at the cuts"

# Macro pins by channel
# Take the macro side nearest to each connected signal pin, and the channel that the side opens into there
foreach inst $macros {
    lassign $macro_box($inst) mx0 my0 mx1 my1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set side [lindex [lsort -integer -index 1 [list [list left [expr {$cx - $mx0}]] [list right [expr {$mx1 - $cx}]] \
            [list bottom [expr {$cy - $my0}]] [list top [expr {$my1 - $cy}]]]] 0 0]
        set along_side [expr {$side in {top bottom} ? $cx : $cy}]
        set opens "open area"
        dict for {name channel} $channels {
            foreach item [dict get $channel sides] {
                lassign $item owner owner_side low high
                if {$owner eq $inst && $owner_side eq $side && $along_side >= $low && $along_side <= $high} { set opens $name }
            }
        }
        set mterm [[$iterm getMTerm] getName]
        set port [expr {[regexp {([01])(\[[0-9]+\])?$} $mterm -> number] ? "port $number" : "other"}]
        dict incr pin_count [list $opens $label($inst) $port $side]
    }
}
if {![info exists pin_count]} { error "channel tracks: no macro pin is connected" }

# Usage of the saved route
# The gcell grid holds, for each gcell and layer, the tracks and their usage with the capacity that the
# router took off already counted as used
foreach layer $layers {
    set object [$tech findLayer $layer]
    for {set x 0} {$x < $columns} {incr x} {
        for {set y 0} {$y < $grid_rows} {incr y} {
            set saved_capacity($layer,$x,$y) [$grid getCapacity $object $x $y]
            set saved_usage($layer,$x,$y) [$grid getUsage $object $x $y]
        }
    }
}
set total_usage 0
foreach key [array names saved_usage] { set total_usage [expr {$total_usage + $saved_usage($key)}] }
if {$total_usage == 0} { error "channel tracks: the gcell grid of $stage holds no usage" }

# Route again with few nets
# The gcell grid does not hold the router's reduction apart from the wires, so route again with only the
# nets of the macro pins and ports and read the reduction as the new usage less the kept nets' wires.
# Those nets stay because the router blocks the tracks of a pin left on no routed net. A double-width net
# is left out, since its guides do not give its tracks. The database is not written.
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
set routed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wide [expr {[$net getNonDefaultRule] ne "NULL"}]
    set macro_pin 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin 1 }
    }
    if {$macro_pin && $wide} { error "channel tracks: net [$net getName] of a macro pin has a wider rule" }
    if {$macro_pin || ([$net getBTermCount] > 0 && !$wide)} {
        lappend routed $net
        continue
    }
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] { $iterm disconnect }
}
if {![llength $routed]} { error "channel tracks: no net of a macro pin or port to route" }
puts "channel tracks: routing the [llength $routed] nets of the macro pins and ports again, for the router's reduction"
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_adjustments
global_route
set grid [$block getGCellGrid]
foreach net $routed {
    foreach key [crossed_edges $net] { incr own_wires($key) }
}

# Capacity and usage of one edge
# Capacity left after the router's reductions, and the tracks that the saved route uses there
proc edge_figures {layer x y} {
    global grid tech saved_capacity saved_usage own_wires
    set object [$tech findLayer $layer]
    set key $layer,$x,$y
    if {[$grid getCapacity $object $x $y] != $saved_capacity($key)} {
        error "channel tracks: the router gives $layer at gcell ($x, $y) other tracks than the saved route"
    }
    set reduction [expr {[$grid getUsage $object $x $y] - ([info exists own_wires($key)] ? $own_wires($key) : 0)}]
    set used [expr {int($saved_usage($key) - $reduction)}]
    if {$used < 0} { error "channel tracks: $layer at gcell ($x, $y) uses fewer tracks than the router takes off" }
    list [expr {int($saved_capacity($key) - $reduction)}] $used
}

# Tracks of a layer within a span
proc track_count {layer low high} {
    global block tech direction
    set tracks [$block findTrackGrid [$tech findLayer $layer]]
    if {$tracks eq "NULL"} { error "channel tracks: no track grid on $layer" }
    set lines [expr {$direction($layer) eq "horizontal" ? [$tracks getGridY] : [$tracks getGridX]}]
    set count 0
    foreach line $lines { if {$line > $low && $line < $high} { incr count } }
    return $count
}

# Percentile by nearest rank
proc percentile {values share} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
}

# Demand at each cut
set summary {}
set plain_edges 0
set agreeing_edges 0
dict for {name channel} $channels {
    set along [dict get $channel along]
    set across [dict get $channel across]
    set cuts [dict get $channel cuts]
    set demands {}
    set index 0
    set peak_index -1
    set worst_share 0.0
    set hot 0
    set over 0
    set over_edges {}
    set edge_count 0
    foreach cut $cuts {
        set cut_capacity 0
        set cut_demand 0
        set cut_wires 0
        set inner_capacity 0
        set inner_span 0
        set by_layer {}
        foreach layer $along {
            set layer_capacity 0
            set layer_demand 0
            foreach edge [dict get $cut edges] {
                lassign $edge x y
                lassign [edge_figures $layer $x $y] edge_capacity used
                incr layer_capacity $edge_capacity
                incr layer_demand $used

                # Sum the gcells wholly inside the channel for its tracks per um
                if {[dict get $channel kind] eq "horizontal"} {
                    set from [lindex $grid_y $y]
                    set to [lindex $grid_y [expr {$y + 1}]]
                } else {
                    set from [lindex $grid_x $x]
                    set to [lindex $grid_x [expr {$x + 1}]]
                }
                if {$from >= [dict get $cut low] && $to <= [dict get $cut high]} {
                    incr inner_capacity $edge_capacity
                    if {$layer eq [lindex $along 0]} { incr inner_span [expr {$to - $from}] }
                }
                set edge_wires [expr {[info exists wires($layer,$x,$y)] ? $wires($layer,$x,$y) : 0}]
                incr cut_wires $edge_wires
                incr edge_count
                if {![info exists wide_wires($layer,$x,$y)]} {
                    incr plain_edges
                    if {$used == $edge_wires} { incr agreeing_edges }
                }
                if {$edge_capacity > 0 && $used >= 0.9 * $edge_capacity} { incr hot }
                if {$used > $edge_capacity} {
                    incr over
                    lappend over_edges [format "%s at gcell (%.1f, %.1f) um, %d of %d tracks" $layer \
                        [microns [lindex $grid_x $x]] [microns [lindex $grid_y $y]] $used $edge_capacity]
                }
            }
            dict set by_layer $layer [list $layer_capacity $layer_demand]
            incr cut_capacity $layer_capacity
            incr cut_demand $layer_demand
        }
        if {$cut_capacity <= 0} { error "channel tracks: cut $index of channel $name offers no track" }
        if {$inner_span == 0} { error "channel tracks: cut $index of channel $name holds no whole gcell" }
        lset cuts $index [dict merge $cut [dict create capacity $cut_capacity demand $cut_demand wires $cut_wires \
            layers $by_layer per_um [expr {$inner_capacity / [microns $inner_span]}]]]
        lappend demands $cut_demand
        set share [expr {double($cut_demand) / $cut_capacity}]
        if {$share > $worst_share} { set worst_share $share }
        if {$peak_index < 0 || $cut_demand > [dict get [lindex $cuts $peak_index] demand]} { set peak_index $index }
        incr index
    }
    set peak [lindex $cuts $peak_index]
    set p90 [percentile $demands 0.9]
    set median_capacity [percentile [lmap cut $cuts { dict get $cut capacity }] 0.5]

    # Wires of the crossing direction
    # Sum usage and capacity over the gcell boundaries inside each piece, along the channel's length
    set cross_capacity 0
    set cross_used 0
    foreach box [dict get $channel pieces] {
        lassign $box x0 y0 x1 y1
        if {[dict get $channel kind] eq "horizontal"} {
            foreach k [cells_over $grid_y $y0 $y1] {
                if {[lindex $grid_y $k] <= $y0} continue
                foreach column [cells_over $grid_x $x0 $x1] {
                    foreach layer $across {
                        lassign [edge_figures $layer $column [expr {$k - 1}]] edge_capacity used
                        incr cross_capacity $edge_capacity
                        incr cross_used $used
                    }
                }
            }
        } else {
            foreach k [cells_over $grid_x $x0 $x1] {
                if {[lindex $grid_x $k] <= $x0} continue
                foreach row [cells_over $grid_y $y0 $y1] {
                    foreach layer $across {
                        lassign [edge_figures $layer [expr {$k - 1}] $row] edge_capacity used
                        incr cross_capacity $edge_capacity
                        incr cross_used $used
                    }
                }
            }
        }
    }

    # Units at the peak cut
    set peak_place [list $name $peak_index]
    set by_group {}
    set by_unit {}
    if {[info exists cut_nets($peak_place)]} {
        dict for {net count} $cut_nets($peak_place) {
            dict incr by_group [join $units_of($net) " + "] $count
            foreach unit $units_of($net) { dict incr by_unit $unit $count }
        }
    }

    # Tracks offered at the peak cut
    set nominal {}
    set nominal_adjusted 0.0
    foreach layer $along {
        set count [track_count $layer [dict get $peak low] [dict get $peak high]]
        set adjusted [expr {$count * (1.0 - [dict get $adjustment $layer])}]
        dict set nominal $layer [list $count $adjusted]
        set nominal_adjusted [expr {$nominal_adjusted + $adjusted}]
    }

    set width [microns [dict get $peak width]]
    set widths [lsort -integer -unique [lmap cut $cuts { dict get $cut width }]]
    set peak_demand [dict get $peak demand]
    set peak_capacity [dict get $peak capacity]
    set capacity_per_um [dict get $peak per_um]
    dict set summary $name [dict create kind [dict get $channel kind] width $width \
        widths [lmap value $widths { microns $value }] cuts [llength $cuts] capacity $peak_capacity \
        median_capacity $median_capacity nominal $nominal_adjusted peak $peak_demand p90 $p90 \
        share [expr {double($peak_demand) / $peak_capacity}] worst_share $worst_share \
        wires [dict get $peak wires] position [microns [dict get $peak position]] layers [dict get $peak layers] \
        nominal_layers $nominal hot $hot over $over over_edges $over_edges edges $edge_count cross_capacity $cross_capacity \
        cross_used $cross_used by_group $by_group by_unit $by_unit \
        need_per_um [expr {$peak_demand / $width}] capacity_per_um $capacity_per_um \
        min_width [expr {$peak_demand / (0.9 * $capacity_per_um)}] min_width_p90 [expr {$p90 / (0.9 * $capacity_per_um)}]]
    puts [format "channel tracks: %-7s %6.1f um  peak %4d of %4d tracks (%3.0f%%), 90th percentile %4d, %d cuts" \
        $name $width $peak_demand $peak_capacity [expr {100.0 * $peak_demand / $peak_capacity}] $p90 [llength $cuts]]
}

# Agreement of the router's usage with the guides
# On edges without a double-width wire the two count the same wires, unless the reduction read above is
# not the saved route's
if {$plain_edges == 0} { error "channel tracks: no cut edge to compare with the guides" }
set agreement [expr {double($agreeing_edges) / $plain_edges}]
puts [format "channel tracks: the router's usage equals the guides' wires on %d of %d cut edges (%.1f%%)" \
    $agreeing_edges $plain_edges [expr {100 * $agreement}]]
if {$agreement < 0.95} { error "channel tracks: the router's usage and the guides disagree on more than 5% of the cut edges" }

# Report
file mkdir [file dirname $out]
set file [open $out w]
puts $file "Routing tracks through the channels of $database"
puts $file ""
puts $file "Layer adjustments: [join [lmap {layer value} $adjustment { format "%s %.0f%%" $layer [expr {100 * $value}] }] {, }]"
puts $file [format "Gcells: %.2f um; channels are spaces under %.1f um between macros or a macro and the core edge" \
    [microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] [microns $channel_limit]]
puts $file "Demand is the tracks that the saved global route uses on the gcell edges of a cut, in the layers that"
puts $file "run along the channel; capacity is the tracks left there after the router's adjustments and obstructions."
puts $file "A cut takes every gcell that overlaps the channel, so its capacity can hold tracks just beyond its edges."
puts $file "Wires are the nets whose guides cross the cut; a double-width clock wire takes more than one track."
puts $file [format "The router's usage equals the guides' wires on %d of %d cut edges without a double-width wire." \
    $agreeing_edges $plain_edges]
puts $file ""
foreach level [lrange $levels 1 end-1] {
    lassign $level row members
    puts $file "Row $row: [join [lmap inst $members { format "%s (%s, %.2f %.2f %.2f %.2f)" $label($inst) [$inst getOrient] \
        {*}[lmap value $macro_box($inst) { microns $value }] }] {; }]"
}
foreach area $open_areas { puts $file "Open area, not a channel: $area" }
puts $file ""

# Summary row of a channel
proc summary_row {file name figures} {
    dict with figures {
        set width_text [join [lmap value $widths { format %.1f $value }] /]
        puts $file [format "%-7s %-10s %-13s %5d %8d %8.0f %6d %6d %6d %6.0f%% %6.0f%%" $name $kind $width_text $cuts \
            $capacity $nominal $peak $p90 $wires [expr {100 * $share}] [expr {100 * $worst_share}]]
    }
}

# Sizing row of a channel
proc sizing_row {file name figures} {
    dict with figures {
        puts $file [format "%-7s %9.1f %10.2f %10.2f %12.1f %12.1f" $name $width $need_per_um $capacity_per_um $min_width $min_width_p90]
    }
}

# Details of a channel
proc channel_details {file name figures} {
    global channels gap_between pin_count
    dict with figures {
        puts $file "Channel $name"
        if {[info exists gap_between($name)]} { puts $file "  between $gap_between($name)" }
        puts $file [format "  runs %s, along %s; %d cuts; pieces %s" $kind [join [dict get $channels $name along] {, }] $cuts \
            [join [lmap box [dict get $channels $name pieces] { format "(%.1f %.1f %.1f %.1f)" {*}[lmap value $box { microns $value }] }] { }]]
        puts $file [format "  peak cut at %.1f um, %.1f um wide: %d of %d tracks, %d wires" $position $width $peak $capacity $wires]
        foreach {layer pair} $layers {
            lassign $pair layer_capacity layer_demand
            lassign [dict get $nominal_layers $layer] count adjusted
            puts $file [format "    %-5s %4d of %4d tracks; %4d tracks in the width, %6.1f after the adjustment" \
                $layer $layer_demand $layer_capacity $count $adjusted]
        }
        puts $file [format "  90th percentile %d tracks, median capacity %d; %d of %d edges at 90%% or more, %d over" \
            $p90 $median_capacity $hot $edges $over]
        foreach edge $over_edges { puts $file "    over: $edge" }
        if {$cross_capacity > 0} {
            puts $file [format "  crossing layers: %d of %d tracks used over the channel (%.0f%%)" $cross_used $cross_capacity \
                [expr {100.0 * $cross_used / $cross_capacity}]]
        }
        puts $file "  wires at the peak cut by the units at their ends (through up to two unnamed cells):"
        set shown 0
        set rest 0
        set rest_groups 0
        foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $by_group] {
            if {[incr shown] <= 12} {
                puts $file [format "    %5d  %s" $count $group]
            } else {
                incr rest $count
                incr rest_groups
            }
        }
        if {$rest_groups} { puts $file [format "    %5d  in %d other groups" $rest $rest_groups] }
        puts $file "  the same by unit, each wire counted under every unit at its ends:"
        foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
            puts $file [format "    %5d  %s" $count $unit]
        }
        puts $file "  macro pins that open into the channel:"
        set any 0
        foreach key [lsort [dict keys $pin_count]] {
            lassign $key opens macro port side
            if {$opens ne $name} continue
            puts $file [format "    %4d  %s %s (%s side)" [dict get $pin_count $key] $macro $port $side]
            set any 1
        }
        if {!$any} { puts $file "    none" }
        puts $file ""
    }
}

# Summary table
puts $file [format "%-7s %-10s %-13s %5s %8s %8s %6s %6s %6s %7s %7s" Channel Runs "Width um" Cuts Capacity Nominal Peak P90 Wires "Peak %" "Worst %"]
dict for {name figures} $summary { summary_row $file $name $figures }
puts $file ""
puts $file "Capacity, nominal (tracks in the width after the adjustments), wires and peak % are at the peak cut."
puts $file "Worst % is the highest demand over capacity at any cut of the channel."
puts $file ""

# Sizing from the measured demand
puts $file "Sizing: demand per um of width, the capacity per um of the whole gcells inside the channel at the"
puts $file "peak cut, and the width at which the peak (and the 90th percentile) would fill 90% of that capacity"
puts $file [format "%-7s %9s %10s %10s %12s %12s" Channel "Width um" "Need /um" "Offer /um" "Min width" "Min at P90"]
dict for {name figures} $summary { sizing_row $file $name $figures }
puts $file ""

# Channel details
dict for {name figures} $summary { channel_details $file $name $figures }

# Pins into open areas
puts $file "Macro pins that open into open areas"
set any 0
foreach key [lsort [dict keys $pin_count]] {
    lassign $key opens macro port side
    if {$opens ne "open area"} continue
    puts $file [format "  %4d  %s %s (%s side)" [dict get $pin_count $key] $macro $port $side]
    set any 1
}
if {!$any} { puts $file "  none" }
close $file
puts "channel tracks: wrote $out"
