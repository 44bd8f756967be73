# Ortanique-HSC global placement

source flow/settings.tcl
read_stage 3_scan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Capture registers at their macros
# Hold the registers that sample each macro's read data in a strip along its data pins, so that no long
# wire stands between a macro and its capture register
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set depth [expr {round($capture_depth * $dbu)}]
set held 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach bus {dout0 dout1} {
        set registers {}
        set x0 ""
        foreach iterm [$macro getITerms] {
            if {![string match "$bus\\\[*" [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[[$load getMTerm] getName] ne "D" || ![regexp {__se?df} [[$inst getMaster] getName]]} continue
                lappend registers $inst
            }
            set pin [$iterm getBBox]
            if {$x0 eq ""} {
                lassign [list [$pin xMin] [$pin xMax] [$pin yMin]] x0 x1 y
            }
            set x0 [expr {min($x0, [$pin xMin])}]
            set x1 [expr {max($x1, [$pin xMax])}]
        }
        if {![llength $registers]} continue
        if {$y < ([$box yMin] + [$box yMax]) / 2} {
            set strip [list [expr {$x0 - $halo}] [expr {[$box yMin] - $halo - $depth}] [expr {$x1 + $halo}] [expr {[$box yMin] - $halo}]]
        } else {
            set strip [list [expr {$x0 - $halo}] [expr {[$box yMax] + $halo}] [expr {$x1 + $halo}] [expr {[$box yMax] + $halo + $depth}]]
        }
        lassign $strip sx0 sy0 sx1 sy1
        set sy0 [expr {max($sy0, [$core yMin])}]
        set sy1 [expr {min($sy1, [$core yMax])}]
        set name "capture_[string map {\\ "" [ _ ] _ . _} [$macro getName]]_$bus"
        set region [odb::dbRegion_create $block $name]
        odb::dbBox_create $region $sx0 $sy0 $sx1 $sy1
        set group [odb::dbGroup_create $region $name]
        foreach register [lsort -unique $registers] {
            $group addInst $register
            incr held
        }
    }
}
puts "flow: $held capture registers held beside their macros"

# APB input registers at their pins
# Hold the register that samples each APB input in a box at its pin, pins that stand close together sharing
# one box, so that every input meets its register at the pin; a register whose pin stands apart from the
# register file would else sit near its loads
set apb_depth [expr {round($apb_register_depth * $dbu)}]
set apb_pins {}
foreach bterm [$block getBTerms] {
    if {![string match apb_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set registers {}
    foreach load [[$bterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [regexp {__se?df} [[$inst getMaster] getName]]} {
            lappend registers $inst
        }
    }
    if {![llength $registers]} continue
    set box [$bterm getBBox]
    lappend apb_pins [list [$box xMin] [$box xMax] $registers]
}
set clusters {}
foreach pin [lsort -integer -index 0 $apb_pins] {
    lassign $pin x0 x1 registers
    if {[llength $clusters] && $x0 - [lindex $clusters end 1] < 2 * $halo + $apb_depth} {
        lset clusters end 1 [expr {max($x1, [lindex $clusters end 1])}]
        lset clusters end 2 [concat [lindex $clusters end 2] $registers]
    } else {
        lappend clusters [list $x0 $x1 $registers]
    }
}
set index 0
foreach cluster $clusters {
    lassign $cluster x0 x1 registers
    set name apb_inputs_[incr index]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$x0 - $halo - $apb_depth / 2}] [$core yMin] \
        [expr {$x1 + $halo + $apb_depth / 2}] [expr {[$core yMin] + $apb_depth}]
    set group [odb::dbGroup_create $region $name]
    foreach register $registers { $group addInst $register }
    puts [format "flow: %d APB input registers held at their pins from %.1f to %.1f um" \
        [llength $registers] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
}

# Spread the cells
# The logic area is large beside the macros, so a moderate density keeps each unit together. The density
# and two sites of padding on each side keep the densest register banks and coders below what the channels
# between the macro rows can route (run 032 gives the trials of one and two sites), and the routability-driven
# passes swell the cells where the placer's own global routes, on the
# router's adjusted capacities, find a channel over its capacity.
set_layer_adjustments

# Density cap at the west mouth of the south band, for the global placement alone
# The south band under the south-east macro row carries the plane loader's writes to the buffers of lanes 1
# and 2, whose write ports face it, and lane 0's reads of lane 2's state macro. At its west end, under the
# corner of the row's west macro, those wires pass the register file and the APB input registers at their
# pins, and a placement that puts the loader's or the register file's registers there as well leaves that
# mouth over its capacity (run 031). A partial blockage above the APB input registers' boxes caps the cell
# density there while the cells spread; it is taken out before legalization, which would count the taps
# under it as misplaced.
set caps {}
if {$mouth_density ne ""} {
    set row_c_west ""
    set row_c_bottom ""
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$row_c_bottom eq "" || [$box yMin] < $row_c_bottom || ([$box yMin] == $row_c_bottom && [$box xMin] < $row_c_west)} {
            set row_c_bottom [$box yMin]
            set row_c_west [$box xMin]
        }
    }
    set mouth [list [expr {double($row_c_west) / $dbu - $mouth_west}] \
        [expr {double([$core yMin]) / $dbu + $apb_register_depth + $macro_halo}] \
        [expr {double($row_c_west) / $dbu + $mouth_east}] [expr {double($row_c_bottom) / $dbu - $macro_halo}]]
    lappend caps [create_blockage -region $mouth -max_density $mouth_density]
    puts [format "flow: south band mouth %.1f %.1f %.1f %.1f um held to %d%% density in global placement" \
        {*}$mouth $mouth_density]
}

# Density caps of the settings, each a box in um and its density in percent, for the global placement alone
foreach cap $density_caps {
    lassign $cap x0 y0 x1 y1 density
    lappend caps [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
    puts [format "flow: %.1f %.1f %.1f %.1f um held to %d%% density in global placement" $x0 $y0 $x1 $y1 $density]
}

# Density cap in the channels above and below each macro, for the global placement alone
# A unit whose macro pins open into a narrow channel keeps its capture registers there (above) and spreads its
# other cells into the open areas beside the channel
if {$channel_density ne ""} {
    set macro_boxes {}
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] isBlock]} { lappend macro_boxes [$macro getBBox] }
    }
    # A channel spans the width that a macro shares with the nearest macro that faces it, or the macro's
    # own width at a core edge, where the settings cap the channels between a macro and the core edge too
    set channels {}
    set limit [expr {round($channel_height * $dbu)}]
    foreach box $macro_boxes {
        set below {}
        set above {}
        foreach other $macro_boxes {
            if {$other eq $box || [$other xMax] <= [$box xMin] || [$other xMin] >= [$box xMax]} continue
            if {[$other yMax] <= [$box yMin] && [$box yMin] - [$other yMax] <= $limit} { lappend below $other }
            if {[$other yMin] >= [$box yMax] && [$other yMin] - [$box yMax] <= $limit} { lappend above $other }
        }
        if {$channel_edges && ![llength $below] && [$box yMin] - [$core yMin] <= $limit} {
            dict set channels [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] 1
        }
        foreach other $below {
            dict set channels [list [expr {max([$box xMin], [$other xMin])}] [$other yMax] \
                [expr {min([$box xMax], [$other xMax])}] [$box yMin]] 1
        }
        if {$channel_edges && ![llength $above] && [$core yMax] - [$box yMax] <= $limit} {
            dict set channels [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]] 1
        }
        foreach other $above {
            dict set channels [list [expr {max([$box xMin], [$other xMin])}] [$box yMax] \
                [expr {min([$box xMax], [$other xMax])}] [$other yMin]] 1
        }
    }
    foreach channel [dict keys $channels] {
        set region [lmap value $channel { expr {double($value) / $dbu} }]
        lappend caps [create_blockage -region $region -max_density $channel_density]
        puts [format "flow: channel %.1f %.1f %.1f %.1f um held to %d%% density in global placement" {*}$region $channel_density]
    }
}

set routability {}
if {$place_rc_target ne ""} { set routability [list -routability_target_rc_metric $place_rc_target] }
global_placement -timing_driven -routability_driven -density $place_density -pad_left $place_padding \
    -pad_right $place_padding -random_seed $place_seed {*}$routability

foreach cap $caps { odb::dbBlockage_destroy $cap }

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 4_global
