# Hold buffers by path class

source flow/settings.tcl
set database $flow_out/12_eco.odb
if {[info exists ::env(HOLD_DB)]} { set database $::env(HOLD_DB) }
set out build/hold/hsc
if {[info exists ::env(HOLD_OUT)]} { set out $::env(HOLD_OUT) }
set spef ""
if {[info exists ::env(HOLD_SPEF)]} { set spef $::env(HOLD_SPEF) }
set sdc constraints/flow.sdc
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
# Classes whose clock arrivals are listed, the largest first
set sample_classes 12

# Cell families
set buffer_pattern {__(buf|bufbuf|clkbuf|inv|clkinv|clkinvlp|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set delay_pattern {__(clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set gate_pattern {__s?dlclkp_[0-9]+$}

# Read the stage
set stage [file rootname [file tail $database]]
if {![regexp {^([0-9]+)_[a-z_]+$} $stage -> stage_number]} { error "hold buffers: $database is not a stage database" }
if {![file exists $database]} { error "hold buffers: no database $database" }
file mkdir $out
read_views
puts "hold buffers: reading $database"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built [expr {$stage_number >= 7}]
read_sdc $sdc
set_wire_values
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]

# Find the hold cells
# The hold repair names each cell that it inserts hold followed by a number. Another top-level name that
# begins with hold cannot be told apart from these, so it stops the script.
set hold {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    if {![regexp {^hold[0-9]+$} $name]} { error "hold buffers: cannot parse the cell name $name" }
    set master [[$inst getMaster] getName]
    if {![regexp $buffer_pattern $master]} { error "hold buffers: $name is a $master, not a buffer or delay cell" }
    dict set hold $name $master
}
if {![dict size $hold]} { error "hold buffers: no hold buffer in $database" }
puts "hold buffers: [dict size $hold] cells named by the hold repair"

# Find the delay cells of the data paths under other names
# The hold repair also sizes existing buffers into delay cells; the clock tree's own delay cells drive clock nets
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $hold $name]} continue
    set master [[$inst getMaster] getName]
    if {![regexp $delay_pattern $master]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set resized $name $master
}
puts "hold buffers: [dict size $resized] delay cells of the data paths under other names"

# Stage that inserted each hold cell
# The first stage DEF beside the database, in flow order, that holds the cell's name
set inserted {}
set stage_defs {}
foreach def [glob -nocomplain [file dirname $database]/*.def] {
    if {![regexp {^([0-9]+)_[a-z_]+$} [file rootname [file tail $def]] -> number]} continue
    if {$number > $stage_number} continue
    lappend stage_defs [list $number $def]
}
foreach entry [lsort -integer -index 0 $stage_defs] {
    set def [lindex $entry 1]
    if {[catch {exec grep -oE {^ *- hold[0-9]+ } $def} text]} {
        if {[string match "child process exited abnormally" $text]} continue
        error "hold buffers: cannot read $def: $text"
    }
    foreach name [regexp -all -inline {hold[0-9]+} $text] {
        if {![dict exists $inserted $name]} { dict set inserted $name [file rootname [file tail $def]] }
    }
}
set stage_found [llength [lmap name [dict keys $hold] { if {[dict exists $inserted $name]} { set name } else continue }]]
puts "hold buffers: insertion stage found for $stage_found of [dict size $hold] cells in [llength $stage_defs] stage DEFs"

# Read or extract the parasitics
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$spef ne ""} {
    if {!$routed} { error "hold buffers: $stage has no routed wires, so the parasitics of $spef do not apply" }
    if {![file exists $spef]} { error "hold buffers: no parasitics file $spef" }
    read_spef $spef
    set parasitics "read from $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $rules
    write_spef $out/hold_buffers.spef
    read_spef $out/hold_buffers.spef
    set parasitics "extracted with the flow's rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "hold buffers: $stage, parasitics $parasitics, clocks $clocks"

# Clock gates at the leaf level
# Count the register and macro clock pins below each gate, through buffers, inverters and delay cells but
# not through another gate. A gate whose registers, with those of its copies, number no more than the
# settings' leaf gate size is at the leaf level, as the clock tree stage judged it before copying.
proc clock_sink {iterm} {
    global buffer_pattern gate_pattern
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} { return [regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] }
    if {[regexp $buffer_pattern [$master getName]] || [regexp $gate_pattern [$master getName]]} { return 0 }
    return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
}
set gate_sinks {}
set family_sinks {}
set gate_clock {}
set leaf_nets {}
foreach gate [$block getInsts] {
    if {![regexp $gate_pattern [[$gate getMaster] getName]]} continue
    set count 0
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[clock_sink $iterm]} {
                incr count
            } elseif {[regexp $buffer_pattern [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    set name [string map {\\ ""} [$gate getName]]
    dict set gate_sinks $name $count
    dict incr family_sinks [regsub {_copy[0-9]+$} $name {}] $count
    dict set gate_clock $name [[[$gate findITerm CLK] getNet] getName]
}
set leaf_set {}
dict for {name count} $gate_sinks {
    if {[dict get $family_sinks [regsub {_copy[0-9]+$} $name {}]] > $leaf_gate_size} continue
    dict set leaf_set $name 1
    dict set leaf_nets [dict get $gate_clock $name] 1
}
set leaf_gates [dict size $leaf_set]
puts "hold buffers: [dict size $gate_sinks] clock gates, $leaf_gates of them at the leaf level (at most $leaf_gate_size registers)"

# Name the class of a start or end pin
# A lane register is named by its lane's sub-unit, the byte FIFO's bank registers apart from its pointers and
# count; any other register by its top unit. The lane's index is kept apart, so that lanes share a class.
proc unit_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[get_property $pin is_port]} { return [list "port [regsub {\[[0-9]+\]$} $name {}]" -] }
    set cell [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]
    set parts [split $cell .]
    if {[llength $parts] == 1} {
        if {[string match spare_* $cell]} { return [list spare -] }
        return [list "(top level)" -]
    }
    set top [lindex $parts 0]
    if {[regexp {^gen_lane\[([0-9]+)\]$} $top -> lane]} {
        if {[lindex $parts 1] ne "u_lane"} { error "hold buffers: no lane unit in $name" }
        set sub [lindex $parts 2]
        if {[llength $parts] == 3 || ![regexp {^u_[A-Za-z0-9_]+$} $sub]} { return [list "gen_lane\[*\].u_lane" $lane] }
        if {$sub eq "u_bytes" && [string match gen_bank* [lindex $parts 3]]} { return [list "gen_lane\[*\].u_lane.u_bytes bank" $lane] }
        return [list "gen_lane\[*\].u_lane.$sub" $lane]
    }
    if {![regexp {^(u_[A-Za-z0-9_]+|gen_[A-Za-z0-9_]+\[[0-9]+\])$} $top]} { error "hold buffers: no unit for $name" }
    return [list $top -]
}

# Rising arrival of a clock pin at the fast corner, early or late
set arrival_cache {}
proc rise_arrival {name side} {
    global arrival_cache
    if {[dict exists $arrival_cache $name]} { return [dict get $arrival_cache $name $side] }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    with_output_to_variable text { report_arrival -scene fast -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "hold buffers: no rising arrival at $name: $text"
    }
    dict set arrival_cache $name [dict create early $early late $late]
    return [dict get $arrival_cache $name $side]
}

# Clock features of a clock path
# The pins run from the register's clock pin back to the clock port. Keep the leaf-level gate nearest the
# register and the ECO stage's skew cells below it.
proc clock_features {pins} {
    global gate_sinks leaf_set
    set gate ""
    set skew_cells {}
    foreach name $pins {
        set cell [file dirname $name]
        if {[dict exists $gate_sinks $cell]} {
            if {[dict exists $leaf_set $cell]} { set gate $cell }
            break
        }
        if {[regexp {^clock_skew} $cell] && [lsearch -exact $skew_cells $cell] < 0} { lappend skew_cells $cell }
    }
    list $gate $skew_cells
}

# Leaf net of a register before the ECO stage: its clock net, above any skew cells
proc beside_leaf_gate {name} {
    global leaf_nets
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        if {[get_ports -quiet $name] ne ""} { return 0 }
        error "hold buffers: no clock pin $name"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clock_skew} [[$driver getInst] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    expr {$net ne "NULL" && [dict exists $leaf_nets [$net getName]]}
}

# Clock tag of a register
proc tag_of {gate skew_cells beside} {
    set tags {}
    if {$gate ne ""} { lappend tags "leaf gate" }
    if {$beside} { lappend tags "beside leaf gates" }
    if {[llength $skew_cells]} { lappend tags "ECO skew cell" }
    if {![llength $tags]} { return - }
    join $tags ", "
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} { return "" }
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

# Follow each cell to the path that it fixes
# The worst hold path through the cell's output at the fast corner gives the start and the end; the data pins
# between them tell a scan hop (a register's output to its chain neighbour's scan input through buffers only)
set cells {}
dict for {name master} $hold { lappend cells [list $name $master hold] }
dict for {name master} $resized { lappend cells [list $name $master resized] }
set rows {}
set unconstrained 0
set done 0
foreach entry $cells {
    lassign $entry name master kind
    incr done
    if {$done % 200 == 0} { puts "hold buffers: $done of [llength $cells] cells followed" }
    set output [get_pins -quiet $name/X]
    if {$output eq ""} { error "hold buffers: $name has no output pin X" }

    # Walk up the chain of hold cells to the net that the repair found
    set head [$block findInst $name]
    set depth 1
    while {1} {
        set driver [[[$head findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![dict exists $hold [[$driver getInst] getName]]} break
        set head [$driver getInst]
        incr depth
    }

    set ends [find_timing_paths -path_delay min -through $output -corner fast -group_path_count 10000 -endpoint_path_count 1]
    if {![llength $ends]} {
        incr unconstrained
        lappend rows [dict create name $name master $master kind $kind stage [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : "unknown"}] \
            depth $depth endpoints 0 start - end - start_class "(no hold path)" end_class "(no hold path)" start_lane - end_lane - \
            start_tag - end_tag - mode none cause "no hold path" slack "" chain "" launch "" capture "" crpr "" gate_delay "" skew_delay "" \
            launch_clock "" capture_clock "" launch_gate "" capture_gate "" divergence ""]
        continue
    }
    set worst [lindex $ends 0]
    foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
    }
    set start_pin [get_property $worst startpoint]
    set end_pin [get_property $worst endpoint]
    set start_name [string map {\\ ""} [get_full_name $start_pin]]
    set end_name [string map {\\ ""} [get_full_name $end_pin]]
    set slack [get_property $worst slack]

    # Data path: delay of the hold cells and whether any logic lies between
    set chain 0.0
    set logic 0
    set previous ""
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port]} {
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[get_property $pin direction] eq "output" && $previous ne ""} {
                if {[dict exists $hold $cell_name]} { set chain [expr {$chain + $arrival - $previous}] }
                if {![regexp $buffer_pattern [get_property $cell ref_name]]} { set logic 1 }
            }
        }
        set previous $arrival
    }

    # Launch and capture clock paths
    set trace [lmap pin [[$worst path] pins] { string map {\\ ""} [get_full_name $pin] }]
    set index [lsearch -exact $trace $start_name]
    set launch_pins {}
    if {![get_property $start_pin is_port]} {
        set launch_pins [lrange $trace $index+1 end]
        if {$index < 0 || [file dirname [lindex $launch_pins 0]] ne [file dirname $start_name]} {
            error "hold buffers: no clock pin found for $start_name"
        }
    }
    set capture_pins [lmap pin [[$worst target_clk_path] pins] { string map {\\ ""} [get_full_name $pin] }]
    if {![llength $capture_pins]} { error "hold buffers: no capture clock path at $end_name" }

    # Cells of each branch below the last pin that the two clock paths share
    set shared 0
    set launch_up [lreverse $launch_pins]
    set capture_up [lreverse $capture_pins]
    while {$shared < [llength $launch_up] && $shared < [llength $capture_up] && [lindex $launch_up $shared] eq [lindex $capture_up $shared]} {
        incr shared
    }
    set divergence [expr {$shared ? [file dirname [lindex $capture_up $shared-1]] : "-"}]
    set launch_branch [lreverse [lrange $launch_up $shared end]]
    set capture_branch [lreverse [lrange $capture_up $shared end]]
    lassign [clock_features $launch_branch] launch_gate launch_skew
    lassign [clock_features $capture_branch] capture_gate capture_skew

    # Tags of the start and end clocks
    set launch_clock [lindex $launch_pins 0]
    set capture_clock [lindex $capture_pins 0]
    set launch_beside [expr {$launch_clock ne "" && [beside_leaf_gate $launch_clock]}]
    set capture_beside [beside_leaf_gate $capture_clock]
    lassign [clock_features $launch_pins] launch_gate_any launch_skew_any
    lassign [clock_features $capture_pins] capture_gate_any capture_skew_any
    set start_tag [tag_of $launch_gate_any $launch_skew_any $launch_beside]
    set end_tag [tag_of $capture_gate_any $capture_skew_any $capture_beside]

    # Arrivals at the fast corner: the launch's early and the capture's late
    set launch ""
    if {$launch_clock ne ""} { set launch [rise_arrival $launch_clock early] }
    set capture [rise_arrival $capture_clock late]
    set crpr [expr {[$worst crpr] * 1e9}]

    # Delay of the capture branch's own leaf gate and skew cells
    set gate_delay ""
    if {$capture_gate ne ""} {
        set gate_delay [expr {[rise_arrival $capture_gate/GCLK late] - [rise_arrival $capture_gate/CLK late]}]
    }
    set skew_delay ""
    if {[llength $capture_skew]} {
        set skew_delay [expr {[rise_arrival [lindex $capture_skew 0]/X late] - [rise_arrival [lindex $capture_skew end]/A late]}]
    }

    # Mode of the path
    set end_port [file tail $end_name]
    if {[get_property $end_pin is_port]} {
        set mode func
    } elseif {$end_port eq "SCD"} {
        set mode [expr {$logic ? "shift logic" : "shift hop"}]
    } elseif {$end_port eq "SCE" || $start_name eq "scan_en"} {
        set mode "scan enable"
    } elseif {$end_port in {RESET_B SET_B}} {
        set mode reset
    } else {
        set mode func
    }

    # Classes
    lassign [unit_of $start_pin] start_class start_lane
    lassign [unit_of $end_pin] end_class end_lane
    set start_macro [expr {![get_property $start_pin is_port] && [[[$block findInst [file dirname $start_name]] getMaster] isBlock]}]
    set end_macro [expr {![get_property $end_pin is_port] && [[[$block findInst [file dirname $end_name]] getMaster] isBlock]}]
    if {$start_macro} { set start_class "$start_class SRAM" }
    if {$end_macro} { set end_class "$end_class SRAM" }

    # Cause, the first that applies
    if {$launch_gate ne "" || $capture_gate ne ""} {
        set cause "leaf-level gate below the divergence"
    } elseif {$launch_beside && !$capture_beside} {
        set cause "launch beside leaf-level gates"
    } elseif {[llength $launch_skew] || [llength $capture_skew]} {
        set cause "ECO skew cell below the divergence"
    } elseif {$start_macro} {
        set cause "SRAM read data"
    } elseif {$end_macro} {
        set cause "SRAM input"
    } elseif {[get_property $start_pin is_port]} {
        set cause "input port"
    } else {
        set cause "tree skew"
    }

    lappend rows [dict create name $name master $master kind $kind stage [expr {[dict exists $inserted $name] ? [dict get $inserted $name] : "unknown"}] \
        depth $depth endpoints [llength $ends] start $start_name end $end_name start_class $start_class end_class $end_class \
        start_lane $start_lane end_lane $end_lane start_tag $start_tag end_tag $end_tag mode $mode cause $cause \
        slack $slack chain $chain launch $launch capture $capture crpr $crpr gate_delay $gate_delay skew_delay $skew_delay \
        launch_clock $launch_clock capture_clock $capture_clock launch_gate $launch_gate capture_gate $capture_gate \
        divergence $divergence]
}

# Arrivals without the derates
# Take the derates off once every path is found, so that the skew of the tree itself stands apart from the
# derates' pessimism on the branches that the two clocks do not share
unset_timing_derate
set arrival_cache {}
set rows [lmap row $rows {
    set raw_launch ""
    set raw_capture ""
    if {[dict get $row launch_clock] ne ""} { set raw_launch [rise_arrival [dict get $row launch_clock] early] }
    if {[dict get $row capture_clock] ne ""} { set raw_capture [rise_arrival [dict get $row capture_clock] late] }
    dict set row raw_launch $raw_launch
    dict set row raw_capture $raw_capture
    set row
}]
puts "hold buffers: clock arrivals read again without the derates"
set hold_rows [lmap row $rows { if {[dict get $row kind] eq "hold"} { set row } else continue }]
set resized_rows [lmap row $rows { if {[dict get $row kind] eq "resized"} { set row } else continue }]
puts "hold buffers: [llength $rows] cells followed, $unconstrained on no hold path"

# Count rows by a list of fields
proc tally {rows fields} {
    set counts {}
    foreach row $rows {
        set key [lmap field $fields { dict get $row $field }]
        dict lappend counts $key $row
    }
    lsort -integer -decreasing -index 1 [lmap {key members} $counts { list $key [llength $members] $members }]
}

# Tally by stage, in flow order, a stage not found last
proc stage_order {entry} {
    if {[regexp {^([0-9]+)_} [lindex $entry 0 0] -> number]} { return $number }
    return 1000
}
proc tally_stages {rows} {
    lsort -command {apply {{a b} { expr {[stage_order $a] - [stage_order $b]} }}} [tally $rows stage]
}

proc format_time {value} {
    if {$value eq ""} { return - }
    format %.3f $value
}

# Median arrivals of some rows: launch, capture, their difference, and the difference without the derates
proc arrivals {members} {
    set launch [median [lmap row $members { set value [dict get $row launch]; if {$value eq ""} continue; set value }]]
    set capture [median [lmap row $members { set value [dict get $row capture]; if {$value eq ""} continue; set value }]]
    set skew [median [lmap row $members {
        if {[dict get $row launch] eq "" || [dict get $row capture] eq ""} continue
        expr {[dict get $row capture] - [dict get $row launch]}
    }]]
    set raw [median [lmap row $members {
        if {[dict get $row raw_launch] eq "" || [dict get $row raw_capture] eq ""} continue
        expr {[dict get $row raw_capture] - [dict get $row raw_launch]}
    }]]
    list $launch $capture $skew $raw
}

# Scan hops by clock relation
# Walk every scan input back through buffers, inverters and delay cells to the chain neighbour, and tell
# whether the two clock pins share their clock net, share a leaf net through leaf-level gates, or hang on
# different leaf nets; count the hops that hold any hold cell
proc leaf_nets_of {inst} {
    global leaf_set
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^clock_skew} [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [$net getFirstOutput]
    }
    set own $net
    set gated 0
    if {$driver ne "NULL" && [dict exists $leaf_set [string map {\\ ""} [[$driver getInst] getName]]]} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        set gated 1
    }
    list [$own getName] [$net getName] $gated
}
set hops {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    set net [$scan_in getNet]
    set held 0
    set neighbour ""
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[dict exists $hold [$cell getName]]} { set held 1 }
        if {[regexp $buffer_pattern [[$cell getMaster] getName]]} {
            set net [[$cell findITerm A] getNet]
            continue
        }
        set neighbour $cell
        break
    }
    if {$neighbour eq ""} {
        set relation "from a port"
    } elseif {[$neighbour findITerm CLK] eq "NULL" || [[$neighbour findITerm CLK] getNet] eq "NULL"} {
        # Spare flops take their scan input from a tie cell
        continue
    } else {
        lassign [leaf_nets_of $inst] own leaf gated
        lassign [leaf_nets_of $neighbour] neighbour_own neighbour_leaf neighbour_gated
        if {$own eq $neighbour_own} {
            set relation "same clock net"
        } elseif {$leaf eq $neighbour_leaf} {
            set relation "same leaf net through leaf-level gates"
        } elseif {$gated || $neighbour_gated} {
            set relation "different leaf nets, a leaf-gated end"
        } else {
            set relation "different leaf nets, no leaf-gated end"
        }
    }
    dict incr hops "$relation,all"
    if {$held} { dict incr hops "$relation,held" }
}
if {![dict size $hops]} { error "hold buffers: no scan input found in $database" }
puts "hold buffers: [tcl::mathop::+ {*}[lmap {key count} $hops { if {[string match *,all $key]} { set count } else continue }]] scan hops walked"

# Write the report
set report $out/hold_buffers.txt
set file [open $report w]
puts $file "Hold buffers of $stage"
puts $file ""
puts $file "Database $database, constraints $sdc, parasitics $parasitics, clocks $clocks."
puts $file "Each cell is followed to the worst hold path through its output at the fast corner. Arrivals are the"
puts $file "rising clock at the fast corner with the constraints' derates: the launch register's early arrival and"
puts $file "the capture register's late one. Times are in ns."
puts $file ""

# Totals
puts $file "Cells"
puts $file ""
set families {}
dict for {name master} $hold {
    dict incr families [expr {[regexp $delay_pattern $master] ? "delay cells" : "buffers"}]
}
puts $file [format "%-58s %6d" "Cells named by the hold repair" [dict size $hold]]
foreach family {buffers "delay cells"} {
    set count [expr {[dict exists $families $family] ? [dict get $families $family] : 0}]
    puts $file [format "%-58s %6d" "  of them $family" $count]
}
puts $file [format "%-58s %6d" "Delay cells of the data paths under other names" [dict size $resized]]
puts $file [format "%-58s %6d" "Cells on no hold path" $unconstrained]
puts $file ""
puts $file "By master"
puts $file ""
foreach {key count members} [concat {*}[tally $hold_rows master]] {
    puts $file [format "%-58s %6d" [lindex $key 0] $count]
}
puts $file ""
puts $file "By stage that inserted them (the first stage DEF beside the database that holds the name)"
puts $file ""
foreach {key count members} [concat {*}[tally_stages $hold_rows]] {
    set endpoints [llength [lsort -unique [lmap row $members { dict get $row end }]]]
    puts $file [format "%-40s %6d cells, %5d distinct worst endpoints" $key $count $endpoints]
}
puts $file ""
puts $file "Slack without the hold cells: the worst path's slack less the delay of the hold cells on it, by stage"
puts $file ""
set bins {0.0 0.05 0.10 0.15}
puts $file [format "%-20s %8s %8s %8s %8s %8s %8s" stage "< 0" "< 0.05" "< 0.10" "< 0.15" ">= 0.15" median]
set needed 0
foreach {key count members} [concat {*}[tally_stages $hold_rows]] {
    set counts [lrepeat [expr {[llength $bins] + 1}] 0]
    set values {}
    foreach row $members {
        if {[dict get $row slack] eq ""} continue
        set without [expr {[dict get $row slack] - [dict get $row chain]}]
        lappend values $without
        set bin 0
        while {$bin < [llength $bins] && $without >= [lindex $bins $bin]} { incr bin }
        lset counts $bin [expr {[lindex $counts $bin] + 1}]
        if {$without < 0} { incr needed }
    }
    puts $file [format "%-20s %8d %8d %8d %8d %8d %8s" [lindex $key 0] {*}$counts [format_time [median $values]]]
}
puts $file ""

# Mode table
puts $file "By mode"
puts $file ""
foreach {key count members} [concat {*}[tally $hold_rows mode]] {
    puts $file [format "%-20s %6d" [lindex $key 0] $count]
}
puts $file ""

# Class table
puts $file "By start class and end class"
puts $file ""
puts $file "Lanes share a class (gen_lane\[*\]). A clock tag says that the register's clock passes a leaf-level gate,"
puts $file "that its leaf net also drives leaf-level gates (beside leaf gates), or that it passes a skew cell of the"
puts $file "ECO stage. Launch and capture are the median arrivals, skew the median of their difference and raw that"
puts $file "of the difference without the derates. A shift hop is a register's output to its chain neighbour's scan"
puts $file "input through buffers only."
puts $file ""
puts $file [format "%6s  %-20s %8s %8s %7s %7s  %s" cells mode launch capture skew raw "start class \[clock tag\] -> end class \[clock tag\]"]
set class_rows [tally $hold_rows {mode start_class start_tag end_class end_tag}]
foreach {key count members} [concat {*}$class_rows] {
    lassign $key mode start_class start_tag end_class end_tag
    lassign [arrivals $members] launch capture skew raw
    set start_text $start_class
    if {$start_tag ne "-"} { append start_text " \[$start_tag\]" }
    set end_text $end_class
    if {$end_tag ne "-"} { append end_text " \[$end_tag\]" }
    puts $file [format "%6d  %-20s %8s %8s %7s %7s  %s -> %s" $count $mode [format_time $launch] [format_time $capture] \
        [format_time $skew] [format_time $raw] $start_text $end_text]
}
puts $file ""

# Unit pairs without the tags
puts $file "By start class and end class, without clock tags and mode"
puts $file ""
foreach {key count members} [concat {*}[tally $hold_rows {start_class end_class}]] {
    lassign $key start_class end_class
    puts $file [format "%6d  %s -> %s" $count $start_class $end_class]
}
puts $file ""

# Cause table
puts $file "By cause"
puts $file ""
puts $file "The first that applies, on the branches below the last clock pin that the launch and capture clocks"
puts $file "share: a leaf-level gate on either branch; a launch register whose leaf net also drives leaf-level gates"
puts $file "and a capture register whose net does not; a skew cell of the ECO stage on either branch; an SRAM's read"
puts $file "data; an SRAM input; an input port; else the skew of the tree's branches. Skew is the capture's late"
puts $file "arrival less the launch's early one, CRPR the pessimism that the check gives back, raw the skew without"
puts $file "the derates, and gate the median delay of a leaf-level gate on the capture branch."
puts $file ""
puts $file [format "%-38s %6s %7s %7s %7s %7s" cause cells skew CRPR raw gate]
set cause_rows [tally $hold_rows cause]
foreach {key count members} [concat {*}$cause_rows] {
    lassign [arrivals $members] launch capture skew raw
    set crpr [median [lmap row $members { set value [dict get $row crpr]; if {$value eq ""} continue; set value }]]
    set gate [median [lmap row $members { set value [dict get $row gate_delay]; if {$value eq ""} continue; set value }]]
    set modes [join [lmap {mode mode_count rest} [concat {*}[tally $members mode]] { string cat "[lindex $mode 0] $mode_count" }] ", "]
    set stages [join [lmap {stage_name stage_count rest} [concat {*}[tally_stages $members]] { string cat "[lindex $stage_name 0] $stage_count" }] ", "]
    puts $file [format "%-38s %6d %7s %7s %7s %7s" [lindex $key 0] $count [format_time $skew] [format_time $crpr] \
        [format_time $raw] [format_time $gate]]
    puts $file [format "%-38s %6s  %s; %s" "" "" $modes $stages]
}
puts $file ""

# Arrivals of the largest classes
puts $file "Clock arrivals of the largest classes, with the worst path of each"
foreach {key count members} [concat {*}[lrange $class_rows 0 $sample_classes-1]] {
    lassign $key mode start_class start_tag end_class end_tag
    set worst ""
    foreach row $members {
        if {[dict get $row slack] eq ""} continue
        if {$worst eq "" || [dict get $row slack] < [dict get $worst slack]} { set worst $row }
    }
    if {$worst eq ""} continue
    set launches [lmap row $members { set value [dict get $row launch]; if {$value eq ""} continue; set value }]
    set captures [lmap row $members { set value [dict get $row capture]; if {$value eq ""} continue; set value }]
    puts $file ""
    puts $file "$start_class \[$start_tag\] -> $end_class \[$end_tag\], $mode, $count cells"
    if {[llength $launches]} {
        puts $file [format "  launch early %.3f to %.3f, capture late %.3f to %.3f" [tcl::mathfunc::min {*}$launches] \
            [tcl::mathfunc::max {*}$launches] [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    } else {
        puts $file [format "  capture late %.3f to %.3f" [tcl::mathfunc::min {*}$captures] [tcl::mathfunc::max {*}$captures]]
    }
    puts $file "  worst: [dict get $worst start] -> [dict get $worst end]"
    puts $file [format "  launch %s, capture %s, CRPR %s, slack %.3f with %.3f of hold cells (%s)" [format_time [dict get $worst launch]] \
        [format_time [dict get $worst capture]] [format_time [dict get $worst crpr]] [dict get $worst slack] \
        [dict get $worst chain] [dict get $worst name]]
}
puts $file ""

# Scan hop table
puts $file "Scan hops by clock relation"
puts $file ""
puts $file "Every scan input walked back through buffers, inverters and delay cells to its chain neighbour. Leaf-gated"
puts $file "means that the register's clock passes a leaf-level gate; a leaf net through leaf-level gates is the net"
puts $file "that drives the gates' clock pins. Held counts the hops with one or more hold cells on them."
puts $file ""
puts $file [format "%-42s %7s %7s %7s" relation hops held share]
foreach relation {"same clock net" "same leaf net through leaf-level gates" "different leaf nets, a leaf-gated end" \
    "different leaf nets, no leaf-gated end" "from a port"} {
    set all [expr {[dict exists $hops "$relation,all"] ? [dict get $hops "$relation,all"] : 0}]
    set held [expr {[dict exists $hops "$relation,held"] ? [dict get $hops "$relation,held"] : 0}]
    set share [expr {$all ? [format %.1f%% [expr {100.0 * $held / $all}]] : "-"}]
    puts $file [format "%-42s %7d %7d %7s" $relation $all $held $share]
}
puts $file ""

# Resized delay cells
puts $file "Delay cells of the data paths under other names, by start class and end class"
puts $file ""
foreach {key count members} [concat {*}[tally $resized_rows {mode start_class end_class}]] {
    lassign $key mode start_class end_class
    set names [lsort -unique [lmap row $members { regsub {[0-9]+$} [dict get $row name] {} }]]
    puts $file [format "%6d  %-20s %s -> %s (%s)" $count $mode $start_class $end_class [join $names ", "]]
}
close $file

# Write one line a cell
set table $out/hold_buffers.tsv
set file [open $table w]
set fields {name master kind stage depth endpoints start end start_class start_lane start_tag end_class end_lane end_tag mode cause
    slack chain launch capture crpr raw_launch raw_capture gate_delay skew_delay launch_gate capture_gate divergence}
puts $file [join $fields \t]
foreach row $rows {
    set values [lmap field $fields { if {[dict get $row $field] eq ""} { string cat - } else { dict get $row $field } }]
    foreach field {slack chain launch capture crpr raw_launch raw_capture gate_delay skew_delay} {
        set value [dict get $row $field]
        if {$value ne ""} { lset values [lsearch $fields $field] [format %.4f $value] }
    }
    puts $file [join $values \t]
}
close $file

# Print the summary
puts "hold buffers: [dict size $hold] hold cells in [llength $class_rows] classes, $needed still needed on this layout"
foreach {key count members} [concat {*}$cause_rows] {
    puts [format "hold buffers: %5d %s" $count [lindex $key 0]]
}
puts "hold buffers: wrote $report and $table"
