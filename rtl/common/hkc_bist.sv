// March C- memory BIST
module hkc_bist #(
  parameter int READ_LATENCY = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  output logic              active,
  output logic              done,
  output logic              fail,
  output logic [11:0]       fail_by_macro,
  output logic              mem_enable,
  output logic              mem_write,
  output logic [7:0]        mem_address,
  output logic [127:0]      mem_write_data,
  input  logic [12*128-1:0] mem_read_data
);

  localparam int DRAIN_CYCLES = READ_LATENCY + 3;

  // March position. The index counts up in every element and is inverted
  // into the address for the descending ones.
  logic        issuing;
  logic        checkerboard;
  logic [2:0]  element;
  logic [7:0]  index;
  logic        second;
  logic [3:0]  drain;

  logic        two_operations;
  logic        descending;
  logic        write_now;
  logic        value_now;
  logic        element_end;

  // command registers
  logic        command_checkerboard;
  logic        command_value;

  // expected read data, delayed to the read data
  logic [READ_LATENCY-1:0] expect_valid;
  logic [READ_LATENCY-1:0] expect_checkerboard;
  logic [READ_LATENCY-1:0] expect_value;
  logic [READ_LATENCY-1:0] expect_odd;
  logic [127:0]            expected;
  logic [11:0]             mismatch;

  // decode the element: w0; r0,w1; r1,w0; r0,w1 down; r1,w0 down; r0
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign write_now = element == 3'd0 || second;
  assign value_now = write_now ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign element_end = index == 8'd255;

  // step through backgrounds, elements, addresses and operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      issuing <= 1'b0;
      checkerboard <= 1'b0;
      element <= 3'd0;
      index <= 8'd0;
      second <= 1'b0;
      drain <= 4'd0;
    end else if (!active) begin
      if (start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        checkerboard <= 1'b0;
        element <= 3'd0;
        index <= 8'd0;
        second <= 1'b0;
        drain <= 4'(DRAIN_CYCLES);
      end
    end else if (issuing) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        index <= index + 8'd1;
        if (element_end) begin
          if (element != 3'd5) begin
            element <= element + 3'd1;
          end else if (!checkerboard) begin
            checkerboard <= 1'b1;
            element <= 3'd0;
          end else begin
            issuing <= 1'b0;
          end
        end
      end
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end else begin
      active <= 1'b0;
    end
  end

  // drive one command a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      mem_enable <= active & issuing;
      mem_write <= active & issuing & write_now;
    end
  end

  always_ff @(posedge clk) begin
    mem_address <= descending ? ~index : index;
    command_checkerboard <= checkerboard;
    command_value <= value_now;
  end

  // 0x55.. on even words of the checkerboard, 0xaa.. on odd ones
  assign mem_write_data = {64{command_checkerboard ? {command_value ^ mem_address[0], command_value ^ ~mem_address[0]} : {2{command_value}}}};

  // delay the expected value to the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_valid <= '0;
    end else begin
      expect_valid <= READ_LATENCY'({expect_valid, mem_enable & ~mem_write});
    end
  end

  always_ff @(posedge clk) begin
    expect_checkerboard <= READ_LATENCY'({expect_checkerboard, command_checkerboard});
    expect_value <= READ_LATENCY'({expect_value, command_value});
    expect_odd <= READ_LATENCY'({expect_odd, mem_address[0]});
  end

  assign expected = {64{expect_checkerboard[READ_LATENCY-1] ? {expect_value[READ_LATENCY-1] ^ expect_odd[READ_LATENCY-1], expect_value[READ_LATENCY-1] ^ ~expect_odd[READ_LATENCY-1]} : {2{expect_value[READ_LATENCY-1]}}}};

  // register one mismatch flag per macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      for (int macro = 0; macro < 12; macro++) begin
        mismatch[macro] <= expect_valid[READ_LATENCY-1] && mem_read_data[128*macro +: 128] != expected;
      end
    end
  end

  // sticky results, held until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_by_macro <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (!active && start) begin
      fail_by_macro <= '0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (active) begin
      fail_by_macro <= fail_by_macro | mismatch;
      if (!issuing && drain == 4'd0) begin
        done <= 1'b1;
        fail <= |(fail_by_macro | mismatch);
      end
    end
  end

endmodule
