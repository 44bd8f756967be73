// 1024x8 dual-port SRAM

module sram_1024x8 (
  input  logic       clk0,
  input  logic       en0,
  input  logic       we0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       en1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  logic [7:0] macro_dout0;
  logic [7:0] macro_dout1;

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (1'b1),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // Silence the model's message on every read
  // Synthesis refuses a parameter on a Liberty cell, so only the simulator gets the override.
`ifndef SYNTHESIS
  defparam u_macro.VERBOSE = 0;
`endif

  // Capture read data at the macro
  // The macro's output is valid only up to 1 ns after the rising edge, so no logic may sit in front.
  always_ff @(posedge clk0) begin
    dout0 <= macro_dout0;
  end

  always_ff @(posedge clk1) begin
    dout1 <= macro_dout1;
  end

endmodule
