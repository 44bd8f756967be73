// Lane byte FIFO

module byte_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [7:0]  push_byte,
  output logic        push_ready,
  output logic [31:0] head_bytes,
  output logic [6:0]  count,
  input  logic [2:0]  pop
);

  // Storage in four banks of 16 bytes, byte n in bank n mod 4
  logic [7:0]            bank [4][16];
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic [3:0][3:0]       bank_index;
  logic [3:0][7:0]       bank_byte;
  logic                  write;

  assign push_ready = count != 7'd64;
  assign write = push && push_ready;

  // Write one byte
  // Each byte of the banks runs on a clock gate of its own that passes the edge that writes it, so that the
  // 512 storage registers take the clock only when written and need no hold multiplexer. In shift, scan_en
  // opens every gate.
  for (genvar b = 0; b < 4; b++) begin : gen_bank
    for (genvar r = 0; r < 16; r++) begin : gen_byte
      logic       byte_clk;
      logic [7:0] stored;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (write && write_pointer == 6'(4 * r + b)),
        .scan_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= push_byte;
      end

      assign bank[b][r] = stored;
    end
  end

  // Move the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      read_pointer <= read_pointer + 6'(pop);
      count <= count + 7'(write) - 7'(pop);
    end
  end

  // Read the oldest byte of each bank
  // A bank below the read pointer's bank holds its oldest byte one row further on.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_index[b] = read_pointer[5:2] + 4'(b < int'(read_pointer[1:0]));
      bank_byte[b] = bank[b][bank_index[b]];
    end
  end

  // Rotate the banks into age order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      head_bytes[8*i +: 8] = bank_byte[2'(read_pointer[1:0] + 2'(i))];
    end
  end

`ifndef SYNTHESIS
  // Check the FIFO bounds
  assert property (@(posedge clk) disable iff (!rst_n) 7'(pop) <= count && pop <= 3'd4)
    else $error("byte FIFO pop of %0d with %0d bytes held", pop, count);
  assert property (@(posedge clk) disable iff (!rst_n) count <= 7'd64)
    else $error("byte FIFO holds %0d bytes", count);
`endif

endmodule
