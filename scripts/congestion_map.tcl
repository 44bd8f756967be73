# Routing demand of a global route

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set out $::env(MAP_DATA)
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die, gcell grid and macros
set file [open $out w]
set die [$block getDieArea]
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion map: $stage has no gcell grid" }
puts $file "grid_x [$grid getGridX]"
puts $file "grid_y [$grid getGridY]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $file "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}

# Tracks of each routing layer
set tech [ord::get_db_tech]
foreach layer {met1 met2 met3 met4} {
    set object [$tech findLayer $layer]
    puts $file "layer $layer [$object getDirection] [$object getPitch]"
}

# Guides of every signal and clock net
set guides 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        puts $file "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr guides
    }
}
close $file
if {$guides == 0} { error "congestion map: $stage holds no routing guides" }
puts "congestion map: $guides guides of $stage in $out"
