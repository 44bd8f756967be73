# Ortanique-HSC constraints for the payload top

source flow/settings.tcl
set database $::env(HANDOFF_DB)
set handoff_out $::env(HANDOFF_OUT)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Views and parasitics of every corner
# The port budgets then refer to the register nearest the mean clock arrival at all three corners
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $grade/sky130_fd_sc_hd__$corner.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $grade/${master}_TT_1p8V_25C.lib
    }
}
puts "handoff: reading $database"
read_db $database
foreach corner $corners {
    read_spef -corner $corner $handoff_out/hsc_$corner.spef
}

# Functional constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc $handoff_out/hsc_written.sdc

# Driving cell at every corner
# write_sdc names the slow library in each set_driving_cell. Leave it out, so that the top's timing of each
# corner takes that corner's buffer
set source [open $handoff_out/hsc_written.sdc]
set text [read $source]
close $source
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set target [open $handoff_out/hsc.sdc w]
puts -nonewline $target $text
close $target
file delete $handoff_out/hsc_written.sdc
puts "handoff: wrote $handoff_out/hsc.sdc, library left out of $count driving cells"
