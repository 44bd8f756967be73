# Connections of the change to release 1.6's compact layout (hsc_compact)

# Nets of the layout that the mapped change reads
# The old term is the inv_1 output at input C of the final NAND of u_regs.cycles_changed's data input. No input
# of that NAND has a non-inverting driver here, and this inverter lies 42 um from the nearest spare group
set eco_inputs {
    term_old     {remap14360 C}
    changed      {u_regs.cycles_changed$_DFF_PP0_ Q}
    acknowledge  {u_regs.u_cycles_crossing.acknowledge$_DFF_PP0_ Q}
}

# Pins that the mapped change drives instead
set eco_outputs {
    term         {remap14360 C}
}

# New registers on spare flops
# Each register takes the nearest free spare flop to the cell after "near", in this order: the synchronizer's
# second stage by u_regs.cycles_changed, whose data input it changes, the first stage by the second, the kept
# mark by u_regs.cycles_changed, and the APB-side register by the acknowledge that sets it. The acknowledge and
# u_regs.cycles_changed stand 50 um apart here, so the synchronizer takes the two nearest spare flops first.
# The first stage stands just ahead of the second in the chain, and nothing stands between them. Every new core
# register joins chain 2, which passes beside the register file's core side.
set eco_registers {
    {name u_regs.u_delivered_sync.q q delivered_sync d delivered_first chain 2 unbuffered 1
        near u_regs.cycles_changed$_DFF_PP0_}
    {name u_regs.u_delivered_sync.first_stage q delivered_first d delivered chain 2 ahead u_regs.u_delivered_sync.q
        near u_regs.u_delivered_sync.q}
    {name u_regs.cycles_kept q kept d kept_next chain 2 near u_regs.cycles_changed$_DFF_PP0_}
    {name u_regs.cycles_delivered q delivered d delivered_next chain 7
        near u_regs.u_cycles_crossing.acknowledge$_DFF_PP0_}
}
