# Scan flop swap

source flow/settings.tcl
read_stage 2_power
set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "flow: port scan_en drives no net"
}

# Swap every register for its scan twin
# Each twin keeps the register's name and nets, takes SCE from scan_en and holds SCD on its own output
# until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "flow: $master_name has no scan twin"
    }
    set name [$inst getName]
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set hold [[$scan findITerm Q] getNet]
    if {$hold eq "NULL"} {
        set hold [odb::dbNet_create $block "${name}.scan_q"]
        [$scan findITerm Q] connect $hold
    }
    [$scan findITerm SCD] connect $hold
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect

# Check that no plain register is left
set plain 0
set scan_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master_name]} { incr plain }
    if {[regexp {^sky130_fd_sc_hd__se?df} $master_name]} { incr scan_count }
}
puts "flow: $swapped registers swapped for scan flops, $scan_count scan flops in all, $plain plain registers left"
if {$plain > 0 || $swapped == 0} {
    error "flow: the scan swap left $plain plain registers after $swapped swaps"
}

write_stage 3_scan
