// Register crossing by four-phase handshake
module hkc_cdc_reg #(
  parameter int WIDTH = 38
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic [WIDTH-1:0] hold;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic [4:0]       settle;
  logic             settled;
  logic             accept;
  logic             capture;

  // source side
  assign accept = src_valid & src_ready;

  // The holding register has no reset, so a transfer cut by a reset of
  // either side can only ever deliver the word that was accepted.
  always_ff @(posedge src_clk) begin
    if (accept) begin
      hold <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // A request cut short by a source reset can still be in the destination's
  // synchronizer. Keep the holding register for 32 cycles after the reset,
  // which covers a destination clock up to ten times slower.
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      settle <= 5'd0;
    end else if (!settled) begin
      settle <= settle + 5'd1;
    end
  end

  assign settled = settle == 5'd31;

  // take a new word only once the previous acknowledge has fallen
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_ready <= 1'b0;
    end else begin
      src_ready <= settled & ~accept & ~request & ~acknowledge_sync;
    end
  end

  hkc_sync u_acknowledge_sync (
    .clk(src_clk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // destination side
  hkc_sync u_request_sync (
    .clk(dst_clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign capture = request_sync & ~acknowledge & dst_rst_n;

  // The acknowledge follows the synchronized request and has no reset, so a
  // destination reset never ends a handshake early. A request that arrives
  // during the reset is acknowledged without a capture.
  always_ff @(posedge dst_clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= capture;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (capture) begin
      dst_data <= hold;
    end
  end

endmodule
