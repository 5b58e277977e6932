// SEC-DED check and response word
module hkc_bank_ecc_stage
  import hkc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // E7
  input  logic                e7_lookup,
  input  logic                    e7_port,
  input  logic [REQ_TAG_BITS-1:0] e7_tag,
  input  logic [1:0]          e7_result,
  input  logic [4:0]          e7_length,
  input  logic                e7_value_read,
  input  logic [255:0]        e7_data,
  input  logic [31:0]         e7_check,

  // E9
  output logic                e9_valid,
  output logic                e9_port,
  output logic [RSP_BITS-1:0] e9_word,
  output logic [1:0]          e9_count
);

  logic         e8_lookup;
  logic         e8_value_read;
  logic                    e8_port;
  logic [REQ_TAG_BITS-1:0] e8_tag;
  logic [1:0]   e8_result;
  logic [4:0]   e8_length;
  logic [255:0] e8_data;
  logic [31:0]  e8_syndrome;
  logic [31:0]  e8_keep;
  logic [31:0]  syndrome;
  logic [31:0]  keep;
  logic [255:0] corrected;
  logic [3:0]   single_error;
  logic [3:0]   double_error;
  logic         uncorrectable;
  logic         any_corrected;
  logic [255:0] value;
  logic [1:0]   result;
  logic         corrected_flag;
  logic         data_clk;
  logic         word_clk;

  // lane syndromes
  for (genvar lane = 0; lane < 4; lane++) begin : g_syndrome
    hkc_secded_syndrome u_syndrome (
      .data(e7_data[64*lane +: 64]),
      .check(e7_check[8*lane +: 8]),
      .syndrome(syndrome[8*lane +: 8])
    );
  end

  // bytes up to the stored length survive
  assign keep[0] = 1'b1;

  for (genvar index = 1; index < 32; index++) begin : g_keep
    assign keep[index] = 5'(index) <= e7_length;
  end

  // E8: syndrome register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e8_lookup <= 1'b0;
      e8_value_read <= 1'b0;
    end else begin
      e8_lookup <= e7_lookup;
      e8_value_read <= e7_value_read;
    end
  end

  always_ff @(posedge clk) begin
    e8_port <= e7_port;
    e8_tag <= e7_tag;
    e8_result <= e7_result;
    e8_length <= e7_length;
  end

  hkc_icg u_data_gate (
    .clk(clk),
    .enable(e7_value_read),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    e8_data <= e7_data;
    e8_syndrome <= syndrome;
    e8_keep <= keep;
  end

  // lane correction
  for (genvar lane = 0; lane < 4; lane++) begin : g_correct
    hkc_secded_correct u_correct (
      .data(e8_data[64*lane +: 64]),
      .syndrome(e8_syndrome[8*lane +: 8]),
      .corrected(corrected[64*lane +: 64]),
      .single_error(single_error[lane]),
      .double_error(double_error[lane])
    );
  end

  // build the response word
  assign uncorrectable = e8_value_read && (|double_error);
  assign any_corrected = e8_value_read && !uncorrectable && (|single_error);

  for (genvar index = 0; index < 32; index++) begin : g_value
    assign value[8*index +: 8] = corrected[8*index +: 8] & {8{e8_value_read && !uncorrectable && e8_keep[index]}};
  end

  assign result = uncorrectable ? RES_ERROR : e8_result;
  assign corrected_flag = any_corrected;

  // E9: response word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e9_valid <= 1'b0;
      e9_count <= '0;
    end else begin
      e9_valid <= e8_lookup;
      e9_count <= {uncorrectable, any_corrected};
    end
  end

  hkc_icg u_word_gate (
    .clk(clk),
    .enable(e8_lookup),
    .scan_en(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    e9_port <= e8_port;
    e9_word <= {result, corrected_flag, e8_length, e8_tag, value};
  end

endmodule
