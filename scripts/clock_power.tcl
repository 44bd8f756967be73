# Clock power estimate of a stage

source flow/settings.tcl
set stage $::env(CHECK_STAGE)
set typical_lib $grade/sky130_fd_sc_hd__tt_025C_1v80.lib

# Read the typical views, as sign-off's power check does
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_liberty $typical_lib
foreach lib $macro_libs { read_liberty $lib }
puts "clock power: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_values
foreach clock [all_clocks] { set_propagated_clock $clock }

# Parasitics of the stage: extracted wires if routed, else the placement estimate
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    puts "clock power: extracted parasitics of the routed wires"
} else {
    estimate_parasitics -placement
    puts "clock power: parasitics estimated from the placement"
}

# Clock group of the power report
with_output_to_variable text { report_power }
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "clock power: no clock row in the power report:\n$text"
}
puts [format "clock power: %.2f mW (internal %.2f, switching %.2f) at %s" [expr {$total * 1e3}] \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] $stage]

# Worst slew at the registers' and SRAMs' clock pins, typical corner
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock power: worst clock pin slew %.0f ps at %s" [expr {$worst * 1e3}] $worst_pin]
