// Bank register unit testbench
`timescale 1ns / 1ps
module bank_regs_tb;

  localparam logic [2:0]  BANK = 3'd5;
  localparam logic [29:0] GUARD_MAX = 30'h3fff_ffff;

  logic        ring_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic [15:0] ring_out_data;
  logic [29:0] guard;
  logic [15:0] ecc_inject;
  logic        ecc_inject_armed;
  logic        ecc_inject_taken = 1'b0;
  logic [7:0]  count_event = '0;
  logic [11:0] bist_fail_by_macro = '0;

  logic [15:0] send_queue [$];
  logic [15:0] received [$];
  int          counts [8];
  int          errors = 0;

  hkc_bank_regs u_dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bank_id(BANK),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .guard(guard),
    .ecc_inject(ecc_inject),
    .ecc_inject_armed(ecc_inject_armed),
    .ecc_inject_taken(ecc_inject_taken),
    .count_event(count_event),
    .bist_fail_by_macro(bist_fail_by_macro)
  );

  always #2 ring_clk = ~ring_clk;
  always #0.4165 core_clk = ~core_clk;

  // ring driver and monitor
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready) begin
      void'(send_queue.pop_front());
    end
    if (ring_out_valid && ring_out_ready) begin
      received.push_back(ring_out_data);
    end
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= send_queue.size() != 0;
    ring_in_data <= send_queue.size() != 0 ? send_queue[0] : 16'h0;
    ring_out_ready <= $urandom_range(3, 0) != 0;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  // send one request and return the reply
  task automatic access(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address,
                        input logic [29:0] data, output logic [1:0] reply_kind, output logic [29:0] reply_data);
    int waited;
    received.delete();
    send_queue.push_back({1'b1, kind, node, 1'b0, address});
    send_queue.push_back({1'b0, data[14:0]});
    send_queue.push_back({1'b0, data[29:15]});
    waited = 0;
    while (received.size() < 3 && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() != 3) begin
      $display("FAIL no reply to address %02h", address);
      errors++;
      reply_kind = 2'bxx;
      reply_data = 'x;
    end else begin
      check(received[0][15] && received[0][12:9] == node && received[0][7:0] == address,
            $sformatf("reply header %h", received[0]));
      check(!received[1][15] && !received[2][15], "reply data flits carry a start bit");
      reply_kind = received[0][14:13];
      reply_data = {received[2][14:0], received[1][14:0]};
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [1:0] kind, input logic [29:0] data,
                             input string name);
    logic [1:0]  reply_kind;
    logic [29:0] reply_data;
    access(2'd1, {1'b0, BANK}, address, 30'd0, reply_kind, reply_data);
    check(reply_kind == kind && reply_data == data,
          $sformatf("%s: read %02h gave kind %0d data %h, expected kind %0d data %h",
                    name, address, reply_kind, reply_data, kind, data));
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [29:0] data, input logic [29:0] reply,
                              input string name);
    logic [1:0]  reply_kind;
    logic [29:0] reply_data;
    access(2'd0, {1'b0, BANK}, address, data, reply_kind, reply_data);
    check(reply_kind == 2'd2 && reply_data == reply,
          $sformatf("%s: write %02h gave kind %0d data %h, expected %h", name, address, reply_kind, reply_data, reply));
  endtask

  // pulse random events and keep the expected counts
  task automatic events(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      count_event = 8'($urandom());
      for (int index = 0; index < 8; index++) begin
        counts[index] += int'(count_event[index]);
      end
    end
    @(negedge core_clk);
    count_event = '0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic check_counters(input string name);
    // the shadows follow within a few hundred ns
    #600;
    for (int index = 0; index < 8; index++) begin
      read_expect(8'h08 + 8'(index), 2'd2, 30'(counts[index]), $sformatf("%s counter %0d", name, index));
    end
  endtask

  initial begin
    logic [1:0]  reply_kind;
    logic [29:0] reply_data;

    for (int index = 0; index < 8; index++) begin
      counts[index] = 0;
    end

    // both resets
    #1;
    repeat (10) @(posedge ring_clk);
    check(!ring_in_ready, "ring_in_ready high in reset");
    check(guard == GUARD_MAX, "core guard not at maximum in reset");
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #400;

    $display("test: registers after reset");
    read_expect(8'h00, 2'd2, {19'd0, 8'h5a, BANK}, "ID");
    read_expect(8'h01, 2'd2, GUARD_MAX, "GUARD");
    read_expect(8'h02, 2'd2, 30'd0, "ECC_INJECT");
    read_expect(8'h03, 2'd2, 30'd0, "BIST_FAIL");
    read_expect(8'h04, 2'd3, 30'd0, "missing register");
    read_expect(8'h07, 2'd3, 30'd0, "missing register");
    read_expect(8'h10, 2'd3, 30'd0, "missing register");
    check(guard == GUARD_MAX && ecc_inject == 16'd0 && !ecc_inject_armed, "core copy after reset");

    $display("test: configuration writes");
    write_expect(8'h01, 30'd1000, 30'd1000, "GUARD");
    write_expect(8'h00, 30'd77, {19'd0, 8'h5a, BANK}, "ID is read-only");
    write_expect(8'h08, 30'd77, 30'd0, "LOOKUPS is read-only");
    write_expect(8'h02, 30'h3fff_8385, 30'h8385, "ECC_INJECT");
    #200;
    check(guard == 30'd1000, $sformatf("core guard %0d after write", guard));
    check(ecc_inject == 16'h8385 && ecc_inject_armed, "injection not armed");

    $display("test: injection taken");
    @(negedge core_clk);
    ecc_inject_taken = 1'b1;
    @(negedge core_clk);
    ecc_inject_taken = 1'b0;
    check(!ecc_inject_armed, "injection still armed after taken");
    check(ecc_inject == 16'h8385, "injection value lost");

    $display("test: counters");
    events(300);
    check_counters("counters");

    $display("test: BIST failures");
    for (int index = 0; index < 12; index++) begin
      @(negedge core_clk);
      bist_fail_by_macro = 12'(1 << index);
      #600;
      read_expect(8'h03, 2'd2, 30'(bist_fail_by_macro), $sformatf("BIST_FAIL macro %0d", index));
    end
    @(negedge core_clk);
    bist_fail_by_macro = 12'ha53;
    events(300);
    check_counters("counters with BIST failures");
    read_expect(8'h03, 2'd2, 30'h0a53, "BIST_FAIL while counting");
    write_expect(8'h03, 30'h3fff_ffff, 30'h0a53, "BIST_FAIL is read-only");
    @(negedge core_clk);
    bist_fail_by_macro = 12'd0;
    #600;
    read_expect(8'h03, 2'd2, 30'd0, "BIST_FAIL cleared");
    @(negedge core_clk);
    bist_fail_by_macro = 12'h5ac;

    $display("test: other nodes pass");
    access(2'd0, 4'd2, 8'h01, 30'd5, reply_kind, reply_data);
    check(reply_kind == 2'd0 && reply_data == 30'd5, "write to another node was not forwarded");
    access(2'd2, {1'b0, BANK}, 8'h01, 30'd9, reply_kind, reply_data);
    check(reply_kind == 2'd2 && reply_data == 30'd9, "response was not forwarded");
    check(guard == 30'd1000, "guard changed by a message for another node");

    $display("test: core reset alone");
    events(20);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int index = 0; index < 8; index++) begin
      counts[index] = 0;
    end
    wait_core(8);
    check(guard == GUARD_MAX, "core guard not at maximum in core reset");
    check(!ecc_inject_armed, "injection armed in core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core(2);
    check(guard == GUARD_MAX, "core guard not at maximum after core reset");
    #400;
    check(guard == 30'd1000, $sformatf("core guard %0d not sent again after core reset", guard));
    check(ecc_inject == 16'h8385, "injection value not sent again");
    check(!ecc_inject_armed, "resend armed the injection again");
    events(100);
    check_counters("after core reset");

    $display("test: ring reset alone");
    events(50);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #0.1;
    check(!ring_in_ready, "ring_in_ready high in ring reset");
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #800;
    check(guard == 30'd1000, $sformatf("core guard %0d changed by a ring reset", guard));
    check(ecc_inject == 16'h8385 && !ecc_inject_armed, "core injection changed by a ring reset");
    read_expect(8'h01, 2'd2, GUARD_MAX, "GUARD after ring reset");
    read_expect(8'h02, 2'd2, 30'd0, "ECC_INJECT after ring reset");
    read_expect(8'h03, 2'd2, 30'h05ac, "BIST_FAIL after ring reset");
    events(100);
    check_counters("after ring reset");
    write_expect(8'h01, 30'd2345, 30'd2345, "GUARD after ring reset");
    #200;
    check(guard == 30'd2345, "guard write after ring reset did not reach the core");

    $display("test: ring reset in mid-message");
    send_queue.push_back({1'b1, 2'd0, 1'b0, BANK, 1'b0, 8'h01});
    send_queue.push_back({1'b0, 15'h0007});
    while (send_queue.size() != 0) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    received.delete();
    send_queue.push_back({1'b0, 15'h0000});
    send_queue.push_back({1'b0, 15'h0001});
    send_queue.push_back({1'b0, 15'h0000});
    #400;
    check(received.size() == 0, "flits after reset produced output");
    check(guard == 30'd2345, "flits after reset reached the core");
    read_expect(8'h01, 2'd2, GUARD_MAX, "GUARD after reset in mid-message");

    if (errors == 0) begin
      $display("PASS bank_regs");
    end else begin
      $display("FAIL bank_regs: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL bank_regs: watchdog");
    $fatal(1);
  end

endmodule
