// Bank ring node, registers and crossings
module hkc_bank_regs
  import hkc_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic [2:0]           bank_id,

  // register ring
  input  logic                 ring_in_valid,
  output logic                 ring_in_ready,
  input  logic [FLIT_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  input  logic                 ring_out_ready,
  output logic [FLIT_BITS-1:0] ring_out_data,

  // core copy of the configuration
  output logic [29:0]          guard,
  output logic [15:0]          ecc_inject,
  output logic                 ecc_inject_armed,
  input  logic                 ecc_inject_taken,

  // counter events, one bit per register 0x08 to 0x0f
  input  logic [7:0]           count_event,

  // failing macros of the last BIST run
  input  logic [11:0]          bist_fail_by_macro
);

  localparam int CONFIG_BITS = 1 + 8 + GUARD_BITS;
  localparam int COUNT_BITS = 12 + 3 + GUARD_BITS;

  // ring side
  logic                   reg_write;
  // verilator lint_off UNUSEDSIGNAL
  logic                   reg_read;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]             reg_address;
  logic [29:0]            reg_write_data;
  logic [29:0]            reg_read_data;
  logic                   reg_exists;

  logic [29:0]            ring_guard;
  logic [15:0]            ring_inject;
  logic [29:0]            shadow [8];
  logic [11:0]            shadow_fail;
  logic                   send_guard;
  logic                   send_inject;
  logic                   send_arm;

  logic                   config_valid;
  logic                   config_ready;
  logic [CONFIG_BITS-1:0] config_word;
  logic                   config_accept;
  logic                   core_hold_ring_n;
  logic                   link_rst_n;
  logic                   shadow_valid;
  logic [COUNT_BITS-1:0]  shadow_word;

  // core side
  logic                   core_config_valid;
  logic [CONFIG_BITS-1:0] core_config_word;
  logic [4:0]             hold_count;
  logic                   core_hold_n;
  logic [29:0]            counter [8];
  logic [7:0]             low_full;
  logic [2:0]             copy_index;
  logic                   copy_ready;

  hkc_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node_id({1'b0, bank_id}),
    .in_valid(ring_in_valid),
    .in_ready(ring_in_ready),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_ready(ring_out_ready),
    .out_data(ring_out_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .reg_exists(reg_exists)
  );

  // register read
  always_comb begin
    reg_exists = 1'b1;
    reg_read_data = 30'd0;
    case (reg_address)
      REG_ID: begin
        reg_read_data = {19'd0, 8'h5a, bank_id};
      end
      REG_GUARD: begin
        reg_read_data = ring_guard;
      end
      REG_ECC_INJECT: begin
        reg_read_data = {14'd0, ring_inject};
      end
      REG_BIST_FAIL: begin
        reg_read_data = {18'd0, shadow_fail};
      end
      REG_LOOKUPS, REG_HITS, REG_MISSES, REG_EXPIRED,
      REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_GRANTS, REG_REVOKES: begin
        reg_read_data = shadow[reg_address[2:0]];
      end
      default: begin
        reg_exists = 1'b0;
      end
    endcase
  end

  // register write
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_guard <= GUARD_RESET;
      ring_inject <= 16'd0;
    end else if (reg_write) begin
      if (reg_address == REG_GUARD) begin
        ring_guard <= reg_write_data;
      end
      if (reg_address == REG_ECC_INJECT) begin
        ring_inject <= reg_write_data[15:0];
      end
    end
  end

  // Queue each configuration register for the core after a write to it, or
  // all of them while the core is held after its reset. Only a written
  // ECC_INJECT arms the injection, so a resend cannot arm it again.
  assign config_valid = send_guard | send_inject;
  assign config_accept = config_valid & config_ready;
  assign config_word = send_guard ? {1'b0, REG_GUARD, ring_guard} : {send_arm, REG_ECC_INJECT, 14'd0, ring_inject};

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      send_guard <= 1'b0;
      send_inject <= 1'b0;
      send_arm <= 1'b0;
    end else if (!core_hold_ring_n) begin
      send_guard <= 1'b1;
      send_inject <= 1'b1;
      send_arm <= 1'b0;
    end else begin
      if (config_accept && send_guard) begin
        send_guard <= 1'b0;
      end
      if (config_accept && !send_guard) begin
        send_inject <= 1'b0;
        send_arm <= 1'b0;
      end
      if (reg_write && reg_address == REG_GUARD) begin
        send_guard <= 1'b1;
      end
      if (reg_write && reg_address == REG_ECC_INJECT) begin
        send_inject <= 1'b1;
        send_arm <= 1'b1;
      end
    end
  end

  // Counter shadows. Every copy also carries the BIST result.
  always_ff @(posedge ring_clk) begin
    if (!link_rst_n) begin
      for (int index = 0; index < 8; index++) begin
        shadow[index] <= 30'd0;
      end
      shadow_fail <= 12'd0;
    end else if (shadow_valid) begin
      shadow[shadow_word[32:30]] <= shadow_word[29:0];
      shadow_fail <= shadow_word[44:33];
    end
  end

  // Hold both sides of the crossings for 32 cycles after a core reset. The
  // ring side then drops what it was sending and queues the configuration
  // again, so no word from a ring side that has not been reset yet, or from
  // before the core reset, reaches the core.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_count <= 5'd0;
      core_hold_n <= 1'b0;
    end else if (!core_hold_n) begin
      hold_count <= hold_count + 5'd1;
      core_hold_n <= hold_count == 5'd31;
    end
  end

  hkc_sync u_core_hold_sync (
    .clk(ring_clk),
    .async_in(core_hold_n),
    .sync_out(core_hold_ring_n)
  );

  assign link_rst_n = ring_rst_n & core_hold_ring_n;

  // crossings
  hkc_cdc_reg #(
    .WIDTH(CONFIG_BITS)
  ) u_config_cdc (
    .src_clk(ring_clk),
    .src_rst_n(link_rst_n),
    .src_valid(config_valid),
    .src_ready(config_ready),
    .src_data(config_word),
    .dst_clk(core_clk),
    .dst_rst_n(core_hold_n),
    .dst_valid(core_config_valid),
    .dst_data(core_config_word)
  );

  hkc_cdc_reg #(
    .WIDTH(COUNT_BITS)
  ) u_count_cdc (
    .src_clk(core_clk),
    .src_rst_n(core_rst_n),
    .src_valid(1'b1),
    .src_ready(copy_ready),
    .src_data({bist_fail_by_macro, copy_index, counter[copy_index]}),
    .dst_clk(ring_clk),
    .dst_rst_n(link_rst_n),
    .dst_valid(shadow_valid),
    .dst_data(shadow_word)
  );

  // core copy of the configuration
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      guard <= GUARD_RESET;
      ecc_inject <= 16'd0;
    end else if (core_config_valid) begin
      if (core_config_word[37:30] == REG_GUARD) begin
        guard <= core_config_word[29:0];
      end
      if (core_config_word[37:30] == REG_ECC_INJECT) begin
        ecc_inject <= core_config_word[15:0];
      end
    end
  end

  // A new arm wins over a grant that takes the old one in the same cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ecc_inject_armed <= 1'b0;
    end else if (core_config_valid && core_config_word[38] && core_config_word[37:30] == REG_ECC_INJECT) begin
      ecc_inject_armed <= 1'b1;
    end else if (ecc_inject_taken) begin
      ecc_inject_armed <= 1'b0;
    end
  end

  // Count in two 15-bit halves so no 30-bit carry chain sits in one cycle.
  // The upper half steps with the event that wraps the lower half, using a
  // flag kept one cycle ahead.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int index = 0; index < 8; index++) begin
        counter[index] <= 30'd0;
        low_full[index] <= 1'b0;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        counter[index][14:0] <= counter[index][14:0] + {14'd0, count_event[index]};
        counter[index][29:15] <= counter[index][29:15] + {14'd0, count_event[index] & low_full[index]};
        low_full[index] <= count_event[index] ? counter[index][14:0] == 15'h7ffe : counter[index][14:0] == 15'h7fff;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_index <= 3'd0;
    end else if (copy_ready) begin
      copy_index <= copy_index + 3'd1;
    end
  end

endmodule
