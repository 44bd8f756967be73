# Ortanique-HSC constraints for placement and routing

source constraints/func.sdc

# Free scan enable
# Release scan_en so that the shift paths through the scan flops and clock gates get hold repair as well;
# sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]

# Bound scan_en at the shift period
# It changes only between shift cycles, and sign-off's shift mode times its paths at 40 ns. Held to the
# functional period here, its planned tree, which the repairs leave alone, would become the worst path and
# pull the clock tree later.
set_max_delay 40.0 -from [get_ports scan_en]
