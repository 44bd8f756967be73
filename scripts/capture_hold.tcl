# SRAM read capture hold

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }

# Keep the reports beside the database, so that a damaged copy writes its own
set reports [file join [file dirname $flow_out/$stage] reports]
file mkdir $reports
set window 1.0
set margin 0.05
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set typical_lib $grade/sky130_fd_sc_hd__tt_025C_1v80.lib

# Views of the three corners
set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
define_corners slow typical fast
read_liberty -corner slow $slow_lib
read_liberty -corner typical $typical_lib
read_liberty -corner fast $fast_lib
foreach lib $macro_libs {
    foreach corner {slow typical fast} { read_liberty -corner $corner $lib }
}
puts "capture hold: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_wire_values
set block [ord::get_db_block]

# Parasitics of the routed wires
# Extract with the kit's maximum, nominal and minimum RC for the slow, typical and fast corner
foreach {corner rc} {slow max typical nom fast min} {
    set spef $reports/capture_hold_$corner.spef
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $spef
    read_spef -corner $corner $spef
}

# Capture registers
# A capture register takes a macro's read data on its D pin, directly or through the buffers and inverters
# that repair put in; pair it with the clock pin of the macro port that drives it
set pairs {}
set buffered 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![regexp {^dout([01])\[} [[$iterm getMTerm] getName] -> port]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set queue [list $net 0]
        while {[llength $queue]} {
            set queue [lassign $queue net depth]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[[$load getMTerm] getName] eq "D" && [regexp {__se?df} $master]} {
                    lappend pairs [list [$cell getName] "[$macro getName]/clk$port"]
                    if {$depth > 0} { incr buffered }
                } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_[0-9]+$} $master] && $depth < 8} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] [expr {$depth + 1}] }
                    }
                }
            }
        }
    }
}
puts "capture hold: [llength $pairs] capture registers at the macros' read ports, $buffered of them behind buffers or inverters"
if {[llength $pairs] == 0} {
    puts "capture hold: FAIL, no capture register found"
    exit 1
}

# Rising clock arrival at a pin, early or late, derated
proc arrival {pin corner side} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 [get_pins $pin] }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "capture hold: no rising core_clk arrival at $pin in $corner: $text"
    }
    expr {$side eq "early" ? $early : $late}
}

# Library hold time of a register at its D pin
proc hold_time {register corner} {
    with_output_to_variable text { report_checks -path_delay min -scene $corner -to [get_pins $register/D] -format full -digits 4 }
    if {![regexp -line {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
        error "capture hold: no hold time of $register in $corner: $text"
    }
    return $hold
}

# Each register against its macro port at every corner
# The register's late clock arrival less the macro port's early one must stay below the read data's 1 ns
# of validity after the edge, less the register's hold time and the margin
set failures 0
set report [open $reports/capture_hold.txt w]
puts $report [format "%-8s %-56s %9s %9s %9s %9s" corner register register macro hold slack]
foreach corner {slow typical fast} {
    set worst ""
    foreach pair $pairs {
        lassign $pair register macro_pin
        set late [arrival $register/CLK $corner late]
        set early [arrival $macro_pin $corner early]
        set hold [hold_time $register $corner]
        set slack [expr {$window - $hold - $margin - ($late - $early)}]
        puts $report [format "%-8s %-56s %9.3f %9.3f %9.3f %9.3f" $corner $register $late $early $hold $slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $register $macro_pin $late $early $hold] }
        if {$slack < 0} {
            puts [format "capture hold: FAIL %s %s arrives %.3f ns after %s, over %.3f ns" $corner $register \
                [expr {$late - $early}] $macro_pin [expr {$window - $hold - $margin}]]
            incr failures
        }
    }
    lassign $worst slack register macro_pin late early hold
    puts [format "capture hold: %s worst %s, clock %.3f ns after %s, hold %.3f ns, slack %.3f ns" \
        $corner $register [expr {$late - $early}] $macro_pin $hold $slack]
}
close $report
puts "capture hold: wrote $reports/capture_hold.txt"

if {$failures > 0} {
    puts "capture hold: FAIL, $failures register and corner pairs over the read data's window"
    exit 1
}
puts "capture hold: PASS at every corner"
