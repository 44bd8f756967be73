# Ortanique-HSC aged-corner slack of one mode and corner

source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sides $::env(HANDOFF_SIDES)
set spef $::env(HANDOFF_OUT)/hsc_$corner.spef
set part $::env(HANDOFF_PART)
set figures $::env(HANDOFF_FIGURES)
set sdc constraints/$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
    set sdc $::env(HANDOFF_SDC)
}
set listed 3

# Graded views of this corner alone
read_liberty $grade/sky130_fd_sc_hd__$corner.lib
foreach master $macro_masters {
    read_liberty $grade/${master}_TT_1p8V_25C.lib
}
puts "slack: reading $::env(HANDOFF_OPEN_DB) and $spef"
read_db $::env(HANDOFF_OPEN_DB)
read_spef $spef

# Constraints of the mode with the built tree
set ::clock_tree_built 1
puts "slack: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]
# Read the parasitics again, because the timer keeps the reduced nets of the first read, which the SDC's
# later set_load does not reach
read_spef $spef

# Budgets as the timer holds them
set written [file rootname $part].sdc
write_sdc $written
set source [open $written]
set budgets {}
while {[gets $source line] >= 0} {
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]$} $line -> \
            direction value clock options port]} continue
    set bounds [expr {[string match {*-max*} $options] ? "max" : [string match {*-min*} $options] ? "min" : "min max"}]
    foreach bound $bounds {
        dict set budgets $port $bound [format %.3f $value]
        dict set budgets $port clock $clock
    }
}
close $source
puts "slack: [dict size $budgets] ports with a budget"
if {![dict size $budgets]} {
    error "slack: no set_input_delay or set_output_delay read back from $written"
}

# Groups of endpoints and ports
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set scan_in [get_ports {scan_in[*] scan_en test_mode}]
set groups [list \
    core_clk "every endpoint that core_clk captures: registers, SRAM pins and output ports" \
        [list [list -to [get_clocks core_clk]]] \
    apb_pclk "every endpoint that apb_pclk captures: registers and output ports" \
        [list [list -to [get_clocks apb_pclk]]] \
    s_axis "paths from s_axis_tdata, s_axis_tvalid, s_axis_tlast and s_axis_tuser, and to s_axis_tready" \
        [list [list -from $stream_in] [list -to [get_ports s_axis_tready]]] \
    m_axis "paths from m_axis_tready, and to m_axis_tdata, m_axis_tvalid, m_axis_tlast and m_axis_tuser" \
        [list [list -from [get_ports m_axis_tready]] [list -to $stream_out]] \
    apb "paths from apb_paddr, apb_psel, apb_penable, apb_pwrite and apb_pwdata, and to apb_prdata, apb_pready, apb_pslverr and apb_irq" \
        [list [list -from $apb_in] [list -to $apb_out]] \
    scan "paths from scan_in, scan_en and test_mode, and to scan_out" \
        [list [list -from $scan_in] [list -to [get_ports {scan_out[*]}]]] \
    reset "paths from core_rst_n and apb_presetn, and every recovery and removal check" \
        [list [list -from [get_ports {core_rst_n apb_presetn}]] [list -path_group asynchronous]] \
    crossings "paths from core_clk to apb_pclk and from apb_pclk to core_clk, bounded by set_max_delay" \
        [list [list -from [get_clocks core_clk] -to [get_clocks apb_pclk]] \
              [list -from [get_clocks apb_pclk] -to [get_clocks core_clk]]] \
]
# Groups without a hold check by the constraints
set unchecked [dict create \
    func,crossings,min "no hold check (set_false_path -hold between the clocks)" \
    shift,crossings,min "no hold check (set_false_path -hold between the clocks)" \
    shift,reset,min "no hold or removal check (test_mode takes the reset ports straight to the flops, set_false_path -hold from them)"]

# Slack figures of one path
proc describe {path} {
    format "%9.4f  %-13s %s -> %s" [get_property $path slack] [$path check_role] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set text [open $part.new w]
set table [open $figures.new w]
puts $text "Mode $mode ($sdc, clock tree built), corner $corner"
puts $text "Cells: $grade/sky130_fd_sc_hd__$corner.lib; SRAMs: graded typical views with the constraints' derates"
puts $text "Parasitics: $spef"
puts $text ""

# Worst slack of each kind of check, at register and SRAM data pins, at asynchronous pins and at outputs
# Read each path before the next search, which frees the paths of the one before
set checks 0
set check_ends [list [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
foreach side $sides {
    foreach ends $check_ends {
        foreach path [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set role [string map {" " _} [$path check_role]]
            set slack [get_property $path slack]
            if {![info exists worst($side,$role)] || $slack < [lindex $worst($side,$role) 0]} {
                set worst($side,$role) [list $slack [get_full_name [get_property $path endpoint]] \
                    [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}
puts $text "Worst slack of each kind of check (ns)"
foreach key [lsort [array names worst]] {
    lassign [split $key ,] side role
    lassign $worst($key) slack endpoint startpoint
    puts $text [format "  %-4s %-13s %9.4f  %s -> %s" $side $role $slack $startpoint $endpoint]
    puts $table [join [list worst $side $role [format %.6f $slack] $endpoint $startpoint] \t]
    incr checks
}
if {$checks == 0} {
    error "slack: no timed path in $mode at $corner"
}
puts $text ""

# WNS, TNS and failing endpoints of each group
puts $text "Groups"
foreach {name meaning queries} $groups {
    puts $text [format "  %-10s %s" $name $meaning]
}
puts $text ""
puts $text [format "  %-10s %-4s %9s %9s %8s" group side WNS TNS failing]
set listing {}
foreach {name meaning queries} $groups {
    foreach side $sides {
        if {[dict exists $unchecked $mode,$name,$side]} {
            puts $text [format "  %-10s %-4s %s" $name $side [dict get $unchecked $mode,$name,$side]]
            continue
        }
        set ends {}
        set paths {}
        foreach query $queries {
            foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count $listed -endpoint_path_count 1] {
                lappend paths [list [get_property $path slack] [describe $path]]
            }
            foreach path [find_timing_paths {*}$query -path_delay $side -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                if {$slack >= 0.0} continue
                set endpoint [get_full_name [get_property $path endpoint]]
                if {![dict exists $ends $endpoint] || $slack < [dict get $ends $endpoint]} {
                    dict set ends $endpoint $slack
                }
            }
        }
        if {![llength $paths]} {
            error "slack: the group $name has no timed path for $side in $mode at $corner"
        }
        set unique {}
        foreach entry $paths { dict set unique [lindex $entry 1] [lindex $entry 0] }
        set paths [lsort -real -index 0 [lmap {line slack} $unique { list $slack $line }]]
        set tns [tcl::mathop::+ 0.0 {*}[dict values $ends]]
        puts $text [format "  %-10s %-4s %9.4f %9.4f %8d" $name $side [lindex $paths 0 0] $tns [dict size $ends]]
        puts $table [join [list group $name $side [format %.6f [lindex $paths 0 0]] [format %.6f $tns] [dict size $ends]] \t]
        lappend listing "  $name, $side"
        foreach entry [lrange $paths 0 [expr {$listed - 1}]] {
            lappend listing "    [lindex $entry 1]"
        }
    }
}
puts $text ""
puts $text "Worst paths of each group (slack in ns, check, startpoint -> endpoint)"
puts $text [join $listing \n]
puts $text ""

# Slack at every port against its budget
puts $text "Ports (budget: the outside delay from the mean clock arrival, ns; slack in ns; - for no timed path)"
puts $text [format "  %-18s %-6s %-9s %7s %7s %9s %9s" port dir clock max min setup hold]
set untimed {}
set timed 0
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]] {
    if {$port in {core_clk apb_pclk}} continue
    set direction [get_property [get_ports $port] direction]
    set anchor [expr {$direction eq "input" ? "-from" : "-to"}]
    set budget [expr {[dict exists $budgets $port] ? [dict get $budgets $port] : {}}]
    set clock [expr {[dict exists $budget clock] ? [dict get $budget clock] : "-"}]
    set row {}
    foreach side {max min} {
        set slack -
        if {$side in $sides} {
            set found {}
            foreach path [find_timing_paths $anchor [get_ports $port] -path_delay $side -group_path_count 1] {
                if {$found eq "" || [get_property $path slack] < [get_property $found slack]} { set found $path }
            }
            if {$found ne ""} {
                set slack [format %.4f [get_property $found slack]]
                # Keep the time at the port and its slew, for a check of the timing views against this flat run
                if {$direction eq "input"} {
                    set at [get_property [lindex [get_property $found points] 0] arrival]
                    set slew [get_property [get_ports $port] slew_$side]
                } else {
                    set at [sta::time_sta_ui [$found data_required_time]]
                    set slew 0.0
                }
                puts $table [join [list port $port $direction $side $slack [format %.6f $at] [format %.6f $slew] \
                    $clock] \t]
                incr timed
            }
        }
        lappend row $slack
    }
    if {"max" ni $sides} {
        if {[lindex $row 1] eq "-"} { lappend untimed $port }
        set row [lreplace $row 0 0 n/a]
    } elseif {$row eq {- -}} {
        lappend untimed $port
    }
    set bounds {}
    foreach bound {max min} {
        if {[dict exists $budget $bound]} {
            lappend bounds [dict get $budget $bound]
        } else {
            lappend bounds -
        }
    }
    puts $text [format "  %-18s %-6s %-9s %7s %7s %9s %9s" $port $direction $clock {*}$bounds {*}$row]
}
if {$timed == 0} {
    error "slack: no port has a timed path in $mode at $corner"
}
puts $text ""
puts $text "[llength $untimed] ports without a timed path: [join $untimed {, }]"
close $text
close $table
file rename -force $part.new $part
file rename -force $figures.new $figures
puts "slack: wrote $part and $figures"
