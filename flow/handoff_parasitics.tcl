# Ortanique-HSC parasitics of one corner

set corner $::env(HANDOFF_CORNER)
set rules $::env(HANDOFF_RULES)
set spef $::env(HANDOFF_OUT)/hsc_$corner.spef

# Layout as read from the DEF
puts "handoff: reading $::env(HANDOFF_OPEN_DB)"
read_db $::env(HANDOFF_OPEN_DB)
set tech [ord::get_db_tech]
foreach layer {mcon via via2 via3 via4} {
    puts [format "handoff: %s %.2f ohm a cut" $layer [[$tech findLayer $layer] getResistance]]
}

# Extract with the kit's rules of this corner
# The open extractor stands in for the router's, which read 7.6% more total capacitance than sign-off at ss
# with the same rules and cut resistances: about 0.1 fF more to ground at each via and line end, and a
# smaller share of each wire's side capacitance as coupling. Give the coupling threshold, so that a new
# default cannot move the split between ground and coupling.
puts "handoff: extracting $corner with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -coupling_threshold 0.1
write_spef $spef
puts "handoff: wrote $spef"
