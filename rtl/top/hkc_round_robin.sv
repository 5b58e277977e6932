// Round-robin arbiter
module hkc_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;

  // pick the lowest request above the last winner, else the lowest
  assign masked = request & above_last;

  always_comb begin
    if (masked != '0) begin
      grant = masked & (~masked + WIDTH'(1));
    end else begin
      grant = request & (~request + WIDTH'(1));
    end
  end

  // move the priority past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '0;
    end else if (advance && request != '0) begin
      above_last <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
