# Ortanique-HSC functional mode

# Core clock
set core_period 11.111
create_clock -name core_clk -period $core_period [get_ports core_clk]

# APB clock
set apb_period 40.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]

# Functional mode
# Hold test_mode at 0, which takes each reset through its synchronizer
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en at 0, which keeps the scan flops on their data inputs and the clock gates on their enables
set_case_analysis 0 [get_ports scan_en]

source constraints/common.sdc

# Stream input interface
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_outside -max 6.0 $stream_in_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_in_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Stream output interface
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_outside -max 5.3 $stream_out_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_out_outputs
set_input_delay {*}$core_outside -max 5.3 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# APB3 interface
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_outside -max 16.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
