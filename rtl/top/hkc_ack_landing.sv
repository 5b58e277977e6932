// Acknowledgment landing buffer of one bank
module hkc_ack_landing
  import hkc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                ack_valid,
  input  logic [ACK_BITS-1:0] ack_data,
  output logic                ack_credit,

  input  logic                response_landing_valid,
  input  logic                response_landing_port,
  input  logic [1:0][1:0]     response_buffered,
  input  logic [1:0]          response_leaving,

  output logic                head_valid,
  output logic [ACK_BITS-1:0] head_data,
  input  logic                take,

  output logic                empty
);

  logic                landing_valid;
  logic [ACK_BITS-1:0] landing_data;

  logic [ACK_LANDING_DEPTH-1:0][ACK_BITS-1:0] entry;
  logic [1:0]          hold [ACK_LANDING_DEPTH][2];
  logic                write_pointer;
  logic                read_pointer;
  logic [1:0]          count;
  logic                push;
  logic                pop;

  logic                landing_valid_seen;
  logic                landing_port_seen;
  logic [1:0][1:0]     buffered_seen;
  logic [1:0]          leaving_seen;
  logic [1:0][1:0]     owed;
  logic [1:0]          port_free;
  logic                landing_free;
  logic                head_free;

  // load the landing register every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= ack_valid;
    end
    landing_data <= ack_data;
  end

  // The response landing state is a cycle of wire away in the north band, so it is registered here and
  // every count below runs one cycle behind. A response that lands on the same edge as the acknowledgment
  // is therefore not counted, which is safe because the bank loads every counted response at least one
  // cycle before the acknowledgment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid_seen <= 1'b0;
      buffered_seen <= '0;
      leaving_seen <= '0;
    end else begin
      landing_valid_seen <= response_landing_valid;
      buffered_seen <= response_buffered;
      leaving_seen <= response_leaving;
    end
    landing_port_seen <= response_landing_port;
  end

  // count the responses that had landed before this cycle and are still short of their port
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      owed[p] = buffered_seen[p] + 2'(landing_valid_seen && landing_port_seen == 1'(p));
    end
  end

  // A leaving bit seen here means that the word was loaded into its port output register on this edge.
  // It already counts for a waiting entry, which keeps the release on the cycle it had with unregistered
  // state.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_free[p] = hold[read_pointer][p] == '0 || (hold[read_pointer][p] == 2'd1 && leaving_seen[p]);
    end
  end

  assign landing_free = owed[0] == '0 && owed[1] == '0;
  assign head_free = port_free == '1;

  // offer the oldest acknowledgment, bypassing an empty buffer
  assign head_valid = count != '0 ? head_free : landing_valid & landing_free;
  assign head_data = count != '0 ? entry[read_pointer] : landing_data;

  assign pop = take & (count != '0);
  assign push = landing_valid & ~(take & (count == '0));

  // The bank holds at most ACK_LANDING_DEPTH credits, so the tail slot is free whenever the landing
  // register holds an acknowledgment.
  for (genvar i = 0; i < ACK_LANDING_DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [ACK_BITS-1:0] word;

    hkc_icg u_entry_gate (
      .clk(clk),
      .enable(landing_valid && write_pointer == 1'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= landing_data;
    end

    assign entry[i] = word;
  end

  // Set the hold counts on arrival, then count down the words that reach their port. The word seen
  // leaving in the arrival cycle was in the merge register a cycle earlier, so it is not one of them.
  // Like the entry word, the tail count is loaded whether or not the acknowledgment bypasses, which keeps
  // lease_ack_ready off this path.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ACK_LANDING_DEPTH; i++) begin
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) begin
          hold[i][p] <= '0;
        end else if (landing_valid && write_pointer == 1'(i)) begin
          hold[i][p] <= owed[p];
        end else if (leaving_seen[p] && hold[i][p] != '0) begin
          hold[i][p] <= hold[i][p] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      ack_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(push) - 2'(pop);
      ack_credit <= take & head_valid;
    end
  end

  assign empty = !landing_valid && count == '0;

endmodule
