# Macro and supply check

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
read_views
puts "check: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# Macros: fixed, inside the core, on the grid, in a legal orientation, apart from each other
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 8} {
    fail "[llength $macros] macros in the design, 8 expected"
}
set spacing [expr {round($macro_gap * $dbu)}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid at $x $y"
    }
    set symmetry [[$inst getMaster] getSymmetryR90]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180} && !$symmetry} {
        fail "$name is turned to $orient, which its abstract does not allow"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
        set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $spacing} {
            fail [format "%s and %s are %.2f um apart, less than %.0f um" \
                [[lindex $macros $i] getName] [[lindex $macros $j] getName] [expr {double($gap) / $dbu}] $macro_gap]
        }
    }
}
puts "check: [llength $macros] macros checked for place, grid, orientation and spacing"

# Supply pins of every instance
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            if {$open_pins < 20} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    fail "$open_pins supply pins are not on their supply net"
} else {
    puts "check: every supply pin is on its supply net"
}

# Grid continuity
# Check the grid with its macros alone, since cells of a global placement stand off their rows
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid of $net: $message"
    }
}

if {$failures > 0} {
    puts "check: FAIL, $failures layout checks failed"
    exit 1
}
puts "check: PASS layout"
