# Antenna check of a routed DEF

set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_REPORT)
set pins_file $::env(ANTENNA_PINS)

read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef build/grade/runtime/sky130_fd_sc_hd.lef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
    read_lef build/grade/runtime/$master.lef
}
puts "antenna check: reading $def"
read_def $def

# Check every routed net by the technology LEF's rules
check_antennas -report_file $report

# List each gate pin that breaks a rule
set channel [open $report r]
set pins {}
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
        set pin $name
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        dict set pins $pin 1
    }
}
close $channel
set output [open $pins_file w]
foreach pin [dict keys $pins] { puts $output $pin }
close $output
puts "antenna check: [dict size $pins] gate pins break an antenna rule, listed in $pins_file"
