// Response queue and output register
module hkc_bank_response
  import hkc_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // E9
  input  logic                e9_valid,
  input  logic                e9_port,
  input  logic [RSP_BITS-1:0] e9_word,

  // E10 toward the landing buffers
  output logic                rsp_valid,
  output logic                rsp_port,
  output logic [RSP_BITS-1:0] rsp_data,
  input  logic                rsp0_credit,
  input  logic                rsp1_credit,

  // reservation
  input  logic                lookup_issue,
  output logic                room,
  output logic [3:0]          outstanding,
  output logic                response_load,
  output logic                idle
);

  localparam logic [1:0] CREDITS = 2'(RSP_LANDING_DEPTH);

  logic                credit0_in;
  logic                credit1_in;
  logic [1:0]          credit0;
  logic [1:0]          credit1;
  logic [3:0]          reserved;
  logic                queue_empty;
  logic [RSP_BITS:0]   queue_head;
  logic                candidate_valid;
  logic                candidate_port;
  logic [RSP_BITS-1:0] candidate_word;
  logic                push;
  logic                pop;
  logic                output_clk;

  hkc_bank_fifo #(
    .WIDTH(RSP_BITS + 1),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({e9_port, e9_word}),
    .pop(pop),
    .empty(queue_empty),
    .head(queue_head)
  );

  // the oldest response goes out when its port has a credit
  assign candidate_valid = e9_valid || !queue_empty;
  assign candidate_port = queue_empty ? e9_port : queue_head[RSP_BITS];
  assign candidate_word = queue_empty ? e9_word : queue_head[RSP_BITS-1:0];
  assign response_load = candidate_valid && (candidate_port ? credit1 != 2'd0 : credit0 != 2'd0);
  assign push = e9_valid && !(response_load && queue_empty);
  assign pop = response_load && !queue_empty;

  // count credits and reserved entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit0_in <= 1'b0;
      credit1_in <= 1'b0;
      credit0 <= CREDITS;
      credit1 <= CREDITS;
      reserved <= '0;
      rsp_valid <= 1'b0;
      rsp_port <= 1'b0;
    end else begin
      credit0_in <= rsp0_credit;
      credit1_in <= rsp1_credit;
      credit0 <= credit0 + 2'(credit0_in) - 2'(response_load && !candidate_port);
      credit1 <= credit1 + 2'(credit1_in) - 2'(response_load && candidate_port);
      reserved <= reserved + 4'(lookup_issue) - 4'(response_load);
      rsp_valid <= response_load;
      if (response_load) begin
        rsp_port <= candidate_port;
      end
    end
  end

  assign room = reserved < 4'(DEPTH);
  assign outstanding = reserved - 4'(response_load);
  assign idle = reserved == '0;

  // E10: response output register
  hkc_icg u_output_gate (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_data <= candidate_word;
  end

endmodule
