# Release 1.3 connections to release 1.2's layout

# Nets of the layout that the mapped change reads
# Each port of the mapped change takes the net at one pin of a release 1.2 cell: register outputs, the
# outputs of non-inverting cells of the register file's decode, and the old nets that the change replaces
set eco_inputs {
    address_0          {u_regs.address[0]$_DFF_PP0_ Q}
    address_1          {u_regs.address[1]$_DFF_PP0_ Q}
    address_8          {u_regs.address[8]$_DFF_PP0_ Q}
    address_9          {u_regs.address[9]$_DFF_PP0_ Q}
    middle_address_nz  {_32880_ X}
    low_address_nz     {_32891_ X}
    write_answered     {_33015_ X}
    write_data_1       {u_regs.write_data[1]$_DFF_PP0_ Q}
    error_counted      {u_regs.gen_event[2].u_crossing.dst_valid$_DFF_PP0_ Q}
    enable_next_old    {u_regs.ctrl_enable$_DFFE_PP0P_ D}
    prdata_0_term_old  {_32899_ A2}
    prdata_1_term_old  {_32906_ A3}
}

# Pins that the mapped change drives instead
set eco_outputs {
    enable_next   {u_regs.ctrl_enable$_DFFE_PP0P_ D}
    prdata_0_term {_32899_ A2}
    prdata_1_term {_32906_ A3}
}

# New register: CTRL.HALT_ON_ERROR on a spare flop
# Its output and data input are ports of the mapped change. It joins the scan chain of the APB clock.
set eco_register {
    name  u_regs.ctrl_halt
    q     halt
    d     halt_next
    chain 7
}
