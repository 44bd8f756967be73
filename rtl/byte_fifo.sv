// Lane byte FIFO

module byte_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [7:0]  push_byte,
  output logic        push_ready,
  output logic [31:0] head_bytes,
  output logic [6:0]  count,
  input  logic [2:0]  pop
);

  // Storage in four banks of 16 bytes, byte n in bank n mod 4
  logic [3:0][15:0][7:0] bank;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic [3:0][3:0]       bank_index;
  logic [3:0][7:0]       bank_byte;

  assign push_ready = count != 7'd64;

  // Write one byte
  always_ff @(posedge clk) begin
    if (push && push_ready) begin
      bank[write_pointer[1:0]][write_pointer[5:2]] <= push_byte;
    end
  end

  // Move the pointers and the count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push && push_ready) begin
        write_pointer <= write_pointer + 6'd1;
      end
      read_pointer <= read_pointer + 6'(pop);
      count <= count + 7'(push && push_ready) - 7'(pop);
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
