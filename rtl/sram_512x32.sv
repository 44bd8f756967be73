// 512x32 dual-port SRAM

module sram_512x32 (
  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk0),
    .csb0   (~en0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (macro_dout0),
    .clk1   (clk1),
    .csb1   (~en1),
    .addr1  (addr1),
    .dout1  (macro_dout1)
  );

  // Capture read data at the macro
  // The macro's output is valid only up to 1 ns after the rising edge, so no logic may sit in front.
  always_ff @(posedge clk0) begin
    dout0 <= macro_dout0;
  end

  always_ff @(posedge clk1) begin
    dout1 <= macro_dout1;
  end

endmodule
