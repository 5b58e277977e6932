// Lookup ingress port
module hkc_lookup_ingress
  import hkc_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
  input  logic                     clk,
  input  logic                     port_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     accept_enable,

  input  logic                     lkp_valid,
  output logic                     lkp_ready,
  input  logic [LKP_BITS-1:0]      lkp_data,

  output logic [NUM_BANKS-1:0]     req_valid,
  output logic [REQ_WORD_BITS-1:0] req_data,
  input  logic [NUM_BANKS-1:0]     req_credit,

  output logic                     empty
);

  // Four skid entries: the ready register needs two for its own delay, and the other two absorb
  // short credit stalls before the ready falls.
  localparam int SKID_DEPTH = 4;
  localparam int CREDIT_BITS = 4;

  logic                     port_valid;
  logic [LKP_BITS-1:0]      port_data;
  logic                     port_clk;

  logic [63:0]              port_hash;
  logic [3:0]               port_opcode;
  logic                     port_malformed;
  logic [1:0]               port_kind;
  logic [REQ_WORD_BITS-1:0] port_word;
  logic [2:0]               port_bank;

  logic [SKID_DEPTH-1:0][REQ_WORD_BITS-1:0] skid_word;
  logic [SKID_DEPTH-1:0][2:0] skid_bank;
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               skid_count;
  logic [2:0]               skid_count_next;
  logic                     push;
  logic                     pop;

  logic                     head_from_skid;
  logic                     head_valid;
  logic [REQ_WORD_BITS-1:0] head_word;
  logic [2:0]               head_bank;
  logic                     send;

  logic [CREDIT_BITS-1:0]   credit_count [NUM_BANKS];
  logic [NUM_BANKS-1:0]     credit_returned;
  logic [NUM_BANKS-1:0]     credit_available;

  logic                     spine_clk;
  logic                     ready_next;

  // capture the port register
  hkc_icg u_port_gate (
    .clk(clk),
    .enable(lkp_valid & lkp_ready),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= lkp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= lkp_valid & lkp_ready;
    end
  end

  // hash, check the opcode and select the bank
  assign port_hash = key_hash(port_data[63:0]);
  assign port_opcode = port_data[91:88];
  assign port_malformed = (port_data[127:92] != '0) || (port_opcode != LKP_READ && port_opcode != LKP_PROBE);

  always_comb begin
    if (port_malformed) begin
      port_kind = OP_ERROR;
    end else if (port_opcode == LKP_PROBE) begin
      port_kind = OP_PROBE;
    end else begin
      port_kind = OP_READ;
    end
  end

  always_comb begin
    port_word = '0;
    port_word[REQ_HASH_LSB +: 64] = port_hash;
    port_word[REQ_TAG_LSB +: REQ_TAG_BITS] = port_data[87:64];
    port_word[REQ_OP_LSB +: 2] = port_kind;
  end

  assign port_bank = bank_of(port_hash, NUM_BANKS);

  // choose the oldest request: skid head, else the port register
  assign head_from_skid = skid_count != '0;
  assign head_valid = head_from_skid | port_valid;
  assign head_word = head_from_skid ? skid_word[read_pointer] : port_word;
  assign head_bank = head_from_skid ? skid_bank[read_pointer] : port_bank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      credit_available[b] = credit_count[b] != '0;
    end
  end

  assign send = head_valid & credit_available[head_bank];

  // update the skid buffer
  assign push = port_valid & (head_from_skid | ~send);
  assign pop = head_from_skid & send;
  assign skid_count_next = skid_count + {2'b0, push} - {2'b0, pop};

  // Write the port word into the tail slot whenever the port register holds one. The slot is free because the
  // ready rule keeps the skid from filling, and the pointer moves only when the word really stays.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic                     entry_clk;
    logic [REQ_WORD_BITS-1:0] word;
    logic [2:0]               bank;

    hkc_icg u_entry_gate (
      .clk(clk),
      .enable(port_valid && write_pointer == 2'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= port_word;
      bank <= port_bank;
    end

    assign skid_word[i] = word;
    assign skid_bank[i] = bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      skid_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(pop);
      skid_count <= skid_count_next;
    end
  end

  // count credits per bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= req_credit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        credit_count[b] <= CREDIT_BITS'(REQ_QUEUE_DEPTH);
      end else begin
        credit_count[b] <= credit_count[b] - CREDIT_BITS'(send && head_bank == 3'(b))
                           + CREDIT_BITS'(credit_returned[b]);
      end
    end
  end

  // drive the request spine
  hkc_icg u_spine_gate (
    .clk(clk),
    .enable(head_valid),
    .scan_en(scan_en),
    .gated_clk(spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    req_data <= head_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        req_valid[b] <= send && head_bank == 3'(b);
      end
    end
  end

  // Keep the ready high only while the skid can still take the word in the port register, a word accepted
  // on this edge, and one more accepted on the next.
  assign ready_next = rst_n && accept_enable && ({1'b0, skid_count_next} + 4'(lkp_ready) + 4'd1 <= 4'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lkp_ready <= 1'b0;
    end else begin
      lkp_ready <= ready_next;
    end
  end

  assign empty = !port_valid && skid_count == '0 && req_valid == '0;

endmodule
