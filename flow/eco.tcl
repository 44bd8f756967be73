# Ortanique-HSC timing ECO on the routed database

source flow/settings.tcl
read_stage 11_fill
set ::clock_tree_built 1
read_sdc $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_out/reports
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
set spef $reports/eco.spef

# Timing on the routed wires
proc read_routed_timing {} {
    global rules spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}

# Misses of setup, hold and slew
# Count slew and load with test_mode free, since its case analysis hides its own net, which sign-off
# still holds to the limits
proc misses {} {
    global flow_sdc
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    unset_case_analysis [get_ports test_mode]
    set slews [sta::max_slew_violation_count]
    set capacitances [sta::max_capacitance_violation_count]
    read_sdc $flow_sdc
    puts [format "flow: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $setup $hold $slews $capacitances]
    expr {$setup < 0 || $hold < 0 || $slews > 0 || $capacitances > 0}
}

read_routed_timing
set missed [misses]

# Remember every cell's master and place
# Only new and resized cells move later, and the placed cells are held, so that few wires are routed again
set before {}
set placed {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] 1 }
}

# Clock insertion delay
# Read the tree as the insertion check does, at the slow corner with the kit's maximum RC and without
# derates, and size up the buffers, inverters and clock gate copies above the sinks that arrive later
# than the aim. The aim keeps 0.1 ns of the specification's 3.5 ns in hand for the routes that change.
set insertion_aim 3.4
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $reports/eco_clock.spef
read_spef $reports/eco_clock.spef
unset_timing_derate

# Late rising arrival of a clock pin at the slow corner
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "flow: no rising arrival of core_clk at [get_full_name $pin]"
    }
    return $late
}

# Time that the sinks below a tree cell spend past the aim, and the latest of them
proc lateness {sinks} {
    global sink_aim
    set sum 0.0
    set latest 0.0
    foreach pin $sinks {
        set arrival [rise_arrival $pin]
        if {$arrival > $sink_aim} { set sum [expr {$sum + $arrival - $sink_aim}] }
        if {$arrival > $latest} { set latest $arrival }
    }
    list $sum $latest
}

# Walk the tree from the clock pin
# Keep each buffer, inverter and clock gate with its depth, its parent and the sinks below it
set port_net [[$block findBTerm core_clk] getNet]
set sink_pins {}
set sinks_below {}
foreach pin [all_registers -clock_pins -clock core_clk] { dict set sink_pins [get_full_name $pin] $pin }
set start_arrival ""
foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] {
    set arrival [rise_arrival $pin]
    if {$start_arrival eq "" || $arrival < $start_arrival} { set start_arrival $arrival }
}
set sink_aim [expr {$start_arrival + $insertion_aim}]
set tree_cells {}
set queue [list $port_net "" 0]
while {[llength $queue]} {
    set queue [lassign $queue net parent depth]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {[dict exists $sink_pins $name]} {
            set above $parent
            while {$above ne ""} {
                dict lappend sinks_below $above [dict get $sink_pins $name]
                set above [dict get $tree_cells $above parent]
            }
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s[0-9]+|inv|clkinv|sdlclkp|dlclkp)_[0-9]+$} [[$inst getMaster] getName]]} {
            dict set tree_cells [$inst getName] [list parent $parent depth $depth]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [$inst getName] [expr {$depth + 1}]
                }
            }
        }
    }
}
set all_sinks [dict values $sink_pins]
lassign [lateness $all_sinks] excess latest
puts [format "flow: core_clk tree of %d cells, latest sink %.3f ns from the pin, %.1f ns past the aim in all" \
    [dict size $tree_cells] [expr {$latest - $start_arrival}] $excess]

# Size up the cells above late sinks, the trunk first
# Keep a new size only where it takes time off the sinks below the cell's parent, which also see its
# larger input load; the cell keeps its function, a buffer stays a buffer and an inverter an inverter
set families {buf {buf clkbuf} bufbuf bufbuf clkbuf {buf clkbuf} inv {inv clkinv} clkinv {inv clkinv} sdlclkp sdlclkp dlclkp dlclkp}
set sizes {1 2 4 6 8 12 16}
set order [lsort -integer -index 1 [lmap {name info} $tree_cells { list $name [dict get $info depth] }]]
set resized 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set changed 0
    foreach entry $order {
        set name [lindex $entry 0]
        if {![dict exists $sinks_below $name]} continue
        if {[lindex [lateness [dict get $sinks_below $name]] 1] <= $sink_aim} continue
        set parent [dict get $tree_cells $name parent]
        set affected [expr {$parent eq "" ? $all_sinks : [dict get $sinks_below $parent]}]
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        # Delay cells keep their size
        if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> prefix family size] || ![dict exists $families $family]} continue
        set best $master
        lassign [lateness $affected] best_excess best_latest
        foreach other [dict get $families $family] {
            foreach larger $sizes {
                set candidate $prefix${other}_$larger
                if {$larger < $size || $candidate eq $master || [get_lib_cells -quiet */$candidate] eq ""} continue
                replace_cell $cell $candidate
                lassign [lateness $affected] trial_excess trial_latest
                if {$trial_excess < $best_excess - 0.001 && $trial_latest <= $best_latest + 0.001} {
                    set best $candidate
                    set best_excess $trial_excess
                    set best_latest $trial_latest
                }
            }
        }
        replace_cell $cell $best
        if {$best ne $master} {
            puts "flow: $name $master -> $best"
            incr changed
        }
    }
    incr resized $changed
    lassign [lateness $all_sinks] excess latest
    puts [format "flow: pass %d, %d cells sized up, latest sink %.3f ns from the pin, %.1f ns past the aim in all" \
        $pass $changed [expr {$latest - $start_arrival}] $excess]
    if {$changed == 0 || $latest <= $sink_aim} break
}
puts "flow: $resized clock tree cells sized up"

# Clock pin slew
# Size up the driver of each leaf net whose register clock pins see a slower edge than the settings' aim at
# the slow corner, read the same way: the smallest size of its family that meets the aim, else the largest
if {$eco_clock_slew ne ""} {
    set slewed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        # Leaf nets only: every load a register's clock pin or an SRAM's
        set driver ""
        set pins {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {__se?df} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[[$iterm getInst] getName]/CLK"]
            } elseif {![$master isBlock]} {
                set leaf 0
            }
        }
        if {!$leaf || $driver eq "" || ![llength $pins]} continue
        set worst [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin actual_rise_transition_max }]]
        set far_only [expr {$worst <= $eco_clock_slew}]
        set cell [get_cells [$driver getName]]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> prefix family size] || ![dict exists $families $family]} continue
        # Keep the edge at the driver's own input within the clock limit less 0.05 ns, since a larger driver
        # loads the net above it
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set best $master
        set trial $worst
        foreach larger [expr {$far_only ? {} : $sizes}] {
            set candidate $prefix${family}_$larger
            if {$larger <= $size || [get_lib_cells -quiet */$candidate] eq ""} continue
            replace_cell $cell $candidate
            if {[get_property $input actual_rise_transition_max] > $eco_clock_input_slew} break
            set best $candidate
            set trial [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin actual_rise_transition_max }]]
            if {$trial <= $eco_clock_slew} break
        }
        replace_cell $cell $best
        set trial [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin actual_rise_transition_max }]]
        if {$best ne $master} {
            puts [format "flow: %s %s -> %s, clock pin edge %.3f ns before" [$driver getName] $master $best $worst]
            incr slewed
        }

        # Move the registers that stand farther than the leaf span from the middle of their leaf net's sinks
        # back to that middle, where legalization finds them a site: the tree stage's legalization left some far
        # from their leaf cluster, on a wire that no driver size makes fast enough. A net within the aim gives up
        # only registers beyond twice the leaf span.
        set span [expr {round($leaf_diameter * $dbu)}]
        if {$far_only} {
            set span [expr {2 * $span}]
        } elseif {$trial <= $eco_clock_slew} {
            continue
        }
        set places [lmap pin $pins { [$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation }]
        set middle_x [lindex [lsort -integer [lmap place $places { lindex $place 0 }]] [expr {[llength $places] / 2}]]
        set middle_y [lindex [lsort -integer [lmap place $places { lindex $place 1 }]] [expr {[llength $places] / 2}]]
        foreach pin $pins place $places {
            lassign $place x y
            if {abs($x - $middle_x) + abs($y - $middle_y) <= $span} continue
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            $inst setLocation $middle_x $middle_y
            puts [format "flow: %s moved from %.1f %.1f to %.1f %.1f um, beside the other sinks of %s" [$inst getName] \
                [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] [$net getName]]
            incr slewed
        }
    }
    puts "flow: $slewed leaf drivers sized up and registers moved for the clock pin slew"
    incr resized $slewed
}

# Clock skew
# Read the same way, the registers of a leaf net that arrive more than the skew aim before the clock's
# latest sink take a clock buffer in front of them together, placed at their middle, of the size that
# brings their earliest nearest to the aim without making their latest the clock's latest. Where the
# largest delay of a buffer is not enough, a delay cell goes in front of that buffer, whose sharp edge the
# registers keep. The aim keeps 0.1 ns of the specification's 0.6 ns in hand for the routes that change.
set skew_aim 0.5
set skew_buffers [lmap size $eco_skew_sizes { string cat sky130_fd_sc_hd__clkbuf_ $size }]
# Slew at the registers, at the slow corner without the new net's wire (settings: release 1.4 keeps 0.07 ns
# below the tree's aim)
set skew_slew $eco_skew_slew
set skew_delays {sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s50_2}

# The best of some cells for one inserted cell: the earliest register nearest the aim, none the latest, and
# the registers' edge within the slew aim; the new net has no extracted wire yet, so the aim leaves room
proc skew_best {cell candidates pins fallback} {
    global floor latest skew_slew
    set best ""
    set best_gap ""
    foreach candidate $candidates {
        replace_cell $cell $candidate
        set times [lmap pin $pins { rise_arrival $pin }]
        set early [tcl::mathfunc::min {*}$times]
        set late [tcl::mathfunc::max {*}$times]
        set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        if {$late > $latest || $slew > $skew_slew} continue
        if {$best eq "" || abs($early - $floor - 0.05) < $best_gap} {
            set best $candidate
            set best_gap [expr {abs($early - $floor - 0.05)}]
        }
    }
    if {$best eq ""} { set best $fallback }
    replace_cell $cell $best
    list $best [tcl::mathfunc::min {*}[lmap pin $pins { rise_arrival $pin }]]
}
set arrivals {}
foreach {name pin} $sink_pins { dict set arrivals $name [rise_arrival $pin] }
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest - $skew_aim}]
set early_nets {}
dict for {name arrival} $arrivals {
    if {$arrival >= $floor} continue
    set pin [dict get $sink_pins $name]
    if {![regexp {__se?df} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend early_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
# A net that comes to drive one of these cells is above the leaf level: it takes the clock tree stage's
# double-width rule, so that it is routed again on met3 and met4 like every other net above the leaves
set rule [$block findNonDefaultRule clock_double]
if {[dict size $early_nets] > 0 && $rule eq "NULL"} { error "flow: the database holds no clock_double rule" }
proc rule_input {cell} {
    global block rule
    set net [[[$block findInst [get_full_name $cell]] findITerm A] getNet]
    if {[$net getNonDefaultRule] eq "NULL"} { $net setNonDefaultRule $rule }
}
set skew_padded 0
dict for {net pins} $early_nets {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $pins]
    set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell [lindex $skew_buffers 0] -load_pins $pins -buffer_name clock_skew \
        -net_name clock_skew -location $location]
    set cell [get_cells [get_full_name $buffer]]
    lassign [skew_best $cell $skew_buffers $pins [lindex $skew_buffers end]] best early
    set cells $best
    if {$early < $floor} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set delay [get_cells [get_full_name [insert_buffer -buffer_cell [lindex $skew_delays 0] -load_pins $input \
            -buffer_name clock_skew_delay -net_name clock_skew_delay -location $location]]]
        lassign [skew_best $delay $skew_delays $pins [lindex $skew_delays 0]] front early
        set cells "$front and $best"
        rule_input $delay
    }
    rule_input $cell
    puts [format "flow: %d registers of %s from %.3f ns behind %s" $count $net \
        [tcl::mathfunc::min {*}[lmap pin $pins { dict get $arrivals [get_full_name $pin] }]] $cells]
    incr skew_padded
}
set times [lmap pin $all_sinks { rise_arrival $pin }]
puts [format "flow: %d leaf nets padded, sinks from %.3f to %.3f ns, %.3f ns apart" $skew_padded \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]

# Return to the flow's constraints and extraction for the repairs
read_sdc $flow_sdc
read_spef $spef

if {$missed || $resized > 0 || $skew_padded > 0} {
    # Repair on the extracted wires
    # Take the fillers out, so that new and larger cells find room
    remove_fillers

    # Keep the upper clock nets on their layers
    # Each keeps its double-width rule in the database, but the layer range is set again here
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set upper {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend upper [sta::find_net [$net getName]] }
    }
    set_net_routing -layers $clock_layers $upper
    puts "flow: [llength $upper] upper clock nets kept on $clock_layers"

    # Keep 15% of each slew and load limit in hand, for sign-off's extraction at the slow corner
    global_route -start_incremental
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 15 -cap_margin 15
    read_sdc $flow_sdc
    if {$eco_recover_power ne ""} {
        repair_timing -recover_power $eco_recover_power -setup_margin $eco_recover_margin
    }
    repair_timing -setup -setup_margin 0.05
    repair_timing -hold -hold_margin $eco_hold_margin
    set unchanged {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend unchanged $inst
        }
    }
    set held [hold_placed $unchanged]
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    release_held $held

    # Free the wires of every net at a new, resized or moved cell
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "flow: [dict size $touched] nets routed again"

    # Route the touched nets and fill again
    global_route -end_incremental
    set_thread_count 8
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    set_thread_count $threads
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    check_placement
    check_antennas -report_file $reports/antennas_eco.txt
    read_routed_timing

    # Repair once more what the new routes left over the slew and load limits
    # A cell moved by the clock pin slew step keeps its old wires in the extraction until they are routed again,
    # so its new nets are judged only here
    if {[misses]} {
        remove_fillers
        set before_round {}
        foreach inst [$block getInsts] {
            dict set before_round [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        global_route -start_incremental
        unset_case_analysis [get_ports test_mode]
        repair_design -slew_margin 15 -cap_margin 15
        read_sdc $flow_sdc
        set unchanged {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before_round $name] && [dict get $before_round $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
                lappend unchanged $inst
            }
        }
        set held [hold_placed $unchanged]
        set_placement_padding -masters $padded_cells -left 1 -right 1
        detailed_placement
        release_held $held
        set touched {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $before_round $name] && [dict get $before_round $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                dict set touched [$net getName] $net
            }
        }
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "flow: [dict size $touched] nets routed again in the second round"
        global_route -end_incremental
        set_thread_count 8
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
        set_thread_count $threads
        filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
        global_connect
        check_placement
        check_antennas -report_file $reports/antennas_eco.txt
        read_routed_timing
        misses
    }
}

# Final views
write_stage 12_eco
write_verilog $flow_out/12_eco.v
puts "flow: wrote $flow_out/12_eco.v"
