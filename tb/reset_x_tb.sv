// Control outputs after reset, in four states
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hkc_pkg::*;

  localparam real CORE_PERIOD = 0.833;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 1.3;
  localparam int RESET_RING_CYCLES = 10;
  localparam int CHECK_CORE_CYCLES = 1200;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ready = 1'b0;

  initial begin
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  // Offset the ring clock, which is asynchronous to the core clock
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Hold valids and straps at 0, readies at +ready, and data inputs and scan_in at X
`ifdef RESET_X_TOP
  localparam int CORE_OUTPUTS = 8;
  localparam int RING_OUTPUTS = 2;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"lkp0_ready", "lkp1_ready", "rsp0_valid", "rsp1_valid",
                                                  "lease_ready", "lease_ack_valid", "mbist_done", "mbist_fail"};
  localparam string RING_NAMES [RING_OUTPUTS] = '{"ring_in_ready", "ring_out_valid"};
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;

  hkc_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .lkp0_valid(1'b0),
    .lkp0_ready(core_outputs[0]),
    .lkp0_data('x),
    .lkp1_valid(1'b0),
    .lkp1_ready(core_outputs[1]),
    .lkp1_data('x),
    .rsp0_valid(core_outputs[2]),
    .rsp0_data(),
    .rsp1_valid(core_outputs[3]),
    .rsp1_data(),
    .lease_valid(1'b0),
    .lease_ready(core_outputs[4]),
    .lease_data('x),
    .lease_ack_valid(core_outputs[5]),
    .lease_ack_ready(ready),
    .lease_ack_data(),
    .time_base('x),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_outputs[0]),
    .ring_in_data('x),
    .ring_out_valid(ring_outputs[1]),
    .ring_out_ready(ready),
    .ring_out_data(),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(core_outputs[6]),
    .mbist_fail(core_outputs[7]),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(),
    .scan_in_top('x),
    .scan_out_top()
  );
`else
  localparam int CORE_OUTPUTS = 9;
  localparam int RING_OUTPUTS = 2;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"req0_credit", "req1_credit", "rsp_valid", "lop_credit",
                                                  "ack_valid", "mbist_done", "mbist_fail", "bank_ready",
                                                  "bank_idle"};
  localparam string RING_NAMES [RING_OUTPUTS] = '{"ring_in_ready", "ring_out_valid"};
  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;

  // Drive returned credits as readies
  hkc_bank dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .bank_id(3'd5),
    .req0_valid(1'b0),
    .req0_data('x),
    .req0_credit(core_outputs[0]),
    .req1_valid(1'b0),
    .req1_data('x),
    .req1_credit(core_outputs[1]),
    .rsp_valid(core_outputs[2]),
    .rsp_port(),
    .rsp_data(),
    .rsp0_credit(ready),
    .rsp1_credit(ready),
    .lop_valid(1'b0),
    .lop_data('x),
    .lop_credit(core_outputs[3]),
    .ack_valid(core_outputs[4]),
    .ack_data(),
    .ack_credit(ready),
    .time_base('x),
    .mbist_start(1'b0),
    .mbist_done(core_outputs[5]),
    .mbist_fail(core_outputs[6]),
    .bank_ready(core_outputs[7]),
    .bank_idle(core_outputs[8]),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_outputs[0]),
    .ring_in_data('x),
    .ring_out_valid(ring_outputs[1]),
    .ring_out_ready(ready),
    .ring_out_data(),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out()
  );
`endif

  // Count unknown samples
  bit checking = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int core_unknown [CORE_OUTPUTS];
  int ring_unknown [RING_OUTPUTS];
  realtime core_first [CORE_OUTPUTS];
  realtime ring_first [RING_OUTPUTS];

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++) begin
        if ($isunknown(core_outputs[i])) begin
          if (core_unknown[i] == 0) begin
            core_first[i] = $realtime;
          end
          core_unknown[i]++;
        end
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      for (int i = 0; i < RING_OUTPUTS; i++) begin
        if ($isunknown(ring_outputs[i])) begin
          if (ring_unknown[i] == 0) begin
            ring_first[i] = $realtime;
          end
          ring_unknown[i]++;
        end
      end
    end
  end

  function automatic string pad(input string text, input int width);
    string padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic int report(input string name, input string clock, input int samples, input int unknown,
                                input realtime first);
    if (unknown == 0) begin
      $display("reset_x: %s %s %6d samples  PASS", pad(name, 16), pad(clock, 8), samples);
    end else begin
      $display("reset_x: %s %s %6d samples  FAIL %0d unknown, first at %0.3f ns", pad(name, 16), pad(clock, 8),
               samples, unknown, first);
    end
    return unknown != 0;
  endfunction

  initial begin
    int level;
    int failed;

    if (!$value$plusargs("ready=%d", level)) begin
      $fatal(1, "give the level of the readies as +ready=0 or +ready=1");
    end
    ready = 1'(level);
`ifdef RESET_X_TOP
    $display("reset_x: hkc_top, readies at %0d", level);
`else
    $display("reset_x: hkc_bank, readies at %0d", level);
`endif

    // Reset for ten ring cycles
    #(RESET_RING_CYCLES * RING_PERIOD);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset_x: resets released at %0.3f ns", $realtime);

    // Check after the release
    checking = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    $display("reset_x: checked until %0.3f ns", $realtime);

    failed = 0;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      failed += report(CORE_NAMES[i], "core_clk", core_samples, core_unknown[i], core_first[i]);
    end
    for (int i = 0; i < RING_OUTPUTS; i++) begin
      failed += report(RING_NAMES[i], "ring_clk", ring_samples, ring_unknown[i], ring_first[i]);
    end

    $display("reset_x: %0d of %0d outputs unknown after the release", failed, CORE_OUTPUTS + RING_OUTPUTS);
    if (failed > 0) begin
      $error("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
