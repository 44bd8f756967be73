# Release 1.3 connections to release 1.2's layout

# Nets of the layout that the mapped change reads
# Each port of the mapped change takes the net at one pin of a release 1.2 register
set eco_inputs {
    respond           {u_regs.apb_pready$_DFF_PP0_ D}
    write             {u_regs.write$_DFF_PP0_ Q}
    address[0]        {u_regs.address[0]$_DFF_PP0_ Q}
    address[1]        {u_regs.address[1]$_DFF_PP0_ Q}
    address[2]        {u_regs.address[2]$_DFF_PP0_ Q}
    address[3]        {u_regs.address[3]$_DFF_PP0_ Q}
    address[4]        {u_regs.address[4]$_DFF_PP0_ Q}
    address[5]        {u_regs.address[5]$_DFF_PP0_ Q}
    address[6]        {u_regs.address[6]$_DFF_PP0_ Q}
    address[7]        {u_regs.address[7]$_DFF_PP0_ Q}
    address[8]        {u_regs.address[8]$_DFF_PP0_ Q}
    address[9]        {u_regs.address[9]$_DFF_PP0_ Q}
    write_data_1      {u_regs.write_data[1]$_DFF_PP0_ Q}
    error_counted     {u_regs.gen_event[2].u_crossing.dst_valid$_DFF_PP0_ Q}
    enable_next_old   {u_regs.ctrl_enable$_DFFE_PP0P_ D}
    prdata_0_next_old {u_regs.apb_prdata[0]$_DFF_PP0_ D}
    prdata_1_next_old {u_regs.apb_prdata[1]$_DFF_PP0_ D}
}

# Register inputs that the mapped change drives instead
set eco_outputs {
    enable_next   {u_regs.ctrl_enable$_DFFE_PP0P_ D}
    prdata_0_next {u_regs.apb_prdata[0]$_DFF_PP0_ D}
    prdata_1_next {u_regs.apb_prdata[1]$_DFF_PP0_ D}
}

# New register: CTRL.HALT_ON_ERROR on a spare flop
# Its output and data input are ports of the mapped change. It joins the scan chain of the APB clock.
set eco_register {
    name  u_regs.ctrl_halt
    q     halt
    d     halt_next
    chain 7
}
