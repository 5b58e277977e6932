// Response landing buffer of one bank
module hkc_response_landing
  import hkc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     rsp_valid,
  input  logic                     rsp_port,
  input  logic [RSP_BITS-1:0]      rsp_data,
  output logic [1:0]               rsp_credit,

  output logic [1:0]               head_valid,
  output logic [1:0][RSP_BITS-1:0] head_data,
  input  logic [1:0]               take,

  output logic                     landing_valid,
  output logic                     landing_port,
  output logic [1:0][1:0]          buffered,
  output logic                     empty
);

  logic [RSP_BITS-1:0] landing_data;
  logic [1:0]          landing_for;

  // load the landing register every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= rsp_valid;
    end
    landing_port <= rsp_port;
    landing_data <= rsp_data;
  end

  assign landing_for[0] = landing_valid & ~landing_port;
  assign landing_for[1] = landing_valid & landing_port;

  // keep one buffer per port
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [RSP_LANDING_DEPTH-1:0][RSP_BITS-1:0] entry;
    logic                write_pointer;
    logic                read_pointer;
    logic [1:0]          count;
    logic                push;
    logic                pop;

    // Capture every landing word of this port into the tail slot, even one that bypasses to the merge.
    // The bank holds at most RSP_LANDING_DEPTH credits, so with a word in the landing register the tail
    // slot is always free.
    for (genvar i = 0; i < RSP_LANDING_DEPTH; i++) begin : g_entry
      logic                entry_clk;
      logic [RSP_BITS-1:0] word;

      hkc_icg u_entry_gate (
        .clk(clk),
        .enable(landing_for[p] && write_pointer == 1'(i)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= landing_data;
      end

      assign entry[i] = word;
    end

    assign head_valid[p] = count != '0 || landing_for[p];
    assign head_data[p] = count != '0 ? entry[read_pointer] : landing_data;

    assign pop = take[p] & (count != '0);
    assign push = landing_for[p] & ~(take[p] & (count == '0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer ^ push;
        read_pointer <= read_pointer ^ pop;
        count <= count + 2'(push) - 2'(pop);
      end
    end

    assign buffered[p] = count;
  end

  // return a credit per word that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= take & head_valid;
    end
  end

  assign empty = !landing_valid && g_port[0].count == '0 && g_port[1].count == '0;

endmodule
