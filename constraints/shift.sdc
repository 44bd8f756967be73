# Ortanique-HSC scan shift mode

# Core clock
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]

# APB clock
set apb_period 40.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# Shift mode
# Hold test_mode at 1, which takes each reset port straight to its flops
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en at 1, which shifts every chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# Functional ports in shift
# Give the stream and APB ports the share of the shift period that the scan ports take, since the tester
# drives and samples every port at the shift rate
set shift_delay [expr {$test_share * $core_period}]
set core_ports_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set core_ports_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core_outside -max $shift_delay $core_ports_in
set_input_delay {*}$core_outside -min 0.0 $core_ports_in
set_output_delay {*}$core_outside -max $shift_delay $core_ports_out
set_output_delay {*}$core_outside -min 0.0 $core_ports_out
set apb_ports_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_ports_out [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max $shift_delay $apb_ports_in
set_input_delay {*}$apb_outside -min 0.0 $apb_ports_in
set_output_delay {*}$apb_outside -max $shift_delay $apb_ports_out
set_output_delay {*}$apb_outside -min 0.0 $apb_ports_out
