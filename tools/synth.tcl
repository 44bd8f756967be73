# Ortanique-HSC synthesis

lassign $argv out file_list purpose
set kit $env(PDK_ROOT)/sky130A/libs.ref
set grade build/grade
file mkdir $out
set_thread_count 4

# Libraries, slow corner first for its units
puts "synthesis: reading the graded slow library and the SRAM views"
read_liberty $grade/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $grade/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $grade/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# Technology and cell abstracts for the wire estimate
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef

# Cells left out
# Probe, low-power and isolation cells carry extra shapes or supplies that this block does not have
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the units apart for the count only
# The netlist is built flat, so that the stages name registers as the equivalence check reads them; the count
# takes a second build that optimizes across the units alike and groups the cells by unit
if {$purpose eq "units"} {
    set_keep_hierarchy -all -across
}

# Read the sources of the file list
set sources {}
set includes {}
set channel [open $file_list r]
foreach line [split [read $channel] "\n"] {
    regsub {//.*$} $line {} line
    regsub {#.*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
            foreach part [split [string trimright $folder +] +] { lappend includes $part }
        } elseif {[string match -* $word] || [string match +* $word]} {
            puts stderr "synthesis: $file_list: option $word is not understood"
            exit 1
        } else {
            lappend sources $word
        }
    }
}
close $channel
puts "synthesis: [llength $sources] sources from $file_list"
set options {}
foreach folder $includes { lappend options -include $folder }
read_rtl -top hsc {*}$options $sources

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Build the netlist
if {$purpose ne "units"} {
    puts "synthesis: building the netlist with 4 threads"
    synthesize -stages $out/stages
    report_results
    report_results > $out/results.rpt
    report_estimate > $out/estimate.rpt
    report_checks -path_count 40 > $out/paths.rpt
    report_cell_usage -flat > $out/cell_usage.rpt
    write_netlist -flat $out/hsc.v
    puts "synthesis: wrote $out/hsc.v"
}

# Count the cells of each unit, a top-level instance
if {$purpose eq "units"} {
    puts "synthesis: building with the units apart, for the count"
    synthesize
    set counts {}
    set registers {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        set unit "(top level)"
        if {[string first / $name] >= 0} {
            set unit [lindex [split $name /] 0]
        }
        dict incr counts $unit
        if {![dict exists $registers $unit]} { dict set registers $unit 0 }
        if {[regexp {__s?e?df} [get_property $cell ref_name]]} { dict incr registers $unit }
    }
    set report [open $out/units.rpt w]
    puts $report [format "%-40s %8s %10s" unit cells registers]
    set total 0
    set total_registers 0
    foreach unit [lsort [dict keys $counts]] {
        puts $report [format "%-40s %8d %10d" $unit [dict get $counts $unit] [dict get $registers $unit]]
        incr total [dict get $counts $unit]
        incr total_registers [dict get $registers $unit]
    }
    puts $report [format "%-40s %8d %10d" total $total $total_registers]
    close $report
    puts "synthesis: $total cells, $total_registers registers; by unit in $out/units.rpt"
}
