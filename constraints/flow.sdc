# Ortanique-HSC constraints for placement and routing

source constraints/func.sdc

# Free scan enable
# Release scan_en so that the shift paths through the scan flops and clock gates get hold repair as well;
# sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports scan_en]
