// Four-phase clock crossing

module cdc_handshake #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic [WIDTH-1:0] held_data;
  logic             acknowledge_sync;
  logic             request_sync;
  logic             acknowledge;
  logic             take;

  // Source side
  assign src_ready = !request && !acknowledge_sync;
  assign take = src_valid && src_ready;

  // Raise the request, drop it once acknowledged
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Hold the data while the request is up
  // It has no reset, so a source reset in mid-transfer cannot change what the destination captures.
  always_ff @(posedge src_clk) begin
    if (take) begin
      held_data <= src_data;
    end
  end

  // Wait for a real low acknowledge after a source reset
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Destination side
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Deliver once on each rising request
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else begin
      acknowledge <= request_sync;
      dst_valid <= request_sync && !acknowledge;
      if (request_sync && !acknowledge) begin
        dst_data <= held_data;
      end
    end
  end

endmodule
