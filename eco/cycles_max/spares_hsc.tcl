# Connections of the change to release 1.4's layout (hsc)

# Nets of the layout that the mapped change reads
# The old term is the clkbuf_1 output at input B of the final NAND of u_regs.cycles_changed's data input, the one
# input of that NAND that a non-inverting cell drives
set eco_inputs {
    term_old     {remap15916 B}
    changed      {u_regs.cycles_changed$_DFF_PP0_ Q}
    acknowledge  {u_regs.u_cycles_crossing.acknowledge$_DFF_PP0_ Q}
}

# Pins that the mapped change drives instead
set eco_outputs {
    term         {remap15916 B}
}

# New registers on spare flops
# Each register takes the nearest free spare flop to the cell after "near", in this order: the APB-side register
# by the acknowledge that sets it, the synchronizer's second stage by u_regs.cycles_changed, whose data input it
# changes, the first stage by the second, and the kept mark by u_regs.cycles_changed. The first stage stands
# just ahead of the second in the chain, and nothing stands between them. Every new core register joins chain
# 2, which passes beside the register file's core side. The kept mark's spare lies 174 um from the nearest
# register file register of that chain, so it stands ahead of the chain's register beside it.
set eco_registers {
    {name u_regs.cycles_delivered q delivered d delivered_next chain 7
        near u_regs.u_cycles_crossing.acknowledge$_DFF_PP0_}
    {name u_regs.u_delivered_sync.q q delivered_sync d delivered_first chain 2 unbuffered 1
        near u_regs.cycles_changed$_DFF_PP0_}
    {name u_regs.u_delivered_sync.first_stage q delivered_first d delivered chain 2 ahead u_regs.u_delivered_sync.q
        near u_regs.u_delivered_sync.q}
    {name u_regs.cycles_kept q kept d kept_next chain 2 near u_regs.cycles_changed$_DFF_PP0_
        ahead u_packer.sampled_bytes[82]$_DFF_PP0_}
}
