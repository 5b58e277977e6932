// Grant replacement rule
module hkc_bank_replacement (
  input  logic [3:0]   hit,
  input  logic [3:0]   valid,
  input  logic [3:0]   pass,
  input  logic [127:0] difference,
  output logic [1:0]   way
);

  logic [31:0] key [4];
  logic [3:0]  not_before [4];
  logic [3:0]  earliest;
  logic [3:0]  lapsed;

  // Flip the sign bits so that an unsigned compare orders signed values.
  for (genvar index = 0; index < 4; index++) begin : g_key
    assign key[index] = {~difference[32*index + 31], difference[32*index +: 31]};
  end

  // earliest deadline, ties to the lowest way
  for (genvar first = 0; first < 4; first++) begin : g_first
    for (genvar second = 0; second < 4; second++) begin : g_second
      if (first < second) begin : g_after
        assign not_before[first][second] = key[first] <= key[second];
      end else if (first > second) begin : g_before
        assign not_before[first][second] = key[first] < key[second];
      end else begin : g_self
        assign not_before[first][second] = 1'b1;
      end
    end
    assign earliest[first] = &not_before[first];
  end

  assign lapsed = valid & ~pass;

  // own way, else an invalid way, else a lapsed one, else the earliest
  always_comb begin
    way = 2'd0;
    if (|hit) begin
      way = lowest(hit);
    end else if (|(~valid)) begin
      way = lowest(~valid);
    end else if (|lapsed) begin
      way = lowest(lapsed);
    end else begin
      way = lowest(earliest);
    end
  end

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    logic [1:0] index;
    index = 2'd3;
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      if (mask[bit_index]) begin
        index = 2'(bit_index);
      end
    end
    return index;
  endfunction

endmodule
