# Routing demand through a window of a global route

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
lassign $::env(WINDOW) window_x0 window_y0 window_x1 window_y1
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {window_x0 window_y0 window_x1 window_y1} { set $name [expr {round([set $name] * $dbu)}] }
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "channel demand: $stage has no gcell grid" }
set gcell [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]

# Unit of a net
# Name it after the units of the registers, macros and ports at its ends; a net between units of two lanes
# or of a lane and another unit is counted under each
proc net_units {net} {
    set units {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            regsub -all {\\} $name {} name
            dict set units "[regsub {\.u_macro$} $name {}] [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]" 1
        } elseif {[regexp {^(gen_lane\\\[[0-9]\\\]\.u_lane(\.u_[a-z]+)?|u_[a-z_]+)\.} $name -> unit]} {
            dict set units [regsub -all {\\} $unit {}] 1
        } elseif {[regexp {clkbuf|clknet|_copy[0-9]+$} $name]} {
            dict set units "clock tree" 1
        }
    }
    foreach bterm [$net getBTerms] { dict set units "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]" 1 }
    if {![dict size $units]} { return {"combinational only"} }
    return [dict keys $units]
}

# Nets that pass the window
# Count a net whose guide runs through at least three gcells of the window, on each layer that it uses there
set passing 0
set by_unit {}
set by_layer {}
set macro_pins {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set x0 [expr {max([$box xMin], $window_x0)}]
        set x1 [expr {min([$box xMax], $window_x1)}]
        set y0 [expr {max([$box yMin], $window_y0)}]
        set y1 [expr {min([$box yMax], $window_y1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        if {max($x1 - $x0, $y1 - $y0) < 3 * $gcell} continue
        dict set layers [[$guide getLayer] getName] 1
    }
    if {![dict size $layers]} continue
    incr passing
    foreach unit [net_units $net] {
        dict incr by_unit $unit
        if {[string match "*u_state *" $unit] || [string match "*u_planes *" $unit]} { dict incr macro_pins $unit }
    }
    foreach layer [dict keys $layers] { dict incr by_layer $layer }
}
puts [format "channel demand: %d nets pass the window (%.1f %.1f) (%.1f %.1f) of %s" $passing \
    [expr {$window_x0 / double($dbu)}] [expr {$window_y0 / double($dbu)}] [expr {$window_x1 / double($dbu)}] [expr {$window_y1 / double($dbu)}] $stage]
puts "channel demand: by layer: [join [lmap {layer count} [lsort -stride 2 $by_layer] {list $layer $count}] {, }]"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    if {$count < 5} continue
    puts [format "channel demand: %5d  %s" $count $unit]
}
foreach {pin count} [lsort -stride 2 $macro_pins] {
    puts [format "channel demand: %5d  to SRAM pins %s" $count $pin]
}
