// Register ring input buffer
module hkc_ring_ingress
  import hkc_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 rst_n,

  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [FLIT_BITS-1:0] ring_in_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [FLIT_BITS-1:0] out_data
);

  // Two entries keep a registered ready at full rate. The ready clears on the first synchronized reset
  // stage, one cycle ahead of the ring node behind it.
  localparam int DEPTH = 2;

  logic [FLIT_BITS-1:0] entry [DEPTH];
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           count;
  logic                 accept;
  logic                 pop;
  logic                 ready_next;

  assign accept = ring_in_valid & ring_in_ready;
  assign pop = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry[write_pointer] <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      count <= count + 2'(accept) - 2'(pop);
    end
  end

  assign out_valid = count != '0;
  assign out_data = entry[read_pointer];

  assign ready_next = rst_n && (3'(count) + 3'(ring_in_ready) - 3'(pop) + 3'd1 <= 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= ready_next;
    end
  end

endmodule
