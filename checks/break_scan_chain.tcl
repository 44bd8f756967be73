# Scan chain with one flop bypassed

lassign $argv netlist_in chains_file chain position netlist_out

# Two neighbours of one chain
set channel [open $chains_file r]
set names {}
while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $chain} {
        set names [lrange $fields 3 end]
    }
}
close $channel
if {[llength $names] < $position + 2} {
    puts "break scan chain: chain $chain has no flops $position and [expr {$position + 1}]"
    exit 1
}
set bypassed [lindex $names $position]
set follower [lindex $names $position+1]

set channel [open $netlist_in r]
set text [read $channel]
close $channel

# Scan input net of one flop, and where it stands in the netlist
proc scan_input {text name} {
    set quoted [regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]
    set found [regexp -indices "\\ssky130_fd_sc_hd__\\S+ \\\\?$quoted\\s+\\(" $text at]
    if {!$found || ![regexp -indices -start [lindex $at 0] {\.SCD\((\\\S+ |[^()\s]+)\)} $text -> span]} {
        puts "break scan chain: no scan input of $name"
        exit 1
    }
    return $span
}

# Feed the follower from the bypassed flop's own scan input, which takes one flop out of the chain
set from [scan_input $text $bypassed]
set to [scan_input $text $follower]
set net [string range $text {*}$from]
set text [string replace $text {*}$to $net]
set channel [open $netlist_out w]
puts -nonewline $channel $text
close $channel
puts "break scan chain: chain $chain skips $bypassed, $follower now shifts from [string trim $net]"
