// MQ coder unit testbench

module mq_coder_tb;

  logic       clk;
  logic       rst_n;
  logic       init;
  logic       in_valid;
  logic       in_ready;
  logic [4:0] in_context;
  logic       in_bit;
  logic       in_flush;
  logic       out_valid;
  logic       out_ready;
  logic [7:0] out_byte;
  logic       out_last;
  logic       idle;

  mq_coder u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (init),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_context (in_context),
    .in_bit     (in_bit),
    .in_flush   (in_flush),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_byte   (out_byte),
    .out_last   (out_last),
    .idle       (idle)
  );

  string       case_folder;
  int          gap_percent;
  int          stall_percent;
  int          repeats;
  logic [5:0]  decisions[$];
  logic [7:0]  expected[$];
  int          received;
  int          first_byte;
  int          pass_number;
  longint      cycle;
  int          quiet;

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Read a hex file of one value a line
  task automatic read_hex(input string path, output int values[$]);
    int file;
    int value;
    values.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "mq_coder_tb: cannot open %s", path);
    end
    while ($fscanf(file, "%h", value) == 1) begin
      values.push_back(value);
    end
    $fclose(file);
  endtask

  // Load the case
  task automatic load_case();
    int values[$];
    read_hex({case_folder, "/decisions.hex"}, values);
    foreach (values[k]) begin
      if (values[k] >= 28 * 2) begin
        $fatal(1, "mq_coder_tb: decision %0d has context %0d", k, values[k] >> 1);
      end
      decisions.push_back(6'(values[k]));
    end
    read_hex({case_folder, "/count.hex"}, values);
    if (values.size() != 1 || values[0] != decisions.size()) begin
      $fatal(1, "mq_coder_tb: %s/count.hex does not match its %0d decisions", case_folder, decisions.size());
    end
    read_hex({case_folder, "/expect.hex"}, values);
    if (values.size() == 0 || values[0] != values.size() - 1) begin
      $fatal(1, "mq_coder_tb: %s/expect.hex gives %0d bytes but holds %0d", case_folder,
             values.size() == 0 ? -1 : values[0], values.size() - 1);
    end
    for (int k = 1; k < values.size(); k++) begin
      expected.push_back(8'(values[k]));
    end
    $display("mq_coder_tb: case %s, %0d decisions, %0d bytes, gaps %0d%%, stalls %0d%%, %0d passes",
             case_folder, decisions.size(), expected.size(), gap_percent, stall_percent, repeats);
  endtask

  // Send one decision or the flush
  // Inputs change at the falling edge, where in_ready already holds its value for the next rising edge.
  task automatic send(input logic flush, input logic [5:0] decision, input logic at_once);
    while (!at_once && $urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_flush = flush;
    in_context = decision[5:1];
    in_bit = decision[0];
    while (!in_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_flush = 1'b0;
    in_context = 5'($urandom);
    in_bit = 1'($urandom);
  endtask

  // Stall the output at random and check every byte
  always @(negedge clk) begin
    out_ready = $urandom_range(99) >= stall_percent;
    if (rst_n && out_valid && out_ready) begin
      if (received - first_byte >= expected.size()) begin
        $fatal(1, "mq_coder_tb: pass %0d: extra byte %02x", pass_number, out_byte);
      end
      if (out_byte !== expected[received - first_byte]) begin
        $fatal(1, "mq_coder_tb: pass %0d: byte %0d is %02x, expected %02x", pass_number, received - first_byte,
               out_byte, expected[received - first_byte]);
      end
      if (out_last !== (received - first_byte == expected.size() - 1)) begin
        $fatal(1, "mq_coder_tb: pass %0d: byte %0d has out_last %b", pass_number, received - first_byte, out_last);
      end
      received = received + 1;
    end
  end

  // Stop a run that makes no progress
  always @(negedge clk) begin
    if ((in_valid && in_ready) || (out_valid && out_ready) || !rst_n || idle) begin
      quiet = 0;
    end else begin
      quiet = quiet + 1;
    end
    if (quiet > 2000) begin
      $fatal(1, "mq_coder_tb: no transfer for 2000 cycles at cycle %0d", cycle);
    end
  end

  // Run the case
  initial begin
    longint start;
    int     reset_at;
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "mq_coder_tb: no +case=FOLDER given");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 30;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("repeat=%d", repeats)) begin
      repeats = 2;
    end
    load_case();
    reset_at = decisions.size() / 2;
    pass_number = 0;
    received = 0;
    first_byte = 0;
    quiet = 0;
    rst_n = 1'b0;
    init = 1'b0;
    in_valid = 1'b0;
    in_flush = 1'b0;
    in_context = '0;
    in_bit = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Cut the first codeword short with a reset
    // The reset gives the start values, so the next codeword follows without init.
    for (int k = 0; k < reset_at; k++) begin
      send(1'b0, decisions[k], 1'b0);
    end
    in_valid = 1'b1;
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (in_ready || out_valid) begin
        $fatal(1, "mq_coder_tb: in_ready or out_valid high in reset");
      end
    end
    $display("mq_coder_tb: reset after %0d decisions and %0d bytes", reset_at, received);
    rst_n = 1'b1;

    for (int pass = 0; pass < repeats; pass++) begin
      pass_number = pass;
      first_byte = received;

      // Start the codeword
      // The first decision after the reset is offered in the first cycle out of reset.
      if (pass > 0) begin
        @(negedge clk);
        if (!idle) begin
          $fatal(1, "mq_coder_tb: pass %0d: coder not idle at the start", pass);
        end
        init = 1'b1;
        @(negedge clk);
        init = 1'b0;
      end
      start = cycle;
      foreach (decisions[k]) begin
        send(1'b0, decisions[k], pass == 0 && k == 0);
        if (k % 20000 == 19999) begin
          $display("mq_coder_tb: pass %0d: %0d decisions sent, %0d bytes checked", pass, k + 1,
                   received - first_byte);
        end
      end

      // Flush with a random context and bit, which the coder ignores
      send(1'b1, 6'($urandom), decisions.size() == 0 && pass == 0);

      // Wait for the last byte
      while (!idle) begin
        @(negedge clk);
      end
      if (received - first_byte != expected.size()) begin
        $fatal(1, "mq_coder_tb: pass %0d: %0d bytes out, expected %0d", pass, received - first_byte,
               expected.size());
      end
      $display("mq_coder_tb: pass %0d: %0d bytes match in %0d cycles", pass, received - first_byte, cycle - start);

      // Check one decision a cycle
      // A shift that moves out two bytes costs one more cycle, hence the allowance of 1%.
      if (gap_percent == 0 && stall_percent == 0 && cycle - start > decisions.size() * 101 / 100 + 20) begin
        $fatal(1, "mq_coder_tb: pass %0d: %0d cycles for %0d decisions", pass, cycle - start, decisions.size());
      end
    end

    // Check that nothing follows
    repeat (20) @(negedge clk);
    if (out_valid) begin
      $fatal(1, "mq_coder_tb: output valid after the last codeword");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
