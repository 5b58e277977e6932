// Lease check
module hkc_bank_lease_check
  import hkc_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  e4_compare,
  input  logic [31:0]           e4_time,
  input  logic                  e5_engine_read,
  input  logic [127:0]          e5_deadline,
  input  logic [GUARD_BITS-1:0] guard,
  output logic [3:0]            e6_pass,
  output logic [127:0]          e6_difference
);

  logic [GUARD_BITS-1:0] guard_copy;
  logic [31:0]           e5_time;
  logic [32:0]           e5_offset;
  logic                  time_clk;
  logic [127:0]          difference;
  logic [3:0]            pass;
  logic                  difference_clk;

  always_ff @(posedge clk) begin
    guard_copy <= guard;
  end

  // A way passes when deadline - time, as a signed value, exceeds the guard.
  // The guard is below 2^30, so a negative difference never passes. The
  // subtract and the compare run side by side to fit the cycle. Margin holds
  // deadline - time - guard - 1 over the low 31 bits plus 2^32, and it is
  // read at bit 32 when the low subtract carries and at bit 31 when it wraps.
  // The time and guard terms do not wait for the macro, so they are summed a
  // cycle early into the offset.
  hkc_icg u_time_gate (
    .clk(clk),
    .enable(e4_compare),
    .scan_en(scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk) begin
    e5_time <= e4_time;
    e5_offset <= {2'b0, ~e4_time[30:0]} + {2'b0, ~{1'b0, guard_copy}} + 33'd1;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [31:0] low;
    // verilator lint_off UNUSEDSIGNAL
    logic [32:0] margin;
    // verilator lint_on UNUSEDSIGNAL
    logic        sign;

    assign low = {1'b0, e5_deadline[32*way +: 31]} + {1'b0, ~e5_time[30:0]} + 32'd1;
    assign margin = {2'b0, e5_deadline[32*way +: 31]} + e5_offset;
    assign sign = e5_deadline[32*way + 31] ^ ~e5_time[31] ^ low[31];
    assign pass[way] = !sign && (low[31] ? margin[32] : margin[31]);
    assign difference[32*way +: 32] = {sign, low[30:0]};
  end

  // E6: register the check
  always_ff @(posedge clk) begin
    e6_pass <= pass;
  end

  // keep the differences for the replacement rule
  hkc_icg u_difference_gate (
    .clk(clk),
    .enable(e5_engine_read),
    .scan_en(scan_en),
    .gated_clk(difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    e6_difference <= difference;
  end

endmodule
