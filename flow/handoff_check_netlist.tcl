# Ortanique-HSC netlist and constraints check

source flow/settings.tcl
set views $::env(HANDOFF_VIEWS)
set failures 0

# Report a failed item and go on
proc fail {message} {
    global failures
    incr failures
    puts "handoff check: FAIL $message"
}

# Kit's cells and SRAMs as installed
read_liberty $slow_lib
foreach master $macro_masters {
    read_liberty $grade/${master}_TT_1p8V_25C.lib
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters {
    read_lef $kit/sky130_sram_macros/lef/$master.lef
}

# Netlist
read_verilog $views/hsc.v
link_design hsc
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set macros 0
set physical 0
foreach name [dict keys $masters] {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock]} { incr macros [dict get $masters $name] }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical [dict get $masters $name] }
}
puts "handoff check: netlist links with [llength [$block getInsts]] cells of [dict size $masters] masters, $macros SRAMs"
foreach {name count} {sky130_sram_2kbyte_1rw1r_32x512_8 5 sky130_sram_1kbyte_1rw1r_8x1024_8 3} {
    set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
    if {$found != $count} { fail "the netlist has $found $name, not $count" }
}
if {$physical} {
    fail "the netlist has $physical taps or fill cells"
}

# Ports of the netlist against the abstract
read_lef $views/hsc.lef
set abstract [[ord::get_db] findMaster hsc]
set lef_pins {}
foreach mterm [$abstract getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { dict set lef_pins [$mterm getName] [$mterm getIoType] }
}
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] [$bterm getIoType]
}
puts "handoff check: netlist has [dict size $ports] ports, the abstract [dict size $lef_pins] signal pins"
dict for {name direction} $ports {
    if {![dict exists $lef_pins $name]} {
        fail "port $name of the netlist is missing from the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        fail "port $name is $direction in the netlist and [dict get $lef_pins $name] in the abstract"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $ports $name]} { fail "pin $name of the abstract is missing from the netlist" }
}

# Constraints on the netlist
# Count each query of the constraints that matches nothing
set unmatched 0
foreach command {get_ports get_pins get_clocks get_lib_cells} {
    rename $command handoff_$command
    proc $command {args} [format {
        set found [handoff_%s {*}$args]
        if {![llength $found]} {
            incr ::unmatched
            puts "handoff check: %s [lindex $args end] matches nothing"
        }
        return $found
    } $command $command]
}
read_sdc $views/hsc.sdc
puts "handoff check: constraints have [llength [all_clocks]] clocks, $unmatched queries match nothing"
if {$unmatched} {
    fail "$unmatched queries of the constraints match nothing"
}
if {[llength [all_clocks]] != 2} {
    fail "the constraints have [llength [all_clocks]] clocks, not core_clk and apb_pclk"
}

# Verdict
if {$failures} {
    puts "handoff check: FAIL, $failures items"
    exit 1
}
puts "handoff check: PASS"
