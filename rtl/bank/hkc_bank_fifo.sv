// Queue storage with gated entries
module hkc_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = DEPTH > 8 ? 4 : (DEPTH > 4 ? 3 : (DEPTH > 2 ? 2 : 1));
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    empty_flag;
  logic [WIDTH-1:0]        entry [DEPTH];

  // advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty_flag <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
        empty_flag <= 1'b0;
      end else if (pop && !push) begin
        count <= count - 1'b1;
        empty_flag <= count == (POINTER_BITS + 1)'(1);
      end
    end
  end

  // Keep empty in its own register, because it selects wide muxes.
  assign empty = empty_flag;
  assign head = entry[read_pointer];

  // write one entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;

    hkc_icg u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(index)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[index] = stored;
  end

endmodule
