# Floorplan and scan check

source flow/settings.tcl
set stage 5_stitch
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
read_views
puts "check: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$die_width / $die_height}]
puts [format "check: die %.2f x %.2f um, ratio %.4f" $die_width $die_height $ratio]
if {abs($ratio - 1.5) > 0.001} {
    fail [format "the die is %.4f wide for its height, not 3:2" $ratio]
}

# Starting utilization from the synthesized netlist
set cell_area 0.0
set channel [open $netlist r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\S+)\s} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        fail "netlist cell $name has no abstract"
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start [expr {($cell_area + $macro_area) / $core_area}]
puts [format "check: starting utilization %.2f%% (%.0f um2 of cells, %.0f um2 of macros, %.0f um2 of core)" \
    [expr {100 * $start}] $cell_area $macro_area $core_area]
if {abs($start - $utilization) > 0.005} {
    fail [format "starting utilization %.2f%% is not %.0f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
}

# Macro orientation by role
set orientations {prev_tile MX work_tile MX lane0_state R0 lane0_planes R0 lane1_state R0 lane1_planes R0 lane2_state MX lane2_planes R0}
set found {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {(prev_tile|work_tile)} $name -> role]} {
    } elseif {[regexp {lane\[([0-9]+)\].*u_(planes|state)} $name -> lane kind]} {
        set role lane${lane}_$kind
    } else {
        fail "macro $name has no role"
        continue
    }
    dict set found $role 1
    set expected [dict get $orientations $role]
    if {[$inst getOrient] ne $expected} {
        fail "macro $name ($role) is [$inst getOrient], the floorplan gives $expected"
    }
}
if {[dict size $found] != 8} {
    fail "[dict size $found] macro roles found, 8 expected"
}
puts "check: [llength $macros] macros in their orientations"

# Keep-outs
# No cell within the halo of a macro, and no gap between macros or to the core edge that is neither flush nor 60 um
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {$intruders < 10} { fail "[$inst getName] lies within the halo of [$macro getName]" }
            incr intruders
        }
    }
}
puts "check: $intruders cells within the $macro_halo um macro halos"
set gap_limit [expr {round($macro_gap * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && $gap < $gap_limit} {
            fail [format "%s is %.2f um from the core's %s edge, neither flush nor %.0f um" [$macro getName] [microns $gap] $side $macro_gap]
        }
    }
}

# Capture registers at their macros
# Find the registers that a macro's read data reaches through buffers alone
proc data_registers {net depth} {
    set found {}
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[[$load getMTerm] getName] eq "D" && [regexp {__se?df} $master]} {
            lappend found $inst
        } elseif {$depth < 4 && [regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[data_registers [$out getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
set reach [expr {round(($macro_halo + $capture_depth + 5.0) * $dbu)}]
set captured 0
set apart 0
foreach macro $macros {
    set keep [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {dout*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach inst [data_registers [$iterm getNet] 0] {
            incr captured
            set box [$inst getBBox]
            set gap_x [expr {max([$keep xMin] - [$box xMax], [$box xMin] - [$keep xMax], 0)}]
            set gap_y [expr {max([$keep yMin] - [$box yMax], [$box yMin] - [$keep yMax], 0)}]
            if {$gap_x + $gap_y > $reach} {
                if {$apart < 10} { fail "capture register [$inst getName] lies [expr {($gap_x + $gap_y) / $dbu}] um from [$macro getName]" }
                incr apart
            }
        }
    }
}
puts "check: $captured capture registers, $apart of them away from their macro"

# Registers within the clock reach
set clock_pin [$block findBTerm core_clk]
set pin_box [$clock_pin getBBox]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set clock_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set farthest 0
set registers 0
foreach inst [$block getInsts] {
    if {![regexp {__se?df} [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
    incr registers
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $clock_x) + abs(([$box yMin] + [$box yMax]) / 2 - $clock_y)}]
    if {$distance > $farthest} { set farthest $distance }
}
puts [format "check: %d placed registers, the farthest %.0f um from the clock pin" $registers [microns $farthest]]
if {[microns $farthest] > $clock_reach} {
    fail [format "a register lies %.0f um from the clock pin, beyond the reach of %.0f um" [microns $farthest] $clock_reach]
}

# Pin sides
proc pin_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {s_axis_* west m_axis_* east apb_* south core_* south scan_* north test_mode north}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    if {$expected eq ""} {
        fail "port $name has no side in the floorplan"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
        fail "port $name is on the $side edge, the floorplan gives $expected"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met2 met3}} {
                fail "port $name has a pin on $layer"
            }
        }
    }
    incr pins
}
set clock_box [$clock_pin getBBox]
if {[microns [expr {[$clock_box xMin] - [$die xMin]}]] > 50.0} {
    fail [format "core_clk lies %.1f um from the south-west corner" [microns [expr {[$clock_box xMin] - [$die xMin]}]]]
}
puts "check: $pins signal ports on their edges and layers"

# Routing layers
if {$signal_layers ne "met1-met4"} {
    fail "the flow routes signals on $signal_layers, the specification gives met1-met4"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > 4} {
            fail "net [$net getName] has a wire above met4"
            break
        }
    }
}
puts "check: signal layers $signal_layers"

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)[a-z]*_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Scan chains
# Follow each chain from scan_in through the scan inputs to scan_out, across buffers and inverters

# Next scan flop, or the scan output port, that a net reaches through buffers
proc next_on_chain {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
    }
    if {$depth >= 6} { return {} }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set found [next_on_chain [$out getNet] $port [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $registers} {
        set found [next_on_chain $net $port 0]
        if {![llength $found]} break
        lassign $found kind object
        if {$kind eq "port"} {
            set ended 1
            break
        }
        set last $object
        incr length
        dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
        set net [[$object findITerm Q] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not reach scan_out\[$chain\] after $length flops"
        continue
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
    }
    set expected [expr {$chain < 7 ? "core_clk" : "apb_pclk"}]
    if {[dict keys $clocks] ne [list $expected]} {
        fail "chain $chain runs on [dict keys $clocks], not on $expected alone"
    }
    lappend lengths $length
    puts "check: chain $chain has $length flops on [dict keys $clocks]"
}
if {[llength $lengths] == 8} {
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    if {$spread > 1} {
        fail "the core clock's chains differ by $spread flops"
    }
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $registers} {
        fail "the chains hold $total flops of $registers registers"
    }
}

if {$failures > 0} {
    puts "check: FAIL, $failures floorplan and scan checks failed"
    exit 1
}
puts "check: PASS floorplan and scan"
