# Ortanique-HSC constraints shared by the modes

# Uncertainty
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Cell and net derates
# Late cells take 5% for on-chip variation and 7% for end of life
set_timing_derate -late -cell_delay 1.12
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95

# SRAM derates
# The macros have a typical view only, so their delays take 10% more each way
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -late -cell_delay 1.22 $sram_cells
set_timing_derate -early -cell_delay 0.85 $sram_cells

# Transition limits
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# Scan chains on the core clock
set test_share 0.4
set core_test_delay [expr {$test_share * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_test_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $core_test_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# Scan chain on the APB clock
set apb_test_delay [expr {$test_share * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_test_delay [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_test_delay [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# Test controls
# Time scan_en and test_mode against the core clock alone; their paths into the APB side are crossings
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $core_test_delay $test_controls
set_input_delay {*}$core_outside -min 0.0 $test_controls

# Core reset
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
# core_rst_n is asserted asynchronously and released through its synchronizer, so its paths need only reach
# the flops within one core period and have no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# APB reset
set_input_delay {*}$apb_outside 0.0 [get_ports apb_presetn]
# apb_presetn is asserted asynchronously and released through its synchronizer, so its paths need only reach
# the flops within one APB period and have no hold check
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Clock crossings
# Every signal between the clocks passes a two-flop synchronizer, or a handshake whose data is held while its
# request crosses, so a crossing needs only a bound of one core period and has no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
