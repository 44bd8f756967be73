# Ortanique-HSC clock tree with timing repair

source flow/settings.tcl
read_stage 6_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock gates at the leaf level
# Copy each clock gate into every 100 um square that holds its registers, next to them, so that the gated
# clock needs no subtree of its own and the gate stands at the leaf level as the floorplan intends
set gate_square 100.0
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($gate_square * $dbu)}]
set copies 0
foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]

    # Group the gated clock pins by square
    set squares {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set key "[expr {([$box xMin] + [$box xMax]) / 2 / $step}] [expr {([$box yMin] + [$box yMax]) / 2 / $step}]"
        dict lappend squares $key $iterm
    }

    # Give every square but the first a copy at the centre of its registers
    set index 0
    dict for {key iterms} $squares {
        incr index
        if {$index == 1} continue
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "${name}_clock"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
            set box [[$iterm getInst] getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $copy setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
}
global_connect
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
puts "flow: $copies clock gate copies at the leaf level"

# Clock tree
# Aim the register clock pins at 0.27 ns of slew at the slow corner, which keeps them near 0.15 ns at the
# typical one, and let the levels above reach 0.4 ns so that the tree stays shallow enough for the
# insertion limit. Small leaf clusters keep the leaves strong.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_tree_slew 0.4
set clock_sink_slew 0.27
set clock_tree_skew 0.5
set leaf_size 32
set leaf_diameter 60

# Build one tree a clock from its pin, with the SRAM clock pins among the sinks, so that each capture
# register is balanced with its macro's clock pin. The skew bound keeps the tree from spending skew on
# timing, and leaves a reserve of the specification's 0.6 ns for routing.
clock_tree_synthesis -root_buf $clock_root_cell -max_slew $clock_tree_slew -max_sink_slew $clock_sink_slew \
    -max_skew $clock_tree_skew -sink_clustering_size $leaf_size -sink_clustering_max_diameter $leaf_diameter \
    -apply_ndr none
report_cts -out_file $flow_out/reports/cts.txt

# Drivers of the SRAM clock pins
# The tree balances a lone macro pin with the smallest cells, whose edge is too slow for the macro's clock
# pin; give each such driver the next size up
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set net [[$macro findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^(.*_)1$} $master -> family]} {
                replace_cell $driver ${family}2
                puts "flow: [$driver getName] drives [$macro getName]/$pin, now ${family}2"
            }
        }
    }
}

# Clock nets above the leaf level
# Walk each clock from its pin through buffers, inverters and clock gates, and keep the nets that drive no
# register or macro clock pin
proc upper_clock_nets {} {
    global block
    set upper {}
    set queue [lmap port {core_clk apb_pclk} { [$block findBTerm $port] getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set sink 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {__se?df} [$master getName]]} {
                set sink 1
            } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|s?dlclkp)_} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
        if {!$sink} { lappend upper $net }
    }
    return $upper
}

# Ports and derates against the built tree
# The port budgets count from the mean clock arrival, so the constraints are read again with the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement
puts "flow: clock tree built"
report_clock_latency
report_clock_skew

# Design rules
# Free test_mode for this repair, which else leaves its net to every reset multiplexer unbuffered because
# of its case analysis
unset_case_analysis [get_ports test_mode]
repair_design
read_sdc $flow_sdc
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# Setup at the slow corner and hold at both
# Keep hold 0.12 ns clear at the fast corner for the routed wires and the extraction to come
set setup_margin 0.0
set hold_margin 0.12
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
check_placement

# Double-width rule on the upper clock nets
# Route every net above the leaf level on met3 and met4 at twice the width and spacing
create_ndr -name clock_double -width {met3:met4 *2} -spacing {met3:met4 *2}
set upper [upper_clock_nets]
foreach net $upper {
    assign_ndr -ndr clock_double -net [$net getName]
}
set_net_routing -layers $clock_layers [lmap net $upper { sta::find_net [$net getName] }]
puts "flow: [llength $upper] clock nets above the leaf level on $clock_layers at double width"

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 7_cts
