# Ortanique-HSC abstract and netlist

set database $::env(HANDOFF_DB)
set handoff_out $::env(HANDOFF_OUT)
puts "handoff: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract
# Block each layer that the routing occupies, over the whole die
write_abstract_lef -bloat_occupied_layers $handoff_out/hsc_occupied.lef

# Supply straps on met5
# The payload top continues the met5 straps at the supply pins on the west and east edges, so met5 is
# blocked only where a strap runs, and each strap's obstruction stops at its pins
set pin_boxes {}
foreach net_name {VPWR VGND} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "met5"} {
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
set strap_rects {}
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach pin $pin_boxes {
                lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
                if {$pin_y0 != [$box yMin] || $pin_y1 != [$box yMax]} continue
                if {$pin_x0 == $x0} { set x0 $pin_x1 }
                if {$pin_x1 == $x1} { set x1 $pin_x0 }
            }
            if {$x1 <= $x0} continue
            lappend strap_rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}
puts "handoff: [llength $pin_boxes] supply pins and [llength $strap_rects] strap obstructions on met5"
if {![llength $pin_boxes] || ![llength $strap_rects]} {
    error "handoff: no supply pins or straps on met5"
}

# Replace the whole-die met5 obstruction by the straps
set source [open $handoff_out/hsc_occupied.lef]
set target [open $handoff_out/hsc.lef w]
set in_obstruction 0
set skipping 0
set replaced 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*(LAYER|END)\M} $line]} { set skipping 0 }
    if {$in_obstruction && [regexp {^\s*LAYER met5 ;} $line]} {
        puts $target $line
        puts $target [join $strap_rects "\n"]
        set skipping 1
        incr replaced
        continue
    }
    if {$in_obstruction && [regexp {^\s*END\M} $line]} { set in_obstruction 0 }
    if {!$skipping} { puts $target $line }
}
close $source
close $target
file delete $handoff_out/hsc_occupied.lef
if {$replaced != 1} {
    error "handoff: the abstract has $replaced met5 obstructions, expected one to replace"
}
puts "handoff: wrote $handoff_out/hsc.lef"

# Netlist without physical-only cells
# Leave out every master without a signal pin: taps and fill
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical [$master getName] }
    }
}
set left_out 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} { incr left_out }
}
write_verilog -remove_cells $physical $handoff_out/hsc.v
puts "handoff: wrote $handoff_out/hsc.v with [expr {[llength [$block getInsts]] - $left_out}] of [llength [$block getInsts]] cells, $left_out taps and fill left out"
