// Slab read and way select
module hkc_bank_slab_stage
  import hkc_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // BIST command
  input  logic           bist_select,
  input  logic           bist_enable,
  input  logic           bist_write,
  input  logic [7:0]     bist_address,
  input  logic [127:0]   bist_write_data,

  // E4 operation and the engine's fill
  input  logic [7:0]     e4_address,
  input  logic [8:0]     e4_slab_enable,
  input  logic           e4_slab_write,
  input  logic [383:0]   engine_slab_data,

  // E5 operation
  input  logic           e5_lookup,
  input  logic           e5_engine_read,
  input  logic [26:0]    e5_meta,
  input  logic [3:0]     e5_hit,
  input  logic [19:0]    e5_length,
  input  logic [3:0]     e6_pass,

  // slab macros
  output logic [8:0]     slab_enable,
  output logic           slab_write,
  output logic [7:0]     slab_address,
  output logic [383:0]   slab_write_data,
  input  logic [1151:0]  slab_read_data,

  // E6 hit vector for the engine
  output logic           e6_engine_read,
  output logic [3:0]     e6_hit,

  // E7
  output logic           e7_lookup,
  output logic           e7_port,
  output logic [23:0]    e7_tag,
  output logic [1:0]     e7_result,
  output logic [4:0]     e7_length,
  output logic           e7_value_read,
  output logic [255:0]   e7_data,
  output logic [31:0]    e7_check,
  output logic [127:0]   engine_check_word,
  output logic [2:0]     e7_count
);

  logic           e6_lookup;
  logic           e6_check_read;
  logic           e6_slab_read;
  logic [26:0]    e6_meta;
  logic [4:0]     e6_length;
  logic [4:0]     hit_length;
  logic [1:0]     e6_op;
  logic           e6_access;
  logic           any_hit;
  logic           served;
  logic [1:0]     result;
  logic [4:0]     length;
  logic [255:0]   way_data;
  logic [31:0]    way_check;
  logic           next_write;
  logic           data_clk;
  logic           select_clk;
  logic           check_clk;

  // E5: slab command, BIST ahead of the pipeline
  assign next_write = bist_select ? bist_write && bist_enable : e4_slab_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slab_enable <= '0;
      slab_write <= 1'b0;
    end else if (bist_select) begin
      slab_enable <= {9{bist_enable}};
      slab_write <= bist_write;
    end else begin
      slab_enable <= e4_slab_enable;
      slab_write <= e4_slab_write;
    end
  end

  always_ff @(posedge clk) begin
    slab_address <= bist_select ? bist_address : e4_address;
  end

  hkc_icg u_data_gate (
    .clk(clk),
    .enable(next_write),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    slab_write_data <= bist_select ? {3{bist_write_data}} : engine_slab_data;
  end

  // pick the length of the hit way
  always_comb begin
    hit_length = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_length = hit_length | ({5{e5_hit[way]}} & e5_length[5*way +: 5]);
    end
  end

  // E6: slab macros take the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e6_lookup <= 1'b0;
      e6_engine_read <= 1'b0;
      e6_check_read <= 1'b0;
      e6_slab_read <= 1'b0;
      e6_hit <= '0;
    end else begin
      e6_lookup <= e5_lookup;
      e6_engine_read <= e5_engine_read;
      e6_check_read <= e5_engine_read && slab_enable[8] && !slab_write;
      e6_slab_read <= e5_lookup && slab_enable[0] && !slab_write;
      e6_hit <= e5_hit;
    end
  end

  always_ff @(posedge clk) begin
    e6_meta <= e5_meta;
    e6_length <= hit_length;
  end

  // decide the result before ECC
  assign e6_op = e6_meta[25:24];
  assign e6_access = e6_op == OP_READ || e6_op == OP_PROBE;
  assign any_hit = |e6_hit;
  assign served = |(e6_hit & e6_pass);

  always_comb begin
    result = RES_HIT;
    length = e6_length;
    if (!e6_access) begin
      result = RES_ERROR;
      length = '0;
    end else if (!any_hit) begin
      result = RES_MISS;
      length = '0;
    end else if (!served) begin
      result = RES_EXPIRED;
    end
  end

  // select the hit way's value and check bytes
  always_comb begin
    way_data = '0;
    way_check = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_data = way_data | ({256{e6_hit[way]}} & {slab_read_data[128*(2*way+1) +: 128], slab_read_data[128*(2*way) +: 128]});
      way_check = way_check | ({32{e6_hit[way]}} & slab_read_data[128*8 + 32*way +: 32]);
    end
  end

  // E7: result and slab data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e7_lookup <= 1'b0;
      e7_value_read <= 1'b0;
      e7_count <= '0;
    end else begin
      e7_lookup <= e6_lookup;
      e7_value_read <= e6_lookup && e6_slab_read && result == RES_HIT;
      e7_count[0] <= e6_lookup && e6_access && result == RES_HIT;
      e7_count[1] <= e6_lookup && e6_access && result == RES_MISS;
      e7_count[2] <= e6_lookup && e6_access && result == RES_EXPIRED;
    end
  end

  always_ff @(posedge clk) begin
    e7_port <= e6_meta[26];
    e7_tag <= e6_meta[23:0];
    e7_result <= result;
    e7_length <= length;
  end

  hkc_icg u_select_gate (
    .clk(clk),
    .enable(e6_slab_read),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    e7_data <= way_data;
    e7_check <= way_check;
  end

  // keep the check-bit word for the engine's write-back
  hkc_icg u_check_gate (
    .clk(clk),
    .enable(e6_check_read),
    .scan_en(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    engine_check_word <= slab_read_data[128*8 +: 128];
  end

endmodule
