// Gate-level scan shift testbench
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import hkc_pkg::*;

  localparam real PERIOD = 5.0;
  localparam int MARGIN = 32;
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 4096;

  // The top adds the chains of its own flops after the chains through the banks.
`ifdef SCAN_TOP
  localparam int CHAINS = SCAN_CHAINS + SCAN_TOP_CHAINS;
`else
  localparam int CHAINS = SCAN_CHAINS;
`endif

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Hold the resets inactive and the functional inputs at 0. The resets are synchronous and reach
  // the flops only through D, which scan_en bypasses.
`ifdef SCAN_TOP
  hkc_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .lkp0_valid(1'b0),
    .lkp0_ready(),
    .lkp0_data('0),
    .lkp1_valid(1'b0),
    .lkp1_ready(),
    .lkp1_data('0),
    .rsp0_valid(),
    .rsp0_data(),
    .rsp1_valid(),
    .rsp1_data(),
    .lease_valid(1'b0),
    .lease_ready(),
    .lease_data('0),
    .lease_ack_valid(),
    .lease_ack_ready(1'b0),
    .lease_ack_data(),
    .time_base('0),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .scan_en(scan_en),
    .scan_in(scan_in[SCAN_CHAINS-1:0]),
    .scan_out(scan_out[SCAN_CHAINS-1:0]),
    .scan_in_top(scan_in[CHAINS-1:SCAN_CHAINS]),
    .scan_out_top(scan_out[CHAINS-1:SCAN_CHAINS])
  );
`else
  hkc_bank dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .bank_id(3'd0),
    .req0_valid(1'b0),
    .req0_data('0),
    .req0_credit(),
    .req1_valid(1'b0),
    .req1_data('0),
    .req1_credit(),
    .rsp_valid(),
    .rsp_port(),
    .rsp_data(),
    .rsp0_credit(1'b0),
    .rsp1_credit(1'b0),
    .lop_valid(1'b0),
    .lop_data('0),
    .lop_credit(),
    .ack_valid(),
    .ack_data(),
    .ack_credit(1'b0),
    .time_base('0),
    .mbist_start(1'b0),
    .mbist_done(),
    .mbist_fail(),
    .bank_ready(),
    .bank_idle(),
    .ring_in_valid(1'b0),
    .ring_in_ready(),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_ready(1'b0),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Read the chain table
  int expected_length [CHAINS];
  int expected_inversion [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int handle;
    int chain;
    int length;
    int inversion;
    int origin;
    int rows;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open chain table %s", path);
    end
    rows = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d %d %d", chain, length, inversion, origin) == 4) begin
      if (chain != rows) begin
        $fatal(1, "chain table %s: row %0d names chain %0d", path, rows, chain);
      end
      expected_length[chain] = length;
      expected_inversion[chain] = inversion;
      if (length > longest) begin
        longest = length;
      end
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) begin
      $fatal(1, "chain table %s: %0d rows for %0d chains", path, rows, CHAINS);
    end
  endtask

  // shift history
  logic [CHAINS-1:0] bits_in [MAX_CYCLES];
  logic [CHAINS-1:0] bits_out [MAX_CYCLES];

  // Shift one cycle
  task automatic shift(input int cycle);
    #(PERIOD / 4);
    bits_out[cycle] = scan_out;
    scan_in = bits_in[cycle];
    #(PERIOD / 4);
    core_clk = 1'b1;
    ring_clk = 1'b1;
    #(PERIOD / 2);
    core_clk = 1'b0;
    ring_clk = 1'b0;
  endtask

  // Measure length and polarity
  function automatic void measure(input int chain, input int flush, input int total,
                                  output int length, output int inversion);
    length = -1;
    inversion = -1;
    for (int delay = 1; delay <= flush && length < 0; delay++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit same = 1'b1;
        for (int cycle = flush; cycle < total && same; cycle++) begin
          same = bits_out[cycle][chain] === (bits_in[cycle - delay][chain] ^ 1'(polarity));
        end
        if (same) begin
          length = delay;
          inversion = polarity;
        end
      end
    end
  endfunction

  initial begin
    string path;
    int seed;
    int flush;
    int total;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "give the chain table as +chains=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(path);

    // Build the input sequence
    flush = longest + MARGIN;
    total = 2 * flush + WINDOW;
    if (total > MAX_CYCLES) begin
      $fatal(1, "longest chain %0d needs %0d cycles, more than %0d", longest, total, MAX_CYCLES);
    end
    void'($urandom(seed));
    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle < flush) begin
        bits_in[cycle] = '0;
      end else begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits_in[cycle][chain] = 1'($urandom);
        end
      end
    end
    $display("scan: %0d chains, longest %0d flops, flush %0d cycles, %0d cycles in all, seed %0d",
             CHAINS, longest, flush, total, seed);

    // Shift all chains
    for (int cycle = 0; cycle < total; cycle++) begin
      shift(cycle);
      if (cycle == flush - 1) begin
        $display("scan: flushed at %0.1f ns", $realtime);
      end else if (cycle % 500 == 499) begin
        $display("scan: %0d cycles shifted", cycle + 1);
      end
    end
    $display("scan: shifted %0d cycles at %0.1f ns", total, $realtime);

    // Judge each chain
    passed = 0;
    failed = 0;
    $display("scan: chain  measured  expected  inversion  expected  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int unknown = 0;
      automatic string reason = "";
      int length;
      int inversion;
      for (int cycle = flush; cycle < total; cycle++) begin
        if ($isunknown(bits_out[cycle][chain])) begin
          unknown++;
        end
      end
      measure(chain, flush, total, length, inversion);
      if (unknown > 0) begin
        reason = $sformatf("%0d unknown bits after the flush", unknown);
      end else if (length < 0) begin
        reason = "scan_out does not repeat scan_in";
      end else if (length != expected_length[chain]) begin
        reason = "length";
      end else if (inversion != expected_inversion[chain]) begin
        reason = "polarity";
      end
      if (reason == "") begin
        passed++;
      end else begin
        failed++;
      end
      $display("scan: %5d  %8s  %8d  %9s  %8d  %s", chain, length < 0 ? "-" : $sformatf("%0d", length),
               expected_length[chain], inversion < 0 ? "-" : $sformatf("%0d", inversion),
               expected_inversion[chain], reason == "" ? "PASS" : {"FAIL ", reason});
    end

    $display("scan: %0d chains pass, %0d fail", passed, failed);
    if (failed > 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
