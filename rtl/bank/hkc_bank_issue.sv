// Issue arbiter and issue register
module hkc_bank_issue
  import hkc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // BIST command
  input  logic                     bist_select,
  input  logic                     bist_enable,
  input  logic                     bist_write,
  input  logic [7:0]               bist_address,
  input  logic [127:0]             bist_write_data,

  // engine command
  input  logic                     engine_valid,
  input  logic                     engine_urgent,
  input  logic [1:0]               engine_tag_enable,
  input  logic [1:0]               engine_tag_write,
  input  logic                     engine_lease_enable,
  input  logic                     engine_lease_write,
  input  logic [7:0]               engine_address,
  input  logic [255:0]             engine_tag_data,
  input  logic [127:0]             engine_lease_data,
  input  logic [TAG_BITS-1:0]      engine_compare_tag,
  input  logic                     engine_lease_read,
  input  logic                     engine_sweep_read,
  input  logic [8:0]               engine_slab_enable,
  input  logic                     engine_slab_write,
  output logic                     engine_grant,

  // lookup candidates
  input  logic                     lookup0_valid,
  input  logic [REQ_WORD_BITS-1:0] lookup0_data,
  input  logic                     lookup1_valid,
  input  logic [REQ_WORD_BITS-1:0] lookup1_data,
  input  logic                     room,
  output logic                     lookup0_take,
  output logic                     lookup1_take,

  // tag and lease macro command
  output logic [1:0]               tag_enable,
  output logic [1:0]               tag_write,
  output logic                     lease_enable,
  output logic                     lease_write,
  output logic [7:0]               address,
  output logic [255:0]             tag_write_data,
  output logic [127:0]             lease_write_data,

  // issued operation
  output logic                     issue_lookup,
  output logic                     issue_engine_read,
  output logic                     issue_sweep_read,
  output logic [TAG_BITS-1:0]      issue_tag,
  output logic [26:0]              issue_meta,
  output logic [8:0]               issue_slab_enable,
  output logic                     issue_slab_write
);

  logic                     last_port;
  logic                     lookup_allowed;
  logic                     pick_port;
  logic                     lookup_grant;
  logic [REQ_WORD_BITS-1:0] lookup_data;
  logic [1:0]               lookup_op;
  logic                     lookup_access;
  logic                     lookup_read;

  logic [1:0]               next_tag_enable;
  logic [1:0]               next_tag_write;
  logic                     next_lease_enable;
  logic                     next_lease_write;
  logic [7:0]               next_address;
  logic [255:0]             next_tag_data;
  logic [127:0]             next_lease_data;
  logic                     next_lookup;
  logic                     next_engine_read;
  logic                     next_sweep_read;
  logic [TAG_BITS-1:0]      next_tag;
  logic [26:0]              next_meta;
  logic [8:0]               next_slab_enable;
  logic                     next_slab_write;
  logic                     next_write;
  logic                     data_clk;

  // BIST first, then urgent engine work, then lookups, then spare engine work
  assign lookup_allowed = !bist_select && !(engine_valid && engine_urgent) && room;
  assign pick_port = lookup1_valid && (!lookup0_valid || !last_port);
  assign lookup_grant = lookup_allowed && (lookup0_valid || lookup1_valid);
  assign lookup0_take = lookup_grant && !pick_port;
  assign lookup1_take = lookup_grant && pick_port;
  assign engine_grant = !bist_select && engine_valid && (engine_urgent || !lookup_grant);

  // decode the chosen lookup
  assign lookup_data = pick_port ? lookup1_data : lookup0_data;
  assign lookup_op = lookup_data[REQ_OP_LSB +: 2];
  assign lookup_access = lookup_op == OP_READ || lookup_op == OP_PROBE;
  assign lookup_read = lookup_op == OP_READ;

  // select the command
  always_comb begin
    next_tag_enable = '0;
    next_tag_write = '0;
    next_lease_enable = 1'b0;
    next_lease_write = 1'b0;
    next_address = lookup_data[REQ_HASH_LSB +: SET_BITS];
    next_tag_data = engine_tag_data;
    next_lease_data = engine_lease_data;
    next_lookup = 1'b0;
    next_engine_read = 1'b0;
    next_sweep_read = 1'b0;
    next_tag = lookup_data[REQ_HASH_LSB + SET_BITS +: TAG_BITS];
    next_meta = {pick_port, lookup_op, lookup_data[REQ_TAG_LSB +: REQ_TAG_BITS]};
    next_slab_enable = '0;
    next_slab_write = 1'b0;
    if (bist_select) begin
      next_tag_enable = {2{bist_enable}};
      next_tag_write = {2{bist_write}};
      next_lease_enable = bist_enable;
      next_lease_write = bist_write;
      next_address = bist_address;
      next_tag_data = {2{bist_write_data}};
      next_lease_data = bist_write_data;
    end else if (engine_grant) begin
      next_tag_enable = engine_tag_enable;
      next_tag_write = engine_tag_write;
      next_lease_enable = engine_lease_enable;
      next_lease_write = engine_lease_write;
      next_address = engine_address;
      next_engine_read = engine_lease_read;
      next_sweep_read = engine_sweep_read;
      next_tag = engine_compare_tag;
      next_slab_enable = engine_slab_enable;
      next_slab_write = engine_slab_write;
    end else if (lookup_grant) begin
      next_tag_enable = {2{lookup_access}};
      next_lease_enable = lookup_access;
      next_lookup = 1'b1;
      next_slab_enable = {9{lookup_read}};
    end
  end

  assign next_write = (|next_tag_write) || next_lease_write;

  // load the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_enable <= '0;
      tag_write <= '0;
      lease_enable <= 1'b0;
      lease_write <= 1'b0;
      issue_lookup <= 1'b0;
      issue_engine_read <= 1'b0;
      issue_sweep_read <= 1'b0;
      issue_slab_enable <= '0;
      issue_slab_write <= 1'b0;
      last_port <= 1'b0;
    end else begin
      tag_enable <= next_tag_enable;
      tag_write <= next_tag_write;
      lease_enable <= next_lease_enable;
      lease_write <= next_lease_write;
      issue_lookup <= next_lookup;
      issue_engine_read <= next_engine_read;
      issue_sweep_read <= next_sweep_read;
      issue_slab_enable <= next_slab_enable;
      issue_slab_write <= next_slab_write;
      if (lookup_grant) begin
        last_port <= pick_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    address <= next_address;
    issue_tag <= next_tag;
    issue_meta <= next_meta;
  end

  // hold write data only when a write issues
  hkc_icg u_data_gate (
    .clk(clk),
    .enable(next_write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    tag_write_data <= next_tag_data;
    lease_write_data <= next_lease_data;
  end

endmodule
