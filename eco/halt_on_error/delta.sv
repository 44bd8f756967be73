// Release 1.3: the change as new terms on release 1.2's logic
//
// Each output replaces the net at one input pin of release 1.2's layout, or drives the new register, and each
// input is a net that the layout already has (the connection table is in spares.tcl beside this file). Every
// tapped net is a register output or the output of a non-inverting cell, since the spare groups lie up to
// 150 um away and a single-stage gate of the smallest size breaks the slew limit on such a tap. The terms follow
// the patched register file (interface, section Halt on error):
// - the read data registers take ~((A & B & ...) | read_strobe_n) in release 1.2, so ID bit 0 and CTRL bit 1
//   enter as a new low-active term on one buffered input of those final gates, and the read strobe stays theirs
// - ID is word address 0 and CTRL word address 1
// - HALT_ON_ERROR loads write data bit 1 on a write of CTRL, and holds otherwise
// - ENABLE loads its old next value unless HALT_ON_ERROR is 1 while a framing error is counted
module halt_on_error_delta (
  input  logic address_0,          // u_regs.address[0]
  input  logic address_1,          // u_regs.address[1]
  input  logic address_8,          // u_regs.address[8]
  input  logic address_9,          // u_regs.address[9]
  input  logic middle_address_nz,  // address[7:2] != 0
  input  logic low_address_nz,     // address[0] | address[1] | address[8] | address[9]
  input  logic write_answered,     // write & respond & address[9:8] == 0
  input  logic write_data_1,       // u_regs.write_data[1]
  input  logic error_counted,      // u_regs.gen_event[2].u_crossing.dst_valid: a framing error is counted
  input  logic halt,               // the new register: CTRL.HALT_ON_ERROR
  input  logic enable_next_old,    // release 1.2's data input of u_regs.ctrl_enable
  input  logic prdata_0_term_old,  // release 1.2's buffered term at input A2 of apb_prdata[0]'s final gate
  input  logic prdata_1_term_old,  // release 1.2's buffered term at input A3 of apb_prdata[1]'s final gate
  output logic halt_next,
  output logic enable_next,
  output logic prdata_0_term,
  output logic prdata_1_term
);

  logic id_address;
  logic ctrl_low;
  logic ctrl_address;
  logic ctrl_write;

  assign id_address = !low_address_nz && !middle_address_nz;
  assign ctrl_low = address_0 && !address_1 && !middle_address_nz;
  assign ctrl_address = ctrl_low && !address_8 && !address_9;
  assign ctrl_write = write_answered && ctrl_low;

  // ID bit 0 reads 1 from release 1.3 on (0x48534303), and CTRL bit 1 reads HALT_ON_ERROR
  assign prdata_0_term = prdata_0_term_old && !id_address;
  assign prdata_1_term = prdata_1_term_old && !(ctrl_address && halt);

  assign halt_next = ctrl_write ? write_data_1 : halt;
  assign enable_next = enable_next_old && !(halt && error_counted);

endmodule
