# Ortanique-HSC timing view of one corner

source flow/settings.tcl
set database $::env(HANDOFF_DB)
set handoff_out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)

# Views of this corner alone
# With several corners loaded, each view would take the slow corner's clock-to-output
read_liberty $grade/sky130_fd_sc_hd__$corner.lib
foreach master $macro_masters {
    read_liberty $grade/${master}_TT_1p8V_25C.lib
}
puts "handoff: reading $database"
read_db $database
read_spef $handoff_out/hsc_$corner.spef

# Functional constraints after the tree
# The ports have no driving cell here, because the model would count it into every arc
set ::clock_tree_built 1
read_sdc $handoff_out/views.sdc
puts [format "handoff: %s setup slack %.3f ns, hold slack %.3f ns" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name hsc_$corner -cell_name hsc $handoff_out/hsc_$corner.lib
puts "handoff: wrote $handoff_out/hsc_$corner.lib"
