// BIST unit testbench
`timescale 1ns / 1ps
module bist_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               start = 1'b0;
  logic               active;
  logic               done;
  logic               fail;
  logic [11:0]        fail_by_macro;
  logic               mem_enable;
  logic               mem_write;
  logic [7:0]         mem_address;
  logic [127:0]       mem_write_data;
  logic [12*128-1:0]  read_data;
  logic [12*128-1:0]  mem_read_data;

  // issue register between the controller and the macros, as in the bank
  logic               issue_enable;
  logic               issue_write;
  logic [7:0]         issue_address;
  logic [127:0]       issue_write_data;

  // fault on one output bit
  int                 fault_macro = -1;
  int                 fault_bit = 0;
  logic               fault_value = 1'b0;
  logic               alias_fault = 1'b0;

  int                 errors = 0;
  int                 commands = 0;
  int                 writes = 0;

  hkc_bist #(
    .READ_LATENCY(2)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .active(active),
    .done(done),
    .fail(fail),
    .fail_by_macro(fail_by_macro),
    .mem_enable(mem_enable),
    .mem_write(mem_write),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_read_data(mem_read_data)
  );

  always @(posedge clk) begin
    issue_enable <= mem_enable;
    issue_write <= mem_write;
    issue_address <= mem_address;
    issue_write_data <= mem_write_data;
  end

  for (genvar macro = 0; macro < 12; macro++) begin : g_macro
    hkc_sram u_sram (
      .clk(clk),
      .enable(issue_enable),
      .write(issue_write),
      .address(macro == 5 && alias_fault ? issue_address & 8'hf7 : issue_address),
      .write_data(issue_write_data),
      .read_data(read_data[128*macro +: 128])
    );
  end

  always_comb begin
    mem_read_data = read_data;
    if (fault_macro >= 0) begin
      mem_read_data[128 * fault_macro + fault_bit] = fault_value;
    end
  end

  always #0.4165 clk = ~clk;

  always @(posedge clk) begin
    if (mem_enable) begin
      commands <= commands + 1;
    end
    if (mem_write) begin
      writes <= writes + 1;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // run the march once and check the result
  task automatic run(input string name, input logic [11:0] expected);
    int cycles;
    commands = 0;
    writes = 0;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    check(active && !done && !fail, $sformatf("%s: not running after start", name));
    cycles = 1;
    while (!done) begin
      @(negedge clk);
      cycles++;

      // a start while running is ignored
      if (cycles == 1000) begin
        start = 1'b1;
      end
      if (cycles == 1001) begin
        start = 1'b0;
      end
      if (cycles > 6000) begin
        $display("FAIL %s: no done after %0d cycles", name, cycles);
        $fatal(1);
      end
    end
    $display("%s: done after %0d cycles, %0d commands, %0d writes, fail %0b, fail_by_macro %03h",
             name, cycles, commands, writes, fail, fail_by_macro);
    check(!active, $sformatf("%s: still active at done", name));
    check(commands == 5120, $sformatf("%s: %0d commands", name, commands));
    check(writes == 2560, $sformatf("%s: %0d writes", name, writes));
    check(fail_by_macro == expected, $sformatf("%s: fail_by_macro %03h, expected %03h", name, fail_by_macro, expected));
    check(fail == (expected != 12'd0), $sformatf("%s: fail %0b", name, fail));

    // results hold until the next start
    repeat (50) @(negedge clk);
    check(done && fail == (expected != 12'd0) && fail_by_macro == expected, $sformatf("%s: results not held", name));
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    check(!active && !done && !fail && !mem_enable, "idle after reset");

    run("fault-free", 12'h000);

    fault_macro = 7;
    fault_bit = 33;
    fault_value = 1'b1;
    run("macro 7 bit 33 stuck at 1", 12'h080);

    fault_macro = 0;
    fault_bit = 127;
    fault_value = 1'b0;
    run("macro 0 bit 127 stuck at 0", 12'h001);

    fault_macro = 11;
    fault_bit = 64;
    fault_value = 1'b1;
    run("macro 11 bit 64 stuck at 1", 12'h800);

    fault_macro = -1;
    alias_fault = 1'b1;
    run("macro 5 address bit 3 stuck at 0", 12'h020);

    alias_fault = 1'b0;
    run("fault-free again", 12'h000);

    if (errors == 0) begin
      $display("PASS bist");
    end else begin
      $display("FAIL bist: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
