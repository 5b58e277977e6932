// Register crossing unit testbench
`timescale 1ns / 1ps
module cdc_reg_tb;

  localparam int WIDTH = 38;
  localparam int HALF = WIDTH / 2;

  // clocks as in the bank: core 0.833 ns, ring 4 ns
  real         src_half_period;
  real         dst_half_period;
  logic        src_clk = 1'b0;
  logic        dst_clk = 1'b0;
  logic        src_rst_n = 1'b0;
  logic        dst_rst_n = 1'b0;
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [WIDTH-1:0] src_data = '0;
  logic        dst_valid;
  logic [WIDTH-1:0] dst_data;

  realtime     hold_change = 0.0;
  int          sent = 0;
  int          last = 0;
  int          delivered = 0;
  int          errors = 0;
  int          src_resets = 0;
  int          dst_resets = 0;
  bit          running = 1'b0;
  realtime     reset_end = 0.0;
  bit          reset_seen = 1'b0;

  hkc_cdc_reg #(
    .WIDTH(WIDTH)
  ) u_dut (
    .src_clk(src_clk),
    .src_rst_n(src_rst_n),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .dst_clk(dst_clk),
    .dst_rst_n(dst_rst_n),
    .dst_valid(dst_valid),
    .dst_data(dst_data)
  );

  always begin
    #(src_half_period) src_clk = ~src_clk;
  end

  always begin
    #(dst_half_period) dst_clk = ~dst_clk;
  end

  // A word carries a sequence number and its complement, so a word mixed
  // from two transfers is seen at once.
  function automatic logic [WIDTH-1:0] word(input int sequence_number);
    return {~HALF'(sequence_number), HALF'(sequence_number)};
  endfunction

  // source: offer a new word whenever the last one was taken
  always @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      hold_change = $realtime;
      sent <= sent + 1;
      src_data <= word(sent + 2);
    end
    src_valid <= running && $urandom_range(3, 0) != 0;
    if (src_rst_n === 1'b0) begin
      #0.01;
      if (src_ready !== 1'b0) begin
        $display("FAIL src_ready high in reset");
        errors++;
      end
    end
  end

  // The holding register must be stable for a destination period before
  // it is captured, which a zero-delay mix would otherwise hide.

  always @(posedge dst_clk) begin
    if (u_dut.capture && $realtime - hold_change < 2.0 * dst_half_period) begin
      $display("FAIL holding register changed %0.3f ns before capture at %0t", $realtime - hold_change, $time);
      errors++;
    end
  end

  // destination: every word whole, sent, and never older than the last one
  always @(posedge dst_clk) begin
    if (dst_valid) begin
      int number;
      number = int'(dst_data[HALF-1:0]);
      if (dst_data[WIDTH-1:HALF] !== ~dst_data[HALF-1:0]) begin
        $display("FAIL mixed word %h at %0t", dst_data, $time);
        errors++;
      end else if (number > sent || number < last) begin
        $display("FAIL word %0d out of order (last %0d, sent %0d) at %0t", number, last, sent, $time);
        errors++;
      end else if (!reset_seen && $realtime - reset_end > 40.0 * (src_half_period + dst_half_period) && number != last + 1) begin
        $display("FAIL word %0d follows %0d with no reset between at %0t", number, last, $time);
        errors++;
      end
      last = number;
      reset_seen = 1'b0;
      delivered++;
    end
  end

  // Words may repeat or be skipped for a while after a reset, never later.
  task automatic pulse_reset(input bit source, input int cycles);
    if (source) begin
      src_rst_n = 1'b0;
      reset_seen = 1'b1;
      repeat (cycles) @(posedge src_clk);
      #0.01;
      src_rst_n = 1'b1;
      reset_end = $realtime;
      src_resets++;
    end else begin
      dst_rst_n = 1'b0;
      reset_seen = 1'b1;
      repeat (cycles) @(posedge dst_clk);
      #0.01;
      dst_rst_n = 1'b1;
      reset_end = $realtime;
      dst_resets++;
    end
  endtask

  // run resets of random side, length and phase against steady traffic
  task automatic run(input real src_period, input real dst_period, input int trials);
    src_half_period = src_period / 2.0;
    dst_half_period = dst_period / 2.0;
    $display("run: source %0.3f ns, destination %0.3f ns", src_period, dst_period);
    running = 1'b1;
    for (int trial = 0; trial < trials; trial++) begin
      #($urandom_range(int'(40.0 * src_period * 10.0), 1) / 10.0);
      // mostly at the minimum length, some shorter to show the margin
      if ($urandom_range(1, 0) == 1) begin
        pulse_reset(1'b1, $urandom_range(4, 0) == 0 ? $urandom_range(7, 1) : $urandom_range(12, 8));
      end else begin
        pulse_reset(1'b0, $urandom_range(4, 0) == 0 ? $urandom_range(7, 1) : $urandom_range(12, 8));
      end
    end

    // quiet at the end: the last word must arrive
    #(2000.0 * (src_period + dst_period));
    running = 1'b0;
    #(100.0 * (src_period + dst_period));
    if (last != sent) begin
      $display("FAIL last word %0d not delivered (last delivered %0d)", sent, last);
      errors++;
    end
    $display("run: %0d sent, %0d delivered, %0d source and %0d destination resets, %0d errors",
             sent, delivered, src_resets, dst_resets, errors);
  endtask

  initial begin
    src_half_period = 0.4165;
    dst_half_period = 2.0;
    src_data = word(1);
    sent = 0;
    #1;
    fork
      pulse_reset(1'b1, 8);
      pulse_reset(1'b0, 8);
    join
    src_data = word(sent + 1);
    run(0.833, 4.0, 2000);
    run(4.0, 0.833, 2000);
    run(1.3, 1.1, 1000);
    if (errors == 0 && delivered > 1000) begin
      $display("PASS cdc_reg");
    end else begin
      $display("FAIL cdc_reg: %0d errors, %0d delivered", errors, delivered);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL cdc_reg: watchdog");
    $fatal(1);
  end

endmodule
