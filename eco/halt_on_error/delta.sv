// Release 1.3: the change as new terms on release 1.2's register inputs
//
// Each output replaces the data input of one register of release 1.2's layout, or drives the new register, and
// each input is a net that release 1.2's layout already has (the connection table is in spares.tcl beside this
// file). The old inputs enter as they are, so the old cones stay in place and only the new terms take spare
// cells. The terms follow the patched register file (interface, section Halt on error):
// - CTRL is word address 1 and ID word address 0; a read returns its data in the cycle after the setup phase,
//   as respond marks it, and the read data register takes read_value when respond is high and write is low
// - HALT_ON_ERROR loads write data bit 1 on a write of CTRL, and holds otherwise
// - ENABLE loads its old next value unless HALT_ON_ERROR is 1 while a framing error is counted
module halt_on_error_delta (
  input  logic       respond,          // u_regs.apb_pready's data input: a transfer is answered now
  input  logic       write,            // u_regs.write: the registered APB write
  input  logic [9:0] address,          // u_regs.address: the registered word address
  input  logic       write_data_1,     // u_regs.write_data[1]: the registered APB write data bit 1
  input  logic       error_counted,    // u_regs.gen_event[2].u_crossing.dst_valid: a framing error is counted
  input  logic       halt,             // the new register: CTRL.HALT_ON_ERROR
  input  logic       enable_next_old,  // release 1.2's data input of u_regs.ctrl_enable
  input  logic       prdata_0_next_old,// release 1.2's data input of u_regs.apb_prdata[0]
  input  logic       prdata_1_next_old,// release 1.2's data input of u_regs.apb_prdata[1]
  output logic       halt_next,
  output logic       enable_next,
  output logic       prdata_0_next,
  output logic       prdata_1_next
);

  logic low_zero;
  logic read_id;
  logic read_ctrl;
  logic write_ctrl;

  assign low_zero = address[9:1] == 9'd0;
  assign read_id = respond && !write && low_zero && !address[0];
  assign read_ctrl = respond && !write && low_zero && address[0];
  assign write_ctrl = respond && write && low_zero && address[0];

  // ID bit 0 is 1 from release 1.3 on (0x48534303), and CTRL bit 1 reads HALT_ON_ERROR
  assign prdata_0_next = prdata_0_next_old || read_id;
  assign prdata_1_next = prdata_1_next_old || (read_ctrl && halt);

  assign halt_next = write_ctrl ? write_data_1 : halt;
  assign enable_next = enable_next_old && !(halt && error_counted);

endmodule
