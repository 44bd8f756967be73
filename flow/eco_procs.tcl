# Ortanique-HSC procs of the change stages

# Names as the database spells them
# The database keeps the netlist's escaped brackets, so a name from a netlist, table or chain list is escaped
# before a lookup, and a new instance or net takes the same form so that sign-off's parasitics match. A name
# read back from the database is escaped already and must not be passed to find_instance.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} { error "flow: no instance $name in the database" }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "flow: [$inst getName]/$pin is not connected" }
    return $net
}

# Centre of a cell in microns
proc centre {inst} {
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
