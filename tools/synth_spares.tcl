# Ortanique-HSC synthesis of a metal-only change onto the spare cells' types

lassign $argv out source top
set grade build/grade
file mkdir $out
set_thread_count 1

# Only the spare groups' gate types, at the sizes that the groups hold
read_liberty $grade/sky130_fd_sc_hd__ss_100C_1v60.lib
set spare_gates {sky130_fd_sc_hd__nand2_2 sky130_fd_sc_hd__nor2_2 sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__a21oi_2 sky130_fd_sc_hd__o21ai_2 sky130_fd_sc_hd__buf_4}
set_dont_use {sky130_fd_sc_hd__*}
unset_dont_use $spare_gates
set_port_buffer -none

read_rtl -top $top $source
synthesize
report_cell_usage -flat > $out/cell_usage.rpt
write_netlist -flat $out/$top.v
puts "synthesis: wrote $out/$top.v"
