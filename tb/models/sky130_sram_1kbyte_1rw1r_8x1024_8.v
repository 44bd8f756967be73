// Simulation model of the kit's sky130_sram_1kbyte_1rw1r_8x1024_8

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input              clk0,
  input              csb0,
  input              web0,
  input  [0:0]       wmask0,
  input  [9:0]       addr0,
  input  [7:0]      din0,
  output reg [7:0]  dout0,
  input              clk1,
  input              csb1,
  input  [9:0]       addr1,
  output reg [7:0]  dout1
);

  reg [7:0] memory [0:1023];

  reg              csb0_q;
  reg              web0_q;
  reg [0:0]       wmask0_q;
  reg [9:0]       addr0_q;
  reg [7:0]      din0_q;
  reg              csb1_q;
  reg [9:0]       addr1_q;

  // Sample inputs at the rising edge
  // As in the kit's model, dout turns unknown 1 ns after every rising edge, and read data comes 3 ns after
  // the falling edge.
  always @(posedge clk0) begin
    csb0_q = csb0;
    web0_q = web0;
    wmask0_q = wmask0;
    addr0_q = addr0;
    din0_q = din0;
    #1 dout0 = {8{1'bx}};
  end

  // sample port 1
  always @(posedge clk1) begin
    csb1_q = csb1;
    addr1_q = addr1;
    #1 dout1 = {8{1'bx}};
  end

  // write port 0
  always @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      if (wmask0_q[0]) begin
        memory[addr0_q] = din0_q;
      end
    end
  end

  // read port 0
  always @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= #3 memory[addr0_q];
    end
  end

  // read port 1
  always @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= #3 memory[addr1_q];
    end
  end

endmodule
