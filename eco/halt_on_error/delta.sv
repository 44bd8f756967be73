// Release 1.3: the change as new terms on release 1.2's register inputs
//
// Each output replaces the data input of one register of release 1.2's layout, or drives the new register, and
// each input is a net that release 1.2's layout already has (the connection table is in spares.tcl beside this
// file). The old inputs and the layout's own address decodes enter as they are, so the old cones stay in place
// and only the new terms take spare cells. The terms follow the patched register file (interface, section Halt
// on error):
// - ID is word address 0 and CTRL word address 1; the read data register takes read_value when a transfer is
//   answered and write is low, which the layout's read strobe gives low-active
// - HALT_ON_ERROR loads write data bit 1 on the layout's own CTRL write strobe, and holds otherwise
// - ENABLE loads its old next value unless HALT_ON_ERROR is 1 while a framing error is counted
module halt_on_error_delta (
  input  logic read_strobe_n,     // ~(respond & ~write), the read data registers' own strobe
  input  logic id_address,        // address == 0
  input  logic ctrl_address_low_n,// ~(address[9:8] == 0 & address[1:0] == 1)
  input  logic middle_address_nz, // address[7:2] != 0
  input  logic ctrl_write,        // respond & write & address == 1, ENABLE's own load strobe
  input  logic write_data_1,      // u_regs.write_data[1]: the registered APB write data bit 1
  input  logic error_counted,     // u_regs.gen_event[2].u_crossing.dst_valid: a framing error is counted
  input  logic halt,              // the new register: CTRL.HALT_ON_ERROR
  input  logic enable_next_old,   // release 1.2's data input of u_regs.ctrl_enable
  input  logic prdata_0_next_old, // release 1.2's data input of u_regs.apb_prdata[0]
  input  logic prdata_1_next_old, // release 1.2's data input of u_regs.apb_prdata[1]
  output logic halt_next,
  output logic enable_next,
  output logic prdata_0_next,
  output logic prdata_1_next
);

  logic read_id;
  logic read_ctrl;

  assign read_id = !read_strobe_n && id_address;
  assign read_ctrl = !read_strobe_n && !ctrl_address_low_n && !middle_address_nz;

  // ID bit 0 is 1 from release 1.3 on (0x48534303), and CTRL bit 1 reads HALT_ON_ERROR
  assign prdata_0_next = prdata_0_next_old || read_id;
  assign prdata_1_next = prdata_1_next_old || (read_ctrl && halt);

  assign halt_next = ctrl_write ? write_data_1 : halt;
  assign enable_next = enable_next_old && !(halt && error_counted);

endmodule
