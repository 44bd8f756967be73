# Constraint check of a mode

source flow/settings.tcl
source tools/pnr_messages.tcl
set stage $::env(CHECK_STAGE)
set sdc $::env(CHECK_SDC)
read_views
puts "check: reading $flow_out/$stage.odb"
read_db $flow_out/$stage.odb
set failures 0

# Read the constraints and keep what they print
with_output_to_variable sdc_text { read_sdc $sdc }
set unmatched 0
foreach line [split $sdc_text "\n"] {
    if {[regexp -- $message_unmatched $line]} {
        puts "check: FAIL $sdc: $line"
        incr unmatched
    }
}
puts "check: $sdc: $unmatched constraints that match nothing"
if {$unmatched > 0} { incr failures }

# Look for endpoints without a constraint
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
foreach line [split $setup_text "\n"] {
    if {[string trim $line] eq ""} continue
    puts "check: $line"
    if {[regexp -nocase -- $message_unconstrained $line]} { incr unconstrained }
}
if {$unconstrained > 0 || [string trim $setup_text] ne ""} {
    puts "check: FAIL $sdc: unconstrained endpoints in $stage"
    incr failures
} else {
    puts "check: $sdc: every endpoint is constrained"
}

if {$failures > 0} {
    puts "check: FAIL, $failures checks of $sdc failed"
    exit 1
}
puts "check: PASS $sdc"
