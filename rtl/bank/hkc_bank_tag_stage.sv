// Tag read and hit vector
module hkc_bank_tag_stage
  import hkc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // issued operation
  input  logic                issue_lookup,
  input  logic                issue_engine_read,
  input  logic                issue_sweep_read,
  input  logic                issue_tag_read,
  input  logic [TAG_BITS-1:0] issue_tag,
  input  logic [26:0]         issue_meta,
  input  logic [7:0]          issue_address,
  input  logic [8:0]          issue_slab_enable,
  input  logic                issue_slab_write,

  // macro outputs
  input  logic [127:0]        tag0_read_data,
  input  logic [127:0]        tag1_read_data,
  input  logic [127:0]        lease_read_data,
  input  logic [31:0]         time_base,

  // E4
  output logic                e4_compare,
  output logic [31:0]         e4_time,
  output logic [7:0]          e4_address,
  output logic [8:0]          e4_slab_enable,
  output logic                e4_slab_write,

  // E5
  output logic                e5_lookup,
  output logic                e5_engine_read,
  output logic                e5_sweep_read,
  output logic [26:0]         e5_meta,
  output logic [3:0]          e5_hit,
  output logic [19:0]         e5_length,
  output logic [127:0]        e5_deadline,

  // engine copy of the set
  output logic [255:0]        engine_words,
  output logic [127:0]        engine_deadlines
);

  logic                e4_lookup;
  logic                e4_engine_read;
  logic                e4_sweep_read;
  logic [TAG_BITS-1:0] e4_tag;
  logic [26:0]         e4_meta;
  logic [255:0]        words;
  logic [3:0]          match;
  logic                e5_compare;
  logic [3:0]          e5_match;
  logic                read_clk;
  logic                engine_clk;

  assign words = {tag1_read_data, tag0_read_data};

  // E4: macros take the address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_lookup <= 1'b0;
      e4_engine_read <= 1'b0;
      e4_sweep_read <= 1'b0;
      e4_compare <= 1'b0;
      e4_slab_enable <= '0;
      e4_slab_write <= 1'b0;
    end else begin
      e4_lookup <= issue_lookup;
      e4_engine_read <= issue_engine_read;
      e4_sweep_read <= issue_sweep_read;
      e4_compare <= issue_tag_read && (issue_lookup || issue_engine_read || issue_sweep_read);
      e4_slab_enable <= issue_slab_enable;
      e4_slab_write <= issue_slab_write;
    end
  end

  always_ff @(posedge clk) begin
    e4_tag <= issue_tag;
    e4_meta <= issue_meta;
    e4_address <= issue_address;
    e4_time <= time_base;
  end

  // Compare straight off the macro outputs. Nothing else may sit on this
  // path, because the macro read, its wire and the compare share one cycle.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign match[way] = words[64*way + 56] && words[64*way +: TAG_BITS] == e4_tag;
  end

  // E5: hit vector and lease fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_lookup <= 1'b0;
      e5_engine_read <= 1'b0;
      e5_sweep_read <= 1'b0;
      e5_compare <= 1'b0;
    end else begin
      e5_lookup <= e4_lookup;
      e5_engine_read <= e4_engine_read;
      e5_sweep_read <= e4_sweep_read;
      e5_compare <= e4_compare;
    end
  end

  always_ff @(posedge clk) begin
    e5_meta <= e4_meta;
    e5_match <= match;
  end

  // qualify after the register, to keep the compare path bare
  assign e5_hit = {WAYS{e5_compare}} & e5_match;

  hkc_icg u_read_gate (
    .clk(clk),
    .enable(e4_compare),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int way = 0; way < WAYS; way++) begin
      e5_length[5*way +: 5] <= words[64*way + 57 +: 5];
    end
    e5_deadline <= lease_read_data;
  end

  // keep the whole set for the engine's write-back
  hkc_icg u_engine_gate (
    .clk(clk),
    .enable(e4_engine_read || e4_sweep_read),
    .scan_en(scan_en),
    .gated_clk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_words <= words;
    engine_deadlines <= lease_read_data;
  end

endmodule
