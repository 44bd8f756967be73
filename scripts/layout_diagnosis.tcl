# Layout diagnosis by unit

source flow/settings.tcl
set stage 12_eco
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {![info exists ::env(DIAGNOSIS_OUT)]} { error "layout diagnosis: DIAGNOSIS_OUT names no output folder" }
set out $::env(DIAGNOSIS_OUT)
# Another product's diagnosis folder, whose unit counts this run subtracts (empty: none)
set base ""
if {[info exists ::env(DIAGNOSIS_BASE)]} { set base $::env(DIAGNOSIS_BASE) }
file mkdir $out

set units {gen_lane[0].u_lane gen_lane[1].u_lane gen_lane[2].u_lane u_loader u_lifting u_packer u_predictor
    u_regs u_stream_in u_scheduler top}
set lanes 3
set register_pattern {__se?df}
set gate_pattern {__s?dlclkp_}
set filler_pattern {__(fill|decap|tapvpwrvgnd|diode)_}
# Names that the timing repairs give the cells they insert
set repair_classes {setup {^(rebuffer|split)[0-9]+$} design {^(load_slew|max_cap|max_length|wire)[0-9]+$}
    hold {^hold[0-9]+$}}
set report [open $out/layout_diagnosis.txt w]

proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Stage files
# The open tool can't read the router's databases, so read the DEF that each stage writes beside its database
proc stage_def {name} {
    global flow_out
    foreach suffix {odb def} {
        if {![file exists $flow_out/$name.$suffix]} { error "layout diagnosis: no $flow_out/$name.$suffix" }
    }
    return $flow_out/$name.def
}

# Read a stage into a database of its own, for the stages compared with the main one
proc read_side_block {name} {
    global tech_lef cell_lefs macro_lefs
    set def [stage_def $name]
    puts "layout diagnosis: reading $def"
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { odb::read_lef $db $lef }
    set chip [odb::read_def [$db getTech] $def]
    if {$chip eq "NULL"} { error "layout diagnosis: $def could not be read" }
    return [$chip getBlock]
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc percentile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($share * [llength $sorted])) - 1)}]
}

proc plain {name} { string map {\\ {}} $name }

# Read the routed stage
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set def [stage_def $stage]
puts "layout diagnosis: reading $def"
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "layout diagnosis: $product, $def"

# Classify the nets
# Power and ground are the special nets. A clock net is marked CLOCK in the DEF or reaches a register or clock
# gate clock pin or an SRAM clock pin; every other net is a signal net.
set marked 0
set by_pin 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {[$net isSpecial] || $type eq "POWER" || $type eq "GROUND"} {
        set kind($net) power
        continue
    }
    if {$type eq "CLOCK"} {
        set kind($net) clock
        incr marked
        continue
    }
    set kind($net) signal
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {([regexp $register_pattern [$master getName]] && $pin eq "CLK")
            || ([regexp $gate_pattern [$master getName]] && $pin in {CLK GCLK})
            || ([$master isBlock] && $pin in {clk0 clk1})} {
            set kind($net) clock
            incr by_pin
            break
        }
    }
}
say "layout diagnosis: $marked nets marked as clock nets and $by_pin more found by their clock pins"

# Classify the cells
# A clock cell drives a clock net. Fillers, taps and diodes have no signal output, and the spare cells, which
# the clock never reaches, stand apart.
set clock_cells {}
set cells {}
set macros {}
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[regexp $filler_pattern [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        lappend spares $inst
        set spare($inst) 1
        continue
    }
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && $kind($net) eq "clock"} { set clocked 1 }
    }
    if {$clocked} {
        lappend clock_cells $inst
    } else {
        lappend cells $inst
    }
}
say "layout diagnosis: [llength $cells] logic cells, [llength $clock_cells] clock cells, [llength $spares] spare cells, [llength $macros] macros"

# Unit of a hierarchical name
proc name_unit {name} {
    global units
    set name [plain $name]
    if {[regexp {^gen_lane\[([0-9]+)\]\.u_lane\.} $name -> lane]} { return "gen_lane\[$lane\].u_lane" }
    if {[regexp {^([^.]+)\.} $name -> head]} {
        if {$head in $units} { return $head }
        return top
    }
    return ""
}

# Signal connections
# Each signal net joins its driver to its loads; ports count as loads and drivers of the top level
foreach inst $cells {
    set fanin($inst) {}
    set fanout($inst) {}
}
set signal_nets {}
foreach net [$block getNets] {
    if {$kind($net) ne "signal"} continue
    lappend signal_nets $net
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists fanin($inst)]} continue
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[$iterm isInputSignal]} {
            lappend loads $inst
        }
    }
    set port_driver 0
    set port_load 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port_driver 1 } else { set port_load 1 }
    }
    set net_driver($net) [expr {[llength $drivers] ? [lindex $drivers 0] : ($port_driver ? "port" : "")}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [info exists spare([$iterm getInst])]} { set net_driver($net) spare }
    }
    foreach driver $drivers {
        if {$port_load} { set drives_port($driver) 1 }
        foreach load $loads {
            lappend fanout($driver) $load
            lappend fanin($load) $driver
        }
    }
}

# Give each logic cell a unit
# A cell with a hierarchical name takes its unit, else the unit of the hierarchical net that it drives, and a
# cell that drives a port is top. The others take the unit most common among the nearest named cells in their
# fan-out, and where none is found, in their fan-in; a cell with neither is top.
set seeds {}
foreach inst $cells {
    set unit [name_unit [$inst getName]]
    if {$unit eq ""} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
            set unit [name_unit [$net getName]]
            if {$unit ne ""} break
        }
    }
    if {$unit eq "" && [info exists drives_port($inst)]} { set unit top }
    if {$unit ne ""} {
        set label($inst) $unit
        lappend seeds $inst
    }
}
set named [llength $seeds]

# Spread the units one level of cells at a time, along the fan-in or the fan-out
proc spread {frontier links} {
    upvar #0 label label $links neighbours
    set found 0
    while {[llength $frontier]} {
        array unset votes
        foreach inst $frontier {
            foreach other $neighbours($inst) {
                if {[info exists label($other)]} continue
                dict incr votes($other) $label($inst)
            }
        }
        set frontier {}
        foreach other [array names votes] {
            set best ""
            set most 0
            foreach unit [lsort [dict keys $votes($other)]] {
                if {[dict get $votes($other) $unit] > $most} {
                    set best $unit
                    set most [dict get $votes($other) $unit]
                }
            }
            set label($other) $best
            lappend frontier $other
            incr found
        }
    }
    return $found
}
set by_fanout [spread $seeds fanin]
set by_fanin [spread [array names label] fanout]
set unreached 0
foreach inst $cells {
    if {![info exists label($inst)]} {
        set label($inst) top
        incr unreached
    }
}
say "layout diagnosis: units of $named cells by name, $by_fanout by fan-out, $by_fanin by fan-in, $unreached top by default"
foreach unit $units { set unit_cells($unit) {} }
foreach inst $cells { lappend unit_cells($label($inst)) $inst }
foreach unit $units {
    if {![llength $unit_cells($unit)]} { error "layout diagnosis: no cell of the unit $unit" }
}

# Table of a figure by unit, with this product's totals, written to the unit file for a later comparison
set unit_file [open $out/units.tsv w]
proc unit_table {title key columns values format} {
    global units unit_file
    say ""
    say $title
    say [format "%-20s %s" unit [join [lmap column $columns { format %12s $column }] ""]]
    foreach column $columns { set total($column) 0 }
    foreach unit $units {
        set line [format "%-20s" $unit]
        foreach column $columns {
            set value [dict get $values $unit $column]
            append line [format "%12$format" $value]
            set total($column) [expr {$total($column) + $value}]
            puts $unit_file "$key\t$column\t$unit\t$value"
        }
        say $line
    }
    say [format "%-20s %s" total [join [lmap column $columns { format "%12$format" $total($column) }] ""]]
}

# Repair buffers by unit
# A repair cell takes the unit of the net or cell that it drives, as above; a repair cell on a clock net is
# counted apart and stops nothing
set values {}
foreach unit $units {
    foreach {class pattern} $repair_classes { dict set values $unit $class 0 }
}
set repair_on_clock 0
foreach inst $cells {
    foreach {class pattern} $repair_classes {
        if {[regexp $pattern [$inst getName]]} {
            dict set values $label($inst) $class [expr {[dict get $values $label($inst) $class] + 1}]
        }
    }
}
foreach inst $clock_cells {
    foreach {class pattern} $repair_classes {
        if {[regexp $pattern [$inst getName]]} { incr repair_on_clock }
    }
}
unit_table "Repair cells by unit (setup: rebuffer, split; design rules: load_slew, max_cap, max_length, wire; hold: hold)" \
    buffers {setup design hold} $values d
say "repair cells that drive a clock net: $repair_on_clock"

# Other inserted cells, which the tables leave out
set other {}
foreach inst $cells {
    if {[regexp {^(remap|input|output|antbuf|antload)[0-9]+$} [$inst getName] -> prefix]} { dict incr other $prefix }
}
say "other inserted logic cells: [join [lmap {prefix count} $other { string cat "$prefix $count" }] {, }]"
set clock_groups {}
foreach inst $clock_cells {
    set name [plain [$inst getName]]
    if {[regexp $gate_pattern [[$inst getMaster] getName]]} {
        set group "clock gates"
    } elseif {[regexp {^(clkbuf|clock_tap|clock_trunk|clock_apb|clock_pad|clock_skew)} $name -> prefix]} {
        set group $prefix
    } else {
        set group other
    }
    dict incr clock_groups $group
}
say "clock cells: [join [lmap {group count} $clock_groups { string cat "$group $count" }] {, }]"

# Routed wire length by unit
# The lengths are the detailed route's, net by net; a signal net counts to the unit of its driver, and to top
# where a port drives it
set wire_file $out/wire_length.csv
suppress_message GRT 239
suppress_message GRT 240
report_wire_length -net [get_nets *] -detailed_route -file $wire_file
set file [open $wire_file]
gets $file
while {[gets $file line] >= 0} {
    if {![regexp {^\S+ (\S+) ([0-9.e+-]+)} $line -> name value]} { error "layout diagnosis: $wire_file holds the line $line" }
    set length($name) $value
}
close $file
# A macro drives some signal nets, which count to the unit in its name
proc macro_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { return [$iterm getInst] }
    }
    return ""
}
set values {}
foreach unit $units { dict set values $unit length 0.0 }
set totals {signal 0.0 clock 0.0 spare 0.0}
set unrouted 0
foreach net [$block getNets] {
    if {$kind($net) eq "power" || [$net getWire] eq "NULL"} continue
    if {![info exists length([$net getName])]} { error "layout diagnosis: no routed length of [$net getName]" }
    set value $length([$net getName])
    dict set totals $kind($net) [expr {[dict get $totals $kind($net)] + $value}]
    if {$kind($net) ne "signal"} continue
    set driver $net_driver($net)
    if {$driver eq "spare"} {
        dict set totals spare [expr {[dict get $totals spare] + $value}]
        continue
    }
    if {$driver eq "port"} {
        set unit top
    } elseif {$driver eq "" && [set macro [macro_driver $net]] ne ""} {
        set unit [name_unit [$macro getName]]
    } elseif {$driver ne "" && [info exists label($driver)]} {
        set unit $label($driver)
    } else {
        error "layout diagnosis: the routed signal net [$net getName] has no logic driver"
    }
    dict set values $unit length [expr {[dict get $values $unit length] + $value}]
}
unit_table "Routed wire length of signal nets by the unit of their driver (um)" wire length $values .0f
say [format "routed wire length: signal %.0f um (of which spare cells %.0f um), clock %.0f um, all %.0f um" \
    [dict get $totals signal] [dict get $totals spare] [dict get $totals clock] \
    [expr {[dict get $totals signal] + [dict get $totals clock]}]]

# Lanes and the macro ports that they use
# A port's pins are the connected pins whose name ends in its number; the centre is the mean of their middles
proc macro_named {pattern} {
    global macros
    foreach inst $macros {
        if {[regexp $pattern [plain [$inst getName]]]} { return $inst }
    }
    error "layout diagnosis: no macro matches $pattern"
}

proc port_pins {macro port} {
    global kind
    set pins {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $kind($net) eq "power"} continue
        if {[regexp "^\[a-z_\]+${port}(\\\[|$)" [[$iterm getMTerm] getName]]} { lappend pins $iterm }
    }
    if {![llength $pins]} { error "layout diagnosis: [$macro getName] has no connected pin of port $port" }
    return $pins
}

proc pin_centre {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        lassign [centre [$pin getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

# Centroid of a unit's logic cells, and the 80th percentile of their distances from it
proc unit_spread {unit} {
    global unit_cells
    set sum_x 0.0
    set sum_y 0.0
    set places {}
    foreach inst $unit_cells($unit) {
        set place [centre [$inst getBBox]]
        lappend places $place
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
    }
    set middle [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
    list $middle [percentile [lmap place $places { distance $place $middle }] 0.8]
}

# Unit of the named cells behind a port's input pins
# Follow each pin back through buffers and inverters to the first cell with a hierarchical name, since the
# repairs' buffers on these nets also feed other units' logic
proc source_unit {pins} {
    set votes {}
    foreach pin $pins {
        if {[$pin isOutputSignal]} continue
        set net [$pin getNet]
        for {set step 0} {$step < 100} {incr step} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set unit [name_unit [$driver getName]]
            if {$unit ne ""} {
                dict incr votes $unit
                break
            }
            if {![regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+)_} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
            if {$net eq "NULL"} break
        }
    }
    if {![dict size $votes]} { return "" }
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

say ""
say "Lanes and their macro ports (um, Manhattan distances from the centroid of the lane's logic cells)"
say [format "%-20s %7s %9s %9s %9s %16s %16s %16s" unit cells x y "80% dist" "buffer port 1" "state port 0" \
    "previous state 1"]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set unit "gen_lane\[$lane\].u_lane"
    set previous [expr {($lane + $lanes - 1) % $lanes}]
    set buffer [macro_named "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_planes\\."]
    set state [macro_named "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_state\\."]
    set previous_state [macro_named "^gen_lane\\\[$previous\\\]\\.u_lane\\.u_state\\."]
    # Check the neighbour read against the netlist: this lane drives the previous lane's state port 1
    set reader [source_unit [port_pins $previous_state 1]]
    if {$reader ne $unit} {
        error "layout diagnosis: port 1 of [$previous_state getName] is driven by $reader, not by $unit"
    }
    lassign [unit_spread $unit] middle spread
    set line [format "%-20s %7d %9.1f %9.1f %9.1f" $unit [llength $unit_cells($unit)] \
        [microns [lindex $middle 0]] [microns [lindex $middle 1]] [microns $spread]]
    foreach {macro port} [list $buffer 1 $state 0 $previous_state 1] {
        append line [format " %16.1f" [microns [distance $middle [pin_centre [port_pins $macro $port]]]]]
    }
    say $line
}

# Packer to the output pins on the east edge
set die [$block getDieArea]
set east {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "OUTPUT"} continue
    if {[[$bterm getBBox] xMax] == [$die xMax]} { lappend east $bterm }
}
if {![llength $east]} { error "layout diagnosis: no output pin on the east edge" }
lassign [unit_spread u_packer] middle spread
say [format "%-20s %7d %9.1f %9.1f %9.1f  to %d east output pins %.1f" u_packer [llength $unit_cells(u_packer)] \
    [microns [lindex $middle 0]] [microns [lindex $middle 1]] [microns $spread] [llength $east] \
    [microns [distance $middle [pin_centre $east]]]]

# Loader to each lane buffer's port 0
lassign [unit_spread u_loader] middle spread
set line [format "%-20s %7d %9.1f %9.1f %9.1f  to port 0 of lane buffers" u_loader [llength $unit_cells(u_loader)] \
    [microns [lindex $middle 0]] [microns [lindex $middle 1]] [microns $spread]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set buffer [macro_named "^gen_lane\\\[$lane\\\]\\.u_lane\\.u_planes\\."]
    append line [format " %d: %.1f" $lane [microns [distance $middle [pin_centre [port_pins $buffer 0]]]]]
}
say $line

# Clock leaf nets of the routed stage
# A leaf net is driven by a clock buffer or inverter and reaches register clock pins. Each register is measured
# from the median of the other sinks of its net, as the ECO stage measures it against the leaf span.
set leaf_span [expr {$leaf_diameter * $dbu}]
set leaf_nets 0
set far_registers 0
set far_nets 0
set spans {}
foreach net [$block getNets] {
    if {$kind($net) ne "clock"} continue
    set driver ""
    set sinks {}
    set registers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $inst
            continue
        }
        lappend sinks [centre [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]]
        if {[regexp $register_pattern [[$inst getMaster] getName]]} { lappend registers [llength $sinks] $inst }
    }
    if {$driver eq "" || ![llength $registers] || [llength $sinks] < 2} continue
    if {![regexp {__(clkbuf|buf|clkinv|inv)_} [[$driver getMaster] getName]]} continue
    incr leaf_nets
    set worst 0
    set worst_register ""
    set worst_place ""
    set worst_median ""
    foreach {index inst} $registers {
        set others [lreplace $sinks [expr {$index - 1}] [expr {$index - 1}]]
        set median [list [lindex [lsort -real [lmap place $others { lindex $place 0 }]] [expr {[llength $others] / 2}]] \
            [lindex [lsort -real [lmap place $others { lindex $place 1 }]] [expr {[llength $others] / 2}]]]
        set away [distance [lindex $sinks [expr {$index - 1}]] $median]
        if {$away > $leaf_span} { incr far_registers }
        if {$away > $worst} {
            set worst $away
            set worst_register $inst
            set worst_place [lindex $sinks [expr {$index - 1}]]
            set worst_median $median
        }
    }
    if {$worst > $leaf_span} { incr far_nets }
    lappend spans [list [microns $worst] [plain [$net getName]] [plain [$worst_register getName]] [llength $sinks] \
        [lmap value $worst_place { microns $value }] [lmap value $worst_median { microns $value }]]
}
if {!$leaf_nets} { error "layout diagnosis: no clock leaf net in $stage" }
say ""
say [format "Clock leaf nets: %d, registers beyond the leaf span of %.0f um from their net's other sinks: %d, on %d nets" \
    $leaf_nets $leaf_diameter $far_registers $far_nets]
foreach entry [lrange [lsort -real -decreasing -index 0 $spans] 0 4] {
    lassign $entry away net register sinks place median
    say [format "  %8.1f um  %s at %.1f %.1f, median of the other %d sinks of %s at %.1f %.1f" $away $register {*}$place \
        [expr {$sinks - 1}] $net {*}$median]
}

# Registers that the clock tree stage moved
# Compare each register's place after placement with its place after the clock tree stage
proc register_places {block} {
    global register_pattern
    set places {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {![regexp $register_pattern [[$inst getMaster] getName]]} continue
        dict set places [$inst getName] [$inst getLocation]
    }
    return $places
}
set placed [register_places [read_side_block 6_place]]
set clocked [register_places [read_side_block 7_cts]]
if {![dict size $placed]} { error "layout diagnosis: 6_place holds no register" }
set moves {}
dict for {name place} $placed {
    if {![dict exists $clocked $name]} { error "layout diagnosis: the register $name is missing from 7_cts" }
    set away [microns [distance $place [dict get $clocked $name]]]
    if {$away > 0} { lappend moves [list $away [plain $name] {*}[lmap value [concat $place [dict get $clocked $name]] { microns $value }]] }
}
set over_10 0
set over_50 0
foreach move $moves {
    if {[lindex $move 0] > 10.0} { incr over_10 }
    if {[lindex $move 0] > 50.0} { incr over_50 }
}
say ""
say [format "Registers moved by the clock tree stage: %d of %d, %d by more than 10 um, %d by more than 50 um" \
    [llength $moves] [dict size $placed] $over_10 $over_50]
foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 4] {
    say [format "  %8.1f um  %s from %.1f %.1f to %.1f %.1f" {*}$move]
}

# Core area beyond the clock reach
# The floorplan cuts each row where it passes the clock reach; measure the core outside the rows and the macros
set floorplan [read_side_block 1_floorplan]
set core [$floorplan getCoreArea]
set core_box [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] [expr {round($core_x1 * $dbu)}] \
    [expr {round($core_y1 * $dbu)}]]
if {$core_box ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
    error "layout diagnosis: the rows of 1_floorplan span [$core xMin] [$core yMin] [$core xMax] [$core yMax], the settings give $core_box"
}
lassign $core_box x0 y0 x1 y1
set row_end {}
set row_height ""
foreach row [$floorplan getRows] {
    set box [$row getBBox]
    dict set row_end [$box yMin] [$box xMax]
    set row_height [$box dy]
}
if {$row_height eq ""} { error "layout diagnosis: 1_floorplan has no rows" }
set macro_boxes [lmap inst [$floorplan getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
# Area of a box less the macros in it, in um2
proc free_area {ax0 ay0 ax1 ay1} {
    global macro_boxes dbu
    set area [expr {double($ax1 - $ax0) * ($ay1 - $ay0)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area - double($dx) * $dy}] }
    }
    expr {$area / $dbu / $dbu}
}
set beyond 0.0
set short_rows 0
for {set y $y0} {$y + $row_height <= $y1} {incr y $row_height} {
    set end [expr {[dict exists $row_end $y] ? [dict get $row_end $y] : $x0}]
    if {$end < $x1} {
        set beyond [expr {$beyond + [free_area $end $y $x1 [expr {$y + $row_height}]]}]
        incr short_rows
    }
}
if {$y < $y1} { set beyond [expr {$beyond + [free_area $x0 $y $x1 $y1]}] }
set free_core [free_area $x0 $y0 $x1 $y1]
say ""
say [format "Core without rows beyond the clock reach of %.0f um: %.3f mm2 in %d row places, of %.3f mm2 of core outside the macros (%.1f%%)" \
    $clock_reach [expr {$beyond / 1e6}] $short_rows [expr {$free_core / 1e6}] [expr {100.0 * $beyond / $free_core}]]
close $unit_file

# Difference from another product
if {$base ne ""} {
    if {![file exists $base/units.tsv]} { error "layout diagnosis: no unit file in $base" }
    set file [open $base/units.tsv]
    while {[gets $file line] >= 0} {
        lassign [split $line \t] key column unit value
        set before($key,$column,$unit) $value
    }
    close $file
    set file [open $out/units.tsv]
    set rows {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] key column unit value
        if {![info exists before($key,$column,$unit)]} { error "layout diagnosis: $base has no $key $column of $unit" }
        dict set rows "$key $column" $unit [list $before($key,$column,$unit) $value]
    }
    close $file
    say ""
    say "Difference from $base (this product less that one)"
    dict for {figure values} $rows {
        set line [format "%-16s" $figure]
        set total 0.0
        dict for {unit pair} $values {
            set change [expr {[lindex $pair 1] - [lindex $pair 0]}]
            set total [expr {$total + $change}]
            append line [format " %s %+.0f" [string map {gen_lane lane .u_lane {} u_ {}} $unit] $change]
        }
        say [format "%s, total %+.0f" $line $total]
    }
}
close $report
puts "layout diagnosis: wrote $out/layout_diagnosis.txt"
