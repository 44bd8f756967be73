# Ortanique-HSC layout for the open extractor and timer

source flow/settings.tcl
set layout $::env(HANDOFF_DEF)
set target $::env(HANDOFF_OPEN_DB)

# Abstracts as installed and graded
# The technology LEF carries the kit's cut resistances, which the flow's wire values overwrite in its own
# database, so the extraction reads them from here
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }

# Routed layout of the final stage
puts "handoff: reading $layout"
read_def $layout
set block [ord::get_db_block]
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
puts "handoff: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $wired of them routed"
if {$wired == 0} {
    error "handoff: $layout has no routed net"
}

file mkdir [file dirname $target]
write_db $target
puts "handoff: wrote $target"
