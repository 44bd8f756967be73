# Ortanique-HSC clock tree with timing repair

source flow/settings.tcl
read_stage 6_place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Clock gates at the leaf level
# Copy each clock gate into every square of the settings' side (200 um) that holds its registers, next to
# them, so that the gate stands at the leaf level as the floorplan intends. Squares of 100 um gave 288 gates,
# each on the tap nets with a tree of its own, for 1.8 mW more of clock power (run 022).
set dbu [$block getDbUnitsPerMicron]
set step [expr {round($gate_square * $dbu)}]
set copies 0

# Place of a clock sink: a register by its middle, an SRAM by its clock pin
proc sink_place {iterm} {
    set inst [$iterm getInst]
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    set gated [[$gate findITerm GCLK] getNet]

    # Group the gated clock pins by square
    # A gate at the leaf level (settings) keeps its pins together and is never copied: its test enable is a
    # leaf net of the test enable tree, which no stage changes.
    set leaf [leaf_gate $gate]
    set squares {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {$leaf} {
            dict lappend squares leaf $iterm
            continue
        }
        lassign [sink_place $iterm] x y
        dict lappend squares "[expr {$x / $step}] [expr {$y / $step}]" $iterm
    }

    # Give every square but the first a copy, and stand each gate at the centre of its own square's pins
    # The gate itself keeps the first square; left where placement put it, at the middle of all its
    # registers, it would drive its first square (an SRAM clock pin among them) from afar
    set index 0
    dict for {key iterms} $squares {
        incr index
        if {$index == 1} {
            set cell $gate
        } else {
            set name "[$gate getName]_copy$index"
            set cell [odb::dbInst_create $block [$gate getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "${name}_clock"]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [sink_place $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        $cell setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $cell setPlacementStatus PLACED
    }
}
global_connect
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
puts "flow: $copies clock gate copies at the leaf level"

# Core clock trunk from the pin to the taps, and the root of the APB clock
source flow/clock_trunk.tcl
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

# Trees below the taps and behind every clock gate
# Aim the register clock pins at 0.27 ns of slew at the slow corner, which keeps them near 0.15 ns at the
# typical one, and the levels above them at 0.4 ns. Leaf clusters of up to 48 pins within 120 um took a
# fifth off the clock power of clusters of 32 within 60 um, at the same clock pin slew (run 022), and 64
# pins within 150 um took another 1.1 mW off release 1.4's spread placement (run 032); the settings give
# them. The tree builder takes only the taps' register nets and the gated nets, since it would buffer the
# trunk again.
# The low-power inverters stay out of the trees, which the clock layer check and the ECO walk through the
# plain buffer, inverter and gate families only.
set clock_tree_slew 0.4
set clock_sink_slew 0.27
set clock_tree_skew 0.5
set tree_nets $clock_tree_nets
foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set_dont_use [get_lib_cells */sky130_fd_sc_hd__clkinvlp_*]
clock_tree_synthesis -clk_nets $tree_nets -max_slew $clock_tree_slew \
    -max_sink_slew $clock_sink_slew -max_skew $clock_tree_skew -sink_clustering_size $leaf_size \
    -sink_clustering_max_diameter $leaf_diameter -apply_ndr none
unset_dont_use [get_lib_cells */sky130_fd_sc_hd__clkinvlp_*]
report_cts -out_file $flow_out/reports/cts.txt

# Drivers of the SRAM clock pins
# The tree balances a lone macro pin with the smallest cells, whose edge is too slow for the macro's clock
# pin, which takes 0.15 ns at the typical corner from a size 2; give each such driver size 4
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set net [[$macro findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^(.*_)[12]$} $master -> family]} {
                replace_cell $driver ${family}4
                puts "flow: [$driver getName] drives [$macro getName]/$pin, now ${family}4"
            }
        }
    }
}

# Branches of both clocks
balance_clock core_clk $clock_taps
balance_clock apb_pclk $clock_apb_taps
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement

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
            } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|clkdlybuf4s[0-9]+|s?dlclkp)_} [$master getName]]} {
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
# Route every net above the leaf level on met3 and met4 at twice the width. The rule keeps the layers' own
# spacing: at twice the spacing the router joined neighbouring tracks of the many-pin tap nets by short
# single-width jogs on met3, away from any pin, which the clock layer check rejects.
create_ndr -name clock_double -width {met3:met4 *2}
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
