// Ring node unit testbench
`timescale 1ns / 1ps
module ring_node_tb;

  localparam logic [3:0] NODE = 4'd3;
  localparam logic [3:0] OTHER = 4'd5;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [29:0] reg_write_data;
  logic [29:0] reg_read_data;
  logic        reg_exists;

  // small register file: 0x00 read-only, 0x01 and 0x02 writable
  logic [29:0] register_one = 30'd0;
  logic [29:0] register_two = 30'd0;
  logic [29:0] register_model_one = 30'h0000_0042;
  logic [29:0] register_model_two = 30'h0abc_def0;
  int          writes = 0;
  int          errors = 0;
  int          cycle = 0;

  logic [15:0] send_queue [$];
  logic [15:0] received [$];
  logic [15:0] expected [$];
  bit          stall_random = 1'b1;

  hkc_ring_node u_node (
    .clk(clk),
    .rst_n(rst_n),
    .node_id(NODE),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_exists(reg_exists)
  );

  always #2 clk = ~clk;

  always_comb begin
    reg_exists = 1'b1;
    case (reg_address)
      8'h00: reg_read_data = 30'h1234_567;
      8'h01: reg_read_data = register_one;
      8'h02: reg_read_data = register_two;
      default: begin
        reg_read_data = 30'h3fff_ffff;
        reg_exists = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reg_write) begin
      writes <= writes + 1;
      if (reg_address == 8'h01) begin
        register_one <= reg_write_data;
      end
      if (reg_address == 8'h02) begin
        register_two <= reg_write_data;
      end
    end
  end

  // drive the input queue with random gaps
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(send_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (send_queue.size() != 0 && (!stall_random || $urandom_range(3, 0) != 0)) begin
      in_valid <= 1'b1;
      in_data <= send_queue[0];
    end else begin
      in_valid <= 1'b0;
      in_data <= 16'hdead;
    end
    out_ready <= !stall_random || $urandom_range(2, 0) != 0;
  end

  // collect the output
  always @(posedge clk) begin
    if (out_valid && out_ready) begin
      received.push_back(out_data);
    end
  end

  function automatic logic [15:0] header(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address);
    return {1'b1, kind, node, 1'b0, address};
  endfunction

  // queue a whole message
  task automatic send_message(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address,
                              input logic [29:0] data);
    send_queue.push_back(header(kind, node, address));
    send_queue.push_back({1'b0, data[14:0]});
    send_queue.push_back({1'b0, data[29:15]});
  endtask

  task automatic expect_message(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address,
                                input logic [29:0] data);
    expected.push_back(header(kind, node, address));
    expected.push_back({1'b0, data[14:0]});
    expected.push_back({1'b0, data[29:15]});
  endtask

  // wait until the input is taken and the output has been quiet a while
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (send_queue.size() != 0 || out_valid || in_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  task automatic compare(input string name);
    if (received.size() != expected.size()) begin
      $display("FAIL %s: %0d flits out, %0d expected", name, received.size(), expected.size());
      errors++;
    end
    for (int index = 0; index < received.size() && index < expected.size(); index++) begin
      if (received[index] !== expected[index]) begin
        $display("FAIL %s: flit %0d is %h, expected %h", name, index, received[index], expected[index]);
        errors++;
      end
    end
    $display("%s: %0d flits checked", name, expected.size());
    received.delete();
    expected.delete();
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  task automatic reset_node(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #0.1;
      check(!in_ready, "in_ready high in reset");
      check(!out_valid, "out_valid high in reset");
      check(!reg_write, "register write in reset");
    end
    rst_n = 1'b1;
  endtask

  initial begin
    int writes_before;

    // reset
    repeat (2) @(posedge clk);
    reset_node(4);

    // write, read, missing register, read-only register
    $display("test: register access");
    send_message(2'd0, NODE, 8'h01, 30'h2aaa_5555);
    expect_message(2'd2, NODE, 8'h01, 30'h2aaa_5555);
    send_message(2'd1, NODE, 8'h01, 30'd0);
    expect_message(2'd2, NODE, 8'h01, 30'h2aaa_5555);
    send_message(2'd1, NODE, 8'h00, 30'd7);
    expect_message(2'd2, NODE, 8'h00, 30'h1234_567);
    send_message(2'd1, NODE, 8'h40, 30'd0);
    expect_message(2'd3, NODE, 8'h40, 30'd0);
    send_message(2'd0, NODE, 8'h41, 30'h155);
    expect_message(2'd3, NODE, 8'h41, 30'd0);
    drain();
    compare("register access");
    check(register_one == 30'h2aaa_5555, "register 1 not written");
    check(writes == 2, "write strobes");

    // forward others
    $display("test: forwarding");
    send_message(2'd0, OTHER, 8'h01, 30'h1111);
    expect_message(2'd0, OTHER, 8'h01, 30'h1111);
    send_message(2'd2, NODE, 8'h01, 30'h2222);
    expect_message(2'd2, NODE, 8'h01, 30'h2222);
    send_message(2'd3, NODE, 8'h05, 30'h0);
    expect_message(2'd3, NODE, 8'h05, 30'h0);
    send_message(2'd1, 4'd8, 8'h02, 30'h3fff_ffff);
    expect_message(2'd1, 4'd8, 8'h02, 30'h3fff_ffff);
    drain();
    compare("forwarding");
    check(writes == 2, "write strobe on a forwarded message");

    // stray data flits are dropped
    $display("test: stray data flits");
    send_queue.push_back(16'h0001);
    send_queue.push_back(16'h7fff);
    send_message(2'd1, NODE, 8'h01, 30'd0);
    expect_message(2'd2, NODE, 8'h01, 30'h2aaa_5555);
    drain();
    compare("stray data flits");

    // a start flit abandons a partial message, ours or forwarded
    $display("test: start flit in mid-message");
    writes_before = writes;
    send_queue.push_back(header(2'd0, NODE, 8'h01));
    send_queue.push_back(16'h0123);
    send_message(2'd0, NODE, 8'h02, 30'h0abc_def0);
    expect_message(2'd2, NODE, 8'h02, 30'h0abc_def0);
    send_queue.push_back(header(2'd0, OTHER, 8'h07));
    send_queue.push_back(16'h0456);
    expected.push_back(header(2'd0, OTHER, 8'h07));
    expected.push_back(16'h0456);
    send_message(2'd1, NODE, 8'h02, 30'd0);
    expect_message(2'd2, NODE, 8'h02, 30'h0abc_def0);
    send_queue.push_back(header(2'd1, OTHER, 8'h07));
    send_message(2'd0, OTHER, 8'h03, 30'h777);
    expected.push_back(header(2'd1, OTHER, 8'h07));
    expect_message(2'd0, OTHER, 8'h03, 30'h777);
    send_queue.push_back(header(2'd1, NODE, 8'h01));
    send_queue.push_back(16'h0001);
    send_queue.push_back(header(2'd1, NODE, 8'h00));
    send_queue.push_back(16'h0000);
    send_queue.push_back(16'h0000);
    expect_message(2'd2, NODE, 8'h00, 30'h1234_567);
    drain();
    compare("start flit in mid-message");
    check(writes == writes_before + 1, "abandoned write took effect");
    check(register_one == 30'h2aaa_5555, "abandoned write changed register 1");

    // reset in mid-message: the rest of the message must not become a write
    $display("test: reset in mid-message");
    writes_before = writes;
    stall_random = 1'b0;
    send_queue.push_back(header(2'd0, NODE, 8'h01));
    send_queue.push_back(16'h0055);
    while (send_queue.size() != 0) begin
      @(posedge clk);
    end
    @(posedge clk);
    reset_node(5);
    stall_random = 1'b1;
    send_queue.push_back(16'h0066);
    send_queue.push_back({1'b0, 15'h0101});
    send_queue.push_back(16'h0001);
    send_queue.push_back(16'h0002);
    drain();
    compare("reset in mid-message, data after reset");
    check(writes == writes_before, "data flits after reset became a write");
    check(register_one == 30'h2aaa_5555, "register 1 changed by flits after reset");
    send_message(2'd0, NODE, 8'h01, 30'h0000_0042);
    expect_message(2'd2, NODE, 8'h01, 30'h0000_0042);
    drain();
    compare("reset in mid-message, next message");

    // reset while a response is being sent
    $display("test: reset while responding");
    stall_random = 1'b0;
    out_ready = 1'b0;
    send_message(2'd1, NODE, 8'h01, 30'd0);
    send_message(2'd0, OTHER, 8'h01, 30'h99);
    repeat (12) @(negedge clk);
    force out_ready = 1'b0;
    repeat (4) @(posedge clk);
    reset_node(3);
    release out_ready;
    stall_random = 1'b1;
    send_queue.delete();
    drain();
    received.delete();
    send_message(2'd1, NODE, 8'h01, 30'd0);
    expect_message(2'd2, NODE, 8'h01, 30'h0000_0042);
    drain();
    compare("reset while responding, next message");

    // random soak against a model
    $display("test: random messages");
    for (int index = 0; index < 400; index++) begin
      logic [1:0]  kind;
      logic [3:0]  node;
      logic [7:0]  address;
      logic [29:0] data;
      kind = 2'($urandom_range(3, 0));
      node = $urandom_range(1, 0) ? NODE : 4'($urandom_range(8, 0));
      address = 8'($urandom_range(3, 0));
      data = 30'($urandom());
      send_message(kind, node, address, data);
      if ((kind == 2'd0 || kind == 2'd1) && node == NODE) begin
        logic [29:0] value;
        logic        exists;
        exists = address <= 8'h02;
        if (kind == 2'd0 && address == 8'h01) begin
          register_model_one = data;
        end
        if (kind == 2'd0 && address == 8'h02) begin
          register_model_two = data;
        end
        value = address == 8'h00 ? 30'h1234_567 : (address == 8'h01 ? register_model_one : register_model_two);
        expect_message(exists ? 2'd2 : 2'd3, NODE, address, exists ? value : 30'd0);
      end else begin
        expect_message(kind, node, address, data);
      end
    end
    drain();
    compare("random messages");

    $display("%0d cycles, %0d register writes", cycle, writes);
    if (errors == 0) begin
      $display("PASS ring_node");
    end else begin
      $display("FAIL ring_node: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL ring_node: watchdog");
    $fatal(1);
  end

endmodule
