// TILE_CYCLES_MAX after an APB reset: the change as terms on the released logic
//
// Each output replaces the net at one input pin of the released layout or drives a new register, and each input
// is a net that the layout already has or a new register's output (the connection tables, spares_hsc.tcl and
// spares_hsc_compact.tcl, are beside this file). The new registers are:
// - delivered: the APB side has had a maximum since its reset, set while its handshake acknowledges
// - delivered_first and delivered_sync: the two stages of delivered's synchronizer on the core clock
// - kept: the core-side maximum has changed since core reset, so it is not 0
// The data input of u_regs.cycles_changed is a NAND of terms in both layouts. The kept maximum is marked again by
// one more low-active term on one input of that NAND, taken from a cell whose output reaches a spare group within
// the slew limit.
module cycles_max_delta (
  input  logic term_old,        // one input of the final NAND of u_regs.cycles_changed's data input
  input  logic changed,         // u_regs.cycles_changed
  input  logic acknowledge,     // u_regs.u_cycles_crossing.acknowledge
  input  logic delivered,       // the new APB-side register
  input  logic kept,            // the new core-side register
  input  logic delivered_sync,  // the synchronizer's second stage
  output logic term,
  output logic delivered_next,
  output logic kept_next
);

  assign term = term_old && !(kept && !delivered_sync);
  assign delivered_next = delivered || acknowledge;
  assign kept_next = kept || changed;

endmodule
