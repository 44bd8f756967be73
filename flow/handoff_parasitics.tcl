# Ortanique-HSC parasitics of one corner

set database $::env(HANDOFF_DB)
set handoff_out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RULES)
puts "handoff: reading $database"
read_db $database

# Cut resistances
# The flow's wire values overwrite the cut resistances in the database, so set the technology LEF's again
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

# Extract with the kit's rules of this corner
puts "handoff: extracting $corner with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $handoff_out/hsc_$corner.spef
puts "handoff: wrote $handoff_out/hsc_$corner.spef"
