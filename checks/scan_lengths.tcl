# Scan chain lengths

set chains_file [lindex $argv 0]
set output [lindex $argv 1]
set chains 8

proc stop {text} {
    puts "check-scan: FAIL $text"
    exit 1
}

# Read the stitch's list: chain, clock, length, then the flops from scan_in to scan_out
if {![file readable $chains_file]} {
    stop "no chain list $chains_file"
}
set channel [open $chains_file r]
set lengths {}
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields index clock length
    if {[llength $fields] < 3 || ![string is digit -strict $index] || ![string is digit -strict $length]} {
        stop "line $number of $chains_file does not parse"
    }
    if {$index >= $chains || [dict exists $lengths $index]} {
        stop "line $number of $chains_file repeats chain $index or names one beyond $chains"
    }
    if {[llength $fields] - 3 != $length} {
        stop "chain $index is listed with $length flops but names [expr {[llength $fields] - 3}]"
    }
    dict set lengths $index $length
    puts "check-scan: chain $index on $clock, $length flops"
}
close $channel
if {[dict size $lengths] != $chains} {
    stop "$chains_file lists [dict size $lengths] chains, not $chains"
}

# Hand the lengths to the bench
set channel [open $output w]
for {set index 0} {$index < $chains} {incr index} {
    puts $channel "+length_$index=[dict get $lengths $index]"
}
close $channel
