# Release 1.3 connections to release 1.2's layout

# Nets of the layout that the mapped change reads
# Each port of the mapped change takes the net at one pin of a release 1.2 cell: the read strobe, address
# decodes and CTRL write strobe of the register file's read and write logic, and register pins
set eco_inputs {
    read_strobe_n      {_32898_ Y}
    id_address         {_32900_ Y}
    ctrl_address_low_n {_32883_ Y}
    middle_address_nz  {_32880_ X}
    ctrl_write         {_40588_ Y}
    write_data_1       {u_regs.write_data[1]$_DFF_PP0_ Q}
    error_counted      {u_regs.gen_event[2].u_crossing.dst_valid$_DFF_PP0_ Q}
    enable_next_old    {u_regs.ctrl_enable$_DFFE_PP0P_ D}
    prdata_0_next_old  {u_regs.apb_prdata[0]$_DFF_PP0_ D}
    prdata_1_next_old  {u_regs.apb_prdata[1]$_DFF_PP0_ D}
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
