// Spine input register and queue
module hkc_bank_inbox #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             take,
  output logic             credit,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             idle
);

  logic             input_valid;
  logic [WIDTH-1:0] input_data;
  logic             input_clk;
  logic             queue_empty;
  logic [WIDTH-1:0] queue_head;
  logic             push;
  logic             pop;

  // register the spine once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      input_valid <= in_valid;
      credit <= take;
    end
  end

  hkc_icg u_input_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
  end

  // The oldest entry is the input register while the queue is empty, so an
  // entry taken in its first cycle never enters the queue.
  assign head_valid = input_valid || !queue_empty;
  assign head_data = queue_empty ? input_data : queue_head;
  assign push = input_valid && !(take && queue_empty);
  assign pop = take && !queue_empty;
  assign idle = !head_valid;

  hkc_bank_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(input_data),
    .pop(pop),
    .empty(queue_empty),
    .head(queue_head)
  );

endmodule
